# ===========================================================================
# equiv_netlist.tcl: placed database written as a Verilog netlist
# ===========================================================================

read_db $::env(EQUIV_ODB)
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(EQUIV_NETLIST)
