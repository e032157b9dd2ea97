route-6: global route on M2 to M6, and the router's memory
=========================================================

route-5 left the router's first pass about 3 GB short of the machine's memory. This trial tested
whether a smaller routing grid would fit: the placement and tree of d76 were routed globally with
signals and the clock on M2 to M6 (``set_routing_layers -signal M2-M6 -clock M4-M6`` ahead of
global route, branch ``work-m6``, not merged), and the router ran on the result with the setup
floor lifted, as a memory test only.

.. list-table::
   :header-rows: 1

   * - Figure
     - d76, M2 to M7 (close-6, route-5)
     - d76, M2 to M6
   * - global route usage, overflow
     - 43.0%, 0
     - 50.0%, 0
   * - WNS at the start of the repair after global route (ps)
     - -90.5
     - -101.8
   * - WNS at the end of that repair (ps)
     - -57.8
     - -108.4
   * - WNS after hold repair and SLVT rounds (ps)
     - -55.4
     - -201.9
   * - router memory at 10%, 20%, 30%, 50% of the first pass (GB)
     - 19.1, 32.0, 34.4, 40.6
     - 19.0, 31.8, 36.3, 40.7

The router's memory did not change with one layer fewer, so its grid is not what fills the
machine. The run was stopped at 50%, since it followed route-5 towards the same stop. Without M7
the repair after global route lost ground, and the hold buffers' incremental route left one
net of the booking buffer with a long route (an AOI221x1 stage of 237.8 ps), as in ``nd76``
(close-6). No repair follows that last incremental route in ``flow/route_repair.tcl``, which is a
weakness of the flow whenever global route is crowded.

Not done: a router run that completes within the memory. Its first pass needs about 50 GB for
this die in the installed OpenROAD at any thread count tried (8 and 12) and with either top
layer, and the router offers no setting for how many clips it holds at once.
