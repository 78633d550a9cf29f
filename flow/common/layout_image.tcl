# ============================================================================
# layout_image.tcl : small picture of a routed database
# ============================================================================

# openroad -exit with QT_QPA_PLATFORM=offscreen, LAYOUT_ODB and LAYOUT_PNG
# set. The picture is about 560 pixels wide, with cells and signal routing
# and without the supply grid.
proc save_layout_image {} {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false

  save_image -resolution [expr {$width / 560.0}] $::env(LAYOUT_PNG)
}

read_db $::env(LAYOUT_ODB)
gui::show save_layout_image false
