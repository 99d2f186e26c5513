# ===========================================================================
# views_mode.tcl: constraints of one mode, abstract and netlist
# ===========================================================================

source flow/config.tcl
set_thread_count $threads
source flow/closure.tcl
source flow/libraries.tcl
set mode  $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views/${design_top}_$mode.sdc

if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
  write_verilog -remove_cells $filler_cells $views/$design_top.v
}
