# ===========================================================================
# write_netlist.tcl: Verilog netlist of a layout database
# ===========================================================================

read_db $::env(CHECKS_DB)
write_verilog $::env(CHECKS_NETLIST)
