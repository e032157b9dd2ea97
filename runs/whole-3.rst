whole-3: whole sign-off run on route-8's final database
=======================================================

``signoff run signoff/isq.toml --record -j 12`` ran on route-8's final database (commit 4732f25:
placement d76, router gcells of 1.14 um, the ECO's threshold-voltage swaps, views rebuilt from
that database). It started at 18:15; the lines below were read at 20:50, with the routing check still running; the run's figures
are in ``runs/signoff.csv``. The lines are the tool's, shortened.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, rebuilt, size, design, structure, equiv, bench, coverage, grid, gatesim, mutants, rtl,
       crossings, power, ir, parasitics, corners, macros, placement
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
     - open (its tiles had reported by 20:50; the run was still checking)
     - 14,812 to 17,107 markers a tile, 10,000 of them Min Area (the report's cap per kind) and
       4,788 to 7,063 Corner Spacing, most on M2 and M3
   * - electrical
     - open
     - slew over 320 ps on 102 pins at SS (worst ``_226399_/A2`` 371.6 ps), 51 at TT, 65 at FF, in
       every mode
   * - slack
     - open
     - setup -119.09 ps at SS in func and mbist, ``last_pipe[1]`` to ``last_prefix[69]`` in slice
       1, 594 of 35,346 endpoints, 41.97 ns in all; hold -2.4 ps at FF in func, shift and mbist,
       ``scan_in[4]`` to ``g_slice[0].u_slice.tag_n[866]/SI``

Against whole-2 (route-4, one router pass): routing violations from 71,409 and 9,701 shorts to the
router's own zero; LVS shorts from 4,376 to none; setup from -477.2 to -119.1 ps (1,980 to 594
endpoints); slew pins at SS from 332 to 102. The sign-off's setup figure equals the flow's finish
report to the tenth of a picosecond (route-8).

Causes, as far as read:

- Setup: global route's estimate is about 10% optimistic per stage against the extraction, which
  the loop's 28 stages add up to 90 ps (route-8).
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
