# ===========================================================================
# eco.tcl: routed-database repair stage, incremental reroute
# ===========================================================================

source flow/config.tcl
source flow/closure.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $threads}]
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
report_stage "routed, before the repair"
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Ends that miss
# ---------------------------------------------------------------------------
# Only the ends that still miss are taken on, with a small margin for
# sign-off's own reading.
set repair_setup_margin 5
set repair_hold_margin  5
set setup_misses [sta::endpoint_violation_count max]
set hold_misses  [sta::endpoint_violation_count min]
puts "repair: $setup_misses setup and $hold_misses hold ends miss"

proc net_pins {net} {
  set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
  lsort [concat $pins [lmap port [$net getBTerms] { $port getName }]]
}

proc cell_state {inst} {
  string cat [[$inst getMaster] getName] " " [$inst getLocation] " " [$inst getOrient]
}

if {$setup_misses + $hold_misses == 0} {
  puts "repair: no end misses, so the routed database passes through unchanged"
} else {
  # -------------------------------------------------------------------------
  # State before the repair
  # -------------------------------------------------------------------------
  set cells_before {}
  foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
  set nets_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set nets_before [$net getName] [net_pins $net] }
  }

  set fillers [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isFiller] ? $inst : [continue]}
  }]]
  if {$fillers} { remove_fillers }

  # -------------------------------------------------------------------------
  # Repair
  # -------------------------------------------------------------------------
  global_route -start_incremental
  if {$setup_misses} {
    repair_timing -setup -setup_margin $repair_setup_margin
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $hold_buffer_limit
  }

  set standing {}
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing $inst }
    } else {
      dict set changed_cells $name 1
    }
  }
  # Standing cells are locked, so that only new and resized cells move.
  foreach inst $standing { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $standing { $inst setPlacementStatus PLACED }
  check_placement

  # -------------------------------------------------------------------------
  # Wires of the changed nets
  # -------------------------------------------------------------------------
  # A net is routed again if its pins changed, or if one of its cells is new,
  # resized or moved. Its old wire is destroyed first, because the router
  # goes on from whatever wire a net still has.
  set rerouted 0
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach term [$net getITerms] {
        if {[dict exists $changed_cells [[$term getInst] getName]]} { set touched 1; break }
      }
    }
    if {!$touched} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "repair: [dict size $changed_cells] cells new, resized or moved; $rerouted nets to route again,\
    $destroyed old wires destroyed"

  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $results/reports/repair_drc.rpt -verbose 1

  # Fill is the final stage's work, so it is put back here only if the input
  # database had it.
  if {$fillers} { filler_placement $filler_cells }
  global_connect
}

write_db  $results/5_3_eco.odb
write_def $results/5_3_eco.def

extract_for_timing $results/5_3_eco.spef
report_stage "routed, after the repair"
puts [format "repair: after the stage, worst setup slack %.1f ps, worst hold slack %.1f ps, %d setup and %d hold ends miss" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_cell_shares
