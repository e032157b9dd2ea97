lanes-2: bookable operations from the whole booking buffer (not kept)
=====================================================================

The peak workload dispatches 340 operations per 100 cycles against the goal of 400 (whole-2). Since
lanes-1 the booking buffer has changed (loop-3, rq-1), so its lane cycles were classified again on
main's RTL before this trial.

Lane cycles on main
-------------------

An instrumented copy of main's RTL (dcd082c, build folder only) classified every lane cycle of the
peak window in a direct Verilator run of ``+test=peak_workload`` (run probe-main). Such a run gives
the same figure as the sign-off's bench run. A waiting operation is one with a source whose producer
has not booked. "Behind it" counts the live queue entries and the arrivals of the cycle. An arrival
reaches a lane one cycle later at the earliest, so that class bounds what a better choice of lanes
could fill.

.. list-table::
   :header-rows: 1

   * - Share of lane cycles
     - What the lane did
   * - 85.1%
     - booked or sent its operation to replay
   * - 9.8%
     - held a waiting operation with a bookable operation behind it
   * - 1.6%
     - held a late operation, nothing bookable behind it
   * - 0.4%
     - held an operation waiting for an earlier group, nothing bookable behind it
   * - 2.0%
     - the lane was empty
   * - 1.0%
     - held a bookable operation that did not book, mostly lane B behind lane A's pipe

Most waiting lanes on main are late operations that reached a lane in the cycle in which their
producer books. In 4.2% of lane cycles lane B held a late operation while lane A of the same slice
held its producer, and in 4.5% a late operation sat in a lane while its producer sat in a lane of
the other slice. ``disp_ready`` was low in 371 of the 2,500 cycles. Against lanes-1's trial the share that a
better lane choice could reach is large again, because main takes its lanes in age order.

Change
------

The trial (commit 2229e39, ``lanes-2.patch``, booking buffer only) orders all four places behind
the lanes of each slice, the live queue entries followed by the arrivals, and no longer only the
first two or three.

- An operation is bookable in the next cycle when each waiting source names a lane that searches
  or goes to replay in this cycle, as in lanes-1. The bookable operations move ahead of the
  others, and the remaining ones keep their age order.
- The first two bookable operations are chosen on different pipes where the buffer holds such a
  pair. When lane B stays bookable and lane A leaves, the first pick also avoids lane B's pipe,
  because lane B then moves up to lane A.
- A lane whose operation cannot book in the next cycle cannot leave in this one, so it trades
  places with a bookable operation behind it. Both lanes can trade in one cycle.
- The room for the next group counts lane B's booking of the cycle, which main leaves out.

None of the reordering waits for the bookings of the cycle. Only the queue pointers, the room and
the lane selects take the booking answer, as on main.

Results
-------

The bench (``signoff run signoff/isq.toml --only bench``, run lanes-2-bench) passed 11 of its 12
runs. The review run failed::

    BENCH FAIL bench: lane 1's tag 0x1b9 class 4 accepted 38034 issued 38116 did not issue in the write cycle 38115 of the far load
    figures: bench_dispatch_to_issue_cycles=7 bench_dispatch_per_100_cycles=354

The unit figures come from ``flow/unit/run.sh`` on main (book-main) and on the trial
(book-lanes-2), timed as in loop-2 and rq-2. The lane-cycle shares of the trial come from the same
instrumentation on the trial's RTL (run probe-lanes-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - main (dcd082c)
     - trial (2229e39)
   * - peak workload, per 100 cycles
     - 340 (whole-2)
     - 354 (lanes-2-bench)
   * - dispatch to issue, cycles
     - 7
     - 7
   * - bench runs passed
     - 12 of 12 (direct runs)
     - 11 of 12 (review fails)
   * - lane cycles booked or sent to replay
     - 85.1%
     - 88.6%
   * - waiting, bookable operation behind it
     - 9.8%
     - 5.5%
   * - waiting, nothing bookable behind it
     - 2.0%
     - 2.1%
   * - empty lane
     - 2.0%
     - 0.7%
   * - bookable but not booked
     - 1.0%
     - 3.1%
   * - cycles with ``disp_ready`` low
     - 371
     - 280
   * - operations issued more than 4 cycles after their bound
     - 212 of 8,516
     - 1,481 of 8,847
   * - unit worst slack, ABC's buffers (ps)
     - +136.5 (loop)
     - -61.8 (lane registers), loop -49.6
   * - unit worst slack, buffer trees (ps)
     - -445.0 (loop)
     - -836.1 (``disp_ready_q``), loop -715.8
   * - unit cells, ABC's buffers
     - 125,238
     - 135,064

The trial books 3.5 points more of the lane cycles and dispatches 14 more operations per 100 cycles.
Most of the gain needs both parts. In direct runs of the peak case on copies in the build folder
(runs probe-variants), the trial without the room change gave 345. The room change alone on main
gave 334, and its waiting lanes with a bookable operation behind them rose from 9.8% to 11.6%. The
pipe pick raised 347 to 354, yet bookable lanes that did not book grew from 1.0% to 3.1% of lane
cycles. Lane B behind lane A's pipe took 291 of them against 72 on main, mostly two ALU operations
steered to one pipe. The operations that issued more than 4 cycles after their bound rose from 212
to 1,481, which was not analysed further.

The loop loses 186 ps with ABC's buffers and 271 ps with buffer trees. With buffer trees the worst
path starts at ``left``, whose select now also feeds the bookable test of every place behind the
lanes. It reaches the first gate through eight levels of buffers, 339 ps, and ends at the room
register::

    Startpoint: u_dispatch.left[3]$_SDFF_PP0_
        16   18.0   20.5   35.9  339.0 v gain13928/Y (BUFx24_ASAP7_75t_L)
    Endpoint: u_dispatch.disp_ready_q$_SDFF_PP0_
                                -836.1   slack (VIOLATED)

The same tree starts the worst loop path (``last_hot`` of slice 1, -715.8 ps). The trial adds 9,826
cells to the unit. The whole block stood at 149,090 logic cells in whole-2, well within the
sign-off's size bar, so size is no reason against it. It is not a candidate for merging because of
its timing and its failing review run.

The review failure
------------------

The review run's lane clash sends two users of a far load and then two operations without sources.
The users must book in the cycle after the load, lane 1 first, and the second pair's issue cycle
shows whether lane 2 booked. In the trial the operations without sources pass the waiting users,
so the pair that the case expects in lanes 1 and 2 is never formed there. The plan's own rule, the
two oldest operations whose producers are booked, also lets them pass, so the case holds the block
to main's age order. This was reasoned from the case and the failure and was not simulated under
the plan's rule. The failing run stays in the bench and is listed here as a miss.

A variant that only let bookable operations pass late ones, and passed nothing waiting on an earlier
group, kept the review run but reached 343 (probe-variants). Its idle run then failed in a direct
run, with the drained status reading 0 after the model went quiet::

    ERROR cycle 703: register 0x2 reads 0x00000000, expected 0x00000001 under mask 0xffffffff

After the flush of that run, slice 1 stayed active and the scoreboard's pending flag stayed set for
about 50 cycles after the booking buffer had emptied, with no load, miss or speculative booking
outstanding. The model's quiet test does not wait for that state. This is the same kind of weakness
of the testbench's model that lanes-1 met in the MBIST run, and any change of timing can meet it.

Not run
-------

Coverage and mutants were not run, since the trial is not a merge candidate. The whole block was
not synthesized, and nothing was placed. The lane-cycle classes come from an instrumented copy of
the RTL in the build folder, which is not kept.
