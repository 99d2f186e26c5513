# ===========================================================================
# pins.tcl: ports on their edges, track link west, results on the notch
# ===========================================================================
# Vertical edges take M4 pins and horizontal edges M5 pins, each on a track.

set pin_length 0.24
set pin_width  0.024

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $matched]} { error "pins: no port matches $pattern" }
    lappend names {*}$matched
  }
  return $names
}

proc track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

# Pins along a vertical edge at x, upward from y. Side -1 means that the die
# lies east of the edge, side 1 west of it.
proc pins_up {names x y side} {
  global pin_length pin_width pin_pitch
  foreach name $names {
    set cx [expr {$x - $side * $pin_length / 2}]
    place_pin -pin_name $name -layer M4 -location [list $cx [track $y]] -pin_size [list $pin_length $pin_width]
    set y [expr {$y + $pin_pitch}]
  }
  return $y
}

# Pins along a horizontal edge at y, eastward from x. Side -1 means that the
# die lies above the edge, side 1 below it.
proc pins_east {names x y side} {
  global pin_length pin_width pin_pitch
  foreach name $names {
    set cy [expr {$y - $side * $pin_length / 2}]
    place_pin -pin_name $name -layer M5 -location [list [track $x] $cy] -pin_size [list $pin_width $pin_length]
    set x [expr {$x + $pin_pitch}]
  }
  return $x
}

# ---------------------------------------------------------------------------
# West: track link, centred at mid-height
# ---------------------------------------------------------------------------
set track_link [port_names {trk_first trk_valid trk_ready trk_data*}]
set span [expr {[llength $track_link] * $pin_pitch}]
pins_up $track_link 0 [expr {$height / 2 - $span / 2}] -1

# ---------------------------------------------------------------------------
# Notch: result link, on both inner edges from the inner corner
# ---------------------------------------------------------------------------
# The router counts the notch as an obstruction, which is wide metal to
# M4 and M5 and wants 0.072 um of space. These pins therefore end two
# tracks short of the edge.
set result_link [port_names {res_valid res_ready res_first res_last res_data*}]
set half [expr {[llength $result_link] / 2}]
set start $result_pin_start
pins_up    [lrange $result_link 0 [expr {$half - 1}]] [expr {$notch_x - $notch_pin_inset}] \
  [expr {$notch_y + $start}] 1
pins_east  [lrange $result_link $half end] [expr {$notch_x + $start}] [expr {$notch_y - $notch_pin_inset}] 1

# ---------------------------------------------------------------------------
# South: register port and resets in the west, clock below the L's centroid,
# test and scan east of the track store
# ---------------------------------------------------------------------------
set x [pins_east [port_names {reg_clk reg_rst_n reg_req reg_we reg_ack reg_addr* reg_wdata* reg_rdata*}] 2.0 0 -1]
pins_east [port_names {rst_n}] [expr {$x + 1.0}] 0 -1
pins_east [port_names {clk}] $clock_pin_x 0 -1
pins_east [port_names {test_mode scan_en scan_in* scan_out*}] [expr {$notch_x + 2.0}] 0 -1

set unplaced [lmap term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] ne "NONE" || [$term getSigType] in {POWER GROUND}} continue
  $term getName
}]
if {[llength $unplaced]} { error "pins: ports without a place: $unplaced" }
