# ===========================================================================
# slivers.tcl: cuts row strips too low for taps beside macros
# ===========================================================================
# Rows of a strip lower than the tap rule allows beside a macro would hold
# cells far from any tap. The rows are cut back before the taps go in, and a
# blockage keeps the strip empty.

proc cut_row {row x1 x2} {
  set block [$row getBlock]
  set site  [$row getSite]
  set step  [$site getWidth]
  lassign [$row getOrigin] ox oy
  set count  [$row getSiteCount]
  set orient [$row getOrient]
  set name   [$row getName]
  set end    [expr {$ox + $count * $step}]
  odb::dbRow_destroy $row
  set west [expr {($x1 - $ox) / $step}]
  if {$west > 0} {
    odb::dbRow_create $block ${name}_w $site $ox $oy $orient HORIZONTAL [expr {min($west, $count)}] $step
  }
  set start [expr {$ox + (($x2 - $ox + $step - 1) / $step) * $step}]
  if {$start < $end} {
    odb::dbRow_create $block ${name}_e $site $start $oy $orient HORIZONTAL [expr {($end - $start) / $step}] $step
  }
}

foreach strip $slivers {
  lassign [lmap v $strip { expr {round($v * $dbu)} }] x1 y1 x2 y2
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMax] > $y1 && [$r yMin] < $y2 && [$r xMin] < $x2 && [$r xMax] > $x1} {
      cut_row $row $x1 $x2
    }
  }
  create_blockage -region $strip
  puts [format "slivers: cut rows in %.3f %.3f %.3f %.3f" {*}$strip]
}
