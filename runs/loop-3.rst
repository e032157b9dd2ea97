loop-3: registered write buses at a smaller cost
================================================

Registering the write rows of each lane already moved by its latency (b892239, run loop-2) took
the move off the D3 loop, but the whole block then had 150,050 logic cells against the sign-off's
bar of 150,000 (run size-1). Most of the cost was the moved merge. It moved both fields of each
lane's search result with a one-hot AND-OR of eight terms per row, pass terms included, and
registered three 64-bit write rows per slice.

Change
------

A candidate is a lane's first when no candidate lies before it in its own group from the origin
on, and no candidate is carried into the group. The new merge moves the rows that pass the first
test, and the test for whether the carry applies, by the lane's latency. It then applies the group
carries to the moved rows, so the carries stay the last inputs of the loop, as before. A moved row
takes the carry of one of the two groups that its source can lie in, chosen by the steps. Lane 2's
second candidate has exactly one candidate before it and reuses the moved rows of its first.
Three commits made the change.

- ef36dc1 registers the write buses per pipe (``last_bus``, two 64-bit vectors per slice instead
  of three per lane) and moves the rows and the carry test ahead of the carries. The registers
  have no reset, because the lanes are clear from the first edge of a reset and the buses from
  the second.
- 6db0359 moves the rows with a one-hot shift decoded apart from the steps of the row tests, and
  takes the carry test from the origin's group and place in a group instead of moving it. With
  buffer trees the unit timing of ef36dc1 started its worst path at ``lane_lat``, whose steps
  drove four more moves per lane than before.
- 3e0bb2c merges both of lane 2's moved rows into the per-pipe buses ahead of the clash choice,
  which then selects between two finished vectors. The worst path of 6db0359 with buffer trees
  ended three gates after the clash select, at a bus register.

What a slice books, in which row and in which cycle, is unchanged. On 6db0359 the moved rows of
all three lanes were proved equal to the first and second candidates moved by their latencies, for
every candidate vector, origin and latency, with Yosys ``sat -prove`` on the merge as written in
``rtl/isq_slice.sv``, and the bus merge of 3e0bb2c was then proved equal to that of 6db0359. The
same proof of the whole merge of 3e0bb2c did not finish in 15 minutes. The proofs were run in the
build folder and are not kept. In simulation an assertion compares ``last_bus`` in every cycle
with last cycle's booked rows moved by their latencies.

Results
-------

The slice figures come from the flow's synthesis script run on ``isq_slice`` alone, logic cells
being all cells except buffers. The unit figures come from ``flow/unit/run.sh`` (runs loop-3 on
ef36dc1, loop-3b on 6db0359, loop-3c on 3e0bb2c), with the main and b892239 figures from run
loop-2. The whole-block figures are the logic cells of the sign-off's size check after
``make synth`` (runs size-2, size-3 and size-4, with whole-1 for main and size-1 for b892239).

.. list-table::
   :header-rows: 1

   * - Figure
     - main
     - b892239
     - ef36dc1
     - 6db0359
     - 3e0bb2c
   * - logic cells of one slice
     - 25,499
     - 30,131
     - 28,311
     - 27,767
     - 27,729
   * - unit cells, ABC buffers
     - 118,182
     - 129,429
     - 126,184
     - 123,538
     - 124,571
   * - loop, ABC buffers (ps)
     - +73.8
     - +107.7
     - +152.2
     - +121.6
     - +133.3
   * - whole unit, ABC buffers (ps)
     - +73.8
     - +107.4
     - +152.2
     - +117.7
     - +133.3
   * - loop, buffer trees (ps)
     - -552.8
     - -420.6
     - -473.4
     - -397.7
     - -397.4
   * - whole unit, buffer trees (ps)
     - -552.8
     - -438.6
     - -473.4
     - -429.7
     - -420.6
   * - whole block, logic cells
     - 140,220
     - 150,050
     - 144,479
     - 145,480
     - 144,510

On 3e0bb2c the change costs 4,290 logic cells over whole-1, against 9,830 for b892239. Against
b892239 the loop gains 23 ps with buffer trees and 26 ps with ABC's buffers. With buffer trees the
worst endpoint of the unit is a bus register, 18 ps better than b892239's worst::

    Startpoint: u_dispatch.left[0]$_SDFF_PP0_
    Endpoint: g_slice[0].u_slice.last_bus[55]$_DFF_P_
                                -420.6   slack (VIOLATED)

