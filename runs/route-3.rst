route-3: two passes of detailed routing on cts-3
================================================

Detailed routing ran again on the global route of cts-3 (commit c51bb2b), with ten threads, the
swap file of route-2, ``DETAILED_ROUTE_END_ITERATION=3`` so that the run would end after the
third pass with a database, and no antenna repair after routing, since each repair round
reruns the router. It shared the machine with place-11, cts-4 and whole-1 from the second pass
on, and was stopped 14 minutes into the third pass, which was then at a tenth of its work and
would not have ended within the session. There is no routed database.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
     - Violations after
   * - pin access
     - 13.4 minutes
     - 2.5 GB
     - n/a
   * - first pass
     - 76.6 minutes
     - 45.1 GB
     - 113,880
   * - second pass
     - 112.4 minutes (machine shared)
     - 47.2 GB
     - 32,509
   * - third pass
     - stopped at 10% after 14 minutes
     - n/a
     - n/a

The first pass repeated route-2 exactly. The second removed 71% of the markers, and those left
are again mostly on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    667      0    284      0     18      0      6
    EOL                  0   2765      0    754      0    595      0     59      0      2      0
    Metal Spacing      161    786      0   3378      0    550      0     48      0     97      0
    Short                0   2386     84   1080     12    768      4     29      0     57      0
    eolKeepOut           0  11865      0   2390      0   2713      0    258      0      6      0

The M1 spacing markers (204, then 161) lie on a layer that carries no signal routing, so they
come from pin access next to the cells and the rails, and more passes may not remove them. Wire
length was 1,750,129 um on M2 to M7 with 2,525,188 vias, 1,268,718 of them from M2.

At this rate a routed database needs the router's remaining passes too, which at this size and
thread count is most of a session on its own. The classes to burn down are the M2 end-of-line
keep-outs and shorts (pin density of 175,000 cells at 50% utilization), cut spacing on V3 and V4,
and the M1 markers.
