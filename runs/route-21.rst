route-21: main's RTL through ``make signoff`` from a clean build to the final database
======================================================================================

route-21 runs main's RTL, with the four mends, from a clean build folder: ``make place``, ``make
global-route`` and then ``make signoff``, which made the route, ECO and finish stages from global
route's database. The first session ran synthesis to global route and stopped in the router's pass 1;
the next session, in the same build folder, made the finish stage again with ``ROUTE_BELOW_FLOOR=signoff``
(the stage keys were unchanged, so it started at the detailed route), then ``make -j4 views`` and
``make views-update``. RTL and flow are those of commit 817a007: the repairs after the tree and after
global route with ``-max_iterations 100`` (300 in route-20), the detailed router and the ECO with
fourteen threads (twelve in route-20), and ``make signoff`` naming a detailed route below the floor
as a run of its own. The stages ran alone on the machine, one after the other, with the flow's
pinned thread counts: eight for synthesis and placement, six for the tree and global route,
fourteen for detailed routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and floorplan
     - 07:41 to 08:09 (27 minutes)
     - as in route-20 (the stage inputs are the same)
   * - Placement
     - 08:09 to 09:01 (53 minutes, of which the repair 23)
     - -180.7 ps plain, TNS -79.2 ns (``3_place_timing.rpt``); scaled -445.5 ps before the first
       threshold-voltage round; the same figures as route-20
   * - Tree
     - 09:01 to 10:03 (62 minutes, of which the repair hook 58)
     - -343.3 ps scaled at SS, TNS -196.0 ns, 1,042 endpoints; hold +26.4 ps at SS and +9.6 ps at
       FF; no pin over the slew or capacitance limit; 1,055 hold buffers, 892 of them on scan
       inputs; worst clock slew at TT 51.6 ps against 60 ps (``4_cts_timing.rpt``,
       ``4_cts_clock_slew.rpt``)
   * - Global route
     - 10:03 to 12:08 (125 minutes: pin access 16, routing 25, repair 80)
     - no overflow; after repair -305.7 ps scaled at SS (-184.8 ps plain), TNS -198.6 ns, 1,119
       endpoints; hold +18.2 ps at SS and +5.2 ps at FF; 28 pins over the 320 ps slew limit
       (worst 376.8 ps at ``_240869_/A2``), none over capacitance; SLVT 23.9% of 201,885 cells
       after the four threshold-voltage rounds; 26 hold buffers and 28 port hold buffers
       (``5_global_route_timing.rpt``)
   * - Detailed route, first session
     - from 12:08, fourteen threads
     - pin access 7.5 minutes; pass 0 ended with 100,783 violations after 60.9 minutes, peak
       34.4 GB (route-20 with twelve threads: 100,212 after 43 minutes); pass 1 began at 13:20;
       stopped by the session's end
   * - Detailed route, second session
     - 14:37 to 17:35 (178 minutes, of which the router's passes 168)
     - no violation after pass 7 (``5_route_drc_summary.rpt``: 0 markers), peak 38.1 GB;
       violations after each pass below
   * - ECO
     - 17:36 to 18:02 (26 minutes)
     - on the extracted routed database: -275.4 ps at SS before (TNS -151.5 ns, 887 endpoints),
       four rounds swapped 311 cells to SLVT, -270.6 ps after (TNS -141.1 ns, 887 endpoints);
       hold +20.3 ps at SS and +5.6 ps at FF before and after; 20 pins over the slew limit;
       SLVT 24.1% of 201,885 cells (``5_eco.rpt``)
   * - Finish
     - 18:02 to 18:12 (10 minutes)
     - the same figures as after the ECO (``6_finish_timing.rpt``): -270.6 ps at SS, 887
       endpoints, hold +20.3 and +5.6 ps, 20 slew pins, none over capacitance
   * - Views
     - 18:12 to 18:22 (10 minutes at four jobs)
     - ``make -j4 views`` from ``6_final.odb`` and ``make views-update``: abstract, three timing
       models and the integration notes' tables renewed

Violations after each pass of the router in the second session, from its log (the first
session's pass 0 gave the same 100,783)::

    pass 0  100,783    pass 3  597    pass 6  1
    pass 1   20,252    pass 4   27    pass 7  0
    pass 2   19,403    pass 5    1

The worst routed path after the ECO runs from the dispatch unit's ``replay[213]`` to its
``lane_lat[22]`` (-270.6 ps), with the launch clock 456.5 ps and the capture clock 389.7 ps after
the source. Setup on the extracted routed database before the ECO (-275.4 ps) is 30.3 ps better
than global route's scaled estimate (-305.7 ps) and 90.6 ps worse than its plain one (-184.8 ps).

The worst path at global route runs from slice 1's ``last_steps[7]`` to the dispatch unit's
``early_b[113]``, on the booking loop, as in route-20.

The repairs' move limit
-----------------------

``repair_timing -max_iterations 100`` bounds the repair's first phase only. The resizer's later
phases, which went on resizing cells and inserting a few buffers, ran past the limit: to iteration 202 after the tree and to 266 after global route
(``4_1_cts.log``, ``5_1_grt.log``). The tree stage's repair hook took 58 minutes and global route's
80, against about 60 and 78 in route-20, so the limit saved no time. Global route's result is
23.8 ps better than route-20's on the scaled estimate (-305.7 against -329.5 ps), and hold and
TNS are about the same, but 28 pins are over the slew limit against 6.

``make signoff`` past the floor
-------------------------------

``make signoff`` made the finish stage with ``ROUTE_BELOW_FLOOR=signoff``. The route stage found
global route below the floor, wrote its record among the reports (``5_route_below_floor.txt``)
and started the router::

    route: run signoff starts detailed routing below the floor: setup after global route -305.7 ps at SS, floor -10 ps

The project's own checks on the final database
----------------------------------------------

``make signoff-own`` ran at 18:26 beside the sign-off groups below. The abstract check, the
integration notes' tables, the floorplan check, the reset check and the SLVT share passed (24.09%
within 32%). The scan shift, the idle-power simulation and the MBIST fault cases on the final
netlist stopped at elaboration: the core reset synchronizer's last stage (``u_reset_core.rst``) is
SLVT in this database, and the project's gate-level models had no ``DFFASRHQNx1_ASAP7_75t_SL``.
With the models of that flip-flop and of the other flip-flops in every threshold voltage added (``tb/cells/sequential_cells.v``, ``tb/cells/power_cells.v``), the
three were run again on the same database and passed:

- scan shift: all eight chains, 2,199 flip-flops in chains 0 and 1 and 2,200 in chains 2 to 7,
  2,300 shift cycles; chains 0 and 1 invert, chains 2 to 7 do not, as their flip-flop counts give;
- idle power: 6.301 mW idle against 65.900 mW in the peak window at TT, 9.56% within 15%;
- MBIST fault cases on ``6_final.v``: each case flags exactly its macros, and the bench's run
  passes.

layout-5: the sign-off's groups on the final database
-----------------------------------------------------

The whole sign-off run did not fit in the session after the finish (167 minutes on whole-3), so
the sign-off command ran in groups, each with its own folder, from 18:18: ``signoff run
signoff/isq.toml --only timing,layout,decks -j 10``, then ``--only rebuilt``, ``--only logic -j 8``
and ``--only function,project -j 8``. A run with ``--only`` ends in SIGNOFF PARTIAL, so none of
them is a verdict. What they gave:

The lines are the tool's, shortened; the times are each check's own.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - open (on its pending row)
     - setup -270.64 ps at SS in func and mbist, ``u_dispatch.replay[213]`` to
       ``u_dispatch.lane_lat[22]``, 887 of 35,903 endpoints, 141.1 ns in all; +76.0 ps at TT and
       +209.8 ps at FF; shift +1,785.6 ps at SS; hold +20.3 ps at SS, +12.6 ps at TT and +5.6 ps at
       FF in every mode (worst paths in ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``)
   * - electrical
     - open (on its pending row)
     - 20 pins over the 320 ps slew limit at SS in func, shift and mbist, worst ``_240899_/A2``
       351.7 ps and ``_240877_/A2`` 346.6 ps; 16 of 19 items pass, TT and FF among them
   * - ir
     - pass
     - static at the peak workload's power (103 mW at TT), fed at the 40 bump points of each rail:
       1.95% on VDD (13.6 mV), 1.78% on VSS (12.4 mV), against 2.4%
   * - drc
     - pass
     - 96 of the die's 480 windows; 58,668 markers in 18 rules that stock blocks break too, not
       judged
   * - lvs
     - pass
     - no deck for ASAP7: the GDS's metal and vias traced to the cells' pins; the macros taken as
       their LEF pins
   * - placement, grid, macros, parasitics, corners, power
     - pass
     - 4, 7, 7, 3, 14 and 5 items
   * - rebuilt
     - pass
     - the four committed views equal the ones built from the final database
   * - size, structure, equiv, crossings, rtl
     - pass
     - 174,327 cells in the synthesized netlist, 155,694 of them logic, 17,812 registers; equiv
       compared with ``scan_en`` low; frozen not applicable (the configuration freezes nothing)
   * - lock, design, bench, coverage, mutants
     - pass
     - 17 bench items (the runs took 50 s in all); mutants' survivor 19 in
       ``rtl/isq_flush_copy.sv``, whose reset value the formal check of ``make mutant-proofs`` shows
       never reaches a reader
   * - clocks, sdc, constrained, exceptions
     - pass
     - 33, 31, 26 and 3 items
   * - gatesim
     - pass
     - 24 items: the bench on the synthesized and the final netlist
   * - levels, faults
     - not applicable
     - no hardened block; no ``[[fault]]`` listed
   * - record
     - pass
     - the bench's figures within 2% of ``runs/signoff.csv``
   * - goals
     - error in a partial run
     - the run with ``--only function,project`` measured no layout figure (die area, aspect, macro
       power and the rest), so four of its five items could not be judged; the fifth,
       ``bench_dispatch_per_100_cycles``, fails at 336 against 400 on its pending row; the bench
       measured 7 cycles dispatch to issue
   * - routing
     - not ended
     - still running at 20:07, when this record was written: its report of tile 17 lists 51
       markers, Corner Spacing and Metal Spacing on M2, and it was checking that tile again in
       five smaller ones; the router had ended with no violation

Not run or not read
-------------------

- The sign-off command did not run in whole on this database, so ``make signoff`` has given no
  verdict or exit code on main's RTL, and ``runs/signoff.csv`` still holds whole-3's figures.
  The groups above ran one after the other and side by side from 18:18; all but the routing check had ended by 20:07; the whole run
  took 167 minutes on whole-3.
- ``make ir-map`` was not run on this database, so the project's IR pictures are still route-8's.
- The stage inputs are those of 817a007. The comments above ``repair_timing`` in
  ``flow/cts_repair.tcl`` and ``flow/route_repair.tcl`` say that the repair stops at 100 moves,
  which holds only for its first phase (above); they are stage inputs of the tree and of global
  route, so they were left as they are to keep this build folder's stages.
- The layout picture is ``route-21-layout.png``, made by ``make layout-image`` from
  ``6_final.odb``.
