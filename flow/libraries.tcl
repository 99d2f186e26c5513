# ===========================================================================
# libraries.tcl: timing views and parasitics of every stage
# ===========================================================================

foreach lib $slow_libs { read_liberty $lib }
foreach cell $sram_cells { read_liberty $platform/lib/NLDM/$cell.lib }

proc set_parasitics {} {
  global platform m8_resistance m9_resistance
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid's drop
  # analysis: take the extraction rules' values.
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}
