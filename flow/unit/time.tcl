set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

# slow corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

set top $::env(ISQ_UNIT_TOP)
read_verilog $::env(ISQ_UNIT_NETLIST)
link_design $top

# clock and port delays of the unit
read_sdc $::env(ISQ_UNIT_SDC)
set_clock_uncertainty -setup 30 [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 16 [current_design]

foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  set_dont_use [get_lib_cells */$pattern]
}

# the flow drops the buffers that ABC adds and repairs after placement.
# without placement there are no wires, so the repair here only splits fanout
# and fixes slew from the pin loads
if {[info exists ::env(ISQ_UNIT_GAIN)]} {
  remove_buffers
  repair_design -pre_placement -buffer_gain $::env(ISQ_UNIT_GAIN)
  repair_design
} else {
  repair_design
}

proc data_pins {patterns} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $patterns]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_to {pins} {
  if {[llength $pins] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex [find_timing_paths -to $pins] 0] slack]]
}

set cells [llength [get_cells -hierarchical *]]
set report $::env(ISQ_UNIT_REPORT)
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report

puts "cells $cells"
report_worst_slack -max -digits 1
report_tns -digits 1

# register groups of each unit, by name prefix, and the worst path into each
set groups {
  isq_replay_queue {entry_rob entry_wake entry_preg entry_eligible entry_valid entry_src2 entry_age
                    written_ fail_ rp_ read_ rotate_start rq_used}
  isq_scoreboard {spec pending preg_ready waiting entry}
  isq_dispatch {book_uop booked_uop book_from book_spec replay cand d1 early_a early_b left record
                queue dr_ slack_q room disp_ready_q}
  isq_result_due {rdy_set stage_ issued_set}
}
if {[dict exists $groups $top]} {
  foreach group [dict get $groups $top] {
    set pins [data_pins "${group}*"]
    puts "to $group [llength $pins] slack [worst_to $pins]"
    if {[llength $pins] > 0} {
      report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 1 >> $report
    }
  }

  # paths that end at an output run into a budget of the unit's own choice
  set path [lindex [find_timing_paths -to [all_outputs]] 0]
  if {$path ne ""} {
    puts "to outputs slack [format %.1f [get_property $path slack]]"
    report_checks -path_delay max -to [all_outputs] -fields {slew cap fanout} -digits 1 >> $report
  }
  exit
}

set loop_ends [data_pins {*last_hot* *last_prefix*}]

report_checks -path_delay max -to $loop_ends -fields {slew cap fanout} -digits 1 >> $report

puts "loop endpoints [llength $loop_ends]"
puts "loop slack [worst_to $loop_ends]"
puts "write row slack [worst_to [data_pins *last_write*]]"
puts "lane register slack [worst_to [data_pins {u_dispatch.lane_* u_dispatch.early_* u_dispatch.*_view* u_dispatch.queue_*}]]"

# worst loop path from each group of start registers
foreach start {last_steps last_hot last_prefix last_write last_pipe last_dest read_hot upper near lane_lat lane_valid lane_pipe
               booked_n write_bus_n reads_n spec_flag_n} {
  set cells [get_cells -quiet "*${start}\[*"]
  if {[llength $cells] == 0} {
    continue
  }
  set path [lindex [find_timing_paths -from $cells -to $loop_ends] 0]
  if {$path ne ""} {
    puts "from $start [format %.1f [get_property $path slack]]"
  }
}
