whole-2: first whole sign-off run on a routed database
======================================================

``signoff run signoff/isq.toml --record -j 8`` ran on route-4's final database (commit e00f6d2,
RTL of e59d5ed) and took 115 minutes. The verdict::

    SIGNOFF FAIL isq (not signed off): 14 passed; failed: power, ir, drc, lvs, corners, parasitics,
    clocks, sdc, constrained, exceptions, goals, record; open: routing, slack, electrical; not
    applicable: frozen, antenna, rebuilt, levels, faults

Power, IR, parasitics, corners, clocks, the SDC, constrained paths, exceptions and the record
failed only on their pending rows, which whole-1 had written for a database without wires and
which now had nothing under them. Those rows are removed, and ``runs/signoff.csv`` holds the run's
figures. What is left is one class of cause, the unfinished route, and its effects on timing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, size, design, structure, equiv, bench, grid, coverage, crossings, gatesim, placement,
       rtl, mutants, macros
     - pass
     - 149,090 logic cells; bench 7 cycles and 340 per 100 cycles; gate-level bench on the routed
       netlist, MBIST included
   * - power
     - pass
     - 100.1 mW at TT on the peak workload, 38.9 mW in the macros (goal at least 16)
   * - ir
     - pass
     - 1.46% on VDD, 1.48% on VSS (at most 2.4%), worst at an SRAM clock buffer and a replay SRAM
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
     - 12 exceptions over 384 endpoints
   * - routing
     - open
     - 71,409 rule violations, 9,701 shorts, no open net, nothing above M7
   * - drc
     - fail
     - 18 rules in the sampled windows, most of them M4 bends (570) and M4 spacing (800); 56,495
       further markers in rules that stock blocks break too
   * - lvs
     - fail
     - 4,376 shorts, VDD to VSS among them; opens pass
   * - slack
     - open
     - setup -477.2 ps at SS (1,980 of 35,346 endpoints), -122.7 ps at TT; hold -0.4 ps at FF on
       ``u_mbist.bist_addr[3]`` into a macro's read address
   * - electrical
     - open
     - 332 pins over the 320 ps slew limit at SS, worst 691 ps
   * - goals
     - fail
     - 340 operations per 100 cycles against 400 (pending)

The worst setup path is the one cts-6 found at global route, from ``last_pipe[1]`` to
``last_hot[133]`` in slice 1, with its detoured nets. The three classes that closure must burn
down are the unfinished route (routing, DRC and LVS), setup on the booking loop after routing
(detours and clock-branch skew) and slew behind the same nets. The hold miss is a single path.

The project's own checks on the same database: the four-state reset check passes, the scan shift
passes through all eight chains with the lockup latch, the idle window takes 9.02% of the peak
workload's standard-cell power with extracted parasitics, and 15.05% of the cells are SLVT. The
scan shift and idle power simulations first stopped at elaboration, because repair had made the
lockup latch a DLLx2_ASAP7_75t_R, which the cell models lacked. The models now cover every size
and threshold of it.

Not run: the router's later passes and any ECO. The sign-off's DRC ran on 96 of 480 windows.
