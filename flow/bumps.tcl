# ===========================================================================
# bumps.tcl: supply feed points under the chip's bump array
# ===========================================================================
# The chip's array is a square lattice of 16 um pads, each rail at a 40 um
# pitch in x and y, with VSS at the centre of each VDD cell. BUMP_DX and
# BUMP_DY place the array's VDD origin within one pitch of the die's origin,
# and BUMP_ORIENT turns the array about that origin as the block is placed
# under it (R0, MX, MY, R180).
#
# Only pads that lie wholly on the die are kept. Each pad feeds every M9
# strap of its rail that lies wholly under it, at four points 4 um apart
# along the strap, since a single point a bump overstates the drop.

source flow/config.tcl
read_db $results/2_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set bump_pitch  40.0
set pad_size    16.0
set pad_points  {-6.0 -2.0 2.0 6.0}
set vss_shift   [list [expr {$bump_pitch / 2}] [expr {$bump_pitch / 2}]]

set offset_x    [expr {[info exists ::env(BUMP_DX)] ? $::env(BUMP_DX) : 0.0}]
set offset_y    [expr {[info exists ::env(BUMP_DY)] ? $::env(BUMP_DY) : 0.0}]
set orientation [expr {[info exists ::env(BUMP_ORIENT)] ? $::env(BUMP_ORIENT) : "R0"}]
set out_file    [expr {[info exists ::env(BUMP_OUT)] ? $::env(BUMP_OUT) : "signoff/titanite_vtx.power.toml"}]

# A negative clearance admits pads that overhang the die, for the target
# that shows the final check failing.
set clearance   [expr {[info exists ::env(BUMP_CLEARANCE)] ? $::env(BUMP_CLEARANCE) : 0.0}]

if {$offset_x < 0 || $offset_x >= $bump_pitch || $offset_y < 0 || $offset_y >= $bump_pitch} {
  puts "bumps: error: offset ($offset_x, $offset_y) lies outside one pitch"
  exit 1
}
switch -- $orientation {
  R0   { set flip {1 1} }
  MX   { set flip {1 -1} }
  MY   { set flip {-1 1} }
  R180 { set flip {-1 -1} }
  default { puts "bumps: error: orientation $orientation is not R0, MX, MY or R180"; exit 1 }
}

# ---------------------------------------------------------------------------
# Die outline
# ---------------------------------------------------------------------------
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend outline [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc inside_outline {outline x y} {
  set crossings 0
  set count [expr {[llength $outline] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
    set j [expr {($i + 1) % $count}]
    lassign [lrange $outline [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
    if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} { return 1 }
    if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} { return 1 }
    if {$x1 == $x2 && $x < $x1 && $y >= min($y1, $y2) && $y < max($y1, $y2)} { incr crossings }
  }
  expr {$crossings % 2}
}

# The outline is rectilinear, so a pad lies on the die when its corners do
# and no corner of the outline lies strictly inside it.
proc pad_on_die {outline x y half} {
  foreach {cx cy} [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y - $half}] \
                        [expr {$x - $half}] [expr {$y + $half}] [expr {$x + $half}] [expr {$y + $half}]] {
    if {![inside_outline $outline $cx $cy]} { return 0 }
  }
  foreach {px py} $outline {
    if {$px > $x - $half && $px < $x + $half && $py > $y - $half && $py < $y + $half} { return 0 }
  }
  return 1
}

# ---------------------------------------------------------------------------
# M9 straps of each rail
# ---------------------------------------------------------------------------
proc m9_straps {block name dbu} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                           [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  lsort -real -index 0 $straps
}

# ---------------------------------------------------------------------------
# Pads and their feed points
# ---------------------------------------------------------------------------
set half     [expr {$pad_size / 2}]
set reach    [expr {$half + $clearance}]
set pads     {}
set failures 0
set span     [expr {int(ceil(max($die_width, $die_height) / $bump_pitch)) + 2}]

foreach net {VDD VSS} {
  set straps [m9_straps $block $net $dbu]
  set shift {0.0 0.0}
  if {$net eq "VSS"} { set shift $vss_shift }
  set points($net) {}
  set count($net) 0

  for {set i -$span} {$i <= $span} {incr i} {
    for {set j -$span} {$j <= $span} {incr j} {
      set x [expr {$offset_x + [lindex $flip 0] * ($i * $bump_pitch + [lindex $shift 0])}]
      set y [expr {$offset_y + [lindex $flip 1] * ($j * $bump_pitch + [lindex $shift 1])}]
      if {![pad_on_die $outline $x $y $reach]} continue

      set feeds {}
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x1 < $x - $half || $x2 > $x + $half} continue
        if {$y1 > $y + [lindex $pad_points 0] || $y2 < $y + [lindex $pad_points end]} continue
        set strap_x [expr {($x1 + $x2) / 2}]
        foreach along $pad_points {
          lappend feeds [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $along}]]
        }
      }
      if {$feeds eq ""} {
        puts [format "bumps: error: %s pad at (%.3f, %.3f) covers no M9 strap of its rail" $net $x $y]
        incr failures
        continue
      }
      lappend pads [list $net $x $y]
      lappend points($net) [join $feeds {, }]
      incr count($net)
    }
  }
  puts [format "bumps: %s %d pads, %d points" $net $count($net) [expr {[llength [join $points($net) {, }]] / 3}]]
}

# ---------------------------------------------------------------------------
# Final check
# ---------------------------------------------------------------------------
foreach pad $pads {
  lassign $pad net x y
  if {![pad_on_die $outline $x $y $half]} {
    puts [format "bumps: error: %s pad at (%.3f, %.3f) reaches off the die" $net $x $y]
    incr failures
  }
}
foreach net {VDD VSS} {
  if {$count($net) == 0} {
    puts "bumps: error: no pad feeds $net"
    incr failures
  }
}
if {$failures > 0} {
  puts "bumps: $failures errors, $out_file not written"
  exit 1
}

set file [open $out_file w]
puts $file "# Generated by make bumps (flow/bumps.tcl) from the floorplan; do not edit."
puts $file [format "# Bump array offset (%.3f, %.3f) um, orientation %s, %d VDD and %d VSS pads." \
              $offset_x $offset_y $orientation $count(VDD) $count(VSS)]
puts $file ""
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \[\n  [join $points($net) ",\n  "],\n\]"
}
close $file
puts "bumps: wrote $out_file"
