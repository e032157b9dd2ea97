mutants-5: function group on the D3 loop and D6 late-result changes
===================================================================

``signoff run signoff/isq.toml --only lock,design,bench`` (func-13a) and ``--only coverage,mutants``
(func-13b) ran on commit 8c76c4e, which merges the D3 loop changes of loop-1, the scoreboard and
replay changes of sb-1 and the asynchronous request resets of gs-1. Every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - func-12 (61df0db)
     - func-13 (8c76c4e)
   * - bench
     - 16 of 16
     - 16 of 16, 7 cycles, 338 per 100 cycles
   * - coverage, lines (bar 90%)
     - 99.77% (1,734 of 1,738)
     - 99.78% (1,814 of 1,818)
   * - coverage, branches (bar 90%)
     - 96.18% (428 of 445)
     - 96.24% (435 of 452)
   * - mutants, all modules (bar 85%)
     - 28 of 30, 93.3%
     - 26 of 30, 86.7%, one more proved equivalent
   * - mutants, control logic (bar 70%)
     - 18 of 20, 90%
     - 18 of 20, 90%

Survivors of func-13
--------------------

- 19 and 94 stand as argued in mutants-3 and mutants-4.
- 9 (memory test): bit 5 of the row count after the last step inverted. The count is cleared
  when the next test starts, and the bench runs one test per reset, so no check sees it.
- 27 and 28 (slice 0, fresh-booking offsets): a lane's pipe bit or a move bit stuck at one in the
  write-bus test of the loop-1 change.
- 109 (scoreboard): the settle decode of register 31 stuck at zero, in the late settle of the
  sb-1 change.

27, 28 and 109 come with the RTL changes and need bench cases. The logic of 27 and 28 was
removed with the revert of 033ba46 (3fd1db1), so only 9 and 109 remain open.

func-14: after the revert of 033ba46
------------------------------------

``signoff run signoff/isq.toml --only lock,design,coverage,mutants`` ran on commit 3fd1db1, and
the bench had passed on the same RTL before. Every check passed: lines 99.78% (1,779 of 1,783),
branches 96.22% (433 of 450), mutants 28 of 30 over all modules (93.3%, one more proved
equivalent) and 18 of 20 in control logic (90%). The survivors are 9, 19, 94 and 109.
