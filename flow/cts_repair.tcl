# ===========================================================================
# cts_repair.tcl: port budgets on the tree, setup and hold repair
# ===========================================================================

source flow/config.tcl
source flow/closure.tcl
set_thread_count $threads
source flow/corners.tcl

# The port budgets follow the tree once it is built.
read_db $results/4_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

source flow/report.tcl
source flow/clock_report.tcl

estimate_parasitics -placement
report_stage "clock tree, budgets on the tree"

# ---------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast one
# ---------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement

estimate_parasitics -placement
report_stage "clock tree repaired"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $results/reports/cts_hold_ends.txt
report_tree $results/reports/cts_repair_tree.txt
report_cell_shares

write_db  $results/4_2_cts_repair.odb
write_def $results/4_2_cts_repair.def
