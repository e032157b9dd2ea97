whole-1: first whole sign-off run, on a final database without signal wires
===========================================================================

``signoff run signoff/isq.toml -j 6`` ran whole on the RTL of place-11 (commit 85fec18), with the
clock tree of cts-4. Detailed routing of this size takes more than a session (route-3), so the
tree database went straight to fill cells, the final database and the GDS, with no global or
detailed routes. The run was made to find every class of violation that does not depend on the
wires. It ran in a worktree without the locked copies, so ``lock`` is not applicable here. It took
86 minutes beside global routing of cts-4.

::

    SIGNOFF FAIL isq (not signed off): 14 passed; failed: routing, power, ir, lvs, corners,
    parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals, record;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What it found
   * - design, bench, coverage, mutants
     - pass
     - 16 bench items, lines 99.8%, branches 96.2%, mutants 93.3% and 95.0%
   * - gatesim
     - pass
     - 22 items, the synthesized and the final netlist from three random starts and all ones
   * - size, structure, equiv, rtl, crossings
     - pass
     - 157,046 synthesized cells, 140,220 logic cells, 16,725 registers, 62 crossings
   * - placement, grid, macros
     - pass
     - 182,062 placed cells, 23,324 um2, utilization 59.6% over the core with macros
   * - drc
     - pass
     - 0 markers on 96 of 480 windows, 29,143 stock markers in 10 rules not judged
   * - routing, lvs
     - fail
     - 181,491 of 181,507 signal nets open, no shorts, nothing above M7
   * - parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, power, ir
     - error
     - extraction found no routed net
   * - goals
     - fail
     - dispatch to issue 7 (met), 338 per 100 cycles against 400, macro power not measured
   * - record
     - error
     - ``runs/signoff.csv`` has no row yet

The figures of the die are those of this netlist's floorplan: die 230.3 x 192.6 um, core
226.2 x 188.2 um (aspect 1.202). The outline follows the synthesized area until the RTL is frozen.

The project's own checks on the same final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make slvt-share``
     - pass, 39,283 SLVT of 182,062 cells (21.58%, limit 32%)
   * - ``make check-floorplan``
     - pass, utilization 50.4% at the floorplan, aspect 1.202, 8 chains of 2,064 and 2,065
   * - ``make scan-shift``
     - first could not run: the cell models lacked the SLVT scan flip-flop that placement repair
       introduces (4,251 of them), so the simulation stopped at elaboration. With the model added
       (3e07c35) every chain shifts: 8 chains, 2,165 shift cycles, pass
   * - ``make reset-check``
     - pass, on the synthesized netlist
   * - ``make idle-power``
     - first could not run: the netlist kept the 188,879 fillers and decaps, which have no model.
       With them left out (3bfb6e5) the idle window draws 5.304 mW of standard-cell power against
       57.026 mW in the peak window at TT, parasitics estimated from placement: 9.30% (limit 15%),
       pass

The peak window now includes the clock tree (57.0 mW against 22.3 mW in power-2, which had no
tree), and the idle share fell from 14.1% to 9.30%.

What the run settles: the bench, gate-level simulation of the final netlist, equivalence, the
crossings and the placed layout's rules all hold on the current RTL. What it leaves open is
everything behind extraction, which needs a routed database, and the peak throughput goal.
