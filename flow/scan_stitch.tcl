# ===========================================================================
# scan_stitch.tcl: stitches the scan flops into balanced chains by location
# ===========================================================================
# The flops of each clock domain form one run in the order of the chains, the
# smallest domain first. Every chain covers a stripe of the die, up the west
# half of the stripe and down the east half, so that both of its ends lie near
# the south edge. A domain change inside a chain gets a lockup latch on the
# launching clock, and a synchronizer's first stage is always followed by its
# own second stage, so that it feeds nothing else.

set library [ord::get_db]

proc master_of {inst} { [$inst getMaster] getName }

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return NULL
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# Port and edge that clock a pin's net, through buffers, inverters and
# clock gates.
proc clock_source {net} {
  set edge rise
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $edge] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$inst findITerm A] getNet]
    } else break
  }
  return {}
}

proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL)} [master_of $inst]
}

# Registers in the fan-in of a net, through up to depth cells of logic.
proc fanin_registers {net depth} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  if {[is_register $inst]} { return [list $inst] }
  if {$depth == 0 || [[$inst getMaster] isBlock]} { return {} }
  set found {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend found {*}[fanin_registers [$term getNet] [expr {$depth - 1}]]
    }
  }
  lsort -unique $found
}

# Register pins, macros and ports in the fan-out of a net, through up to
# depth cells of logic, as {instance pin} or {PORT port}.
proc fanout_sinks {net depth} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock] || $depth == 0} {
      lappend sinks [list $inst [[$term getMTerm] getName]]
    } else {
      lappend sinks {*}[fanout_sinks [output_net $inst] [expr {$depth - 1}]]
    }
  }
  if {[llength [$net getBTerms]]} { lappend sinks {PORT port} }
  lsort -unique $sinks
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Flops, domains and synchronizers
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [master_of $inst]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![llength $source]} { error "scan: [$inst getName] has no clock from a port" }
  lassign $source port edge
  if {[string match SDFL* [master_of $inst]]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
  set domain($inst) "$port $edge"
  lappend flops $inst
}

# A first stage takes its D from a register of another domain, through a
# reset gate at most, and feeds one register of its own domain and nothing
# else.
set second_of {}
foreach inst $flops {
  set foreign 0
  foreach from [fanin_registers [[$inst findITerm D] getNet] 2] {
    if {[info exists domain($from)] && $domain($from) ne $domain($inst)} { set foreign 1 }
  }
  if {!$foreign} continue
  set sinks [fanout_sinks [output_net $inst] 2]
  if {[llength $sinks] != 1} continue
  lassign [lindex $sinks 0] next pin
  if {$pin ne "D" || ![info exists domain($next)] || $domain($next) ne $domain($inst)} continue
  dict set second_of $inst $next
}

# The synchronizers' own first registers must all have been found.
foreach inst $flops {
  if {[regexp -- $sync_first_stage [$inst getName]] && ![dict exists $second_of $inst]} {
    error "scan: synchronizer stage [$inst getName] has no second stage of its own"
  }
}

# Units keep a first stage and its second stage together.
set paired [dict values $second_of]
foreach inst $flops {
  if {$inst in $paired} continue
  set members [list $inst]
  if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
  lassign [centre $inst] x y
  dict lappend units $domain($inst) [list $x $y $members]
}

# ---------------------------------------------------------------------------
# Order and cut
# ---------------------------------------------------------------------------
set domains [lsort -command {apply {{a b} {
  global units
  expr {[llength [dict get $units $a]] - [llength [dict get $units $b]]}
}}} [dict keys $units]]

set total [llength $flops]
set order {}
set done 0
foreach key $domains {
  set list [lsort -integer -index 0 [dict get $units $key]]
  set count [llength $list]
  # Stripes of this domain's share of each chain: up in the west half, down
  # in the east half.
  set start 0
  while {$start < $count} {
    set chain [expr {min($scan_chains - 1, ($done * $scan_chains) / $total)}]
    set room  [expr {(($chain + 1) * $total + $scan_chains - 1) / $scan_chains - $done}]
    set stripe [lrange $list $start [expr {$start + max($room, 1) - 1}]]
    set half [expr {[llength $stripe] / 2}]
    lappend order {*}[lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    lappend order {*}[lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    foreach unit $stripe { incr done [llength [lindex $unit 2]] }
    incr start [llength $stripe]
  }
}

# Cut at the even shares; a pair that would straddle a cut changes places
# with the single flop behind it.
set chains {}
set members {}
set done 0
set chain 0
for {set i 0} {$i < [llength $order]} {incr i} {
  set limit [expr {(($chain + 1) * $total) / $scan_chains}]
  set unit [lindex $order $i 2]
  if {$done + [llength $unit] > $limit && [llength $members] && $done < $limit} {
    set next [lindex $order [expr {$i + 1}] 2]
    if {[llength $unit] == 2 && [llength $next] == 1} {
      set order [lreplace $order $i [expr {$i + 1}] [lindex $order [expr {$i + 1}]] [lindex $order $i]]
      set unit $next
    }
  }
  if {$done >= $limit && $chain < $scan_chains - 1} {
    lappend chains $members
    set members {}
    incr chain
  }
  lappend members {*}$unit
  incr done [llength $unit]
}
lappend chains $members

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc scan_output {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [new_net [$inst getName]_scan]
    $term connect $net
  }
  return $net
}

proc place_between {inst a b} {
  lassign $a ax ay
  lassign $b bx by
  $inst setLocation [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
  $inst setPlacementStatus PLACED
}

set lockups 0
set listing [open $results/scan_chains.txt w]
puts $listing "# Generated by flow/scan_stitch.tcl: scan chains from scan_in to scan_out."
puts $listing "# Every SDFH and SDFL drives its successor from QN, so each flop inverts; a lockup latch does not."
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} { error "scan: no ports for chain $index" }

  puts $listing "chain $index scan_in\[$index\] scan_out\[$index\] flops [llength $chain]"
  set previous NULL
  set net [$input getNet]
  foreach inst $chain {
    if {$previous ne "NULL" && $domain($previous) ne $domain($inst)} {
      lassign $domain($previous) port edge
      set cell [expr {$edge eq "rise" ? $lockup_cell : [string map {DLL DHL} $lockup_cell]}]
      set latch [odb::dbInst_create $block [$library findMaster $cell] scan_lockup_$lockups]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [new_net scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $net
      place_between $latch [centre $previous] [centre $inst]
      puts $listing "  lockup [$latch getName] $cell $port"
      incr lockups
    }
    [$inst findITerm SI] connect $net
    puts $listing "  flop [string map {\\ {}} [$inst getName]] [master_of $inst] $domain($inst)"
    set net [scan_output $inst]
    set previous $inst
  }

  # scan_out is held low outside test mode.
  set port_net [$output getNet]
  set driver [net_driver $port_net]
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    $driver disconnect
    if {[string match TIE* [master_of $tie]]} { odb::dbInst_destroy $tie }
  }
  set gate [odb::dbInst_create $block [$library findMaster $scan_gate_cell] scan_out_gate_$index]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [$block findNet test_mode]
  [$gate findITerm Y] connect $port_net
  place_between $gate [centre $previous] [centre $previous]
}
close $listing
global_connect

set sizes [lmap chain $chains { llength $chain }]
puts "scan: [llength $flops] flops in [llength $chains] chains of [join $sizes {, }], $lockups lockup latches"
puts "scan: [dict size $second_of] synchronizer first stages kept ahead of their second stages"
if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
  error "scan: chains differ by more than one flop: $sizes"
}
