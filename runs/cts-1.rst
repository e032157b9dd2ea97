cts-1: clock tree and global route on the place-3 database
==========================================================

The back-end stages (``make cts``, ``make global-route``, ``make route``, ``make finish``,
``flow/backend.mk``) ran once on a copy of the place-3 database, 6 threads, to find the classes of
violation early. Setup was not repaired, since the D3 loop is known to miss. The clock tree and
global route finished; detailed routing was stopped for memory.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - clock tree with hold repair
     - 24.3 minutes
     - 4.1 GB
   * - global route
     - 38.4 minutes (pin access 20)
     - 6.5 GB
   * - detailed route
     - stopped after 37 minutes, 20% through the first pass
     - 29.8 GB, growing about 1.4 GB a minute

Clock tree
----------

The two root gates are placed side by side, and the SRAM clock pins are taken off the tree before
it is built and hung on the nearest leaf net of the register tree after it. Clock wires use the
resistance of M5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - insertion delay, clk
     - 380 to 494 ps at SS, 220 to 307 ps at FF
     -
   * - gated branch
     - 14,530 sinks, 1,363 leaf buffers, depth 6 to 7
     -
   * - free-running branch
     - 519 sinks, 81 leaf buffers, 15 delay buffers to balance it
     -
   * - skew at the 764 port registers
     - +31.7 / -23.3 ps at SS, +29.7 / -21.3 ps at FF
     - 55.6 ps (5% of the period)
   * - clock-pin slew at TT
     - 53.3 ps worst of 15,181 pins
     - 60 ps
   * - hold repair
     - 1,687 endpoints under the 10 ps margin (worst -42.5 ps), 2,555 buffers
     -

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - After
     - Setup at SS (WNS / TNS)
     - Hold at SS
     - Hold at FF
   * - detailed placement
     - -417 ps / -2,474 ns
     -
     -
   * - clock tree
     - -463 ps / -2,935 ns
     - +17.0 ps
     - +5.1 ps
   * - global route
     - -528 ps / -3,347 ns
     - +12.5 ps
     - -7.8 ps (6 endpoints)

Global route ended without overflow after 9 extra iterations. Layer use: M2 67%, M3 64%, M4 53%, M5
38%, M6 30%, M7 5%. The last places to overflow were the middle band of both slice halves, near (40,
126) and (175, 108) um.

Violation classes
-----------------

1. Setup at SS in the D3 loop (-528 ps after global route).
2. The root gates' enable check: the gates see the clock about 340 ps before the enable
   registers (-25 ps from ``test_mode``, which the flow leaves free and the sign-off modes hold).
3. ``scan_en`` to the cfg_clk registers against the 1,111 ps crossing bound (-168 ps), again
   because ``scan_en`` is free in the flow.
4. Hold at FF after global route, 6 endpoints, nothing repairs hold after the tree yet.
5. Slew at SS on 35 scan-enable pins in the booking buffer, up to 14 ps over 320 ps; global route
   repairs nothing.
6. Detailed routing does not fit in the machine's 48 GB at this size.
7. 1,214 dummy loads on the gated branch, which add clock power in the idle window.
8. The root gates sit near the die centre, where the placer put them, about 105 um from the clock
   pin, while the plan puts them beside it.

Not reached: router DRC, fill, GDS and the sign-off run. ``sta::max_fanout_violation_count``
crashed (signal 11), so only slew and capacitance violations were counted.
