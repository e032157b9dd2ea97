source $::env(ISQ_FLOW)/scan_util.tcl

# driver comes from cts_repair.tcl, which sources this file after the tree is built
set ::scan_order_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set chain_count 8

proc hold_summary {} {
  format "%d hold endpoints, worst %.1f ps" [sta::endpoint_violation_count min] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# next chain elements after a net, through buffers and inverters
proc chain_targets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port $port]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# first pin of the buffers that serve a scan output alone
# the chain's end is moved by this pin. buffers further up also drive
# functional loads, so they stay on the old end.
proc scan_out_entry {port} {
  set entry $port
  set net [$port getNet]
  while {1} {
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr sinks [$iterm isInputSignal]
    }
    set source [driver $net]
    if {$sinks != 1 || $source eq "" || ![regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
      return $entry
    }
    set entry [[$source getInst] findITerm A]
    set net [$entry getNet]
  }
}

# chain in shift order: head net, elements, and the pin that leads to scan_out
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set head ""
  set elements {}
  while {1} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      utl::error FLW 930 "scan: chain $chain has [llength $targets] loads on net [$net getName]"
    }
    lassign [lindex $targets 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        utl::error FLW 931 "scan: chain $chain ends at [$object getName]"
      }
      return [list $head $elements [scan_out_entry $object]]
    }
    if {$head eq ""} {
      set head [[$object findITerm [expr {$kind eq "flop" ? "SI" : "D"}]] getNet]
    }
    lappend elements $object
    set net [output_net $object [expr {$kind eq "flop" ? "QN" : "Q"}]]
  }
}

proc is_latch {inst} {
  string match DLL* [[$inst getMaster] getName]
}

proc point {object} {
  if {[string match *dbBTerm $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[string match *dbITerm $object]} {
    set object [$object getInst]
  }
  return [$object getLocation]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# clock tree above a leaf net, root first, through buffers, inverters and clock gates
proc clock_path {leaf} {
  set nets [list $leaf]
  set net $leaf
  while {[llength $nets] < 64} {
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set inputs {}
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {ENA SE} && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
    set nets [linsert $nets 0 $net]
  }
  return $nets
}

# earliest and latest arrival of the clock's rising edge at a pin, in ps, by corner
proc clock_window {pin} {
  set window {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
        lassign $key clock corner edge
        if {$edge ne "rise"} {
          continue
        }
        set time [sta::time_sta_ui $time]
        if {[dict exists $window $corner]} {
          lassign [dict get $window $corner] early late
          set time [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
        } else {
          set time [list $time $time]
        }
        dict set window $corner $time
      }
    }
  }
  return $window
}

# number of clock nets two leaves share from the root
proc shared_depth {from to} {
  set depth 0
  foreach a $::scan_clock_paths($from) b $::scan_clock_paths($to) {
    if {$a ne $b} {
      break
    }
    incr depth
  }
  return $depth
}

# hold skew of a step from one leaf to another beyond what a scan path absorbs
# the skew is the late arrival at the capturing leaf less the early one at
# the launching leaf, with the spread at their last common net given back,
# as the timer does. a scan path absorbs about 25 ps at the slow corner and
# 5 ps at the fast one: clock to output less hold time, uncertainty and the
# 10 ps repair margin.
proc hold_excess {from to} {
  if {$from eq $to} {
    return 0.0
  }
  set common [lindex $::scan_clock_paths($from) [shared_depth $from $to]-1]
  set excess 0.0
  dict for {corner window} $::scan_windows($to) {
    if {![dict exists $::scan_windows($from) $corner]} {
      continue
    }
    set skew [expr {[lindex $window 1] - [lindex [dict get $::scan_windows($from) $corner] 0]}]
    if {$common ne "" && [info exists ::scan_windows($common)] && [dict exists $::scan_windows($common) $corner]} {
      lassign [dict get $::scan_windows($common) $corner] early late
      set skew [expr {$skew - ($late - $early)}]
    }
    set room [expr {$corner eq "fast" ? 5.0 : 25.0}]
    set excess [expr {max($excess, $skew - $room)}]
  }
  return $excess
}

# cost of a step from one point to the next
# each ps of hold excess weighs as much as 6 um of wire, so that the path
# steps between leaves that share most of their tree, at the price of a
# longer chain.
proc step_cost {from to} {
  set cost [distance $from $to]
  if {[lindex $from 2] ne "" && [lindex $to 2] ne ""} {
    set cost [expr {$cost + 6.0 * $::scan_order_dbu * [hold_excess [lindex $from 2] [lindex $to 2]]}]
  }
  return $cost
}

# cheap path from start to end through every point
# nearest neighbour first, then 2-opt with both ends held. the cost is not
# symmetric, so a reversal also counts the change along the reversed steps.
proc short_path {start end points} {
  set nodes [concat [list $start] $points [list $end]]
  set count [llength $points]
  set costs {}
  foreach from $nodes {
    set row {}
    foreach to $nodes {
      lappend row [step_cost $from $to]
    }
    lappend costs $row
  }

  set left {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend left $index
  }
  set path {0}
  set current 0
  while {[llength $left]} {
    set best ""
    foreach index $left {
      set cost [lindex $costs $current $index]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set nearest $index
      }
    }
    lappend path $nearest
    set current $nearest
    set left [lsearch -all -inline -integer -not -exact $left $nearest]
  }
  lappend path [expr {$count + 1}]

  for {set pass 0} {$pass < 30} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set reversal [reversal_costs $costs $path]
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [lindex $path [expr {$i - 1}]]
        set first [lindex $path $i]
        set last [lindex $path $j]
        set after [lindex $path [expr {$j + 1}]]
        set change [expr {[lindex $costs $before $last] + [lindex $costs $first $after] \
          - [lindex $costs $before $first] - [lindex $costs $last $after] \
          + [lindex $reversal $j] - [lindex $reversal $i]}]
        if {$change < -1e-6} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set reversal [reversal_costs $costs $path]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap index [lrange $path 1 end-1] {expr {$index - 1}}]
}

