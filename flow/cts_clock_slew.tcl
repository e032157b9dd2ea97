source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock pins at the typical corner
set limit 60.0
set pins [all_registers -clock_pins]
set worst 0.0
set worst_pin ""
set failing 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $limit} {
    incr failing
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}

set report [open $::env(REPORTS_DIR)/4_cts_clock_slew.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "clock pins %d, worst slew %.1f ps at %s, limit %.1f ps, %d over" \
    [llength $pins] $worst $worst_pin $limit $failing]
}
close $report
