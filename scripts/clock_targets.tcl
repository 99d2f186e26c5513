# ===========================================================================
# clock_targets.tcl: tree skew, insertion, hold and SLVT shares
# ===========================================================================
# One corner a session (CHECKS_CORNER slow or fast), so that no clock arrival
# mixes the two. The database comes from CHECKS_DB. A routed database needs
# its SPEF, from CHECKS_SPEF_SLOW or CHECKS_SPEF_FAST, else CHECKS_SPEF; a
# database without wires gets parasitics estimated from placement.

source flow/config.tcl
set_thread_count [expr {[info exists ::env(CHECKS_THREADS)] ? $::env(CHECKS_THREADS) : 2}]

set skew_limit        80.0
set insertion_limit   350.0
set hold_share_limit  10.0
set slvt_share_limit  25.0
set hold_prefix       [expr {[info exists ::env(CHECKS_HOLD_PREFIX)] ? $::env(CHECKS_HOLD_PREFIX) : "hold"}]

set misses 0
proc result {name value limit unit passed} {
  global misses
  if {!$passed} { incr misses }
  puts [format "targets: %-34s %9s %-3s limit %7s %-3s %s" $name $value $unit $limit $unit \
    [expr {$passed ? "PASS" : "FAIL"}]]
}
proc cannot {what} {
  puts "targets: FAIL cannot measure: $what"
  exit 1
}

# ---------------------------------------------------------------------------
# Corner and design
# ---------------------------------------------------------------------------
if {![info exists ::env(CHECKS_CORNER)] || $::env(CHECKS_CORNER) ni {slow fast}} {
  cannot "CHECKS_CORNER must be slow or fast"
}
set corner $::env(CHECKS_CORNER)
set libs [expr {$corner eq "slow" ? $slow_libs : [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]}]
foreach cell $sram_cells { lappend libs $platform/lib/NLDM/$cell.lib }
foreach lib $libs {
  if {![file exists $lib]} { cannot "no library $lib" }
  read_liberty $lib
}

if {![info exists ::env(CHECKS_DB)] || ![file exists $::env(CHECKS_DB)]} { cannot "no database given" }
read_db $::env(CHECKS_DB)
read_sdc constraints/func.sdc
set block [ord::get_db_block]
puts "targets: database $::env(CHECKS_DB), $corner corner"

# ---------------------------------------------------------------------------
# Clock sinks, classified from the clock ports down
# ---------------------------------------------------------------------------
# A register clock pin is what the timer's register query returns, split
# into edge-triggered and level-sensitive; on a block master it counts as a
# macro clock pin. Buffers, inverters and clock gates pass the clock on.
# Anything else that the clock reaches cannot be classified, and fails.
set edge_pins  {}
set level_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] { dict set edge_pins [get_full_name $pin] 1 }
foreach pin [all_registers -level_sensitive -clock_pins] { dict set level_pins [get_full_name $pin] 1 }

proc classify {term} {
  global edge_pins level_pins
  set inst [$term getInst]
  set path "[$inst getName]/[[$term getMTerm] getName]"
  set name [string map {\\ {}} $path]
  if {[dict exists $edge_pins $name]} {
    return [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}]
  }
  if {[dict exists $level_pins $name]} {
    return [expr {[[$inst getMaster] isBlock] ? "macro" : "latch"}]
  }
  if {[[$inst getMaster] isBlock]} { return unknown }
  set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  # A clock gate passes the clock on only from its clock pin.
  if {[get_property $cell is_clock_gate]} {
    return [expr {[get_property [get_property [get_pins $path] liberty_port] is_clock] ? "gate" : "unknown"}]
  }
  if {[get_property $cell is_buffer]} { return buffer }
  if {[get_property $cell is_inverter]} { return inverter }
  return unknown
}

set sinks {}
set counts {}
set untreed {}
set unknown {}
set reached {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { cannot "clock $clock_name has no port net" }
    set queue [list [list [$port getNet] 0]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net depth
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set class [classify $term]
        set inst [$term getInst]
        set path "[$inst getName]/[[$term getMTerm] getName]"
        set name [string map {\\ {}} $path]
        dict incr counts "$clock_name $class"
        switch $class {
          flop - latch - macro {
            lappend sinks [list [get_pins $path] $clock_name $class]
            dict set reached $name 1
            if {$depth == 0} { lappend untreed $name }
          }
          gate - buffer - inverter {
            set step [expr {$class eq "gate" ? 0 : 1}]
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [list [$out getNet] [expr {$depth + $step}]]
              }
            }
          }
          default { lappend unknown "$name ([[$inst getMaster] getName])" }
        }
      }
    }
  }
  puts [format "targets: %-8s sinks %6d flops %4d latches %3d macros, tree %5d buffers %3d inverters %3d clock gates" \
    $clock_name {*}[lmap class {flop latch macro buffer inverter gate} {
      expr {[dict exists $counts "$clock_name $class"] ? [dict get $counts "$clock_name $class"] : 0}
    }]]
}
if {[llength $unknown]} {
  puts "targets: [llength $unknown] clock pins are neither sinks nor tree cells:"
  foreach name [lrange $unknown 0 9] { puts "targets:   $name" }
  cannot "unclassified clock sink [lindex $unknown 0]"
}

