mutants-7: cases and a proof for the survivors of cm-2
======================================================

The mutants check of run cm-2 on commit 37c8857 (a second use of the name after loop-2's cm-2)
passed with 27 of 30 mutants caught over all modules, one more proved equivalent, and 19 of 20 in
control logic. Four survived: 9 (memory test row count), 19 (reset value of a flush copy's tag),
28 (slice 0's lane clash test) and, in control logic, 95 (drain term of the issue side). Two new
bench cases catch 28 and 95, a formal check shows that 19 changes nothing that a reader of the
flush copy sees, and 9 stays open.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 9
     - bit 5 of the memory test's next row count inverted
     - open, no port behaviour with a fault-free macro
   * - 19
     - bit 5 of the reset value of flush copy 1's tag inverted
     - proved to change no tag read while valid (``make mutant-proofs``)
   * - 28
     - ``upper[41]`` inverted in the settled clash term of slice 0's group 5
     - caught by ``review_near_clash`` in the review run
   * - 95
     - ``|due_active`` held at 0 in the issue side's drain term
     - caught by ``idle_drain_point`` in the idle run

Mutant 28
---------

When lanes 1 and 2 of a slice have one first row that cannot hold both, lane 2 must take its
second candidate. The clash test settles this inside a group of eight rows when the origin lies
in the same group below the shared row, and otherwise waits for the carry into the group. With the
mutant, a shared row 42 with the origin at row 40 or 41 is not settled, because the origin then
looks outside rows 40 to 41, and the carry into group 5 holds the lanes' later candidates.
Lane 2 then books row 42 beside lane 1. The existing clash case puts the shared row at the far
end of the window, where the origin lies just above it, so this term was never set.

``review_near_clash`` sends a load and, five cycles after its acceptance, an ALU operation and a
store that both read it. Both are speculative when they book, and the load's write cycle is the
first row of their window, with the origin just below it. Only one of them can take the row's
speculative slot, so the ALU operation in lane 1 must issue in the write cycle and the store in
lane 2 one cycle later. The shared row is stepped over all 64 calendar rows in each slice, with one
slice enabled at a time, which adds 10 us to the review run.

Mutant 95
---------

The drain term leaves out the results still due. The last multiply's due stage is then the only
thing that holds the drain in cycle W-2, because the write-bus reservation of row W is cleared when
that row becomes the origin in W-3. A deferred write is applied a cycle early and ``disp_ready``
returns a cycle early. The result-due pipeline has used the latency by then, so no readiness
changes. The interface specification gives no count of cycles from the drain to the return of
``disp_ready``, so the case compares two drains.

``idle_drain_point`` sends a chain of three multiplies at latency 8 and a last operation, a fourth
multiply or an ALU operation, and requests a latency write of the current value while the chain
is booked. The block is drained from the later of the cycle after the last issue and the cycle
before the last write cycle, in which no result is still due. ``disp_ready`` must return the same
number of cycles after that point in both cases. The design gives 2 cycles in both.

Bench results
-------------

The mutants folder of cm-2 holds its mutated netlist with every mutant behind
``+signoff_mutant``. The bench was rebuilt on that netlist from this commit's testbench with the
build command of cm-2 in the build folder, and each run was started as in the mutant's
``.log.cmd``, for example::

    cd /var/cache/isq-work/tb/wt && prlimit --fsize=50000000 --core=0 --stack=1000000000 \
      build/dev/mut/bench +verilator+seed+1 +test=review +period_ns=1.111 +signoff_mutant=28

.. code-block:: text

    mutant 28, review: BENCH FAIL lane 2's tag 0x13f class 4 accepted 43309 issued 43316 did not
                       issue in the row after lane 1's, the first row 42 of their window
    mutant 95, idle:   idle: disp_ready back 2 cycles after the drain behind an issue, 1 behind
                       a result
                       BENCH FAIL disp_ready returned 1 cycles after the drain behind a
                       multiply's result, against 2 behind an ALU operation's issue
    none, all 11 runs: BENCH PASS

Mutants 9 and 19 pass all eleven runs on the same netlist.

Mutant 19
---------

The copy's tag is reset, but its valid bit is reset too, and the tag loads with every flush, in
the same edge as the valid bit. A reader sees the reset value only if the valid bit rises without
a load. ``make mutant-proofs`` compares the copy with a patched copy of itself
(``tests/cases/flush_copy_reset_tag.patch``) and proves with Yosys ``sat -tempinduct`` that, in
every cycle after a reset, both have the same valid bit and, while it is set, the same tag. The
induction closes at length 1::

    Base case for induction length 1 proven.
    Induction step proven: SUCCESS!

``make mutant-proofs-fault`` runs the same proof with the tag loaded on the registered valid bit
(``flush_copy_late_tag.patch``), so that the first flush reads the reset value, and fails::

    SAT temporal induction proof finished - model found for base case: FAIL!

The proof stops at the copy. That every reader takes the tag only with the valid bit was checked
by reading the RTL, not proved. Copy 1 feeds only the booked rows of pipe 0 in slice 0, whose
compare is ``flush_valid[p] & younger_than_flush(...)`` in ``kill`` and ``last_kill``.

Mutant 9
--------

Bit 5 of the count's next value is inverted in every state, not only on the last step, so bit 5 of
the row count flips in every cycle. Every element of the test still visits each row once, and each
element runs an even number of cycles, so its last step falls in the same cycle as in the design.
The test takes 961 cycles and sets the same status. The up elements visit the rows in the order
32, 1, 34, 3 and so on, and the down elements in the complement of that order, which is not its
reverse. With a fault-free memory this changes nothing at the ports.

A scratch simulation of the controller alone, the design against a copy with the mutation on a
one-bit memory column, was run in the build folder and not kept. Without a fault both drove the
same enables, data, check, hold, busy and done in every cycle and left equal memories. With a
coupling fault in which a rising write of row 1 clears row 2, the design reported a failure and
the mutant did not. The mutant visits row 1 before row 2 in the up and the down elements alike,
so row 2 never holds a 1 when row 1 rises.

The mutant is therefore not equivalent as a memory test. A proof with the macros cut out, as the
sign-off's, cannot succeed, and one with the macro model in place would have to cover the whole
test over 4,096 bits a macro, which was not tried. The mutant can be caught only with a macro
model that holds such a fault, and the bench may not reach inside the block to give the macro one.
It stays open.

Checks
------

``signoff run signoff/isq.toml --only lock,design,bench -j 1`` (run bench-14) passed on f2f1ae4,
with the lock check N/A because the work tree has no shared lock beside it::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 990 s
    figures: bench_dispatch_to_issue_cycles=7 bench_dispatch_per_100_cycles=340

.. list-table::
   :header-rows: 1

   * - Figure
     - 37c8857
     - bench-14 (f2f1ae4)
   * - dispatch to issue (cycles)
     - 7
     - 7
   * - peak workload (per 100 cycles)
     - 340
     - 340
   * - ``review`` run, simulated time
     - 57 us
     - 67 us
   * - ``idle`` run, simulated time
     - 4 us
     - 4 us
   * - all eleven runs, wall-clock sum
     - not recorded
     - 16.3 s (``replay_stress`` 4.9 s, ``review`` 4.5 s)

The figures for 37c8857 are those of rq-1 and of the runs of cm-2 on its netlist. The idle
window of the idle run is unchanged (816 to 3,038 ns), since the new case runs after it.

``signoff run signoff/isq.toml --only coverage,mutants -j 2`` (run cm-3) passed on 43a70b0, whose
RTL and bench are those of f2f1ae4, in 974 s for coverage and 2,234 s for mutants. The draw is that
of cm-2, since the RTL did not change.

.. list-table::
   :header-rows: 1

   * - Check
     - cm-2 (37c8857)
     - cm-3 (43a70b0)
   * - coverage, lines (bar 90%)
     - not in the kept folder
     - 99.8%, 1,888 of 1,892
   * - coverage, branches (bar 90%)
     - not in the kept folder
     - 96.6%, 451 of 467
   * - mutants, all modules (bar 85%)
     - 27 of 30, 90%, one more proved equivalent
     - 28 of 30, 93.3%, one more proved equivalent
   * - mutants, control logic (bar 70%)
     - 19 of 20, 95%
     - 20 of 20, 100%

Mutant 28 is now caught by the review run and 95 by the idle run. The survivors are 9 and 19::

    note: survivor 9 (all): rtl/isq_mbist.sv:144: bit 5 of the value after 'if (last_step) begin' inverted
    note: survivor 19 (all): rtl/isq_flush_copy.sv:26: bit 5 of a constant inverted in 'flush_tag <= '0;'

The sign-off's own proof of 19 compares the whole block and stops at its limit of 20 s of CPU,
so 19 stays a survivor in its count. The project's proof above is kept beside it.

Not done
--------

The readers of the flush copies were checked by reading, not by a proof. Mutant 9 has no case and
no proof. The drain case holds the drain point that the design gives, the cycle after the last
issue, which the interface specification does not state in cycles; a design that drained in the
issue cycle would fail it. Gate-level simulation was not run with the new cases.
