cts-5: clock tree and global route of the first full pass
========================================================

The machine of the earlier runs was replaced, so every stage ran again from a clean build on
commit 4ab6289 (RTL and flow of place-11, with the routing settings of the first full pass).
Synthesis gave the same 153,889 cells as place-11, and placement (place-12) repeated place-11
exactly: WNS -163.8 ps and TNS -34.5 ns after detailed placement at eight threads. The tree
repeated cts-4 exactly, with 4,291 hold buffers, an insertion delay of 407.6 to 514.5 ps at SS,
and the port registers of ``clk`` at -12.9 to +26.0 ps of their 458.2 ps mean (limit 55.6 ps).

Global route
------------

Global route now keeps 45% of M2 and 30% of M3 free (``flow/route_layers.tcl``), against the
platform's 25% on every layer, because the detailed router's markers in route-3 lay mostly on M2.
It took 43.5 minutes at a 6.8 GB peak, with no overflow, and the hold-only repair on global route
parasitics added 485 buffers (287 in cts-4)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              771907        513389           66.51%             0 /  0 /  0
    M3             1350725        817732           60.54%             0 /  0 /  0
    M4             1129602        625385           55.36%             0 /  0 /  0
    M5             1104596        475224           43.02%             0 /  0 /  0
    M6              805422        296702           36.84%             0 /  0 /  0
    M7              814629        101679           12.48%             0 /  0 /  0

The flow's own report, with ``scan_en`` and ``test_mode`` free, reads -352.4 ps at SS and
counts 104 pins over the 320 ps slew limit, the worst at -63.7 ps on scan enable inputs of the
slices' ``last_hot`` registers and the row copies. These slews are not repaired by the flow
after global route and go to the routed database as they are.

Functional timing
-----------------

``make func-timing`` read the global route database with ``constraints/isq_func.sdc``
(``build/func-grt``)::

    functional mode, global_routing parasitics, propagated clocks, 5_1_grt.odb
    corner  setup wns    setup tns   hold wns     hold tns
    slow       -282.5    -120470.8       25.9          0.0
    fast        231.5          0.0        7.1          0.0
    endpoints failing 1843 setup, 0 hold

.. list-table::
   :header-rows: 1

   * - Registers
     - Failing endpoints
     - Worst slack (ps)
   * - booking buffer ``lane_dest``, ``b_view``, ``queue_count``, ``queue_head``, ``early_a``,
       ``early_b``, ``a_view``, ``lane_lat``, ``disp_ready_q``, ``rec_valid``, ``room``, ``d1``,
       ``left``, ``replay``, ``book_uop``, ``cand``, ``queue``, ``slack_q``
     - 263
     - -282.5
   * - slice ``last_hot``, ``last_prefix``, ``last_booked``
     - 486
     - -277.6
   * - scoreboard ``pending``, ``spec``, ``waiting``, ``preg_ready``, ``entry``
     - 444
     - -123.0
   * - replay queue ``entry_wake``, ``entry_rob``, ``entry_preg``, ``entry_eligible`` and
       the read and write stages
     - 629
     - -109.1
   * - issue stage, execution queues, ``spec_held``, ``loads_out``, main root gate enable
     - 21
     - -102.8

The worst booking-buffer path starts at ``left``, fans out through three buffers to 45 loads and
then runs through 24 levels of logic to ``lane_dest``. Both it and the slice loop are also clocked
against themselves: the launching registers see 515 to 523 ps of clock latency and the capturing
ones 439 to 444 ps, so about 80 ps of the miss is the tree's skew (107 ps over all ``clk``
registers at SS). Against place-12 the slice loop lost 114 ps and the booking buffer 135 ps.

Not measured here: the slack with extracted parasitics, which comes from the routed database.
