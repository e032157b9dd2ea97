# timing ECO on the routed database, by threshold-voltage swaps only
# the router of this OpenROAD build routes every net again when it is given
# a routed database with a few nets to mend: on this die its first pass
# then held 2.7 million violations and 40.6 GB at half way (route-8). so
# the ECO changes no footprint and no connection: cells are swapped to
# their twins of another threshold voltage, which have the same pins and
# outline, and the wiring stays as routed. on failing setup paths, and at
# drivers over the slew limit, cells go to SLVT within the plan's share;
# on failing hold paths a cell with setup margin goes one step slower.
# the swaps are applied to the routed database by flow/eco_apply.tcl, which
# writes the finish stage's input, 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set report $::env(REPORTS_DIR)/5_eco.rpt
file delete $report

proc eco_line {file line} {
  set channel [open $file a]
  puts $channel $line
  close $channel
  puts $line
}

proc eco_slack {file stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    eco_line $file [format "%-7s %-5s setup %8.1f %12.1f hold %8.1f %10.1f" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  eco_line $file [format "%-7s endpoints failing %d setup, %d hold, %d slew pins" $stage \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count]]
}

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# a cell that may change its threshold voltage: a core logic cell or
# flip-flop, not a clock buffer, clock gate, latch or tie cell
proc eco_swappable {inst} {
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {[$master isCore] && [regexp {_ASAP7_75t_(R|L|SL)$} $name]
    && ![regexp {^(ICG|DHL|DLL|TIE)} $name] && ![string match clkbuf* [$inst getName]]
    && ![string match delaybuf* [$inst getName]]}]
}

proc eco_twin {inst flavor} {
  set name [[$inst getMaster] getName]
  return [$::db findMaster [regsub {_(R|L|SL)$} $name _$flavor]]
}

proc eco_count_slvt {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      incr cells
      incr slvt [string match *_SL [$master getName]]
    }
  }
  return [list $cells $slvt]
}

# the drivers of pins over their slew limit, from the timer's report
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set name [lindex $line 0]
    if {[llength $line] >= 4 && [string is double -strict [lindex $line end]]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [$pin net]
      if {$net eq "NULL"} {
        continue
      }
      set iter [$net pin_iterator]
      while {[$iter has_next]} {
        set other [$iter next]
        if {[$other is_driver] && ![$other is_top_level_port]} {
          lappend pins $other
        }
      }
      $iter finish
    }
  }
  return $pins
}

# the parasitics stay on the nets across a swap, but they are read again
# after each round so that the pins' capacitances are the new cells'.
proc eco_reread {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before.spef
  }
}

# the masters as routed, to list the swaps at the end
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}

eco_extract 5_eco_before
eco_slack $report before

# setup and slew: to SLVT within the threshold-voltage plan's share
lassign [eco_count_slvt] cells slvt
set slvt_cap [expr {int($::env(ECO_SLVT_PCT) * $cells / 100.0)}]
for {set round 1} {$round <= $::env(ECO_ROUNDS) && $slvt < $slvt_cap} {incr round} {
  set swapped 0
  set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 2 \
    -slack_max 0 -sort_by_slack]
  set candidates {}
  foreach path_end $failing {
    foreach pin [[$path_end path] pins] {
      lappend candidates [sta::sta_to_db_inst [$pin instance]]
    }
  }
  foreach pin [eco_slew_pins] {
    lappend candidates [sta::sta_to_db_inst [$pin instance]]
  }
  foreach inst $candidates {
    if {$slvt >= $slvt_cap} {
      break
    }
    if {![eco_swappable $inst] || [string match *_SL [[$inst getMaster] getName]]} {
      continue
    }
    set twin [eco_twin $inst SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr slvt
      incr swapped
    }
  }
  eco_reread
  eco_line $report [format "eco: setup round %d, %d cells to SLVT over %d failing paths, SLVT %.1f%% of %d cells, worst setup %.1f ps" \
    $round $swapped [llength $failing] [expr {100.0 * $slvt / $cells}] $cells \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {$swapped == 0} {
    break
  }
}

# hold: one step slower (SLVT to RVT, RVT to LVT) along failing hold paths,
# at cells whose output keeps the stated setup margin, until the path holds
# slack properties and path searches take and give picoseconds
set margin $::env(ECO_HOLD_SETUP_MARGIN_PS)
set target $::env(ECO_HOLD_MARGIN_PS)
set slower [dict create SL R R L]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set swapped 0
  set failing [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack]
  # the paths are read before any swap, since a swap invalidates them: for
  # each, its endpoint and the drivers between the launching register and
  # the endpoint, nearest the endpoint first
  set cases {}
  foreach path_end $failing {
    set pins [[$path_end path] pins]
    set drivers {}
    foreach pin [lrange [lreverse $pins] 1 end-1] {
      if {[$pin is_driver]} {
        lappend drivers [get_full_name $pin]
      }
    }
    lappend cases [list [get_full_name [[$path_end path] pin]] $drivers]
  }
  set paths [llength $failing]
  unset failing
  foreach case $cases {
    lassign $case endpoint drivers
    foreach name $drivers {
      if {[get_property [get_pins $endpoint] slack_min] >= $target} {
        break
      }
      set pin [get_pins $name]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![eco_swappable $inst]} {
        continue
      }
      regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> flavor
      if {![dict exists $slower $flavor]
          || [get_property $pin slack_max] < $margin} {
        continue
      }
      set twin [eco_twin $inst [dict get $slower $flavor]]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr swapped
    }
  }
  eco_reread
  eco_line $report [format "eco: hold round %d, %d cells one step slower over %d paths under %s ps" \
    $round $swapped $paths $::env(ECO_HOLD_MARGIN_PS)]
  if {$swapped == 0} {
    break
  }
}

lassign [eco_count_slvt] cells slvt
eco_line $report [format "eco: SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
eco_slack $report after

# the swaps, applied to the routed database by flow/eco_apply.tcl. this
# session's database is not written: after extract_parasitics the router's
# checker reads its wiring as broken (40,420 markers, shorts to VSS among
# them, in a 20 um box where the routed database has 13, route-8), and a
# database written from it carried them into the GDS.
set swaps [open $::env(RESULTS_DIR)/5_eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $routed [$inst getName]] ne $master} {
    puts $swaps "[$inst getName] $master"
    incr count
  }
}
close $swaps
eco_line $report "eco: $count cells change their threshold voltage"
