whole-3: whole sign-off run on route-8's final database
=======================================================

``signoff run signoff/isq.toml --record -j 12`` ran on route-8's final database (commit 4732f25:
placement d76, router gcells of 1.14 um, the ECO's threshold-voltage swaps, views rebuilt from
that database). It ran from 18:15 to 21:02 (166.6 minutes) and ended::

    SIGNOFF FAIL isq (not signed off): 23 passed; failed: lvs; open: routing, drc, slack,
    electrical, goals; not applicable: frozen, antenna, levels, faults, record

 the run's figures
are in ``runs/signoff.csv``. The lines are the tool's, shortened.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, rebuilt, size, design, structure, equiv, bench, coverage, grid, gatesim, mutants, rtl,
       crossings, power, ir, parasitics, corners, macros, placement, exceptions, constrained,
       clocks, sdc
     - pass
     - 149,090 logic cells; bench 7 cycles dispatch to issue and 340 per 100 cycles; the four
       committed views proved rebuilt; gate-level bench on the final netlist, MBIST included
   * - drc
     - open
     - in 96 of 480 windows: V1.M2.EN.2 41,549, M3.S.6 3,818, M2.S.6 787, V1.S.3 28, M4.S.2 4,
       M2.S.2 1; 16 wires, vias or pins of the database missing from the GDS; 51,343 markers in 20
       rules that stock blocks break too
   * - lvs
     - fail
     - no short and no open; the 16 missing GDS shapes; the pending row for shorts had nothing
       left under it
   * - routing
     - open
     - no open among 182,798 signal nets, no short, nothing above M7; rule markers from the
       router's own checker run by the sign-off on the final database: Min Area 27,961 on M2,
       1,898 on M3, 2,972 on M4, 1,809 on M5, 266 on M6; Corner Spacing 2,964 on M2, 17,961 on
       M3, 10,387 on M4, 2,144 on M5, 72 on M6, 28 on M7; 33 end-of-line and spacing markers on
       M3 and M4
   * - electrical
     - open
     - slew over 320 ps on 102 pins at SS (worst ``_226399_/A2`` 371.6 ps), 51 at TT, 65 at FF, in
       every mode
   * - slack
     - open
     - setup -119.09 ps at SS in func and mbist, ``last_pipe[1]`` to ``last_prefix[69]`` in slice
       1, 594 of 35,346 endpoints, 41.97 ns in all; hold -2.4 ps at FF in func, shift and mbist,
       ``scan_in[4]`` to ``g_slice[0].u_slice.tag_n[866]/SI``

Against whole-2 (route-4, one router pass): shorts from 9,701 to none and the other routing markers
from 71,409 to about 68,500, now Min Area and Corner Spacing where the router's last pass had
reported none; LVS shorts from 4,376 to none; setup from -477.2 to -119.1 ps (1,980 to 594
endpoints); slew pins at SS from 332 to 102. The sign-off's setup figure equals the flow's finish
report to the tenth of a picosecond (route-8).

Causes, as far as read:

- Setup: global route's estimate is about 10% optimistic per stage against the extraction, which
  the loop's 28 stages add up to 90 ps (route-8).
- Routing: the router on d76 reported no violation after its ninth pass (route-7), and the
  sign-off's check finds Min Area and Corner Spacing markers on M2 to M7. Whether the router,
  with gcells of 1.14 um, leaves these rules unchecked, or the database loses shapes that the
  router had (the GDS lacks 16 M2 shapes of the database), is not read yet; the next step is the
  router's own check on the routed database with the stock gcells.
- DRC: the V1 enclosure and corner-spacing markers are spread over the sampled windows (79 tiles
  of 20 um hold some, none more than 1,820), not gathered in one place; the router's own check
  found none. Not read further: whether the missing M2 shapes are patches that the GDS writer
  dropped, and whether the enclosure markers come from the same kind of shape.
- Hold: a scan input's path through a hold buffer and the input buffer, 2.4 ps short at FF.

The project's own checks on the same database, run beside it (``make signoff-own`` steps): the
abstract against the database, the floorplan and scan check, the four-state reset check, the
scan shift through all eight chains (2,265 shift cycles), the SLVT share (17.82%), idle power
(9.16% of the peak window's 61.6 mW at TT) and the MBIST fault cases on the final netlist all
passed, in 29 minutes.

The pending rows were rewritten from this run after it: the LVS shorts row is gone, and rows for
the missing GDS shapes and the new DRC, slack and slew figures stand in its place. The run was
not repeated with them.

layout-4: routing, DRC and LVS again on the mended database
-----------------------------------------------------------

The Min Area, Corner Spacing and Rect Only markers, the DRC markers and the 16 missing GDS shapes
came from the ECO's database, which was written after ``extract_parasitics`` (route-8). With the
ECO's swaps applied to the routed database in a session of their own (commit e5b803f) and the
finish and views run again, ``signoff run signoff/isq.toml --only routing,drc,lvs -j 14 --out
build/signoff/layout-4`` gave:

- lvs: every item passes (no short, no open, no shape of the database missing from the GDS); the
  check failed only on the pending row for the missing shapes, which had nothing left under it.
- drc: nothing fails in the 96 sampled windows beyond the 18 rules that stock blocks break too
  (55,726 markers there); the check failed only on the pending row, which had nothing under it.

- routing: nothing fails (no open, no short, no rule beyond what the check allows; its tile reports
  list 680 end-of-line, spacing and width markers in overlapping tiles, none judged a failure);
  the check failed only on its pending row, which had nothing left under it. The run took 25.5
  minutes.

The routing, DRC and LVS rows are removed. The whole run was not repeated on the mended database, so whole-3 remains
the last whole run and its verdict stands as recorded.
