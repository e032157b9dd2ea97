mutants-9: the replay yield's survivors of func-19
==================================================

The mutants check of func-19 on commit 17d52f0 left two survivors in slice 1's yield test, 21 and
26, beside the long-standing 19. Both act on the rule that a replay entry that is not urgent gives
up its first row to a dispatch lane that books the row when the row cannot hold both (Cataract-ISQ
design specification, Booking implementation). Two bench cases in the review run now catch both,
on hand-mutated copies of the RTL and in the sign-off's own mutant check (func-22). The RTL is that
of 17d52f0 and was not changed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 21
     - the settle term of row 60 held at 0 in the lane B term of slice 1's yield test
     - caught by ``review_yield_to_lane_b`` in the review run
   * - 26
     - bit 10 of the replay lane's and lane A's common candidates held at 1 in slice 1's yield test
     - caught by ``review_rebook_keeps_row`` in the review run

Mutant 21
---------

The yield test looks for a row that is the first candidate of the replay lane and of a dispatch
lane and that cannot hold both. Inside a group of eight rows the test is settled from the in-group
prefixes when the origin lies in the same group at or below the row before the candidate, and
otherwise waits for the carries into the group. The mutated net is the settle term of row 60 in
the lane B term of the replay lane's test, so it matters only with the origin at rows 56 to 59.
The carried term is off there, because the origin lies inside the group. With the mutant, a
replay entry and lane B that both want row 60 and cannot share it are not seen, and both book
the row. Lane A's term and the three-lane term are unaffected, so the case needs lane B in the
replay lane's first row and lane A elsewhere. No earlier case put lane B there.

``review_yield_to_lane_b`` sends a load that misses with its fill held, a second load that hits,
and a branch that reads both. The branch goes to replay and reaches the replay lane nine cycles
after the second load's acceptance, speculative on that load. In that cycle a multiply reading a
recent multiply books in lane A two rows further on, and a store reading the second load books in
lane B. Store and branch both want the first row of the window and its speculative slot. The
store must issue 7 cycles after its acceptance, and the branch must not issue in the same cycle
in the same slice. The store's row is stepped over all 64 calendar rows in each slice.

Mutant 26
---------

With bit 10 held, row 10 counts as a common first row of the replay lane and lane A whenever the
two cannot share row 10 and neither has a candidate between the origin and row 9, for example
with the origin at row 9 and both lanes speculative. The replay lane then yields without cause
and books from the hold in the next cycle. Its row is normally still free then, so the branch
issues in the same cycle as without the mutant. A probe in a scratch copy saw the term set once
in the flush run of the old bench, with nothing changed at the ports. The delay shows only when
another operation on the replay entry's pipe books in the next cycle and takes the row.

``review_rebook_keeps_row`` uses the same missed load, second load and branch, with the fill
released for a write cycle 16 cycles after its notice. A store reading the second load books
alone in lane A in the branch's first cycle on the replay lane, and takes the first row of the
window. The branch's own first row is the fill's write cycle, clear of the store's, so it books
at once. A second branch reading the filled register is accepted one cycle after the store and
books a cycle later on the same pipe. The first branch must issue in the fill's write cycle and
the second in the next cycle. The store's row is stepped over all 64 calendar rows in each slice.

Both cases check the accept cycles of their operations and fail as a bench error if one was
accepted off its planned cycle.

Hand-mutated copies
-------------------

The sources of this commit were copied to ``/var/cache/h-mut/src_m21`` and ``src_m26``, and each
mutation was applied in ``isq_slice.sv`` of the copy, restricted to slice 1 by a parameter that
``isq_book.sv`` of the copy passes per slice. Mutant 21 clears the settle term of row 60 only in
the lane B call of the replay lane's yield test, as the sign-off's mutant does. Each copy was built
with the sign-off's Verilator command and file list (``verilator --binary --timing --timescale
1ns/1ps``, ``-j 4``) with ``--no-assert`` instead of ``--assert``, since mutants are judged without
the RTL's assertions and the slice's own yield assertion would otherwise flag them first. Every
run was started from the copy's root with ``+period_ns=1.111``. The review run fails on each copy
and the other eleven runs pass:

.. code-block:: text

    mutant 21, review: BENCH FAIL rebooking beside lane B: speculative tag 0x03c class 1 accepted
                       50810 issued 50822 and tag 0x03f class 4 accepted 50815 issued 50822 issued
                       in one cycle of slice 1
    mutant 26, review: BENCH FAIL rebooked tag 0x086 class 1 accepted 51720 issued 51738 and the
                       later tag 0x088 class 1 accepted 51726 issued 51737 on its pipe issued in
                       cycles 51738 and 51737, not in the fill's write cycle 51737 and the next

A wider form of mutant 21, with the settle term cleared for every row in every call of slice 1's
yield test, fails the first case in the same way on a scratch build.

The unmutated sources, built with ``--assert``, pass all twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - 17d52f0 bench
     - this bench
   * - ``review``, simulated time
     - 67 us
     - 86 us
   * - ``review``, wall clock
     - 4.69 s
     - 6.36 s
   * - all twelve runs, wall-clock sum
     - 18.1 s
     - 19.3 s

Both columns come from the same build command on this machine, one run each.

Checks
------

``signoff run signoff/isq.toml -j 4 --only design,bench,coverage,mutants`` (run func-22) ended
SIGNOFF PARTIAL with every check that ran passing::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        17 of 17 items passed, 1276 s
    PASS  coverage     3 of 3 items passed, 1316 s
    PASS  mutants      2 of 2 items passed, 2412 s
            note: survivor 19 (all): rtl/isq_flush_copy.sv:26: bit 5 of a constant inverted in 'flush_tag <= '0;'

.. list-table::
   :header-rows: 1

   * - Figure
     - func-19 (17d52f0)
     - func-22
   * - dispatch to issue (cycles)
     - 7
     - 7
   * - peak workload (per 100 cycles)
     - 332
     - 332
   * - RTL simulation, all runs
     - 25.6 s
     - 27.1 s (``review`` 8.0 s)
   * - coverage, lines
     - 99.8%
     - 99.8%, 1,927 of 1,931
   * - coverage, branches
     - 96.6%
     - 96.6%, 459 of 475
   * - mutants, all modules (bar 85%)
     - 27 of 30, one more proved equivalent
     - 29 of 30, one more proved equivalent
   * - mutants, control logic (bar 70%)
     - 20 of 20
     - 20 of 20

The draw is that of func-19, since the RTL did not change: the same 51 mutants with the same
changes. Mutants 21 and 26 are caught by the review run and every other verdict is unchanged.
Mutant 19 stays a survivor (mutants-7).

Not done
--------

The lock check and gate-level simulation were not part of func-22, so the new cases have not run
on the synthesized or routed netlist. Both cases depend on the branch reaching the replay lane
nine cycles after the second load's acceptance, which the ports do not show. If the replay path's
latency changes, ``review_rebook_keeps_row`` will fail on its issue cycles, but
``review_yield_to_lane_b`` can pass without meeting the yield, so its send times must then be
checked again against a mutant of the yield.
