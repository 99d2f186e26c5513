# ===========================================================================
# detail_route.tcl: detailed route of signals and the clock tree
# ===========================================================================

source flow/config.tcl
source flow/closure.tcl
set_thread_count $threads
source flow/corners.tcl

read_db $results/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

source flow/report.tcl
source flow/clock_report.tcl

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set drc_report $results/reports/route_drc.rpt
file delete -force $drc_report
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -output_drc $drc_report -verbose 1
check_antennas -report_file $results/reports/antenna_route.txt

# Router markers, counted in the router's own report. A layout with markers
# is kept under another name for a look, and the stage fails.
if {![file readable $drc_report]} {
  write_db $results/5_2_route_failed.odb
  error "route: the router's report $drc_report was not written"
}
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "route: $markers router markers in $drc_report"
if {$markers > 0} {
  write_db $results/5_2_route_failed.odb
  error "route: $markers router markers remain, see $drc_report"
}

# The router's patches are lost to extraction, so the results are written
# first.
write_db  $results/5_2_route.odb
write_def $results/5_2_route.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
extract_for_timing $results/5_2_route.spef
report_stage "detailed route"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end > $results/reports/route_hold_ends.txt
report_tree $results/reports/route_tree.txt
report_cell_shares
