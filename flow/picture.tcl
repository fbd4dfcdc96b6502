# layout picture of a checkpoint: PICTURE_STAGE names it (place unless given)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_db build/flow/$stage.odb

# The offscreen GUI draws only inside gui::show, so the view is set up there.
set view [string map [list @STAGE@ $stage] {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.25 build/flow/reports/@STAGE@.png
}]
gui::show $view false
