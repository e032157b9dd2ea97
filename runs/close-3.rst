close-3: repair after the tree and after global route, scan reorder and global route settings
=============================================================================================

The closure flow (repair at every stage, threshold-voltage rounds, core M5 straps at 10.8 um with
the macro clock buffers on a strap, scan chains reordered by clock leaf) ran from the placement of
grid-1 (the frozen netlist of place-13, same grid), six threads after placement. Four starts
were needed, and the record keeps each one, since each found a fault of the flow.

- close-1 (stopped): the tree stage's threshold-voltage rounds stalled at -224.7 ps on the
  ``scan_en`` gating check of the root clock gates (cts-8).
- close-2 (stopped): with a root-referenced input delay on ``scan_en``, the hold repair after the
  tree met -192.6 ps on the scan enables and inserted buffers on them. The setup repair before it
  took the flow's worst slack from -118.6 to -90.6 ps in 1,000 moves, 7 ps of it in the last 700.
- close-3: setup paths from ``scan_en`` and ``test_mode`` set false after the tree, 300 moves,
  scan reorder ahead of the hold repair. Its first start crashed in ``repair_design`` with an
  earlier version of the reorder ahead of the setup repair. Both of its global routes stopped
  with EST-0104 (inconsistent parasitics state) in the first ``repair_timing`` after the
  threshold-voltage rounds, the setup repair the first time and the hold repair the second.
- close-4: close-3's tree database, global route with ``-critical_nets_percentage 10`` and
  ``-resistance_aware``, otherwise as close-3's second global route, which it repeats.
- close-5: as close-4, with the threshold-voltage rounds moved after the hold repair.

Tree stage (close-3)
--------------------

``make global-route``, tree stage 27 min 28 s, 5.6 GB. Functional mode (``make func-timing``)::

    corner  setup wns    setup tns   hold wns     hold tns
    slow        -98.4     -40940.5       26.6          0.0
    fast        180.6          0.0        9.4          0.0
    endpoints failing 593 setup, 0 hold
        -98.4 ps    128  u_book.g_slice.u_slice.last_hot
        -97.7 ps    128  u_book.g_slice.u_slice.last_prefix
        -96.0 ps    256  u_book.g_slice.u_slice.last_bus
        -94.4 ps      1  u_book.u_dispatch.disp_ready_q
        -90.6 ps      4  u_book.u_dispatch.queue_head

The scan reorder (cts-7's script) read 5,318 chain steps with hold skew before and 570 after, and
cut the chain wire from 80.4 to 39.6 mm. The hold repair then inserted 543 buffers, 245 on scan
inputs (3,095 and 2,804 in cts-6). No pin broke the slew or capacitance limit. The tree stage
adds only 2 ps of setup against cts-6 (-100.2 ps), since the loop's misses after the tree are the
derate between the clock branches and the logic depth, which the setup repair cannot change.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure (flow constraints, SS)
     - close-3, stock settings
     - close-4, critical nets first, resistance-aware
   * - overflow
     - 0
     - 0
   * - wire length
     - 2,076,534 um
     - 2,067,641 um
   * - cells from ``repair_design``
     - 13
     - 10
   * - setup at the start of ``repair_timing``
     - -232.2 ps, TNS -141.1 ns, 832 endpoints
     - -112.9 ps, TNS -72.1 ns, 650 endpoints
   * - best setup during the 300 moves
     - about -136 ps
     - -86.0 ps at move 302
   * - setup at the end of ``repair_timing``
     - -140.2 ps, TNS -96.1 ns, 755 endpoints
     - -124.0 ps, TNS -64.6 ns, 648 endpoints
   * - after the threshold-voltage rounds
     - -129.1 ps, SLVT 17.9% of cells
     - -115.2 ps, SLVT 17.8% of cells

With the stock settings global route cost 134 ps against the tree stage, and with the timing
critical nets routed first and layers chosen by resistance 15 ps. Global route's own time grew from
about 25 to about 30 minutes. The repair after global route gains on the stock route and loses on
the critical-net route: in close-4 its worst slack jumped from -86.0 to -193.7 ps at move 307,
when it turned to the next batch of endpoints, and ended at -124.0 ps. Nets that the repair
touches are routed again incrementally, and the incremental route does not appear to keep the
critical-net order, but that was not checked.

close-5
-------

close-5 repeats close-4 from the same tree database with the committed order of the repair after
global route: ``repair_design``, the setup repair, the hold repair, and the threshold-voltage
rounds last. It ran through (global route stage 51 min 21 s, 8.5 GB), and ``make route`` then
refused, as it should::

    corner  setup wns    setup tns   hold wns     hold tns
    slow       -114.6     -40390.1       23.8          0.0
    fast        223.2          0.0        8.0          0.0
    endpoints failing 590 setup, 0 hold
    pins failing 5 slew, 0 capacitance

    route: setup after global route '-114.6' ps at SS, below -30 ps

The setup repair ended at -124.0 ps as in close-4, the hold repair added 32 buffers, and the
rounds moved 648 cells and more to SLVT (17.6% after the first round). Five pins stay over the
slew limit.

IR map
------

``make ir-map`` on close-3's tree database, after ``global_connect`` on a copy because the reorder
version of that run left its 431 new scan buffers without supply connections (cts-7 fixed that
later), with the peak workload simulated on that netlist (91.3 mW, 39.85 mW in the macros)::

    VDD macro: 12.31 mV (1.955%) at 1.25 times, at u_issue.g_pipe[4].u_queue.u_sram.u_macro
    VDD cell:  14.84 mV (2.355%) at 1.25 times, at clkbuf_7_69__f_clk_main (137.59, 29.43 um)
    VSS macro: 12.81 mV (2.033%) at 1.25 times, at u_issue.g_slice[0].u_replay.u_sram.u_macro
    VSS cell:  13.29 mV (2.109%) at 1.25 times, at clkbuf_leaf_1357_clk_main (105.25, 3.78 um)

Every figure is within the specification's margin of 2.5% at 1.25 times the power, with the macro
clock buffers now placed on a strap by the tree stage itself.

.. image:: close-3-ir-VDD.png

.. image:: close-3-ir-VSS.png

Not run or not checked
----------------------

Detailed routing: no global route met the -30 ps floor of ``make route`` (close-5: -114.6 ps). The sign-off's own IR
figure was not read on this grid, since it needs a final database. Hold after global route was read on close-5 only. The scan shift
simulation was not run on these databases (cts-7 ran it on its own).
