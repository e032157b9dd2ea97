mutants-8: planted macro faults for the memory test, and mutant 9
=================================================================

Mutant 9 of cm-2 inverts bit 5 of the memory test's next row count. It changes only the order in
which the March elements visit the rows, so it survived every run while the macro model held no
fault (mutants-7). The project's macro model now plants a stuck cell and a coupling fault from
plusargs, each in one macro named by its bit in the fail map, and the bench has a twelfth run,
``+test=mbist_fault``, that must read exactly the planted macros in the fail map through the TAP.
The mutants check of run func-17 on commit eab43eb catches mutant 9 with that run, and 19 is the
only survivor left.

Faults and cases
----------------

The model takes its macro number from its instance path, ``g_pipe[p]`` for the execution queues
(0 to 5) and ``g_slice[s]`` for the replay queues (6 and 7). The mutated netlist of the sign-off
and the flow's netlists keep these names in their flattened instance names (for example
``\u_issue.g_pipe[3].u_queue.u_sram.u_macro``), so one plusarg selects the same macro in the RTL
and in every netlist. A stuck cell is applied at the read port, so it also holds when a simulator
fills the memory at random. A coupling fault acts on a write that takes the aggressor's bit from 0
to 1, and sets the same bit of the victim row.

The coupling fault of the bench's run clears bit 40 of row 2 when row 1 rises. March C- finds it
only in its descending elements. Element 3 writes row 2 with 1 and then raises row 1, which clears
row 2, and element 4 reads row 2 before it reaches row 1. The mutant visits the rows in the order
32, 1, 34, 3 and so on going up, and in the complement of that order going down, so row 1 comes
before row 2 in both directions and the cleared bit is never read as 1.

.. list-table::
   :header-rows: 1

   * - Case
     - Plusargs
     - Fail map
     - RTL
     - Mutant 9's order
     - Final netlist
   * - ``stuck_pipe0``
     - ``+sram_stuck=0,0,0,0``
     - 0x01
     - pass
     - pass
     - pass
   * - ``stuck_pipe5``
     - ``+sram_stuck=5,63,63,1``
     - 0x20
     - pass
     - pass
     - pass
   * - ``coupling_slice1``
     - ``+sram_coupling=7,1,2,40,0``
     - 0x80
     - pass
     - fail, map 0x00
     - pass
   * - ``coupling_pipe0``
     - ``+sram_coupling=0,50,10,7,1``
     - 0x01
     - pass
     - pass
     - pass
   * - ``bench`` (in ``design.json``)
     - ``+sram_stuck=3,45,17,1 +sram_coupling=6,1,2,40,0``
     - 0x48
     - pass
     - fail, map 0x08
     - pass
   * - ``fault_off``
     - the bench's case without its two faults
     - 0x48
     - fail, map 0x00 (required)
     - not run
     - not run

The bench may hold twelve runs, so ``design.json`` lists one fault run with both kinds, each on a
macro other than 0. The other cases run with ``make mbist-faults`` (RTL), ``make
mbist-faults-mutant`` (the RTL with ``tests/cases/mbist_row_order.patch``, which must fail) and
``make mbist-faults-gates`` (a netlist). The mutant column for the stuck cells and
``coupling_pipe0`` comes from runs of the same cases on the build of ``mbist-faults-mutant``. Run mbist-1 on eab43eb
(Verilator, four threads, 1.7 minutes to build each bench, about a second for each case)::

    mbist: bench PASS in 1 s, expected PASS
    mbist: status 0x246, fail map 01001000, expected 01001000
    mbist: fault_off FAIL in 1 s, expected FAIL
    BENCH FAIL MBIST on faulty macros ended with busy 0, done 1, fail 0 and fail map 00000000,
      missed 01001000, extra 00000000

    (mbist-faults-mutant)
    mbist: coupling_slice1 FAIL in 1 s, expected FAIL
    BENCH FAIL MBIST on faulty macros ended with busy 0, done 1, fail 0 and fail map 00000000,
      missed 10000000, extra 00000000
    mbist: bench FAIL in 1 s, expected FAIL
    BENCH FAIL MBIST on faulty macros ended with busy 0, done 1, fail 1 and fail map 00001000,
      missed 01000000, extra 00000000

