# ===========================================================================
# check_views_place.tcl: block and merger placed and routed in a stub top
# ===========================================================================

set out $::env(CHECK_OUT)
set_thread_count $::env(CHECK_THREADS)

read_lef $out/tech.lef
read_lef $::env(CHECK_SITE_LEF)
read_lef $out/block.lef
read_lef $out/merger.lef
read_verilog $out/stub_place.v
link_design views_stub

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu)} }

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
lassign $::env(CHECK_DIE) die_width die_height
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $::env(CHECK_SITE)
source $::env(CHECK_TRACKS)

set vtx    [$block findInst u_block]
set merger [$block findInst u_merger]
lassign $::env(CHECK_MERGER_ORIGIN) merger_x merger_y
$vtx setOrigin 0 0
$vtx setPlacementStatus FIRM
$merger setOrigin [dbu $merger_x] [dbu $merger_y]
$merger setPlacementStatus FIRM

# ---------------------------------------------------------------------------
# Legality
# ---------------------------------------------------------------------------
# The placer's own check takes each macro's bounding box, so the notch is
# judged here from the shapes that the abstracts give. Without an OVERLAP
# shape a block occupies its whole bounding box.
proc shapes {inst layer_name} {
  set master [$inst getMaster]
  set transform [$inst getTransform]
  set found {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
    set rect [$box getBox]
    $transform apply $rect
    lappend found [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  if {$layer_name ne "OVERLAP"} {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
          set rect [$box getBox]
          $transform apply $rect
          lappend found [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  } elseif {![llength $found]} {
    set bbox [$inst getBBox]
    lappend found [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  return $found
}

proc overlap_area {first second} {
  set area 0
  foreach a $first {
    lassign $a ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b bx1 by1 bx2 by2
      set width  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
      set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
      if {$width > 0 && $height > 0} { set area [expr {$area + double($width) * $height}] }
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}

set failed 0
proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] place: $text"
  if {!$ok} { incr ::failed }
}

set die [$block getDieArea]
foreach inst [list $vtx $merger] {
  set bbox [$inst getBBox]
  verdict [expr {[$bbox xMin] >= [$die xMin] && [$bbox yMin] >= [$die yMin]
                 && [$bbox xMax] <= [$die xMax] && [$bbox yMax] <= [$die yMax]}] \
    "[$inst getName] inside the die"
}

set vtx_box [$vtx getBBox]
set merger_box [$merger getBBox]
set shared [overlap_area [list [list [$vtx_box xMin] [$vtx_box yMin] [$vtx_box xMax] [$vtx_box yMax]]] \
  [list [list [$merger_box xMin] [$merger_box yMin] [$merger_box xMax] [$merger_box yMax]]]]
verdict [expr {$shared > 0}] [format "merger lies within the block's bounding box (%.1f um2 shared)" $shared]

set outline [shapes $vtx OVERLAP]
set drawn [llength [lsearch -all -inline [lmap box [[$vtx getMaster] getObstructions] {
  set layer [$box getTechLayer]
  expr {$layer ne "NULL" ? [$layer getName] : ""}
}] OVERLAP]]
set area [overlap_area $outline [shapes $merger OVERLAP]]
verdict [expr {$area == 0}] [format "merger against the block's outline: overlap %.3f um2 (%s)" $area \
  [expr {$drawn ? "$drawn OVERLAP shapes" : "no OVERLAP shape, so the bounding box"}]]

foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set area [overlap_area [shapes $vtx $name] [shapes $merger $name]]
  if {$area > 0} { verdict 0 [format "merger meets the block on %s over %.3f um2" $name $area] }
}

# ---------------------------------------------------------------------------
# Routes from the result pins into the notch
# ---------------------------------------------------------------------------
set_routing_layers -signal $::env(CHECK_LAYERS)
global_route
detailed_route -output_drc $out/route_drc.rpt -verbose 0

set violations 0
set file [open $out/route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*violation type:} $line]} { incr violations }
}
close $file
puts "place: $violations routing violations"
verdict [expr {$violations == 0}] "result nets route without violations"

set routed 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    verdict 0 "[$net getName] has no route"
    continue
  }
  set box [$wire getBBox]
  set reached 1
  foreach iterm $iterms {
    set pin [$iterm getBBox]
    if {[$box xMax] < [$pin xMin] || [$box xMin] > [$pin xMax]
        || [$box yMax] < [$pin yMin] || [$box yMin] > [$pin yMax]} { set reached 0 }
  }
  if {!$reached} {
    verdict 0 "[$net getName] stops short of a pin"
    continue
  }
  incr routed
}
puts "place: $routed result nets routed"
verdict [expr {$routed == $::env(CHECK_NETS)}] "$routed of $::env(CHECK_NETS) result nets routed"
puts "place: done, $failed failed"
