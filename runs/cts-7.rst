cts-7: scan chains reordered by clock leaf on place-13's tree
=============================================================

The scan chains are stitched by location after global placement, before the clock tree exists.
The tree then puts neighbours of one chain on leaves that part near the root, and with the 5%
derate on unshared clock paths such a step sees up to about 100 ps of hold skew at SS, more than
a scan path absorbs. The hold repair of cts-6 therefore inserted 3,095 buffers, and 2,804 of them sit ahead of
a scan input.

The tree stage now reorders every chain after the constraints are read on the built tree and
before hold repair (``flow/cts_scan_order.tcl``, sourced from ``flow/cts_repair.tcl``). Each chain
keeps its flip-flops, its ports, the lockup latch of chain 7 with the ``clk`` flip-flops ahead of
it, and the three synchronizer pairs, first stage then second. Within each stretch between a port
and the latch, the flip-flops of one clock leaf follow each other, and the leaves are visited on
a short path from the scan input to the scan output (nearest neighbour, then 2-opt). A step
between two leaves costs its wire length plus 6 um for each ps of hold skew beyond 25 ps at SS
and 5 ps at FF. The skew is read from the tree as the timer sees it, as the late arrival at
the capturing leaf less the early arrival at the launching leaf and less the spread at their last
common net. The latch is entered from the leaf that shares most of its tree, on ``clk_free``.

Only scan connections change: the scan inputs, the latch's data input, and the first pin of the
buffers that serve a scan output alone. Around them the reorder removes 91 buffers that fed only
a scan input and adds 541 buffers (BUFx2, RVT). Of the 1,861 flip-flops whose output has under
50 ps of setup slack, 1,364 feed the next scan input from the buffer that placement repair put on
their less critical loads and 497 from a buffer of their own, and 44 repeaters split the steps
longer than 50 um.

Run
---

The build was seeded with place-13's results (stages 1 to 3, ``clock_period.txt`` and
``mem.json``) and their logs and reports, and the stamps of synthesis, floorplan, global placement
and placement were created with the keys of this commit, so that ``make cts`` ran the tree stage
alone, on commit 590c48e with six threads. It took 513 s, the clock slew check included. The scan
shift and the shift-mode and functional-mode timing were read on its ``4_cts.odb``, and the same
timing on cts-6's database for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-6
     - cts-7
   * - hold endpoints at the start of hold repair (``RSZ-0046``, 10 ps margin)
     - 2,435
     - 365
   * - hold buffers inserted
     - 3,095
     - 410
   * - hold buffers ahead of a scan input
     - 2,804
     - 220
   * - chain wire, flip-flop to flip-flop, Manhattan
     - 81.0 mm
     - 40.1 mm
   * - hold repair time
     - 656 s
     - 93 s
   * - tree stage (``4_1_cts``), minutes
     - 15:12
     - 7:57
   * - hold WNS after the tree, SS and FF, flow constraints
     - +16.0, +6.8 ps
     - +25.9, +6.2 ps
   * - setup WNS and TNS at SS, flow constraints
     - -371.7 ps, -62.4 ns
     - -371.7 ps, -62.4 ns
   * - pins over the slew limit, flow constraints
     - 0
     - 0
   * - functional mode at SS: WNS, TNS, failing endpoints
     - -100.2 ps, -39.1 ns, 649
     - -100.2 ps, -39.0 ns, 647
   * - shift mode hold WNS, SS and FF
     - +35.6, +11.0 ps
     - +37.5, +11.0 ps

The chain wire of cts-6 is the reorder's own reading of the chains as stitched, in cts-7's log.
The count of buffers ahead of a scan input takes every ``hold`` buffer that reaches a scan input
alone or through other hold buffers. For cts-6 it was read on that run's database (3,093 cells
named ``hold``, two fewer than the repair reported). The timing in the last two rows comes from
``make func-timing``, with ``FUNC_SDC=constraints/isq_shift.sdc`` for the shift mode, on
placement parasitics and propagated clocks.

The tree is built before the reorder and is the same as in cts-6 (``4_cts_clock.rpt``,
``4_cts_clock_slew.rpt``)::

    clk  slow  433.0 to 541.5 ps insertion, skew 108.5 ps
    clock    corner registers    mean ps   early ps    late ps   limit ps   result
    clk      slow         808      486.3      -13.4       21.2       55.6      met
    clk      fast         808      287.5       -8.9       14.7       55.6      met
    clock pins 17413, worst slew 22.8 ps at u_book.u_dispatch.disp_ready_q$_SDFF_PP0_/CLK, limit 60.0 ps, 0 over

The tree stage's log gives the reorder's own count::

    scan: before reorder, 742 hold endpoints, worst -48.2 ps
    scan: 5312 steps with hold skew to repair before reorder, 560 after
    scan: chain wire 81020 um before reorder, 40096 um after, 91 buffers removed
    scan: after reorder, 44 hold endpoints, worst -30.7 ps
    hold: 410 buffers, 220 of them on scan inputs

Scan shift
----------

``make scan-shift SCAN_ODB=build/flow/results/asap7/isq/base/4_cts.odb`` passes: each of the eight
chains shifts 2,165 flip-flops with 2,165 inversions in 2,265 cycles, chain 7 through its lockup
latch. ``make scan-shift-fault`` on the same database fails as designed, on chain 3 alone, cut at
flip-flop 1,083 of 2,165. No chain ends on a synchronizer's first stage, and chain 0 ends on the
second stage of the MBIST start synchronizer.

Earlier passes
--------------

Four passes of ``make cts`` on the same build came before cts-7, each on the commit named:

.. list-table::
   :header-rows: 1

   * - Commit
     - Hold buffers
     - On scan inputs
     - Why it was not kept
   * - d906d6b
     - 577
     - 390
     - moving four chain ends also moved buffers that drove functional logic
   * - 5061d06
     - 578
     - 391
     - the chain's wire on critical outputs cost the functional mode 35 ps (-135.0 ps)
   * - b427cbf
     - 411
     - 221
     - five scan pins and one functional pin over the slew limit, and the gate netlist did not
       compile (an added buffer and its net had one name)
   * - 75545a3
     - 410
     - 220
     - the added buffers had no supply connection

A trial on a scratch copy of the tree database, with the leaves ordered by location alone and no
skew cost, needed 954 hold buffers.

Not checked
-----------

Global route, detailed route and the sign-off run were not run on cts-7, so the hold repair after
global route, the routed hold slack and the crossings check on the new chain ends are open. No
formal equivalence was run. A scratch comparison of every pin's net on the tree database before
and after the reorder, before hold repair, found only the changes listed above: the 91 removed
buffers, the 541 added ones, and the first pins of seven scan output buffers. The shift simulation
has no delays, so it shows the chain order and not the hold margins, which come from the timing
above.
