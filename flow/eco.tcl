# ===========================================================================
# eco.tcl: timing repair on the routed design, incremental route
# ===========================================================================

source flow/config.tcl
source flow/closure.tcl
set_thread_count $threads
source flow/corners.tcl

read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

source flow/report.tcl
source flow/clock_report.tcl

extract_for_timing $results/5_3_eco_before.spef
report_stage "routed, before the change"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Only the ends that still miss are taken on, with a small margin for
# sign-off's own reading. Cells that stand keep their places, so that the
# router redoes the new and resized cells' nets alone.
set eco_setup_margin 5
set eco_hold_margin  5
set setup_misses [sta::endpoint_violation_count max]
set hold_misses  [sta::endpoint_violation_count min]
puts "eco: $setup_misses setup and $hold_misses hold ends miss"

if {$setup_misses + $hold_misses > 0} {
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters $inst [[$inst getMaster] getName] }
  }
  global_route -start_incremental
  if {$setup_misses} { repair_timing -setup -setup_margin $eco_setup_margin }
  if {$hold_misses}  { repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_limit }
  set standing [lmap inst [$block getInsts] {
    if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} continue
    set inst
  }]
  foreach inst $standing { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $standing { $inst setPlacementStatus PLACED }
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $results/reports/eco_drc.rpt -verbose 1
}

write_db  $results/5_3_eco.odb
write_def $results/5_3_eco.def

extract_for_timing $results/5_3_eco.spef
report_stage "routed, after the change"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_cell_shares