# running sum of what reversing each step would add
proc reversal_costs {costs path} {
  set sums {0.0}
  set sum 0.0
  for {set k 0} {$k < [llength $path] - 1} {incr k} {
    set a [lindex $path $k]
    set b [lindex $path [expr {$k + 1}]]
    set sum [expr {$sum + [lindex $costs $b $a] - [lindex $costs $a $b]}]
    lappend sums $sum
  }
  return $sums
}

# one stretch of a chain between its ends or a lockup latch
# units are single flip-flops or synchronizer pairs, grouped by the clock
# leaf net of their first flip-flop. ahead of a lockup latch, the leaf that
# clocks the latch is visited last, or else the leaf that shares the most of
# its tree, so that the flip-flop ahead of the latch keeps its clock branch.
proc order_stretch {units start end latch_leaf} {
  set groups {}
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set held ""
  if {$latch_leaf ne ""} {
    foreach leaf [dict keys $groups] {
      set rank [list [shared_depth $leaf $latch_leaf] [distance [point [lindex [dict get $groups $leaf] 0 0]] $end]]
      if {$held eq "" || [lindex $rank 0] > [lindex $best 0] ||
          ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
        set held $leaf
        set best $rank
      }
    }
  }
  set leaves {}
  set points {}
  dict for {leaf members} $groups {
    if {$leaf eq $held} {
      continue
    }
    set x 0
    set y 0
    foreach unit $members {
      lassign [point [lindex $unit 0]] ux uy
      incr x $ux
      incr y $uy
    }
    lappend leaves $leaf
    lappend points [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $leaf]
  }
  set path_end $end
  if {$held ne ""} {
    set path_end [list {*}[point [lindex [dict get $groups $held] 0 0]] $held]
  }
  set sequence {}
  foreach index [short_path $start $path_end $points] {
    lappend sequence [lindex $leaves $index]
  }
  if {$held ne ""} {
    lappend sequence $held
  }

  # within a leaf, nearest neighbour from the previous flip-flop
  set flops {}
  set current $start
  foreach leaf $sequence {
    set members [dict get $groups $leaf]
    while {[llength $members]} {
      set best ""
      for {set index 0} {$index < [llength $members]} {incr index} {
        set length [distance $current [point [lindex $members $index 0]]]
        if {$best eq "" || $length < $best} {
          set best $length
          set nearest $index
        }
      }
      set unit [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend flops {*}$unit
      set current [point [lindex $unit end]]
    }
  }
  return $flops
}

# steps between leaves whose skew needs hold repair
proc hold_steps {elements} {
  set count 0
  set previous ""
  foreach inst $elements {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && [hold_excess $previous $leaf] > 0} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

proc chain_length {start elements end} {
  set length 0
  set current $start
  foreach inst $elements {
    set length [expr {$length + [distance $current [point $inst]]}]
    set current [point $inst]
  }
  expr {$length + [distance $current $end]}
}

# net that feeds the next scan input from a flip-flop
# a flip-flop output with little setup slack feeds it from a buffer that
# placement repair put on its less critical loads, or else from a buffer of
# its own beside the flip-flop, so that the chain's wire stays off the
# critical path.
proc scan_source {inst} {
  set net [output_net $inst QN]
  if {![dict exists $::scan_critical $inst]} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match place* [$load getName]] && [string match BUF* [[$load getMaster] getName]]
        && ![dict exists $::scan_tail_buffers $load]} {
      incr ::scan_shared
      return [[$load findITerm Y] getNet]
    }
  }
  incr ::scan_buffers
  return [scan_buffer $net [$inst getLocation]]
}