The ``fault_off`` case is the check seen failing on a bad input. The same run without its faults
reads a clean map and fails, so the run cannot pass by reading its expectation back.

Sign-off
--------

``signoff run signoff/isq.toml --only design,bench,coverage,mutants --out build/signoff/fn -j 4``
(run func-17) passed on eab43eb in 34 minutes. The lock check was not run::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        17 of 17 items passed, 1164 s
    PASS  coverage     3 of 3 items passed, 1185 s
    PASS  mutants      2 of 2 items passed, 2017 s
            note: survivor 19 (all): rtl/isq_flush_copy.sv:26: bit 5 of a constant inverted in
            'flush_tag <= '0;', in the logic of u_inputs.g_flush[1].u_copy.flush_tag
    figures: bench_dispatch_to_issue_cycles=7 bench_dispatch_per_100_cycles=340
    SIGNOFF PARTIAL isq (not signed off): 4 passed

The draw is that of cm-2, since the RTL did not change. ``mutants.csv`` gives mutant 9 as caught
by the fault run::

    9,all,caught,"test=mbist_fault,sram_stuck=3,45,17,1,sram_coupling=6,1,2,40,0,mbist_fail_map=48",
      "rtl/isq_mbist.sv:144: bit 5 of the value after 'if (last_step) begin' inverted, in the logic
      of u_mbist.count_q (Yosys's $pmux, pin Y, bit 5 of 6)"

.. list-table::
   :header-rows: 1

   * - Check
     - bench-14 and cm-3 (43a70b0)
     - func-17 (eab43eb)
   * - bench runs
     - 11 of 11
     - 12 of 12
   * - dispatch to issue, peak workload
     - 7 cycles, 340 per 100 cycles
     - 7 cycles, 340 per 100 cycles
   * - all runs, wall-clock sum
     - 16.3 s
     - 15.3 s (the fault run 0.16 s)
   * - coverage, lines (bar 90%)
     - 99.8%, 1,888 of 1,892
     - 99.8%, 1,888 of 1,892
   * - coverage, branches (bar 90%)
     - 96.6%, 451 of 467
     - 96.6%, 451 of 467
   * - mutants, all modules (bar 85%)
     - 28 of 30, 93.3%, one more proved equivalent
     - 29 of 30, 96.7%, one more proved equivalent
   * - mutants, control logic (bar 70%)
     - 20 of 20, 100%
     - 20 of 20, 100%
   * - survivors
     - 9 and 19
     - 19

Gate level
----------

``make mbist-faults-gates`` builds the bench around a netlist, behind the wrapper of the power
simulation, with the cell models of ``tb/cells`` and the kit's Liberty, and runs the five fault
cases. Run gs-4 used the final netlist of route-4 and the synthesized netlist of the same build::

    make mbist-faults-gates MBIST_NETLIST=/var/cache/isq-build/flow/results/asap7/isq/base/6_final.v
    make mbist-faults-gates MBIST_NETLIST=/var/cache/isq-build/flow/results/asap7/isq/base/1_2_yosys.v

All five cases passed on both, with the same status words as on the RTL. The model found its
macros in the netlist's names::

    fakeregfile_64x64: macro 3 (isq_tb.dut.u_netlist.u_issue.g_pipe[3].u_queue.u_sram.u_macro)
      row 45 bit 17 stuck at 1
    fakeregfile_64x64: macro 6 (isq_tb.dut.u_netlist.u_issue.g_slice[0].u_replay.u_sram.u_macro)
      bit 40 of row 1 rising sets row 2 to 0

The final netlist took 225 s in all, of which 221 s was the Verilator build at four threads
(3.4 GB), and each case about a second. The synthesized netlist took 201 s. Both are well under
20 minutes, so ``make ci-flow`` runs the cases on its synthesized netlist and ``make signoff`` on
the final one.

Not done
--------

The sign-off's gatesim check, which would run the twelfth run on both netlists from random starts,
was not run. The model plants one stuck cell and one coupling fault a run. Address-decoder faults,
faults between bits of one row and faults that need a data background other than all zeros or all
ones are not modelled, and the wrapper writes every bit of a row with the same value. Mutant 19
stays a survivor of the sign-off, with the project's own proof (mutants-7). The added steps in
``make ci-flow`` (three Verilator builds, about 7 minutes) were not timed as part of a CI run.
