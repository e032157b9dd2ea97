set out $::env(IR_OUT)
set nets {VDD VSS}
set scale 1.25
file mkdir $out

# activity source
# the peak workload's window from the gate-level bench. a global toggle
# activity is accepted only when asked for by name, and every figure and
# picture then says so.
set vcd [expr {[info exists ::env(IR_VCD)] ? $::env(IR_VCD) : ""}]
set development [expr {[info exists ::env(IR_DEV_ACTIVITY)] ? $::env(IR_DEV_ACTIVITY) : ""}]
if {$vcd ne "" && $development ne ""} {
  error "ir: IR_VCD and IR_DEV_ACTIVITY are both given. give one of them"
} elseif {$vcd ne ""} {
  if {![file readable $vcd]} {
    error "ir: activity file $vcd not found (make $vcd builds the peak workload's window)"
  }
  set activity "peak workload ([file tail $vcd])"
} elseif {$development ne ""} {
  if {![string is double -strict $development] || $development < 0} {
    error "ir: IR_DEV_ACTIVITY must be a number of transitions per clock period, not $development"
  }
  set activity "DEVELOPMENT activity $development on every net, not the peak workload"
} else {
  error "ir: no activity. give IR_VCD (the peak workload's window), or IR_DEV_ACTIVITY for a labelled development map"
}

# supply
# the drop is given against the nominal voltage of the slow-corner cell
# libraries, which must all agree. the kit characterizes the macro at TT
# only, so its power is taken from that view as it stands.
set supply ""
foreach lib $::env(IR_LIBERTY) {
  set stream [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $stream
  }
  set head [read $stream 20000]
  close $stream
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> volts] || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> celsius]} {
    error "ir: no nom_voltage or nom_temperature in $lib"
  }
  if {[string match *fakeregfile* $lib]} {
    puts "ir: macro power from [file tail $lib] at [format %g $volts] V and [format %g $celsius] C"
  } elseif {$supply eq ""} {
    set supply $volts
    set temperature $celsius
  } elseif {$volts != $supply || $celsius != $temperature} {
    error "ir: $lib is at $volts V and $celsius C, the other cell libraries at $supply V and $temperature C"
  }
}
if {$supply eq ""} {
  error "ir: no cell Liberty in IR_LIBERTY"
}

read_db $::env(IR_ODB)
foreach lib $::env(IR_LIBERTY) {
  read_liberty $lib
}
read_sdc constraints/isq_func.sdc
source flow/rc.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# activity
if {$vcd ne ""} {
  read_vcd -scope isq_tb/dut/u_netlist $vcd

  # pins of the standard cells that the file left to propagation. the macros
  # are not traced. a file from another netlist leaves most pins here.
  set pins 0
  set missing 0
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL" || [string match fakeregfile* [get_property $inst ref_name]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      incr pins
      if {[lindex [get_property $pin activity] 2] ni {vcd user}} {
        incr missing
      }
    }
  }
  set annotated_pct [expr {$pins ? 100.0 * ($pins - $missing) / $pins : 0.0}]
  puts [format "ir: activity from the file on %d of %d standard-cell pins (%.2f%%)" [expr {$pins - $missing}] $pins $annotated_pct]
  if {$annotated_pct < 95.0} {
    error "ir: $vcd leaves [format %.2f [expr {100.0 - $annotated_pct}]]% of the pins without activity, so it is not from the netlist of $::env(IR_ODB)"
  }
} else {
  set_power_activity -global -activity $development
}
puts "ir: activity: $activity"
report_power
set power [sta::design_power [sta::cmd_scene]]
set total_mw [expr {[lindex $power 3] * 1e3}]
set macro_mw [expr {[lindex $power 19] * 1e3}]

