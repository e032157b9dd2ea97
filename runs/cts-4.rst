cts-4: clock tree on place-11
=============================

``make cts`` went on from place-11 (commit 85fec18) with six threads, with the tree settings of
cts-3. It took 25.7 minutes at a 3.5 GB peak, 15.8 of them in hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-3 (place-9)
     - cts-4 (place-11)
   * - hold buffers after the tree (margin 10 ps)
     - 5,129
     - 4,291
   * - insertion delay of ``clk`` at SS (ps)
     - 450.2 to 557.2
     - 407.6 to 514.5
   * - port registers of ``clk``, SS, mean and spread (limit 55.6 ps)
     - 503.5, -18.3 to +18.0
     - 458.2, -12.9 to +26.0
   * - port registers of ``clk``, FF, mean and spread
     - 297.0, -15.8 to +18.2
     - 271.5, -11.3 to +21.8
   * - worst clock-pin slew at TT (limit 60 ps)
     - 25.4
     - 20.8
   * - hold WNS after the tree, SS and FF (ps)
     - not recorded
     - +16.7 and +7.2

The flow's timing after the tree, with ``scan_en`` and ``test_mode`` free::

    corner  setup wns    setup tns   hold wns     hold tns
    slow       -310.0     -71294.8       16.7          0.0
    fast        101.7          0.0        7.2          0.0
    endpoints failing 997 setup, 0 hold
    pins failing 0 slew, 0 capacitance

The main root gate's enable again starts at a leaf register and ends at the gate beside the clock
input buffer, so the tree's insertion delay comes off its budget::

    Clock clk
      502.3 source latency u_inputs.g_flush[0].u_copy/flush_valid$_SDFF_PP0_/CLK ^
     -122.3 target latency u_clock.u_gate_main.u_icg/CLK ^

The tree database went on, without wires, to the first whole sign-off run (whole-1).

Global route
------------

``make global-route`` then ran on the same tree in 40.8 minutes at a 6.4 GB peak, without
overflow. The hold-only repair on global route parasitics inserted 287 buffers. In the flow's
timing hold is met at SS (+22.5 ps) and FF (+10.0 ps).

In the functional mode (``constraints/isq_func.sdc``) on the global route parasitics, setup at SS
is -266.6 ps with TNS -107.6 ns over 1,815 endpoints, setup at FF is +221.9 ps, and hold is met
at both corners. Failing endpoints by register, with the worst slack of each family:

.. list-table::
   :header-rows: 1

   * - Registers
     - Endpoints
     - Worst slack (ps)
   * - slice ``last_hot`` and ``last_prefix``
     - 441
     - -266.6
   * - replay queue ``entry_rob``, ``entry_wake``, ``entry_preg``, ``entry_eligible``
     - 636
     - -123.4
   * - scoreboard ``spec``, ``pending``, ``preg_ready``, ``waiting``, ``entry``
     - 400
     - -97.1
   * - booking buffer ``book_uop``, ``replay``, ``cand``, ``d1``
     - 178
     - -56.9

The main root gate's enable now fails by 5.5 ps, from the core reset synchronizer, against
78.5 ps in cts-3. The slice loop is 103 ps worse than after placement (-163.8 ps). Its paths
after the tree were not read in this run, so the share of clock skew and of wire in that loss is
not known.
