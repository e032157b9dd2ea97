grid-1: core M5 straps at twice the pitch (trial, not merged)
=============================================================

cts-6 found the global router's overflow in columns of horizontal congestion at the core grid's
M5 straps over the booking area, and detours around them that cost up to 280 ps. This trial
doubled the pitch of the core M5 straps from 5.4 to 10.8 um (``flow/pdn.tcl``, branch
``work-grid``), with the frozen RTL and outline, and ran the flow from the floorplan to global
route on the synthesis of place-13 (eight threads for placement, six after).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-13 and cts-6 (5.4 um)
     - grid-1 (10.8 um)
   * - WNS after detailed placement, ideal clocks (ps)
     - -48.0
     - -84.8
   * - TNS after detailed placement (ns)
     - -8.8
     - -29.9
   * - congested gcell edges in global route's fifth iteration
     - 302
     - 33
   * - congested gcell edges in its tenth iteration
     - 36
     - 1
   * - WNS after global route, functional mode (ps)
     - -379.9
     - -285.1
   * - TNS after global route (ns)
     - -200.8
     - -139.2
   * - failing endpoints after global route
     - 1,618
     - 1,143
   * - hold after global route, SS and FF (ps)
     - +19.8, +7.0
     - +23.9, +8.9
   * - global route time
     - 28 min
     - 24 min

The columns at x = 39.9, 50.7, 61.6 and 72.4 um are gone, and the loss from placement to global
route falls from 332 to 200 ps. Both the slice loop (``last_hot`` -285.1 ps) and the booking
buffer (``queue_head`` -238.2 ps) still lead. Placement itself came out 37 ps worse with the same
netlist, which shows how far one placement can move the loop. M5 usage fell from 42.5% to
39.6%::

    M2              812492        532998           65.60%             0 /  0 /  0
    M3             1453242        854895           58.83%             0 /  0 /  0
    M4             1203715        690724           57.38%             0 /  0 /  0
    M5             1197331        474446           39.63%             0 /  0 /  0

Not measured: the IR drop with half the M5 straps, which carry the current from the M8 mesh to
the rails (ir-2 and ir-3 read at most 2.03% of the 3% at 1.25 times the power with 5.4 um), and
detailed routing. The change is not merged until the IR map on this grid is read.
