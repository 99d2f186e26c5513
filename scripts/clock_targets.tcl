# ===========================================================================
# clock_targets.tcl: tree skew, insertion, hold and SLVT shares
# ===========================================================================
# The database comes from CHECKS_DB. A routed database needs its SPEF, from
# CHECKS_SPEF or from CHECKS_SPEF_SLOW and CHECKS_SPEF_FAST; a database
# without wires gets parasitics estimated from placement.

source flow/config.tcl
set_thread_count 4

set skew_limit        80.0
set insertion_limit   350.0
set hold_share_limit  10.0
set slvt_share_limit  25.0
set hold_prefix       [expr {[info exists ::env(CHECKS_HOLD_PREFIX)] ? $::env(CHECKS_HOLD_PREFIX) : "hold"}]
set corners           {slow fast}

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
# Corners and design
# ---------------------------------------------------------------------------
define_corners {*}$corners
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach corner $corners libs [list $slow_libs $fast_libs] {
  foreach lib $libs {
    if {![file exists $lib]} { cannot "no library $lib" }
    read_liberty -corner $corner $lib
  }
  foreach cell $sram_cells { read_liberty -corner $corner $platform/lib/NLDM/$cell.lib }
}

if {![info exists ::env(CHECKS_DB)] || ![file exists $::env(CHECKS_DB)]} { cannot "no database given" }
read_db $::env(CHECKS_DB)
read_sdc constraints/func.sdc
set block [ord::get_db_block]
puts "targets: database $::env(CHECKS_DB)"

# ---------------------------------------------------------------------------
# Clock sinks and the tree above them
# ---------------------------------------------------------------------------
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# Buffers and inverters between a clock pin and its port; -1 where the walk
# meets anything else.
proc buffers_above {term} {
  set count 0
  set net [$term getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return $count }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return -1 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|INV|CKINV|HB)} $master]} {
      incr count
      set net [[lindex [lmap t [$inst getITerms] { expr {[$t isInputSignal] ? $t : [continue]} }] 0] getNet]
    } else {
      return -1
    }
  }
  return -1
}

set sinks {}
set flops 0
set srams 0
set untreed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set term [$inst findITerm clk]
    incr srams
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set term [$inst findITerm CLK]
    incr flops
  } else continue
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { cannot "[$inst getName] has no clock pin on a net" }
  set depth [buffers_above $term]
  if {$depth < 0} { cannot "clock pin of [$inst getName] does not lead to a clock port" }
  if {$depth == 0} { lappend untreed [$inst getName] }
  lappend sinks [list [get_pins "[$inst getName]/[[$term getMTerm] getName]"] [[$term getNet] getName]]
}
puts "targets: $flops flops and $srams SRAM clock pins"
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
set spef {}
foreach corner $corners {
  set name CHECKS_SPEF_[string toupper $corner]
  if {[info exists ::env($name)]} {
    dict set spef $corner $::env($name)
  } elseif {[info exists ::env(CHECKS_SPEF)]} {
    dict set spef $corner $::env(CHECKS_SPEF)
  }
}
if {[dict size $spef]} {
  dict for {corner file} $spef {
    if {![file exists $file]} { cannot "no SPEF $file" }
    read_spef -corner $corner $file
  }
  puts "targets: parasitics from SPEF"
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
proc rising_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    cannot "no rising $clock arrival at [get_full_name $pin] in $corner"
  }
  list $early $late
}

foreach clock {clk reg_clk} {
  set pins {}
  foreach sink $sinks {
    lassign $sink pin net
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} { lappend pins $pin }
  }
  if {![llength $pins]} { cannot "no sinks of $clock" }
  foreach corner $corners {
    set earliest {}
    set latest {}
    set first {}
    set last {}
    foreach pin $pins {
      lassign [rising_arrival $pin $corner $clock] early late
      if {$earliest eq {} || $early < $earliest} { set earliest $early; set first [get_full_name $pin] }
      if {$latest eq {} || $late > $latest} { set latest $late; set last [get_full_name $pin] }
    }
    puts "targets: $clock $corner [llength $pins] sinks, earliest $earliest at $first, latest $latest at $last"
    set skew [expr {$latest - $earliest}]
    result "$clock $corner skew" [format %.1f $skew] $skew_limit ps [expr {$skew <= $skew_limit}]
    result "$clock $corner insertion" [format %.1f $latest] $insertion_limit ps [expr {$latest <= $insertion_limit}]
  }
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
