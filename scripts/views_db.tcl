proc dump_microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dump_box {box} {
  join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {dump_microns $value}]
}

# outline, signal pins and top-layer supply straps, one a line
proc dump_database {file_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set lines [list "die [dump_box $die]"]

  # signal pins
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend lines "pin [$bterm getName] [$bterm getIoType] [$net getSigType] [[$box getTechLayer] getName] [dump_box $box]"
      }
    }
  }

  # supply straps on the top layer
  set top_layer $::env(VIEWS_SUPPLY_LAYER)
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set boxes {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[[$wire getTechLayer] getName] ne $top_layer} continue
        lappend boxes [dump_box $wire]
      }
    }
    foreach box [lsort -unique $boxes] {
      lappend lines "supply [$net getName] [$net getSigType] $top_layer $box"
    }
  }

  set channel [open $file_name w]
  puts $channel [join $lines \n]
  close $channel
}
