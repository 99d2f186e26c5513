# ===========================================================================
# global_route.tcl: global route, congestion and repair on the routes
# ===========================================================================

source flow/config.tcl
source flow/closure.tcl
set_thread_count $threads
source flow/corners.tcl

read_db $results/4_2_cts_repair.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use
set block [ord::get_db_block]

source flow/report.tcl
source flow/clock_report.tcl

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# M8 and M9 carry the supply mesh alone. A quarter of each layer's tracks
# is kept back for the detailed router.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_bottom-$route_top 0.25
global_route -congestion_report_file $results/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage "global route"

# ---------------------------------------------------------------------------
# Repair on the routes
# ---------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion_repaired.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
if {[check_antennas -report_file $results/reports/antenna_global.txt] > 0} {
  repair_antennas
  check_antennas -report_file $results/reports/antenna_global_repaired.txt
}

estimate_parasitics -global_routing
report_stage "global route repaired"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end > $results/reports/grt_hold_ends.txt
report_tree $results/reports/grt_tree.txt
report_cell_shares

write_db  $results/5_1_grt.odb
write_def $results/5_1_grt.def
write_guides $results/5_1_grt.guide
