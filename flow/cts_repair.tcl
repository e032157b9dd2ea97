set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# buffers, inverters and the builder's dummy loads have one input
proc tree_cell {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    incr inputs [$iterm isInputSignal]
  }
  return [expr {$inputs == 1}]
}

# nets of one branch below its buffers and inverters, as leaves (registers
# only), trunks (buffers only) and mixed nets (both)
proc clock_branch_nets {root} {
  set nets {leaf {} trunk {} mixed {}}
  set queue [list $root]
  for {set position 0} {$position < [llength $queue]} {incr position} {
    set net [lindex $queue $position]
    set buffers 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![tree_cell $inst]} {
        incr registers
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
          incr buffers
        }
      }
    }
    if {$registers && $buffers} {
      dict lappend nets mixed $net
    } elseif {$registers} {
      dict lappend nets leaf $net
    } elseif {$buffers} {
      dict lappend nets trunk $net
    }
  }
  return $nets
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# macro clock pins onto the register tree
# each pin gets a leaf buffer of its own beside it, a twin of the nearest
# leaf driver of its branch on the same trunk net, so that the SRAM is
# clocked with the registers around it. on a shared leaf (cts-2) the pin's
# slew at the typical corner was 61.1 ps against 60.
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  if {![info exists branches($root_name)]} {
    set branches($root_name) [clock_branch_nets [$block findNet $root_name]]
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach net [dict get $branches($root_name) leaf] {
    lassign [[[driver $net] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  set twin [[driver $nearest] getInst]
  set trunk ""
  foreach input [$twin getITerms] {
    if {[$input isInputSignal]} {
      set trunk [$input getNet]
    }
  }
  set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block [$twin getMaster] clkbuf_sram_$name]
  set leaf [odb::dbNet_create $block clknet_sram_$name]
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $trunk
    } elseif {[$pin isOutputSignal]} {
      $pin connect $leaf
    }
  }
  $iterm connect $leaf
  set site [[lindex [$block getRows] 0] getSite]
  $buffer setLocation [expr {$pin_x - [$site getWidth] * 4}] [expr {$pin_y - [$site getHeight]}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s/%s on %s, twin of %s on %s, %.1f um from the twin" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$twin getName] [$trunk getName] [expr {double($best) / $dbu}]]
}

# registers on trunk nets
# the builder leaves a few registers on nets that also drive buffers, one
# level early and up to 60 um from the driver, where the clock slew at the
# typical corner is too slow. each gets a leaf buffer of its own beside it,
# of the trunk driver's type.
set added 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  foreach net [dict get [clock_branch_nets [[$gate findITerm GCLK] getNet]] mixed] {
    set master [[[driver $net] getInst] getMaster]
    foreach iterm [$net getITerms] {
      set register [$iterm getInst]
      if {![$iterm isInputSignal] || [tree_cell $register]} {
        continue
      }
      incr added
      set buffer [odb::dbInst_create $block $master clkbuf_own_$added]
      set leaf [odb::dbNet_create $block clknet_own_$added]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      $iterm disconnect
      $iterm connect $leaf
      $buffer setLocation {*}[$register getLocation]
      $buffer setPlacementStatus PLACED
      puts "clock: [$register getName] off trunk net [$net getName], on [$buffer getName]"
    }
  }
}
global_connect

estimate_parasitics -placement

# constraints on the built tree
# the port delays now refer to the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(ISQ_SDC_FILE)

# scan chains by clock leaf
source $::env(ISQ_FLOW)/cts_scan_order.tcl

# hold at both corners
# setup is left as it is. paths whose setup already fails get no hold buffer.
set cells_before [llength [$block getInsts]]
repair_timing_helper -hold
set ::hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set ::scan_hold_buffers [scan_input_buffers]
puts "hold: $::hold_buffers buffers, $::scan_hold_buffers of them on scan inputs"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(ISQ_FLOW)/cts_report.tcl
