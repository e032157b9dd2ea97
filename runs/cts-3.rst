cts-3: clock tree and global route on place-9
=============================================

``make global-route`` went on from place-9 (commit c51bb2b) with six threads. Against cts-2 the
tree stage gives each SRAM clock pin a leaf buffer of its own, a twin of the nearest leaf driver
on the same trunk net, with the hold margin back at 10 ps. Global route is followed by a
hold-only repair on global route parasitics, with the moved cells legalized and their nets routed
again, before the guides are written.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Cells after, taps and macros aside
   * - clock tree with hold repair
     - 31.2 minutes (hold repair 18.7)
     - 4.4 GB
     - 182,965
   * - global route with hold repair
     - 71.2 minutes (pin access 22.5, routing 22.5, hold 22.2)
     - 7.0 GB
     - 183,850

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-2
     - cts-3
   * - hold buffers after the tree
     - 12,224 (margin 20 ps)
     - 5,129 (margin 10 ps)
   * - worst clock-pin slew at TT (limit 60 ps)
     - 61.1 ps, one pin over
     - 25.4 ps, none over
   * - port registers of ``clk``, slow corner, mean and spread (limit 55.6 ps)
     - 501.2, -16.1 to +21.6 ps
     - 503.5, -18.3 to +18.0 ps
   * - port registers of ``clk``, fast corner
     - 294.4, -13.5 to +19.5 ps
     - 297.0, -15.8 to +18.2 ps

The insertion delay of ``clk`` at the slow corner runs from 450.2 ps to 557.2 ps, the latest at
the read clock of an execution-queue SRAM, whose own leaf buffer now hangs below a trunk net one
level above the register leaves.

Global route
------------

The router ended without overflow (M2 28.1%, M3 25.7% of the tracks in use). The hold repair on
its parasitics found 674 endpoints short of the 10 ps margin and inserted 885 buffers, and hold is
then met at both corners in the flow's timing, with ``scan_en`` and ``test_mode`` free::

    corner  setup wns    setup tns   hold wns     hold tns
    slow       -405.2    -329822.1       26.3          0.0
    fast         11.9          0.0        8.5          0.0
    endpoints failing 6335 setup, 0 hold
    pins failing 32 slew, 0 capacitance

Setup in that timing is bound by ``scan_en`` into the register-port flip-flops (-405 ps) and
``test_mode`` into the main root gate (-131 ps), both held constant in each sign-off mode.

In the functional mode (``constraints/isq_func.sdc``, ``scan_en`` and ``test_mode`` at 0) on the
same global route parasitics, setup at SS is -234.7 ps with TNS -188.7 ns over 2,967 endpoints,
and hold is met (23.5 ps at SS, 8.2 ps at FF). Setup at FF is +129.4 ps. The families are those
of place-9 about 120 ps worse: the booking buffer's lane registers (-234.7), the slices'
registered bookings (911 endpoints, -221.0) and the scoreboard's speculative bits (-194.0). The
main root gate's enable fails by 78.5 ps from the valid bit of a flush copy, launched at 541.8 ps
on its leaf and captured at the gate at 107.2 ps.
