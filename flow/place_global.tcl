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
# Synthesis names only a unit's registers and clock gates. An unnamed cell
# joins the fence of the macro group whose read data alone reach it, if that
# group has one, or else the fence of the unit whose named cells alone it
# reaches. Logic that feeds several units, such as the track store's shared
# bank muxes, stays free and settles between the fences.
set unit_names {}
set unit_bit {}
foreach {name prefixes boxes} $unit_regions {
  foreach prefix $prefixes { dict set unit_bit $prefix [expr {1 << [llength $unit_names]}] }
  lappend unit_names $name
}
set source_bit $unit_bit
set macro_home {}
foreach {prefix home} $macro_groups {
  set bit [expr {1 << ([llength $unit_names] + [dict size $macro_home])}]
  dict set source_bit $prefix $bit
  dict set macro_home $bit [expr {$home eq "" ? 0 : 1 << [lsearch $unit_names $home]}]
}

proc unit_prefix {inst} {
  if {[regexp {^(u_[^.]+)\.} [$inst getName] -> prefix]} { return $prefix }
  return ""
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} { return "" }
  if {[[$iterm getMTerm] getName] in {CLK clk}} { return "" }
  return $net
}

# feeds: the units whose named cells a cell reaches; fed: the macro groups
# that reach it
set feeds {}
set fed {}
foreach inst [$block getInsts] {
  set prefix [unit_prefix $inst]
  if {$prefix eq "" || ![dict exists $source_bit $prefix]} continue
  set source [dict get $source_bit $prefix]
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net eq ""} continue
    if {[$iterm isInputSignal] && ![$inst isFixed] && [dict exists $unit_bit $prefix]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && $driver ne ""} { lappend start_feeds([dict get $unit_bit $prefix]) [$driver getInst] }
    } elseif {[$iterm isOutputSignal] && [dict exists $macro_home $source]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend start_fed($source) [$load getInst] }
      }
    }
  }
}
foreach {table direction} {feeds back fed forward} {
  foreach bit [array names start_$table] {
    set queue [set start_${table}($bit)]
    for {set next 0} {$next < [llength $queue]} {incr next} {
      set inst [lindex $queue $next]
      if {[$inst isFixed] || [unit_prefix $inst] ne ""} continue
      set mask [expr {[dict exists [set $table] $inst] ? [dict get [set $table] $inst] : 0}]
      if {$mask & $bit} continue
      dict set $table $inst [expr {$mask | $bit}]
      foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net eq ""} continue
        if {$direction eq "back" && [$iterm isInputSignal]} {
          set driver [$net getFirstOutput]
          if {$driver ne "NULL" && $driver ne ""} { lappend queue [$driver getInst] }
        } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend queue [$load getInst] }
          }
        }
      }
    }
  }
}

# One fence for each set of boxes, holding every unit that names them
proc fence_key {boxes} { lmap box $boxes { lmap v $box { expr {double($v)} } } }
set fence_of {}
set fences {}
foreach {name prefixes boxes} $unit_regions {
  if {![dict exists $fence_of [fence_key $boxes]]} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}[lmap v $box { expr {round($v * $dbu)} }]
    }
    set group [odb::dbGroup_create $region $name]
    dict set fence_of [fence_key $boxes] [list $region $group]
    lappend fences $region $group
  }
}
set held_count {}
set held_area {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set prefix [unit_prefix $inst]
  if {$prefix ne ""} {
    if {![dict exists $source_bit $prefix]} continue
    set bit [dict get $source_bit $prefix]
    if {[dict exists $macro_home $bit]} { set bit [dict get $macro_home $bit] }
    if {!$bit} continue
  } else {
    set targets [expr {[dict exists $feeds $inst] ? [dict get $feeds $inst] : 0}]
    set sources [expr {[dict exists $fed $inst] ? [dict get $fed $inst] : 0}]
    set bit 0
    if {$sources && !($sources & ($sources - 1))} { set bit [dict get $macro_home $sources] }
    if {!$bit && $targets && !($targets & ($targets - 1))} { set bit $targets }
    if {!$bit} continue
  }
  set index 0
  while {(1 << $index) != $bit} { incr index }
  set unit [lindex $unit_names $index]
  lassign [dict get $fence_of [fence_key [lindex $unit_regions [expr {3 * $index + 2}]]]] region group
  $group addInst $inst
  set master [$inst getMaster]
  dict incr held_count $unit
  dict set held_area $unit [expr {([dict exists $held_area $unit] ? [dict get $held_area $unit] : 0) \
                                  + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach {name prefixes boxes} $unit_regions {
  if {![dict exists $held_count $name]} { error "fences: no cell of $name" }
  puts [format "fences: %-8s %6d cells, %7.1f um2" $name [dict get $held_count $name] [dict get $held_area $name]]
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