# Every register must hang on a clock port's tree, or its pin was missed.
set missed [lmap name [concat [dict keys $edge_pins] [dict keys $level_pins]] {
  expr {[dict exists $reached $name] ? [continue] : $name}
}]
if {[llength $missed]} {
  cannot "[llength $missed] register clock pins are not reached from a clock port, such as [lindex $missed 0]"
}
if {[llength $untreed]} {
  cannot "no clock tree: [llength $untreed] clock pins without a buffer above them, such as [lindex $untreed 0]"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set spef_name CHECKS_SPEF_[string toupper $corner]
if {[info exists ::env($spef_name)]} {
  set spef $::env($spef_name)
} elseif {[info exists ::env(CHECKS_SPEF)]} {
  set spef $::env(CHECKS_SPEF)
} else {
  set spef {}
}
if {$spef ne {}} {
  if {![file exists $spef]} { cannot "no SPEF $spef" }
  read_spef $spef
  puts "targets: parasitics from $spef"
} elseif {$routed} {
  cannot "the database is routed and no SPEF was given"
} else {
  source $platform/setRC.tcl
  # The tree is routed on M5 and above, not on the platform's clock layers.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "targets: parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Skew and insertion delay
# ---------------------------------------------------------------------------
# Skew runs from the earliest early arrival to the latest late one, derates
# included, over every sink of the clock.
proc rising_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    cannot "no rising $clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set spread {}
  foreach sink $sinks {
    lassign $sink pin sink_clock class
    if {$sink_clock ne $clock} continue
    lassign [rising_arrival $pin $clock] early late
    set where "[get_full_name $pin] ($class)"
    foreach group [list all $class] {
      if {![dict exists $spread $group]} {
        dict set spread $group [dict create early $early first $where late $late last $where]
        continue
      }
      if {$early < [dict get $spread $group early]} {
        dict set spread $group early $early
        dict set spread $group first $where
      }
      if {$late > [dict get $spread $group late]} {
        dict set spread $group late $late
        dict set spread $group last $where
      }
    }
  }
  if {![dict exists $spread all]} { cannot "no sinks of $clock" }
  foreach group [lsort [dict keys $spread]] {
    puts [format "targets: %-8s %-6s earliest %8.1f at %s" $clock $group [dict get $spread $group early] \
      [dict get $spread $group first]]
    puts [format "targets: %-8s %-6s latest   %8.1f at %s" $clock $group [dict get $spread $group late] \
      [dict get $spread $group last]]
  }
  set skew [expr {[dict get $spread all late] - [dict get $spread all early]}]
  set latest [dict get $spread all late]
  result "$clock $corner skew" [format %.1f $skew] $skew_limit ps [expr {$skew <= $skew_limit}]
  result "$clock $corner insertion" [format %.1f $latest] $insertion_limit ps [expr {$latest <= $insertion_limit}]
}

# ---------------------------------------------------------------------------
# Hold buffers and SLVT cells
# ---------------------------------------------------------------------------
# Fill, decap and tap cells carry no logic and are left out of both shares.
set cell_area 0.0
set hold_area 0.0
set cells 0
set holds 0
set slvt 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match ${hold_prefix}* [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}
if {$cells == 0} { cannot "no standard cells" }
puts [format "targets: %d standard cells of %.1f um2, %d hold buffers (%s*) of %.1f um2, %d SLVT cells of %.1f um2" \
  $cells $cell_area $holds $hold_prefix $hold_area $slvt $slvt_area]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
result "hold-buffer share of cell area" [format %.2f $hold_share] $hold_share_limit % [expr {$hold_share < $hold_share_limit}]
result "SLVT share of cells" [format %.2f $slvt_share] $slvt_share_limit % [expr {$slvt_share <= $slvt_share_limit}]

if {$misses} {
  puts "targets: FAIL $misses targets missed"
  exit 1
}
puts "targets: passed"
