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

set view {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  save_image -resolution 0.25 $::env(PICTURE_PNG)
}
gui::show $view false
exit
