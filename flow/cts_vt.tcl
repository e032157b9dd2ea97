# logic on failing paths to SLVT
# the same rounds as in the placement repair, run on each stage's own
# parasitics. the combinational cells of every failing path, and the
# flip-flops at its ends, go to their SLVT twins, worst path first, until
# SLVT reaches the share that the threshold-voltage plan allows repair. the
# twins have the same footprint, so nothing moves. clock gates, latches,
# tie cells and clock buffers stay as they are. the hook is sourced inside a
# procedure, so the counts the rounds share are global.
proc slvt_setup {cap_pct} {
  global db cells slvt_cells slvt_cap
  set db [ord::get_db]
  set cells 0
  set slvt_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      incr cells
      incr slvt_cells [string match *_SL [$master getName]]
    }
  }
  set slvt_cap [expr {int($cap_pct * $cells / 100.0)}]
  puts [format "slvt: %d of %d cells (%.1f%%), repair may take %d more" $slvt_cells $cells \
    [expr {100.0 * $slvt_cells / $cells}] [expr {max(0, $slvt_cap - $slvt_cells)}]]
}

proc slvt_rounds {stage rounds parasitics} {
  global db slvt_cells slvt_cap cells
  for {set round 1} {$round <= $rounds && $slvt_cells < $slvt_cap} {incr round} {
    set swapped 0
    set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 2 -slack_max 0 -sort_by_slack]
    foreach path_end $failing {
      if {$slvt_cells >= $slvt_cap} {
        break
      }
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} {
          continue
        }
        set master [$inst getMaster]
        set name [$master getName]
        if {![$master isCore] || [$inst isDoNotTouch] || ![regexp {_ASAP7_75t_(R|L)$} $name]
            || [regexp {^(ICG|DHL|DLL|TIE)} $name] || [string match clkbuf* [$inst getName]]} {
          continue
        }
        set twin [$db findMaster [regsub {_(R|L)$} $name _SL]]
        if {$twin eq "NULL"} {
          continue
        }
        $inst swapMaster $twin
        incr slvt_cells
        incr swapped
      }
    }
    # a swap drops the estimate of the nets on the cell
    estimate_parasitics -$parasitics
    puts [format "slvt: %s round %d, %d cells to SLVT over %d failing paths, SLVT %.1f%% of %d cells" \
      $stage $round $swapped [llength $failing] [expr {100.0 * $slvt_cells / $cells}] $cells]
    report_worst_slack -max -digits 1
    if {$swapped == 0} {
      break
    }
  }
}
