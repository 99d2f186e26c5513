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
# Overflow: the router writes its congestion report only where gcell edges
# overflow, with each edge's capacity after the layer adjustment and its
# usage. An edge whose usage also passes the unadjusted capacity is short of
# tracks, and any such edge left after the repair fails the stage. Edges
# that use only the detailed router's reserve are counted and reported. A
# route that left no routes behind fails too.
proc count_overflow {report stage} {
  global route_reserve
  if {![grt::have_routes]} { error "global route: no routes after $stage" }
  set over 0
  set short 0
  if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set entries [regexp -all -line {^violation type:.*congestion} $text]
    foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
      incr over
      if {$usage > $capacity / (1.0 - $route_reserve)} { incr short }
    }
    if {$over != $entries} { error "global route: $entries entries in $report, $over read" }
  }
  puts "global route: $over gcell edges over the adjusted capacity after $stage, $short short of tracks"
  return [list $over $short]
}

# M8 and M9 carry the supply mesh alone. A quarter of each layer's tracks
# is kept back for the detailed router.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_bottom-$route_top $route_reserve
set report $results/reports/congestion.rpt
file delete -force $report
global_route -congestion_report_file $report -verbose
count_overflow $report "the first route"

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
set report $results/reports/congestion_repaired.rpt
file delete -force $report
global_route -end_incremental -congestion_report_file $report
lassign [count_overflow $report "repair"] overflow short
if {$short > 0} {
  write_db $results/5_1_grt_failed.odb
  error "global route: $short gcell edges short of tracks after repair, see $report"
}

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
