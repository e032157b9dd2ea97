route-4: detailed route and finish of the first full pass
=========================================================

``make route`` and ``make finish`` ran on cts-6's global route (commit cb2a62c, the RTL of
e59d5ed), with the router at twelve threads and stopped after its first pass
(``DETAILED_ROUTE_END_ITERATION = 0``). The earlier route-4 attempt on cts-5 had set the end
iteration to 1, which runs two passes, and its results were lost with that machine.

.. image:: route-4.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - pin access and the router's first pass
     - 36.5 min (29.8 min in the pass)
     - 47.8 GB, with up to 32 GB of it in swap
   * - fill cells, final database, report and GDS
     - 8.5 min
     - 7.7 GB

The router ended its pass with 92,063 violations by its own count, and its report holds 49,426
markers (``5_route_drc_summary.rpt``)::

    router markers 49426
      Lef58EolKeepOut                M2     8707
      Lef58SpacingEndOfLine          M2     6008
      Short                          M2     5999
      Metal Spacing                  M3     4985
      Recheck                        M2     4611
      Recheck                        M3     3285
      Metal Spacing                  M2     2208
      Short                          M3     1847
      Short                          M4     1722

Three quarters of the markers lie on M2 and M3, where the standard cells' pins are reached, and
the marker picture (``route-4-markers.png``, the flow's own) shows them over the whole logic area,
densest over the booking area and the east half. A first pass this dirty is normal for the
router, but the later passes that clean it took over 70 minutes each at this size, on swap.

.. image:: route-4-markers.png
   :width: 400

The flow's final report (flow constraints with the scan enables free, extracted parasitics of the
dirty route) reads::

    corner  setup wns    setup tns   hold wns     hold tns
    slow       -477.2    -320746.5       17.2          0.0
    fast          7.2          0.0       -0.4         -0.4
    endpoints failing 2609 setup, 1 hold
    pins failing 335 slew, 0 capacitance

The final database holds 187,171 standard cells, 15.05% of them SLVT (``make slvt-share``). The
sign-off run on it is recorded in whole-2.

Not done here: the router's later passes, antenna repair after routing, and any ECO.
