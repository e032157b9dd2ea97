read_db $::env(ISQ_IMAGE_ODB)

# the router's markers are kept in the database and would cover the layout
foreach category [[ord::get_db_block] getMarkerCategories] {
  odb::dbMarkerCategory_destroy $category
}

# macros, cells and the wiring below the top grid, whose M8 and M9 straps
# would cover the rest
set view {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 900 $::env(ISQ_IMAGE_PNG)
}
gui::show $view false
