set idle_limit_pct 15.0
set scope isq_tb/dut/u_netlist

read_db $::env(POWER_ODB)
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_sdc constraints/isq_func.sdc
source flow/rc.tcl

# extracted parasitics where the flow wrote them, placement estimates before routing
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

# the standard cells are the design less the macros and pads
proc standard_cell_mw {window} {
  set result [sta::design_power [sta::cmd_scene]]
  set total [expr {[lindex $result 3] - [lindex $result 19] - [lindex $result 23]}]
  set leakage [expr {[lindex $result 2] - [lindex $result 18] - [lindex $result 22]}]
  puts [format "power: %s window, standard cells %.3f mW, of which %.3f mW leakage" $window [expr {$total * 1e3}] [expr {$leakage * 1e3}]]
  return [expr {$total * 1e3}]
}

# pins without a value from the activity file, listed in the build folder.
# the macros are not traced.
proc report_unannotated {window} {
  set listing $::env(POWER_BUILD)/${window}_unannotated.txt
  report_activity_annotation
  report_activity_annotation -report_unannotated > $listing
  set stream [open $listing]
  set missing {}
  foreach line [split [read $stream] "\n"] {
    set pin [string trim $line]
    if {[string match */* $pin] && ![string match *u_macro/* $pin]} {
      lappend missing $pin
    }
  }
  close $stream
  puts "power: $window window, [llength $missing] standard-cell pins without activity from the file"
  foreach pin [lrange $missing 0 4] {
    puts "power:   $pin"
  }
}

proc window_mw {window vcd} {
  read_vcd -scope $::scope $vcd
  report_power
  report_unannotated $window
  return [standard_cell_mw $window]
}

set idle_mw [window_mw idle $::env(IDLE_VCD)]
set peak_mw [window_mw peak $::env(PEAK_VCD)]
set idle_share_pct [expr {100.0 * $idle_mw / $peak_mw}]

puts [format "idle_mw %.3f" $idle_mw]
puts [format "peak_mw %.3f" $peak_mw]
puts [format "idle_share_pct %.2f" $idle_share_pct]
if {$idle_share_pct > $idle_limit_pct} {
  puts [format "power: FAIL idle share %.2f%% above %.0f%%" $idle_share_pct $idle_limit_pct]
  exit 1
}
puts [format "power: PASS idle share %.2f%% within %.0f%%" $idle_share_pct $idle_limit_pct]
