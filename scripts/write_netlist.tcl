# ===========================================================================
# write_netlist.tcl: Verilog netlist of a layout database
# ===========================================================================

read_db $::env(CHECKS_DB)

# Fill cells carry no logic and have no simulation model.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} { lappend fillers [$master getName] }
  }
}
write_verilog -remove_cells $fillers $::env(CHECKS_NETLIST)
