cov-1: line and branch coverage of the bench
============================================

``signoff run signoff/isq.toml --only coverage -j 2`` ran every bench run on the RTL of commit
a1f9425 in 695 seconds. The check passed:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Bar
   * - lines
     - 99.76%, 1,635 of 1,639
     - 90%
   * - branches
     - 96.01%, 409 of 426
     - 90%
   * - pragmas
     - none
     - no coverage_off

Of the 17 places not reached, 16 are TAP states that the bench never enters (PAUSE-DR, EXIT2-DR,
PAUSE-IR, EXIT2-IR, and the exits of CAPTURE-DR, CAPTURE-IR, EXIT1-DR and EXIT1-IR taken the
other way), since its JTAG sequences shift straight through. The other is the replay hold's age
count at its top value (``isq_dispatch``, the branch that stops the count at 7), which needs an
entry that waits eight cycles in the hold while a dispatch lane holds its pipe. No exclusion is
listed. Coverage joins the CI test with this run.