proc scan_buffer {net location} {
  set block [ord::get_db_block]
  set name scan_buffer_[incr ::scan_buffer_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_Y]
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $output
}

# repeaters on a long step
# a flip-flop output drives one fold, and steps of 110 um and more broke the
# 320 ps slew limit, so a step gets a buffer every 50 um along its line.
proc scan_feed {net from to} {
  if {$from eq ""} {
    return $net
  }
  lassign [point $from] from_x from_y
  lassign [point $to] to_x to_y
  set count [expr {[distance [list $from_x $from_y] [list $to_x $to_y]] / (50 * $::scan_order_dbu)}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / ($count + 1)}]
    set y [expr {$from_y + ($to_y - $from_y) * $index / ($count + 1)}]
    set net [scan_buffer $net [list $x $y]]
    incr ::scan_repeaters
  }
  return $net
}

# a buffer or inverter left without loads, and those ahead of it
proc remove_unloaded_buffers {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return 0
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      return 0
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::scan_order_removed
    set net $input
  }
}

# hold buffers ahead of a scan input, alone or in a string of them
# repair_timing names its hold buffers holdN.
proc scan_input_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set queue [list $inst]
    set found 0
    while {[llength $queue] && !$found} {
      set queue [lassign $queue buffer]
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set found 1
        } elseif {[string match hold* [$load getName]]} {
          lappend queue $load
        }
      }
    }
    incr count $found
  }
  return $count
}

puts "scan: before reorder, [hold_summary]"

# chains as stitched
set flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chains($chain) [trace_chain $chain]
  foreach inst [lindex $chains($chain) 1] {
    if {![is_latch $inst]} {
      lappend flops $inst
    }
  }
}

# clock windows of the leaves and the nets above them
# a leaf's window is read at one of its registers, the others at their
# drivers. they are read before the scan inputs come off, while the timing
# is up to date.
set probes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst [lindex $chains($chain) 1] {
    set leaf [[$inst findITerm CLK] getNet]
    if {![info exists ::scan_clock_paths($leaf)]} {
      set ::scan_clock_paths($leaf) [clock_path $leaf]
      dict set probes "[string map {\\ {}} [$inst getName]]/CLK" $leaf
    }
  }
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $probes $name]} {
    set ::scan_windows([dict get $probes $name]) [clock_window $pin]
  }
}
foreach leaf [array names ::scan_clock_paths] {
  foreach net [lrange $::scan_clock_paths($leaf) 0 end-1] {
    if {[info exists ::scan_windows($net)]} {
      continue
    }
    set source [driver $net]
    set pin ""
    if {$source ne ""} {
      set pin [sta::find_pin "[string map {\\ {}} [[$source getInst] getName]]/[[$source getMTerm] getName]"]
    }
    set ::scan_windows($net) [expr {$pin eq "" || $pin eq "NULL" ? {} : [clock_window $pin]}]
  }
  if {![info exists ::scan_windows($leaf)]} {
    set ::scan_windows($leaf) {}
  }
}
puts "scan: [array size ::scan_clock_paths] clock leaves, [array size ::scan_windows] clock nets read"

# flip-flop outputs with under 50 ps of setup slack
# placement repair had kept the scan load off many of them, and a trial
# without these buffers lost 35 ps of functional setup on the slice loop.
set outputs {}
foreach inst $flops {
  dict set outputs "[string map {\\ {}} [$inst getName]]/QN" $inst
}
set ::scan_critical {}
foreach pin [get_pins -hierarchical */QN] {
  set name [get_full_name $pin]
  if {[dict exists $outputs $name]} {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 50.0} {
      dict set ::scan_critical [dict get $outputs $name] 1
    }
  }
}

# scan inputs off
# synchronizers are found with every scan input off, as at stitching,
# because feeds stops at the first pin of the second stage that it meets.
set old_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst [lindex $chains($chain) 1] {
    set iterm [$inst findITerm [expr {[is_latch $inst] ? "D" : "SI"}]]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}
set pairs [synchronizer_pairs $flops]
set seconds [dict values $pairs]
puts "scan: [llength $flops] flip-flops in $chain_count chains, [dict size $pairs] synchronizers"

