route-20: main's RTL laid out, detailed route started below the floor
=====================================================================

route-20 lays out main's RTL with every mend of the RTL since the freeze: the result-due event
taken only for the register's current producer, the queued MBIST start that keeps ``disp_ready``
low, the three booking lanes of a slice in age order, and MBIST_STATUS from one copy under a
handshake. RTL and flow are those of commit 4145d3c, run from a clean build on commit 8171810 (the
flow's stage inputs are the same; that commit adds the named start below the floor) with the
router's thread count of the next commit. The stages ran alone on the machine, one after the
other, with the flow's pinned thread counts: eight for synthesis and placement, six for the tree
and global route, twelve for detailed routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis and floorplan
     - 21:31 to 21:53 (22 minutes)
     - utilization 52.2% at the floorplan, floorplan and scan check PASS (``make
       check-floorplan``: core 232.1 x 193.1 um, aspect 1.202, eight chains of 2,199 to 2,200
       flip-flops, routing layers M2 to M7)
   * - Placement
     - 21:53 to 22:35 (42 minutes, of which the repair 18)
     - -180.7 ps plain, TNS -79.2 ns (``3_place_timing.rpt``); scaled: -445.5 ps before the
       first round of repair, -306.8 ps after it; SLVT 19.1% of 196,516 cells
   * - Tree
     - 22:35 to 23:38 (63 minutes)
     - -342.9 ps scaled at SS, TNS -192.1 ns, 1,028 endpoints; hold +26.4 ps at SS and +9.6 ps at
       FF; no pin over the slew or capacitance limit; 1,055 hold buffers, 892 of them on scan
       inputs; 200,041 cells, SLVT 21.4%; clock skew 96.3 ps on ``clk`` at SS (latency 384.2 to
       480.6 ps); worst clock slew at TT 51.6 ps against 60 ps
   * - Global route
     - 23:38 to 01:33 (115 minutes: pin access 10, routing 25, repair 78)
     - no overflow; after repair -329.5 ps scaled at SS (-207.9 ps plain), TNS -198.6 ns, 1,217
       endpoints; hold +18.2 ps at SS and +5.3 ps at FF; 6 pins over the 320 ps slew limit (worst
       412.1 ps at ``_240869_/A2``), none over capacitance; SLVT 24.2% of 201,995 cells after
       the four threshold-voltage rounds; 25 hold buffers, 29 port hold buffers
   * - Detailed route
     - 01:33 to 03:00 (1 h 27 min, twelve threads)
     - pin access 5 minutes; pass 0 ended with 100,212 violations after 43 minutes and pass 1
       with 20,166 after 34.5 (route-7 at eight threads: 96,682 and 19,658); pass 2 began at
       02:59; peak 37.2 GB so far; stopped by the session's end


The repair after global route spent 78 minutes in ``repair_timing``, where the worst slack stayed
at -319.5 ps scaled for over 400 moves and then read -349.9 ps before the threshold-voltage
rounds; the tree stage's repair took 60 minutes in the same way.

The floor
---------

``make route`` without a run name refused the global route, as it must::

    route: setup after global route '-329.5' ps at SS, below -10 ps

``make route ROUTE_BELOW_FLOOR=route-20`` then started the router and wrote
``5_route_below_floor.txt`` among the reports::

    route: run route-20 starts detailed routing below the floor: setup after global route -329.5 ps at SS, floor -10 ps

The worst paths at global route end at slice 1's ``last_prefix`` registers, from the dispatch
unit's ``replay`` view register and from slice 0's ``last_steps``. Against the branches' global
routes: route-12 read -229.9 ps scaled and route-18 -565.5 ps; route-9, the first mended RTL,
read -421.6 ps.

``runs/route-20-units.png`` shows the registers of global route's database by unit (``make
unit-image UNIT_ODB=.../5_1_grt.odb``): slice 0's calendar lies in the north-west, slice 1's in the
south-west beside the macro row, and the dispatch unit and booking buffer in a column between them
and the scoreboard and replay queues to the east. The worst paths run from one slice's registers
or the dispatch column to slice 1's prefixes in the south-west.

Not run or not read
-------------------

The detailed route did not finish: it was stopped in its pass 2 with the session that ran it, so
no routed database of main's RTL exists, and the routed timing, slew and hold, the ECO, the
finish, the hand-off views and ``make signoff`` were not run on it. A later run restarts at
``make route ROUTE_BELOW_FLOOR=route-20`` from this global route if its build folder is kept, and
from synthesis otherwise. The function checks were not run again, since main's RTL is that of
func-30.