# sources
# each point of the bump list becomes a square of its strap's width. the
# solver feeds the net's top layer only, so every point must lie on a strap
# of that layer. where no grid node falls inside a square the solver takes
# the nearest node of the net on that layer.
set stream [open $::env(IR_BUMPS)]
set bumps [read $stream]
close $stream
foreach net $nets {
  set net_object [$block findNet $net]
  if {$net_object eq "NULL"} {
    error "ir: no net $net in $::env(IR_ODB)"
  }
  set boxes {}
  set top_level 0
  foreach swire [$net_object getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    }
  }
  set top [[$tech findRoutingLayer $top_level] getName]

  if {![regexp -line "^sources\\.$net\\s*=\\s*(\\\[.*\\\])\\s*$" $bumps -> list]} {
    error "ir: no sources.$net in $::env(IR_BUMPS)"
  }
  set points [regexp -all -inline {\[\s*"([^"]+)"\s*,\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]} $list]
  if {![llength $points]} {
    error "ir: sources.$net in $::env(IR_BUMPS) holds no \[layer, x, y\] point"
  }

  set vsrc $out/$net.vsrc
  set stream [open $vsrc w]
  set voltage [expr {[$net_object getSigType] eq "GROUND" ? 0.0 : $supply}]
  foreach {- layer x y} $points {
    if {$layer ne $top} {
      error "ir: source \[$layer, $x, $y\] of $net is not on $top, the top layer of its grid"
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width 0
    foreach box $boxes {
      lassign $box on xmin ymin xmax ymax
      if {$on eq $layer && $px >= $xmin && $px <= $xmax && $py >= $ymin && $py <= $ymax} {
        set width [expr {min($xmax - $xmin, $ymax - $ymin)}]
        break
      }
    }
    if {!$width} {
      error "ir: source \[$layer, $x, $y\] lies on no $layer wire of $net"
    }
    puts $stream [format "%.4f, %.4f, %.4f, %.4f" $x $y [expr {double($width) / $dbu}] $voltage]
  }
  close $stream
  dict set sources $net $points
  puts "ir: $net fed at [expr {[llength $points] / 4}] points on $top from [file tail $::env(IR_BUMPS)]"
}

# analysis
# the power net is held at the corner's voltage, so that each instance's
# power turns into the same current on both rails.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}
foreach net $nets {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv

  # worst drop at a macro and at a standard-cell supply pin
  set stream [open $out/$net.voltage.csv]
  gets $stream
  set worst {macro -1.0 cell -1.0}
  set where {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set kind [expr {[dict exists $macros $inst] ? "macro" : "cell"}]
    set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
    if {$drop > [dict get $worst $kind]} {
      dict set worst $kind $drop
      dict set where $kind "$inst ($x, $y um)"
    }
  }
  close $stream
  if {[dict get $worst cell] < 0} {
    error "ir: analyze_power_grid gave no cell pin voltages for $net"
  }
  dict set drops $net $worst
  dict set places $net $where
}

# figures
set summary [open $out/ir_map.log w]
set lines [list \
  "database: $::env(IR_ODB)" \
  "activity: $activity" \
  [format "power: %.2f mW, of which %.2f mW in the macros" $total_mw $macro_mw] \
  "corner: STA scene [sta::cmd_scene] with the slow-corner cell Liberty at $supply V and [format %g $temperature] C, layer RC from flow/rc.tcl, parasitics estimated from placement" \
  "sources: bump points of $::env(IR_BUMPS) on the top straps of each net" \
  "pictures: static drop on M1 at the workload's power; multiply by $scale for the specification's load"]
foreach net $nets {
  foreach kind {macro cell} {
    set worst [dict get $drops $net $kind]
    if {$worst < 0} {
      continue
    }
    lappend lines [format "%s %s: worst %.2f mV (%.3f%% of %.2f V) at the workload's power, %.2f mV (%.3f%%) at %.2f times, at %s" \
      $net $kind [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply \
      [expr {$scale * $worst * 1e3}] [expr {100.0 * $scale * $worst / $supply}] $scale [dict get $places $net $kind]]
  }
}
foreach line $lines {
  puts "ir: $line"
  puts $summary $line
}
close $summary

# pictures
# only the macros are drawn over the heat map, so that the colours stay
# readable. the image reaches past the die, with the caption above it and
# the legend to its right. the caption carries what the legend cannot: the
# load, the rail and the activity. a cross marks each source point.
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set area [list [expr {$die_left - 2}] [expr {[$die yMin] / double($dbu) - 2}] \
  [expr {[$die xMax] / double($dbu) + 40}] [expr {$die_top + 28}]]
set view {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_heatmap IRDrop Layer M1
  gui::set_heatmap IRDrop GridX 4
  gui::set_heatmap IRDrop GridY 4
  gui::set_heatmap IRDrop ShowLegend 1
  foreach net $nets {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop rebuild
    set macro [expr {max(0.0, [dict get $drops $net macro])}]
    set cell [dict get $drops $net cell]
    set caption [list \
      [format "%s static IR drop on M1 at the workload's power, slow corner %.2f V" $net $supply] \
      [format "worst %.1f mV (%.2f%%) at a macro pin, %.1f mV (%.2f%%) at a cell pin" \
        [expr {$macro * 1e3}] [expr {100.0 * $macro / $supply}] [expr {$cell * 1e3}] [expr {100.0 * $cell / $supply}]] \
      [format "at %.2f times the power: %.1f mV (%.2f%%) and %.1f mV (%.2f%%)" $scale \
        [expr {$scale * $macro * 1e3}] [expr {100.0 * $scale * $macro / $supply}] \
        [expr {$scale * $cell * 1e3}] [expr {100.0 * $scale * $cell / $supply}]] \
      "activity: $activity"]
    set labels {}
    foreach line $caption offset {20 14 8 2} {
      lappend labels [gui::add_label $die_left [expr {$die_top + $offset}] $line "bottom left" white 14]
    }
    foreach {- layer x y} [dict get $sources $net] {
      lappend labels [gui::add_label $x $y "+" center white 12]
    }
    save_image -area $area -width 1000 $out/ir_$net.png
    foreach label $labels {
      gui::delete_label $label
    }
  }
}
gui::show $view false