The other groups of that view are the lane registers at -370.4 ps and the loop at -397.4 ps. The
size check of 3e0bb2c (run size-4) reads::

    pass cells: 1.4451e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    figures: synth_cells=1.6202e+05 logic_cells=1.4451e+05 registers=16975

The whole-block counts of the three commits lie within 1,000 cells of one another, and their
order differs from that of the slice figures, so the differences between them are within the
spread of ABC's mapping.

Bench
-----

Mutants 21 and 27 of run loop-2 change the moved write rows and with them the next cycle's bus
test, and no case booked an operation on the write bus of last cycle's booking over every calendar
row. The review run now books, on pipe 1 of each slice, a multiply and in
the next cycle an ALU operation one cycle shorter, at every latency pair from 2 and 1 to 8 and 7.
The ALU operation's earliest cycle then writes in the multiply's write cycle. Rounds three cycles
apart take the multiply's row over every calendar row, once in each dispatch lane, and 32 rounds
two cycles apart push it past rows taken by the rounds before. Every operation of the case must
issue in the first cycle from seven cycles after its acceptance in which its pipe and, with a
destination, its write bus in its write cycle are free.

Both mutants were rebuilt by hand in a copy of b892239's RTL in the build folder, compiled without
assertions as the mutants run on the netlist. Mutant 21 held slice 1's ``upper[31]`` at 0 in the
moved merge of all three lanes. Mutant 27 held the pass term of row 35 and step 5 at 1, since the
survivor's note names no row, and a third copy held every such term at 1. The review run passed on
the unchanged copy and failed on each of the three, for example::

    BENCH FAIL two operations of pipe 4 write in cycle 42220, the second tag 0x000 class 0 accepted 42211 issued 42219

On copies of 3e0bb2c, a wrong group choice for the moved carry and a wrong place of the origin in
its group fail in the same way. Dropping the carry test from lanes' first rows does not fail. It
reserves write buses beyond the first candidate, which only delays later bookings, and the case
books none in those cycles.

Checks
------

``signoff run signoff/isq.toml --only lock,design,bench`` passed on 3e0bb2c (run bench-1), 16 of 16
items, with the RTL assertions on. The dispatch-to-issue latency is 7 cycles and the peak workload
338 operations per 100 cycles, as on main. The eleven runs took 18.7 s of simulation together.
The review run took 5.5 s of it and ends at 57 us of simulated time, within its watchdog of
100 us::

    PASS  bench        16 of 16 items passed, 726 s
    figures: bench_dispatch_to_issue_cycles=7 bench_dispatch_per_100_cycles=338

``signoff run signoff/isq.toml --only coverage,mutants -j 2`` passed on 3e0bb2c (run cm-1,
1,151 s for coverage and 2,938 s for mutants).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - coverage, lines (bar 90%)
     - 99.8%, 1,831 of 1,835
   * - coverage, branches (bar 90%)
     - 96.2%, 435 of 452
   * - mutants, all modules (bar 85%)
     - 28 of 30, 93.3%, one more proved equivalent
   * - mutants, control logic (bar 70%)
     - 19 of 20, 95%

The draw follows the text of each expression, so with the moved merge rewritten, numbers 21 and 27
now fall elsewhere in the slice (lane 2's second-candidate count and the clash test), and both are
caught. No mutant of this draw lies in the new merge. The survivors are 9 (memory test counter),
19 (reset value of a flush copy) and, in control, 94 (``|due_active`` in the issue stage's idle
test), as in cm-2 of run loop-2::

    note: survivor 9 (all): rtl/isq_mbist.sv:144: bit 5 of the value after 'if (last_step) begin' inverted
    note: survivor 19 (all): rtl/isq_flush_copy.sv:26: bit 5 of a constant inverted in 'flush_tag <= '0;'
    note: survivor 94 (control): rtl/isq_issue.sv:280: '|due_active' stuck at 0, in the logic of u_issue.idle

Not done
--------

3e0bb2c was not placed, so its placed slack is not known. The unit figures have no wires and are
only good for comparing RTL versions. A moved row reserved beyond the lane's first candidate is not
caught by any bench case.
