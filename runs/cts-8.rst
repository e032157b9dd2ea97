cts-8: the two clock branches and the tree builder's clustering
===============================================================

cts-6 read the free-running branch about 70 ps late against the main branch at the row copies
that launch most failing paths. This run measured each branch's arrival at every register on the
placement of grid-1, and built the tree three ways in a scratch session (``clock_tree_synthesis``
on ``3_place.odb`` after the tree stage's own preparation, placement parasitics, functional
constraints with propagated clocks, no timing or hold repair, three threads each).

.. list-table::
   :header-rows: 1

   * - Tree at SS, ps
     - stock arguments (v0)
     - clusters of 30 within 60 um (v1)
     - v1 with BUFx16f and BUFx24 (v2)
   * - clock buffers
     - 1,879
     - 704
     - 704
   * - levels below the root gates, free and main
     - 6 and 8
     - 4 and 7
     - 4 and 7
   * - free-running branch, 1,073 registers, min / mean / max
     - 476.9 / 509.0 / 547.0
     - 437.4 / 485.7 / 554.8
     - 462.6 / 499.4 / 568.6
   * - main branch, 16,208 registers, min / mean / max
     - 474.5 / 516.0 / 531.4
     - 479.4 / 493.8 / 506.6
     - 486.4 / 504.7 / 529.1
   * - setup WNS, functional mode
     - -127.8
     - -161.6
     - -167.0
   * - hold WNS before repair
     - -43.5
     - -69.3
     - -70.3

The branches are balanced in their means, within 7 ps. The 70 ps of cts-6 is the 5% derate on the
clock paths that a launch on one branch and a capture on the other do not share. They share only
the clock input's two buffers, about 100 ps, so a path from a row copy (``read_hot``, launch at
about 494 ps) to the slice loop (capture at about 476 ps) pays 5% late on the one and 5% early on
the other, which is the 519 and 452 ps that cts-6 read, about 40 ps of derate beside 18 ps of
arrival difference. A path inside one branch shares the tree down to its lower levels and gets
most of that back as reconvergence credit. The row copies follow the free-running cycle counter
and must keep counting while the main gate is shut, so they cannot move to the main branch.

Larger clusters cut the buffers to a third but not the insertion delay, which the binary upper
levels of the tree over the whole die set, and they widened the free branch's spread, so the stock
arguments stay. What would remove the unshared part is one pair of clock gates per region, below
the upper levels of a common tree. That changes the netlist after synthesis and is not done.

The tree stage's first setup repair (close-1) stalled at -224.7 ps in its threshold-voltage rounds.
The flow's constraints leave ``scan_en`` and ``test_mode`` free for hold repair, with their 40%
budget taken from the mean arrival, while the root clock gates that they enable are clocked about
380 ps earlier. The worst path of grid-1's tree database, read with the flow's constraints::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_clock.u_gate_main.u_icg (rising clock gating-check end-point clocked by clk)
      515.8  515.8   clock network delay (propagated)
      444.4  960.2 ^ input external delay
                1429.8   data arrival time
      130.2 1241.2   clock network delay (propagated)
                -277.4   slack (VIOLATED)

No sign-off mode has this path, since every mode holds both ports by case analysis, but the
repair's threshold-voltage rounds worked on it. A second input delay from the clock root cannot
replace the first, because the port's delay has a reference pin: set without one, it dropped the
minimum delay, and the hold repair of the next run (close-2, stopped) met -192.6 ps on the scan
enables of 17,000 flip-flops. After the tree, the flow now sets the setup paths from these two
ports false and keeps their hold, which read +14.5 ps at the worst scan enable and left the
slice loop (-127.8 ps) as the worst setup path on the same database.
