mutants-4: function group on the registered D6 failure and the late calendar entry
=================================================================================

``signoff run signoff/isq.toml --only lock,design,bench,coverage,mutants -j 4`` ran twice: func-11
on commit 8ae80bf (the RTL of place-7 and place-8 with the bench of func-10) and func-12 on
commit 61df0db (the same RTL with two new bench cases). Both were run from a work tree outside
the project folder, so the lock check had nothing to compare and read N/A; every other check
passed.

.. list-table::
   :header-rows: 1

   * - Check
     - func-11
     - func-12
   * - bench
     - 16 of 16
     - 16 of 16
   * - coverage, lines (bar 90%)
     - 99.77% (1,727 of 1,731)
     - 99.77% (1,734 of 1,738)
   * - coverage, branches (bar 90%)
     - 96.18% (428 of 445)
     - 96.18% (428 of 445)
   * - mutants, all modules (bar 85%)
     - 27 of 30, 90%, one more proved equivalent
     - 28 of 30, 93.3%, one more set aside by the tool's rule
   * - mutants, control logic (bar 70%)
     - 18 of 20, 90%
     - 18 of 20, 90%
   * - time
     - 46.0 minutes
     - 46.6 minutes

Cases added
-----------

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Aimed at
   * - ``review_lane_clash``
     - review
     - two speculative users of one load on the speculative slot of its write row, steered to
       calendar rows 61, 62, 63 and 0 of each slice, with lane 2 holding either that row alone
       (it must wait a cycle) or that row and the next (it must take the next); a trailing store
       must issue exactly 59 or 60 cycles before the shared row (21)
   * - ``replay_rewait_row``
     - replay_stress
     - the rewait case in every row 0 to 63 of each slice: a user waiting on two fills is woken
       by the first, must rewait on the second and issue only after it (92)

With these cases the mutants check on d9ac92c caught 21 and 92. On that commit, with bit 63 of
``open_2`` flipped in the count tree, ``review`` failed in the clash case. Inverting the rewait
condition of entry 12 in slice 0 made ``replay_stress`` fail in the older full-queue case before
the sweep was reached, so the sweep's own failure was seen only on the real mutant 92.

Survivors of func-12
--------------------

- 10 and 94 stand as argued in mutants-3.
- 104 (settle decode of p71) stands as argued in mutants-3.
- 19 is new: bit 5 of the reset value of one flush tag copy inverted. The tag is read only with
  its valid bit, which the reset clears, and the next flush loads the tag, so the reset value is
  never read. The mutant is equivalent by this argument, which no tool proved.

Weaknesses
----------

- The catch of 92 rests on timing. The mutant makes the second-source bit of entry 12 change in
  every cycle, and it shows only if the bit is wrong when the user is first presented. Running
  each row in two phases one cycle apart would remove the dependence, at about 23 us more of
  ``replay_stress``.
- The clash case needs the calendar row of each bench cycle, which the bench takes from the
  cycle in which the core reset is released. It allows an error of one row either way.
- Rows of the count tree other than 61 to 0 are held only by the RTL assertion, which is off in
  mutant runs.
