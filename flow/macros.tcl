# ===========================================================================
# macros.tcl: places the 15 SRAM macros from the data flow
# ===========================================================================
# Every macro has its pins on its west edge (M4). R0 keeps them there, MY turns
# them east, so a pair of one of each faces the channel between them.

proc on_grid {value step {rounding round}} {
  set units [switch $rounding {
    ceil    { expr {ceil($value / $step - 1e-9)} }
    floor   { expr {floor($value / $step + 1e-9)} }
    default { expr {round($value / $step)} }
  }]
  expr {round($units) * $step}
}

# Instances of a master whose names match a pattern, as {name key1 key2 inst}
# sorted by the pattern's groups.
proc find_macros {query count} {
  lassign $query master pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set groups [lrange [regexp -inline -- $pattern [$inst getName]] 1 end]
    if {[llength $groups] == 0 && ![regexp -- $pattern [$inst getName]]} continue
    lappend found [list [$inst getName] {*}$groups $inst]
  }
  if {[llength $found] != $count} {
    error "macros: $count instances of $master matching '$pattern' expected, [llength $found] found"
  }
  set keys [expr {[llength [lindex $found 0]] - 2}]
  for {set key $keys} {$key >= 1} {incr key -1} {
    set found [lsort -integer -index $key $found]
  }
  return $found
}

