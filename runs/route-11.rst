route-11 to route-14: fan-out at the start of the booking loop
===============================================================

route-10 placed the mended RTL at -113.4 ps on the plain estimate at SS. A timing session on its
placed database grouped the 599 failing endpoints by startpoint: 301 start at the slice's
``last_pipe`` (worst -113.4 ps), 275 at the dispatch unit's ``left`` (-101.6 ps), 17 at the lane
register bit ``lane_dest`` (-96.9 ps) and 4 at a row copy. On corr-1, the RTL before the mends,
447 of 467 start at ``last_pipe`` and ``left`` reaches only -16.9 ps. Each of these registers
reaches the 64 rows of the row tests through a buffer tree: ``last_pipe`` was at ``last_set``
249 ps after the clock, ``lane_dest`` at the write-bus test 265 ps after it, and the select by
``left`` came before the lane masks, so ``open_1`` settled at about 630 ps.

Three forms of the RTL, each from a clean synthesis with the flow of commit 4b6b115:

- route-11 (commit b0327ec): the slice holds the booked pipes, read counts and speculative flags
  once per group of eight rows, and the dispatch unit computes the mask of every candidate and
  selects the finished masks with four copies of ``left``.
- route-12 (commit fd137e3, branch ``timing-b12``): also lanes A and B's pipe, read count,
  destination and latency, one copy per group of eight rows, loaded beside the early lane
  registers.
- route-13 (commit f12efed, branch ``timing-c13``): also the dispatch lanes' latency steps per
  group for the bypass move, and one yield bit per group in place of the yield on lane 0's pipes.
- route-14 (commit e585c32, branch ``timing-d14``): route-13 with the lane fields of each group
  selected from the four registered candidates by the group's copy of ``left``, in place of
  route-12's copies.

All three keep the function: each copy has an assertion against its original, and the sign-off's
design and bench groups pass on each (func-20, func-21, func-23, func-25), with 332 operations per 100
cycles on the peak workload. All function checks pass on route-12's RTL together with the bench
cases of mutants-9 (func-24, commit ae3a0bd): lines 99.8%, branches 96.7%, mutants 29 of 30 and 20
of 20, survivor 19 as before. The twelve runs took 44 s together there, with two flows running
beside them, against 40 s asked by the sign-off (27.1 s in func-22). On main, with route-11's RTL,
the same checks pass within ``make test`` on a clean clone of commit 6dd862b (func-26): lines 99.8%,
branches 96.7%, mutants 29 of 30 and 20 of 20.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-10
     - route-11
     - route-12
     - route-13
   * - Placement report, plain estimate (ps)
     - -113.4
     - -74.9
     - -58.6
     - stopped in repair
   * - Placement, after repair, scaled (ps)
     - -234.4
     - -189.0
     - -167.1
     - -340.1 at iteration 501 of repair (route-12: -257.8 before it)
   * - Placement TNS, plain (ns)
     - -47.3
     - -23.8
     - -18.7
     - not reached
   * - Tree stage, scaled (ps)
     - -229.1, 785 endpoints
     - not run
     - -186.5, 1,055 endpoints, hold +27.0 SS, +9.6 FF
     - not run
   * - Global route, scaled (ps)
     - not reached
     - not run
     - -229.9, TNS -154.1 ns, 1,294 endpoints; -114.5 plain
     - not run
   * - Cells at placement
     - 190,534
     - 194,239
     - 199,616
     - 199,616

route-12's tree stage::

    corner  setup wns    setup tns   hold wns     hold tns
    slow       -186.5    -135532.0       27.0          0.0
    fast        214.6          0.0        9.6          0.0
    endpoints failing 1055 setup, 0 hold
    pins failing 0 slew, 0 capacitance

route-12's global route has no overflow, hold is +19.8 ps at SS and +6.2 ps at FF after 24 port
hold buffers, 10 pins are over the slew limit and SLVT is at 25.1% of 205,897 cells. ``make route``
would refuse it at the -10 ps floor (route-9 read -421.6 ps there)::

    slow       -229.9    -154074.1       19.8          0.0
    fast        201.7          0.0        6.2          0.0
    endpoints failing 1294 setup, 0 hold
    pins failing 10 slew, 0 capacitance
    estimate without the extraction factor: setup wns -114.5 ps at slow

Cause and what is left
----------------------

The copies took the buffer trees off the start of the loop, and the worst paths of route-11 then
started at the dispatch unit's lane registers (``a_view``, -74.9 ps), the slice's ``last_steps``
(-72.5 ps), the candidates (-70.2 ps) and ``lane_lat``, and ended at the group copies of
``last_pipe``, which the late yield reached through three buffer stages. route-12 removed the lane
register trees and its worst path starts at ``last_steps``, whose bypass move reached the rows
through four buffer levels (181 ps). Its repair then met the new copies at the other end: the
early lane fields are selected by the late booking answers (``a_leaves``, ``b_leaves``), and the
eight copies of each field add to that select's fan-out, so the worst endpoint after the tree is
``group_lane_lat``. route-13 copied ``last_steps`` and the yield as well; its placement put the
copies' inputs further still from the select and its repair started 219 ps behind route-12's, so
it was stopped and is not merged.

Along route-12's worst path the rows are ready about 600 ps after the clock, the search and the
clash of lanes 1 and 2 take the next 300 to 400 ps, and the booking answers' fan-out the last 150
to 200 ps. The estimate scaled by route-8's extraction factor needs the whole loop within about
960 ps of logic, and route-12's global route puts the gap at 220 ps on that estimate before the
floor of ``make route`` can be met. The copies cannot give that: every start family is now within 20 ps of the
worst. What is left is the search itself, which the design specification names as the first
thing to shorten if the loop does not fit, the in-cycle selection among the three lanes of a
slice.

Area
----

The outline is fixed, so every copy raises the floorplan's utilization, which the project's
floorplan check holds to 50% within 3 points. Cells, taps and macros over the core:

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization at the floorplan
     - Instances
   * - corr-1 (RTL before the mends)
     - 50.41%
     - 154,703
   * - route-10
     - 51.49%
     - 158,730
   * - route-11
     - 52.55%
     - 162,044
   * - route-12
     - 53.45%
     - 166,259
   * - route-14
     - 53.91%
     - 166,731

A CI run on a clean clone of commit 2e2ac36, which held route-12's RTL, failed there::

    floorplan: FAIL utilization: 53.4% at the floorplan, not 50% within 3

route-12's and route-14's forms therefore stay on their branches, and main keeps route-11's
(commit b7214e1 reverts fd137e3). route-14 was stopped in placement repair to free the machine
for CI; before ``repair_timing`` it read -246.4 ps scaled against route-12's -257.8 ps at the
same point.

Not run or not checked
----------------------

route-11, route-13 and route-14 went no further than placement, so the RTL on main has no
tree or global-route figure of its own. The register picture of route-12's
placement is ``route-12-units.png``. The stages ran beside each other and beside the sign-off's
function checks, so their times are not comparable with earlier runs: route-12's tree stage took
71 minutes.
