loop-1: D3 loop shortened in the RTL, timed on the booking block alone
=====================================================================

The D3 loop binds after detailed placement of place-8 (-141 ps) and after the clock tree of cts-2
(-196.5 ps). It runs from a slice's registered bookings of the previous cycle through the row
tests, the search and the found test into the booking buffer's choice of next lanes, whose select
drove about 70 lane-register bits per lane. Three changes to the RTL shorten it, and the bench
sees no difference.

- Only the lane fields that the row tests read (valid bit, pipe, pending and speculative bits of
  each source, register valid bits, latency) are loaded from the bookings, 14 bits per lane.
  Bounds, record matches, stamps and tags are selected in the next cycle from the registered
  candidates, as the rest of the operation already was (865f1ae).
- The write bus of a booking of the previous cycle is tested at its booked row, moved once by the
  difference between the two latencies. Before, it was moved to its write row by its own latency
  and back by the new lane's latency, behind a pipe select of the three lanes (033ba46).
- The bounds of all four candidates are decoded ahead of that select, because the selected bound
  rows became the start of the worst path after the second change (dd99d45).

The loop was timed on ``isq_book`` (booking buffer, both calendars, scoreboard and counter) outside
the flow. Yosys with its slang front end flattened it, ABC mapped it at a 1,111 ps target onto the
SLVT cells and the LVT flip-flops of the SS corner, OpenROAD's ``repair_design`` buffered it to a
fanout of 16 without wires, and OpenSTA timed it with an ideal 1,111 ps clock, no derate and no
uncertainty. The figures compare RTL versions with one another and are not placed figures. They
leave out the wire of the wide selects, so they understate the first change, which gains 7 ps
here.

.. list-table::
   :header-rows: 1

   * - Commit
     - Worst slack (ps)
     - Worst arrival (ps)
     - Worst family
     - ``last_hot`` (ps)
     - ``last_prefix`` (ps)
     - Cells after mapping
   * - eb47571
     - -27.8
     - 1,123.7
     - queue count, lane B bound
     - +34.7
     - +49.5
     - 99,366
   * - 865f1ae
     - -20.4
     - 1,117.2
     - lane B early fields
     - +27.7
     - +32.9
     - 91,667
   * - 033ba46
     - +47.9
     - 1,048.5
     - queue count
     - +110.8
     - +115.0
     - 100,387
   * - dd99d45
     - +75.1
     - 1,021.7
     - lane B early fields
     - +110.7
     - +120.2
     - 100,640

The loop is 102 ps shorter on the worst path. Before, the worst path began at ``last_steps``,
whose buffer tree to 64 rows took 127 ps ahead of the write-row move::

    Startpoint: _178667_ (rising edge-triggered flip-flop clocked by clk)
         1    0.5    9.7   66.0   66.0 v _178667_/Q (DFFHQx4_ASAP7_75t_L)
                                         g_slice[0].u_slice.last_steps[6] (net)
        16   13.5   18.5   27.2  193.3 v gain14728/Y (BUFx24_ASAP7_75t_SL)
                                1123.7   data arrival time
                                 -27.8   slack (VIOLATED)

After the three changes it begins at the per-pipe fields of the previous cycle's bookings and
reaches the row tests at about 440 ps, against 480 ps before::

    Startpoint: _181549_ (rising edge-triggered flip-flop clocked by clk)
                                         g_slice[0].u_slice.last_pipe[5] (net)
                                1021.7   data arrival time
                                  75.1   slack (MET)

Endpoints within 200 ps of failing among the booking buffer's lane and queue registers fell from
278 to 66, because only 14 bits per lane are still loaded from the bookings. The single move costs
cells: a row test of 30 terms per lane and row takes 8,700 cells, against the 7,700 that the first
change saved.

The select of the remaining fields now hangs on ``left``, two register bits per slice that drive
the decoded bounds, matches, stamps and tags of both lanes. It started the worst path after the
second change until the bounds were decoded ahead of it. On dd99d45 the loop is balanced, and the
worst path from each group of start registers has this slack:

.. list-table::
   :header-rows: 1

   * - Start registers
     - Slack (ps)
   * - ``last_pipe`` (slice)
     - +75.1
   * - lane latency (booking buffer)
     - +75.3
   * - ``last_hot`` (slice)
     - +76.3
   * - ``left`` (booking buffer)
     - +88.0
   * - ``last_steps`` (slice)
     - +121.1
   * - ``fresh_move`` (slice)
     - +141.2

After placement the fanout of ``left`` may need copies of its own, for example one-hot selects
registered per lane. The single move relies on the lanes of a cycle taking distinct pipes, which an
existing slice assertion checks.

The bench passes all 11 runs on dd99d45 with a dispatch-to-issue latency of 7 cycles and 338
operations per 100 cycles, as before. A simulation assertion in the slice compares the single move
with the write rows of the previous cycle's bookings in every cycle.

Two further trials were timed the same way and not kept. Selecting the lane's bus before the move
(15 terms instead of 30) saved 1,900 cells but lost 17 ps (+57.9 ps). Registering the booked rows,
tags, reads and speculative bits per pipe at the end of the booking cycle gave +62.1 ps with 1,800
more cells, because the lanes' latencies and the candidate select then bound the row tests.

Not done: no placement or clock tree was run on the new RTL, and the coverage and mutant groups
were not run.

After placement
---------------

Placed in place-10, the second change (033ba46) made the loop worse, not better: the flow's
synthesis runs without ABC and maps the move by the latency difference as chains of single-drive
OR5 gates, and the loop failed by 157.1 ps against 109.9 ps in place-9. The change was reverted
(3fd1db1) and the bench passes without it. The first and third changes stay. The RTL without the
second change has not been placed yet.
