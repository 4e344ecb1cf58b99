# ----------------------------------------------------------------------------
# image.tcl    picture of the L at a flow stage
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Layers/TopMetal2" visible true
  gui::set_display_controls "Layers/Metal3" visible true
  gui::set_display_controls "Layers/Metal4" visible true
  save_image -resolution 5.0 $::env(IMAGE)
}

# About 670 pixels across the 3,360 um bounding box
gui::show $view false
