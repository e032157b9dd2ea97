set timing_report $::env(REPORTS_DIR)/6_finish_timing.rpt
file delete $timing_report

proc report_line {file line} {
  set channel [open $file a]
  puts $channel $line
  close $channel
  puts $line
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# extracted parasitics at each corner
# the stock report reads the SPEF once for all corners, which leaves the
# fast corner's hold a few picoseconds off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# slack by corner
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
