# ===========================================================================
# corners.tcl: slow and fast timing views from the clock tree on
# ===========================================================================

define_corners slow fast

# Fast corner: FF 0.77 V 0 C, the same library groups as the slow one. The
# SRAM macros have one view, which serves both corners.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach corner {slow fast} libs [list $slow_libs $fast_libs] {
  foreach lib $libs { read_liberty -corner $corner $lib }
  foreach cell $sram_cells { read_liberty -corner $corner $platform/lib/NLDM/$cell.lib }
}

proc set_parasitics {} {
  global platform m8_resistance m9_resistance clock_wire_layer
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  # The platform prices clock wires at 51 ohm/um, but the tree is routed on
  # M5 and above, at under half of that.
  set_wire_rc -clock -layer $clock_wire_layer
}

# Parasitics of the routed wires, handed to the timer through a SPEF file.
proc extract_for_timing {spef} {
  global rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  read_spef $spef
}
