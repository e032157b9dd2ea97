set block [ord::get_db_block]
set clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
set timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt
file delete $clock_report $timing_report

proc report_line {file line} {
  set channel [open $file a]
  puts $channel $line
  close $channel
  puts $line
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# insertion delay and skew
foreach corner $::env(CORNERS) {
  report_line $clock_report "corner $corner"
  report_clock_latency -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -setup -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -hold -scenes $corner -digits 1 >> $clock_report
}

# registers next to the ports
# a register is on a port path if the port reaches it, or it reaches the
# port, through logic alone. scan enable, test mode and the resets reach every
# register and are held constant or bounded apart, so they are left out.
proc next_cells {net direction} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {($direction eq "forward" && [$iterm isInputSignal]) || ($direction eq "backward" && [$iterm isOutputSignal])} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_registers {}
set visited {}
set queue {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$net eq "NULL" || $name in $clock_ports || $name in {test_mode scan_en} || [string match *rst_n $name]} {
    continue
  }
  lappend queue [list $net [expr {[$port getIoType] eq "INPUT" ? "forward" : "backward"}]]
}
for {set position 0} {$position < [llength $queue]} {incr position} {
  lassign [lindex $queue $position] net direction
  foreach inst [next_cells $net $direction] {
    if {[dict exists $visited $inst]} {
      continue
    }
    dict set visited $inst 1
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set port_registers "[string map {\\ {}} [$inst getName]]/CLK" 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set next [$iterm getNet]
      if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} {
        continue
      }
      if {($direction eq "forward" && [$iterm isOutputSignal]) || ($direction eq "backward" && [$iterm isInputSignal])} {
        lappend queue [list $next $direction]
      }
    }
  }
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $port_registers [get_full_name $pin]]} {
    continue
  }
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict for {corner time} $corners {
      dict lappend arrivals [list $clock $corner] $time
    }
  }
}

report_line $clock_report ""
report_line $clock_report "port registers, clock arrival against the mean (limit 5% of the period)"
report_line $clock_report [format "%-8s %-6s %9s %10s %10s %10s %10s %8s" clock corner registers "mean ps" "early ps" "late ps" "limit ps" result]
dict for {key times} $arrivals {
  lassign $key clock corner
  set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set early [expr {[tcl::mathfunc::min {*}$times] - $mean}]
  set late [expr {[tcl::mathfunc::max {*}$times] - $mean}]
  set result [expr {max(-[ps $early], [ps $late]) <= $limit ? "met" : "MISSED"}]
  report_line $clock_report [format "%-8s %-6s %9d %10s %10s %10s %10.1f %8s" $clock $corner [llength $times] \
    [ps $mean] [ps $early] [ps $late] $limit $result]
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
if {[info exists ::hold_buffers]} {
  report_line $timing_report "hold buffers $::hold_buffers"
}
if {[info exists ::scan_hold_buffers]} {
  report_line $timing_report "hold buffers on scan inputs $::scan_hold_buffers"
}
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end >> $timing_report
