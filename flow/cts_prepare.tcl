set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root gates side by side
# the gates on the clock port's own net are placed in one row at their mean
# location and held there, so that both branches start from one point.
set root_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[llength [[[$inst findITerm CLK] getNet] getBTerms]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 2} {
  utl::error FLW 920 "clock: expected 2 root clock gates, found [llength $root_gates]"
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]

set x_sum 0
set y_sum 0
foreach inst $root_gates {
  lassign [$inst getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set x_mean [expr {$x_sum / 2}]
set y_mean [expr {$y_sum / 2}]

set nearest ""
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  set distance [expr {abs($row_y - $y_mean)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $row
    set best $distance
  }
}
set site_width [[$nearest getSite] getWidth]
set row_x [lindex [$nearest getOrigin] 0]
set x [expr {$row_x + (($x_mean - $row_x) / $site_width) * $site_width}]
set y [lindex [$nearest getOrigin] 1]
foreach inst $root_gates {
  $inst setOrient [$nearest getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "clock: root gate %s at (%.3f, %.3f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr x [[$inst getMaster] getWidth]
}

# macro clock pins off the tree
# the tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. their clock pins are taken off here and
# hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set lib_pin [lindex [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::sram_clock_pins] macro clock pins taken off the tree"