# new order by clock leaf
set old_wire 0
set new_wire 0
set old_hold 0
set new_hold 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign $chains($chain) head elements tail
  set source [driver $head]
  if {$source eq ""} {
    set source [lindex [$head getBTerms] 0]
  }
  set start [point $source]
  set end [point $tail]
  set order {}
  set units {}
  set stretch_start $start
  foreach inst [concat $elements [list ""]] {
    if {$inst ne "" && ![is_latch $inst]} {
      if {$inst in $seconds} {
        continue
      }
      if {[dict exists $pairs $inst]} {
        set second [dict get $pairs $inst]
        if {[lsearch -exact $elements $second] != [lsearch -exact $elements $inst] + 1} {
          utl::error FLW 932 "scan: synchronizer [$inst getName] is not followed by [$second getName] in chain $chain"
        }
        lappend units [list $inst $second]
      } else {
        lappend units [list $inst]
      }
      continue
    }
    if {$inst eq ""} {
      lappend order {*}[order_stretch $units $stretch_start $end ""]
      break
    }
    lappend order {*}[order_stretch $units $stretch_start [point $inst] [[$inst findITerm CLK] getNet]] $inst
    set stretch_start [point $inst]
    set units {}
  }
  if {[lsort $order] ne [lsort $elements]} {
    utl::error FLW 933 "scan: chain $chain lost or gained elements in the reorder"
  }
  incr old_wire [chain_length $start $elements $end]
  incr new_wire [chain_length $start $order $end]
  incr old_hold [hold_steps $elements]
  incr new_hold [hold_steps $order]
  set chains($chain) [list $head $order $tail]
}

# chains joined again in the new order
# buffers that fed only a scan input are removed. a buffer that leads to a
# scan output moves to the chain's new end, so it is never shared as a
# flip-flop's scan source: a chain that ended on a flip-flop with little
# setup slack otherwise fed its new successor from the moved buffer.
set ::scan_tail_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tail [lindex $chains($chain) 2]
  if {[string match *dbITerm $tail]} {
    dict set ::scan_tail_buffers [$tail getInst] 1
  }
}
set ::scan_buffers 0
set ::scan_shared 0
set ::scan_repeaters 0
set ::scan_buffer_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign $chains($chain) previous order tail
  set previous_inst ""
  foreach inst $order {
    set previous [scan_feed $previous $previous_inst $inst]
    if {[is_latch $inst]} {
      [$inst findITerm D] connect $previous
      set previous [output_net $inst Q]
    } else {
      [$inst findITerm SI] connect $previous
      set previous [scan_source $inst]
    }
    set previous_inst $inst
  }
  if {[$tail getNet] ne $previous} {
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect [scan_feed $previous $previous_inst $tail]
  }
}
set ::scan_order_removed 0
foreach name [lsort -unique $old_nets] {
  remove_unloaded_buffers $name
}
global_connect

# check the new chains
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] head elements
  if {$elements ne [lindex $chains($chain) 1]} {
    utl::error FLW 934 "scan: chain $chain does not follow its new order"
  }
  set last [lindex $elements end]
  if {[dict exists $pairs $last]} {
    utl::error FLW 935 "scan: chain $chain ends on synchronizer [$last getName]"
  }
  set leaves {}
  set runs 0
  set previous ""
  foreach inst $elements {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous} {
      incr runs
      set previous $leaf
    }
    dict set leaves $leaf 1
  }
  puts "scan: chain $chain has [llength $elements] elements on [dict size $leaves] clock leaves in $runs runs, ends at [$last getName]"
  foreach inst $elements {
    if {[is_latch $inst]} {
      puts "scan: chain $chain enters [$inst getName] on [[[$inst findITerm CLK] getNet] getName] from [$previous_inst getName] on [[[$previous_inst findITerm CLK] getNet] getName]"
    }
    set previous_inst $inst
  }
}
puts "scan: $old_hold steps with hold skew to repair before reorder, $new_hold after"
puts [format "scan: chain wire %.0f um before reorder, %.0f um after, %d buffers removed" \
  [expr {double($old_wire) / $::scan_order_dbu}] [expr {double($new_wire) / $::scan_order_dbu}] $::scan_order_removed]
puts "scan: [dict size $::scan_critical] outputs under 50 ps of setup slack, $::scan_shared fed from a repair buffer, $::scan_buffers from a buffer added"
puts "scan: $::scan_repeaters repeaters on steps over 50 um"

estimate_parasitics -placement
puts "scan: after reorder, [hold_summary]"
