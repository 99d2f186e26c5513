# ===========================================================================
# views_mode.tcl: constraints of one mode, abstract and netlist
# ===========================================================================

source flow/config.tcl
set_thread_count $threads
source flow/closure.tcl
source flow/libraries.tcl
set mode  $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views/${design_top}_$mode.sdc

# ---------------------------------------------------------------------------
# Abstract and netlist, with the mission mode
# ---------------------------------------------------------------------------
# The abstract blocks each layer over the die's bounding box, notch included.
# Each such blockage is cut down to the L: the die polygon in horizontal
# slabs, each slab split at the polygon's vertical edges.
proc die_rectangles {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set edges {}
  foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $a x1 y1
    lassign $b x2 y2
    if {$x1 == $x2} { lappend edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]] }
  }
  set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set rectangles {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set xs [lsort -integer [lmap edge $edges {
      lassign $edge x bottom top
      if {$middle < $bottom || $middle > $top} continue
      set x
    }]]
    foreach {left right} $xs {
      lappend rectangles [lmap value [list $left $low $right $high] { expr {$value / double($dbu)} }]
    }
  }
  return $rectangles
}

if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set file [open $views/$design_top.lef]
  set lines [split [read $file] \n]
  close $file
  set file [open $views/$design_top.lef w]
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+0 0 ([0-9.]+) ([0-9.]+) ;$} $line -> indent x y]
        && abs($x - $width) < 1e-6 && abs($y - $height) < 1e-6} {
      foreach rectangle [die_rectangles] {
        puts $file [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rectangle]
      }
    } else {
      puts $file $line
    }
  }
  close $file

  write_verilog -remove_cells $filler_cells $views/$design_top.v
}
