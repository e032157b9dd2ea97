# setup repair on placement parasitics, ahead of legalization
# the effort is bounded, so that a netlist that misses by far still places
# in about an hour. hold waits for the clock tree.
estimate_parasitics -placement

# delays as extracted
# every stage of route-8's worst path was about 10% slower on the extracted
# routed database than on the estimate, so the repairs time data paths with
# that factor on top of the constraints' 5% derate. the factor is taken off
# again at the end, before the stage writes its constraints.
set_timing_derate -late -data -cell_delay [expr {1.05 * 1.10}]
set_timing_derate -late -data -net_delay [expr {1.05 * 1.10}]

# logic on failing paths to SLVT
# repair_timing swaps threshold voltage one path at a time and reaches only a
# few hundred cells within its bound, so the combinational cells of every
# failing path are moved to their SLVT twins first, worst path first, until
# SLVT reaches a share below the specification's 32% that leaves room for
# the clock tree and hold buffers. the twins have the same footprint, so
# nothing moves. the flip-flops at both ends of a path go too, for clock to
# output and setup, while clock gates and latches stay LVT. the hook is
# sourced inside a procedure, so the counts the rounds share are global.
global db cells slvt_cells slvt_cap
set slvt_cap_pct 27.0
set db [ord::get_db]
set block [ord::get_db_block]
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    incr cells
    incr slvt_cells [string match *_SL [$master getName]]
  }
}
set slvt_cap [expr {int($slvt_cap_pct * $cells / 100.0)}]
set slvt_before $slvt_cells

# the loop has many parallel paths to each endpoint, so a new worst path
# appears behind every swap. rounds five to eight still gain a few ps each.
proc slvt_rounds {stage rounds} {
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
            || [regexp {^(ICG|DHL|DLL|TIE)} $name]} {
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
    # a swap drops the estimate of the nets on the cell, and the timer then
    # sees them without wires. without a fresh estimate, place-9 reported
    # -91 ps after eight rounds where repair_timing found -190.
    estimate_parasitics -placement
    puts [format "place_repair: %s round %d, %d cells to SLVT over %d failing paths, SLVT %.1f%% of %d cells" \
      $stage $round $swapped [llength $failing] [expr {100.0 * $slvt_cells / $cells}] $cells]
    report_worst_slack -max -digits 1
    if {$swapped == 0} {
      break
    }
  }
}

slvt_rounds before 8

repair_timing -setup -repair_tns 10 -max_iterations 1000 -verbose

# repair leaves its new buffers and resized cells at LVT, and these now lie
# on the worst paths
estimate_parasitics -placement
slvt_rounds after 4

global_connect

set_timing_derate -late -data -cell_delay 1.05
set_timing_derate -late -data -net_delay 1.05
