route-7: detailed routing of d76 with larger router gcells
==========================================================

The router's memory in route-5 and route-6 followed its clips, not its threads or layers. A hook
ahead of detailed routing (``flow/droute_gcells.tcl``) resets the gcell grid that the router
reads from the database, with global route's guides left as they are. The d76 global route
(close-6, -55.4 ps at SS) was routed at eight threads with each grid.

.. list-table::
   :header-rows: 1

   * - Router gcell (um)
     - Memory at 10%, 50% of the first pass (GB)
     - Result
   * - 0.57 (global route's, route-5)
     - 19.1, 40.6
     - stopped by the kernel at 70% (48.9 GB)
   * - 0.285
     - 37.0 at 10%
     - stopped by hand at 30% with 2 GB free
   * - 1.14
     - 12.3, 21.0
     - peak 33.2 GB, first pass 2 h 17 min with its pin access

Violations after each pass with 1.14 um gcells, from the router's log::

    pass 0  96,682    pass 3  730    pass 6  1
    pass 1  19,658    pass 4   84    pass 7  1
    pass 2  18,118    pass 5    3    pass 8  0

The router reached no violation in its ninth pass within the machine's memory. At the time of
this record the run was still writing its database. Not read yet: the routed timing, the fill,
the ECO stage, the finish and the sign-off checks on the result.