# Puts a macro with its lower-left corner at or just above x y (um), on the
# site grid in x and the M4 track grid in y, so that its pins sit on tracks.
# Returns the x of its east edge.
proc put_macro {inst x y orient} {
  global dbu macro_halo
  set x [on_grid $x 0.054 ceil]
  set y [on_grid $y 0.048 ceil]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "macros: %-48s %-16s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
  expr {$x + [[$inst getMaster] getWidth] / double($dbu)}
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set low_y  [on_grid $core_margin 0.048 ceil]

# ---------------------------------------------------------------------------
# Track store: A0 B0, A1 B1, A2 B2 against the south edge
# ---------------------------------------------------------------------------
# Each bank is one column of a pair, bank 0 turned east and bank 1 west across
# an 8 um pin channel. Back to back, the pairs stand a gap apart, because
# abutted macros' M4 blockages break the spacing rule.
set tstore [find_macros $tstore_query 6]
lassign [macro_size [lindex $tstore 0 end]] tstore_w tstore_h
set x $tstore_west
set channels {}
foreach index {0 1 2} {
  foreach entry $tstore {
    lassign $entry name bank macro inst
    if {$macro != $index} continue
    if {$bank == 0} {
      set x [put_macro $inst $x $low_y MY]
      lappend channels [list $x $low_y [expr {$x + $pin_channel}] [expr {$low_y + $tstore_h + $channel_mouth}]]
      set x [expr {$x + $pin_channel}]
    } else {
      set x [expr {[put_macro $inst $x $low_y R0] + $pair_gap}]
    }
  }
}
set tstore_top [expr {$low_y + $tstore_h + $macro_halo}]

# ---------------------------------------------------------------------------
# Weight stores: each lane's four macros against its arm's outer edge
# ---------------------------------------------------------------------------
# Two mirrored pairs stacked on one pin channel, 25 x 86 um, a buffer to a
# pair. Lane 0's stack stands against the north edge between lane 0 and the
# hub, and lane 1's against the east edge of the east arm. The macros' pins reach within 0.05 um of
# their north and south edges, so the pairs stand a gap apart: abutted, the
# M4 wires to the end pins of one macro broke the spacing rule against the
# other's blockage.
set wstore [find_macros $wstore_query 8]
lassign [macro_size [lindex $wstore 0 end]] wstore_w wstore_h
set wstore_pitch [on_grid [expr {$wstore_h + $stack_gap}] 0.048 ceil]
set stack_w [expr {2 * $wstore_w + $pin_channel}]
set stack_h [expr {$wstore_pitch + $wstore_h}]
set stack_origin(0) [list [on_grid $wstore0_west 0.054 ceil] \
                          [on_grid [expr {$height - $core_margin - $stack_h}] 0.048 floor]]
set stack_origin(1) [list [on_grid [expr {$width - $core_margin - $stack_w - 0.054}] 0.054 floor] $low_y]
foreach entry $wstore {
  lassign $entry name lane buffer macro inst
  set index [expr {2 * $buffer + $macro}]
  lassign $stack_origin($lane) sx sy
  set y [expr {$sy + ($index / 2) * $wstore_pitch}]
  if {$index % 2 == 0} {
    put_macro $inst $sx $y MY
  } else {
    put_macro $inst [expr {[on_grid $sx 0.054 ceil] + $wstore_w + $pin_channel}] $y R0
  }
}
foreach lane {0 1} {
  lassign $stack_origin($lane) sx sy
  set cx [expr {[on_grid $sx 0.054 ceil] + $wstore_w}]
  if {$lane == 0} {
    lappend channels [list $cx [expr {$sy - $channel_mouth}] [expr {$cx + $pin_channel}] [expr {$sy + $stack_h}]]
  } else {
    lappend channels [list $cx $sy [expr {$cx + $pin_channel}] [expr {$sy + $stack_h + $channel_mouth}]]
  }
}

# Pin channels: the placer packed them with logic, and global routing then
# overflowed at their mouths. A partial blockage keeps their density low in
# global placement, out to a few microns past the macros' ends.
foreach channel $channels {
  create_blockage -region $channel -max_density $channel_density
  puts [format "macros: pin channel %.3f %.3f %.3f %.3f at %d %% density" {*}$channel $channel_density]
}

# The east stack leaves a strip under the notch too low for tapped rows.
lassign $stack_origin(1) sx sy
set strip_low  [expr {$sy + $stack_h + $macro_halo}]
set strip_high [expr {$notch_y - $core_margin}]
set slivers {}
if {$strip_high - $strip_low < $sliver_height} {
  lappend slivers [list [expr {$sx - $macro_halo}] $strip_low [expr {$width - $core_margin}] $strip_high]
}

# ---------------------------------------------------------------------------
# Vertex state: against the notch, at the core's north edge
# ---------------------------------------------------------------------------
# Its pins face west, towards the solver and the result transmitter, and its
# east edge is flush with the notch, so that no wire has to pass east of it.
# It stands at the north edge (vstate_bottom), which leaves the hub's east
# part, from the result pins up to the macro, to the read data that leave
# its pin strip southwards for res_tx and the register port. Placed lower,
# at y = 137 um, their wires left 17 edges over the reserve at its face.
set vstate [find_macros $vstate_query 1]
set inst [lindex $vstate 0 end]
lassign [macro_size $inst] vstate_w vstate_h
set x [on_grid [expr {$notch_x - $core_margin - $vstate_w}] 0.054 floor]
put_macro $inst $x $vstate_bottom R0

# Its 523 pins want the cells in front of them thin, like a pin channel's.
set channel [list [expr {$x - $macro_halo - $pin_channel}] $vstate_bottom $x [expr {$vstate_bottom + $vstate_h}]]
create_blockage -region $channel -max_density $channel_density
puts [format "macros: pin channel %.3f %.3f %.3f %.3f at %d %% density" {*}$channel $channel_density]

# ---------------------------------------------------------------------------
# Inner corner: the buses that turn it
# ---------------------------------------------------------------------------
# Lane 1's hand-over to the solver and norm's exchange with lane 0 pass the
# notch's inner corner between lane 1's strip, norm and the band north of
# the track store. Global route left its edges over the reserve there, in
# the top of norm's region, so the corner keeps the pin channels' partial
# blockage in global placement too.
create_blockage -region $corner_zone -max_density $channel_density
puts [format "macros: inner corner %.3f %.3f %.3f %.3f at %d %% density" {*}$corner_zone $channel_density]
