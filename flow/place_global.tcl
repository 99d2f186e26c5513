# ===========================================================================
# place_global.tcl: timing-driven global placement and scan stitching
# ===========================================================================

source flow/config.tcl
set_thread_count $threads
source flow/libraries.tcl

read_db $results/2_floorplan.odb
read_sdc constraints/flow.sdc
set_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/report.tcl

# ---------------------------------------------------------------------------
# Unit fences
# ---------------------------------------------------------------------------
# Synthesis names only a unit's registers and clock gates. Each unnamed cell
# joins the unit of the first named cell that it reaches through its fanout,
# found by a walk back from the named cells of every unit at once.
set unit_of {}
set queue {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![regexp {^(u_[^.]+)\.} [$inst getName] -> unit]} continue
  dict set unit_of $inst $unit
  lappend queue $inst
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  set unit [dict get $unit_of $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set source [$driver getInst]
    if {[$source isFixed] || [dict exists $unit_of $source]} continue
    dict set unit_of $source $unit
    lappend queue $source
  }
}

# The vertex state's readers: the cells within a few levels of logic of its
# read data. Held beside its pins, they narrow the read data down before it
# leaves, so that fewer wires cross the macro.
lassign $vstate_query vstate_master vstate_pattern
set front {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] eq $vstate_master && [regexp -- $vstate_pattern [$macro getName]]} {
    lappend front $macro
  }
}
for {set level 0} {$level < $reader_depth} {incr level} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach load [$net getITerms] {
        set reader [$load getInst]
        if {[$reader isFixed] || [string match u_* [$reader getName]]} continue
        if {[dict exists $unit_of $reader] && [dict get $unit_of $reader] eq "u_vstate"} continue
        dict set unit_of $reader u_vstate
        lappend next $reader
      }
    }
  }
  set front $next
}

# The fences hold their units in global placement only. They are closed to
# every other cell, so buffers and the clock tree could not enter them later.
set fences {}
foreach {name members prefixes box} $unit_fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap v $box { expr {round($v * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  lappend fences $region $group
  set count 0
  set area 0.0
  dict for {inst unit} $unit_of {
    if {$unit ni $prefixes} continue
    if {$members eq "named" && ![string match u_* [$inst getName]] && $unit ne "u_vstate"} continue
    $group addInst $inst
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {!$count} { error "fences: no cell of $prefixes" }
  lassign $box x1 y1 x2 y2
  puts [format "fences: %-12s %6d cells, %7.1f um2 in %s, %.0f %% of its box" \
          $name $count $area $box [expr {100 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach {region group} $fences {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# The pin channels' partial blockages also serve global placement alone:
# taps and endcaps stand in the channels' rows, and the legalizer's check
# refuses fixed cells under a blockage.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
estimate_parasitics -placement
report_stage "global placement"

# ---------------------------------------------------------------------------
# Scan chains and electrical repair
# ---------------------------------------------------------------------------
source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_stage "global placement, stitched and repaired"

write_db  $results/3_1_place_gp.odb
write_def $results/3_1_place_gp.def
