read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# netlist without the tap cells, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/placed.v

# next chain element after a net, through buffers and inverters
proc chain_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName] $inversions]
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
        lappend found [list flop $inst $inversions]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found [list latch $inst $inversions]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

set summary [open $out/chains.txt w]
set order [open $out/chain_order.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops 0
  set latches 0
  set inversions 0
  set end none
  while {$net ne "NULL" && $flops < 100000} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] loads"
      break
    }
    lassign [lindex $loads 0] kind target count
    incr inversions $count
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {$kind eq "latch"} {
      incr latches
      set net [[$target findITerm Q] getNet]
      continue
    }
    incr flops
    incr inversions
    puts $order "$chain $flops [$target getName]"
    set net [[$target findITerm QN] getNet]
  }
  puts $summary "$chain $flops $latches $inversions $end"
  puts "scan: chain $chain in the database has $flops flip-flops, $latches latches, $inversions inversions, ends at $end"
}
close $summary
close $order
