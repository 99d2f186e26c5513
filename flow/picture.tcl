# ===========================================================================
# picture.tcl: layout picture of one stage
# ===========================================================================
# Runs in openroad with an offscreen display, because the layout tool draws
# no picture. The view is drawn inside the display's own event loop, where
# save_image can render.

source flow/config.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach cell $sram_cells { read_lef $platform/lef/$cell.lef }
read_def $::env(PICTURE_DEF)

# PICTURE_WIRES = 1 draws the signal wires on M2 to M7 over the cells, for a
# routed database; otherwise only the cells and macros are drawn.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]

# PICTURE_CONGESTION = 1 draws the routing congestion map over the cells.
# The flow's global routes do not pass through DEF, so the viewer's own
# global router routes the database again, with the flow's layers and
# reserve. PICTURE_AREA {x1 y1 x2 y2} in um limits the view.
set congestion [expr {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)}]
if {$congestion} {
  set_routing_layers -signal $signal_layers
  set_global_routing_layer_adjustment $signal_layers $route_reserve
  global_route -allow_congestion
}
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} { set area [list -area $::env(PICTURE_AREA)] }

set view {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  if {$wires} {
    foreach layer {M2 M3 M4 M5 M6 M7} { gui::set_display_controls "Layers/$layer" visible true }
    foreach kind {Signal Clock} { gui::set_display_controls "Nets/$kind" visible true }
  } elseif {$congestion} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_heatmap Routing rebuild
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  } else {
    gui::set_display_controls "Layers/M9" visible true
  }
  save_image {*}$area -resolution 0.25 $::env(PICTURE_PNG)
}
gui::show $view false
exit
