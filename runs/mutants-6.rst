mutants-6: bench cases for the survivors of func-13
===================================================

Three review cases were added for the survivors of func-13. ``signoff run signoff/isq.toml --only
lock,design,bench -j 4`` (func-15a) and ``--only mutants -j 4`` (func-15b) ran on commit 7de7041,
the RTL of func-13 with the first two cases. Both ran from a work tree outside the project folder,
so the lock check read N/A. The third case came after func-15b and was checked as described below.

.. list-table::
   :header-rows: 1

   * - Check
     - func-13 (8c76c4e)
     - func-15 (7de7041)
   * - bench
     - 16 of 16, 7 cycles, 338 per 100 cycles
     - 16 of 16, 7 cycles, 338 per 100 cycles
   * - ``review`` run, simulated time
     - 47 us
     - 48 us
   * - all eleven runs, wall-clock sum
     - not recorded
     - 34.4 s on a shared machine (``review`` 10.4 s, ``replay_stress`` 10.6 s)
   * - mutants, all modules (bar 85%)
     - 26 of 30, 86.7%, one more proved equivalent
     - 26 of 30, 86.7%, one more proved equivalent
   * - mutants, control logic (bar 70%)
     - 18 of 20, 90%
     - 19 of 20, 95%

func-15b took 1,425 s::

    PASS  mutants      2 of 2 items passed, 1425 s
            note: survivor 9 (all): rtl/isq_mbist.sv:144: bit 5 of the value after 'if (last_step) begin' inverted
            note: survivor 27 (all): rtl/isq_slice.sv:264: u_book.g_slice[0].u_slice.lane_pipe[3] stuck at 1
            note: survivor 28 (all): rtl/isq_slice.sv:261: u_book.g_slice[0].u_slice.fresh_move[6] stuck at 1

Cases added
-----------

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Aimed at
   * - ``review_fresh_bus``
     - review
     - two groups of a multiply and an ALU operation in consecutive cycles of one slice, at ALU
       latency 6 and multiply latency 5. Lane A's multiply writes in the write cycle of the ALU
       operation booked in the previous cycle, lane B's ALU operation one cycle later, each on
       the other bus, and all four must issue 7 cycles after acceptance (27, 28)
   * - ``review_settled_pair``
     - review
     - a producer of p31 at latency 8, made speculative by a load, on pipes 0, 1, 3 and 4 in turn.
       A branch and a store read p31 0 to 3 cycles after the producer issues, before its result
       is ready. Both must book as plain and issue together, in the later of their earliest
       cycle and the write cycle (109)
   * - ``review_fresh_offset``
     - review
     - at ALU latency 3 and multiply latency 5, a booking held by a dependency in the cycle after
       an ALU booking on pipe 0: on lane A a multiply two rows before it, writing in its write
       cycle on the other bus, and on lane B an ALU operation four rows after it. Each must issue
       in the write cycle of its producer (27, 28)

109 is caught by ``review_settled_pair``. A copy of the RTL outside the repository, with the
settle decode of p31 removed on every port, failed in the first round, with the producer on
pipe 1::

    BENCH FAIL users tag 0x19b class 1 accepted 41411 issued 41418 and tag 0x19c class 4 accepted
    41411 issued 41419 of p31 from tag 0x19a class 2 accepted 41399 issued 41410 on pipe 1, which
    passed its check, issued in cycles 41418 and 41419, not both in 41418

``review_fresh_bus`` did not catch 27 or 28. Each mutant is one term of the single move, and the
case met neither. In the tool's mutated netlist, 27 forces lane 1's pipe bit on the term for a
latency difference of +2 (lane A writes two rows later than its row suggests, so it books two
rows before the previous booking), and 28 forces latency 7 on the term for lane B at latency 3
(four rows after). ``review_fresh_offset`` was written for exactly these two terms.

The tool's mutated netlist from func-15b was built again with the bench of the third case and
its ``review`` run repeated by hand. With no mutant selected it passed, and it failed on both
mutants in the new case::

    +signoff_mutant=27  BENCH FAIL lane A booking two rows before last cycle's ALU booking: tag
                        0x19c class 2 accepted 41400 issued 41409 issued in cycle 41409, not in the
                        write cycle 41408 of tag 0x19a class 0 accepted 41398 issued 41405
    +signoff_mutant=28  BENCH FAIL lane B booking four rows after last cycle's ALU booking: tag
                        0x1a0 class 0 accepted 41413 issued 41424 issued in cycle 41424, not in the
                        write cycle 41423 of tag 0x19d class 3 accepted 41411 issued 41418

``signoff run signoff/isq.toml --only lock,design,bench -j 4`` (func-15c) on the commit with the
third case passed 16 of 16 items in 778 s, at 7 cycles and 338 per 100 cycles. The ``review`` run
still simulates 48 us, and the eleven runs took 34.1 s together on the shared machine. The whole mutants check was not run again, so 27 and 28 are
caught only by this hand run, and the figures of func-15b stand until the next run.

Other survivors
---------------

19 and 94 stand as argued in mutants-3 and mutants-4. 9 is equivalent. The count is set to zero when the test leaves the drain, so the inverted bit
stays in the count only from the end of one test to the start of the next. There it reaches the
test address alone, which the wrappers ignore while the test path is deselected, and the first
selected cycle has neither read nor write enable. The ``mbist`` run already starts a second test
without a reset between (from an idle block, then under traffic) and checks the status of both.
A copy of the RTL with the bit inverted at the last step passed that run. No tool proved the
equivalence.

Weaknesses
----------

- The single move has 15 terms per lane and bus. The cases reach a few of them, among them the two
  terms of 27 and 28, and the rest are held only by the slice assertion that compares the move with the write rows, which is off in mutant
  runs.
- ``review_settled_pair`` covers the settle decode of p31 alone.
- The first two hand copies of 27 and 28 were not usable. One had the RTL assertions compiled in,
  and the slice's check of the single move stopped the run before the cases. The other selected
  its slice by an instance name that matched neither slice, so it ran unmutated.

After the revert of 033ba46
---------------------------

The logic that mutants 27 and 28 changed was removed from the RTL by the revert of 033ba46
(3fd1db1), and mutants-5 records func-14 on that RTL. The three cases stay in the bench as
cases of the specified issue cycles. The bench with them has been run on the RTL after the revert
as func-16, and every run passed (7 cycles, 338 per 100 cycles).
