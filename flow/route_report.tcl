set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set timing_report $::env(REPORTS_DIR)/5_global_route_timing.rpt
set congestion_report $::env(REPORTS_DIR)/5_global_route_congestion.rpt
file delete $timing_report $congestion_report

proc report_line {file line} {
  set channel [open $file a]
  puts $channel $line
  close $channel
  puts $line
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# slack by corner on global route parasitics
report_line $timing_report [format "%-6s %10s %12s %10s %12s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  report_line $timing_report [format "%-6s %10s %12s %10s %12s" $corner \
    [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
    [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_line $timing_report [format "endpoints failing %d setup, %d hold" \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
# the fanout count crashes this build of OpenSTA, and the SDC sets no fanout
# limit, so only slew and capacitance are counted.
report_line $timing_report [format "pins failing %d slew, %d capacitance" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -violators -max_count 50 -digits 1 >> $timing_report

# congested places
# the router writes one marker for each overflowing gcell edge, with its
# direction and overflow. overflow is summed by direction and on a grid of
# 20 um squares, busiest first.
set tile 20.0
set markers 0
set by_direction {}
set by_tile {}
if {[file exists $::global_route_congestion_report]} {
  set channel [open $::global_route_congestion_report]
  while {[gets $channel line] >= 0} {
    if {[regexp {violation type: (\S+)} $line -> direction]} {
      incr markers
      set overflow 1
    } elseif {[regexp {(?:overflow|congestion):(-?\d+)} $line -> overflow]} {
      dict incr by_direction $direction $overflow
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
      $line -> x0 y0 x1 y1]} {
      set column [expr {int(($x0 + $x1) / 2 / $tile)}]
      set row [expr {int(($y0 + $y1) / 2 / $tile)}]
      dict incr by_tile "$column $row" $overflow
    }
  }
  close $channel
}
report_line $congestion_report "overflowing gcell edges $markers"
dict for {direction overflow} $by_direction {
  report_line $congestion_report [format "  %-10s overflow %6d" $direction $overflow]
}
set die [$block getDieArea]
report_line $congestion_report [format "die %.1f x %.1f um, overflow by %.0f um square" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $tile]
set tiles [lsort -integer -decreasing -index 1 [lmap {key overflow} $by_tile {list $key $overflow}]]
foreach entry [lrange $tiles 0 19] {
  lassign $entry key overflow
  lassign $key column row
  report_line $congestion_report [format "  x %5.0f to %5.0f, y %5.0f to %5.0f: %5d" \
    [expr {$column * $tile}] [expr {($column + 1) * $tile}] [expr {$row * $tile}] [expr {($row + 1) * $tile}] $overflow]
}
