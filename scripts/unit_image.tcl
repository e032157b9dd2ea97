read_db $::env(ISQ_IMAGE_ODB)

# registers by unit
# synthesis is flat, so only the registers keep their unit's name. each unit
# gets one highlight group, and the picture shows where its registers lie.
# highlights only take effect inside the view script.
set units {
  0 {u_book.u_dispatch.*}
  1 {u_book.u_scoreboard.*}
  2 {u_book.g_slice\[0\].*}
  3 {u_book.g_slice\[1\].*}
  4 {u_book.g_rows*}
  5 {u_issue.g_slice*}
  6 {u_issue.*}
  7 {*}
}

proc highlight_units {units} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach {group pattern} $units {
      if {[string match $pattern $name]} {
        gui::highlight_inst [$inst getName] $group
        dict incr counts $group
        break
      }
    }
  }
  dict for {group count} $counts {
    puts "unit_image: group $group, $count registers"
  }
}

set view {
  gui::clear_highlights -1
  gui::clear_selections
  highlight_units $units
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 900 $::env(ISQ_IMAGE_PNG)
}
gui::show $view false
