cts-6: clock tree and global route of place-13
==============================================

``make global-route`` ran on place-13 (commit e59d5ed, six threads). The tree took 15 minutes, with
11 of them in the hold repair, and global route 28 minutes at a 6.9 GB peak.

Clock tree
----------

The main branch (16,208 sinks behind the main root gate) has 1,706 buffers in seven or eight
levels, and the free-running branch (1,073 sinks) 154 buffers in five or six, all BUFx12. The
hold repair after the tree added 3,095 buffers, and the one on global route parasitics 406 more.

.. list-table::
   :header-rows: 1

   * - Figure (``4_cts_clock.rpt``, the tree step's log)
     - Slow
     - Fast
   * - insertion delay of ``clk``, ps
     - 433.0 to 541.5 (skew 108.5)
     - not reported
   * - port registers of ``clk`` (808), mean and spread, ps (limit 55.6)
     - 486.3, -13.4 to +21.3
     - 287.5, -8.9 to +14.7
   * - clock pin slew at the typical corner, worst, ps (limit 60)
     - 22.8 at ``disp_ready_q``, 0 pins over
     -

``make func-timing`` on the tree database (``build/func-cts``, placement parasitics, propagated
clocks) reads -100.2 ps at SS with 649 failing endpoints, against -48.0 ps with ideal clocks on
place-13. A scratch script listed each failing endpoint with its launch and capture clock nets::

    branches       endpoints  worst ps  launch clock ps  capture clock ps
    free -> main         558    -100.2            about 519             452.6
    main -> main          73     -95.1            about 523             450.0
    main -> free           1     -60.1            about 517             475.9

Most failing paths start at the row copies' ``read_hot`` registers, which sit on the free-running
branch, and end in the slice loop and the booking buffer on the main branch. The free-running
branch has fewer levels but long wires between them (its clusters span 50 um), so it arrives about
70 ps after the main branch at those registers. A trial with leaf clusters of at most 20 sinks
within 25 um and balanced levels (cts-6a, separate build) measured 418.7 to 531.4 ps at SS, a skew
of 112.7 ps, and was not kept.

Global route
------------

Global route ended without overflow after 14 of its 30 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              812619        531890           65.45%             0 /  0 /  0
    M3             1423958        844257           59.29%             0 /  0 /  0
    M4             1189023        677606           56.99%             0 /  0 /  0
    M5             1162434        493648           42.47%             0 /  0 /  0
    M6              841487        308240           36.63%             0 /  0 /  0
    M7              856840        113202           13.21%             0 /  0 /  0

The overflow it removed lay in thin columns of horizontal congestion at x = 50.7 and 61.6 um, from
y = 50 to 150 um (302 gcell edges in the fifth iteration's report, 36 in the tenth). The columns
are 10.8 um apart, twice the 5.4 um pitch of the M5 straps, where the stacks from M2 to M5 and from
M5 to the 2 um M8 straps of ir-2's grid block the horizontal layers. That points at the grid, but
it was not measured against the earlier grid on the same placement.

``make func-timing`` on the global route (``build/func-grt``)::

    functional mode, global_routing parasitics, propagated clocks, 5_1_grt.odb
    corner  setup wns    setup tns   hold wns     hold tns
    slow       -379.9    -200757.7       19.8          0.0
    fast        150.5          0.0        7.0          0.0
    endpoints failing 1618 setup, 0 hold
       -379.9 ps    320  u_book.g_slice.u_slice.last_hot
       -328.5 ps    256  u_book.g_slice.u_slice.last_prefix
       -298.8 ps     16  u_book.u_dispatch.lane_lat
       -290.8 ps      4  u_book.u_dispatch.queue_head
       -288.9 ps    256  u_book.g_slice.u_slice.last_bus
       -137.1 ps    274  u_book.u_scoreboard.entry

The worst path loses about 280 ps to the route, most of it in two detoured nets. The last gate
before ``last_hot[133]`` (an AOI211x1 at x = 66.9 um) lies 36 um from its flip-flop, but the net's
route guides run down to y = 37 um and back on M4 to M7, about 115 um in all: 20.3 fF, a 295 ps
slew and 146 ps of delay. An OR4 output crosses 40 fF the same way.

Open for the next pass
----------------------

- Routing detours around the grid's via columns over the booking area, which cost up to 280 ps
  between placement and global route (cts-5 lost 119 ps there with the earlier grid).
- The free-running branch, about 70 ps late against the main branch at the row copies.
- The slice loop and the booking buffer (-48.0 ps with ideal clocks after placement).
