route-1 and route-2: detailed routing on cts-3
==================================================

The detailed router ran on the global route of cts-3 (183,850 cells, no overflow) with eight
threads and ``DETAILED_ROUTE_END_ITERATION`` at 4, with jemalloc preloaded in place of glibc's
allocator. The glibc runs of earlier sessions had shown about 250 allocator heaps of 20 to 100 MB
each, which pointed at fragmentation, so jemalloc was the test of that idea. It did not change
the growth. The run was stopped at 28.9 GB, with 10.9 GB left on the machine, to keep the
placement run beside it alive.

.. list-table::
   :header-rows: 1

   * - Time
     - Router resident memory
     - Router log
   * - 13:01 to 13:11
     - 2.1 GB
     - pin access, 100,000 instance groups
   * - 13:12
     - 4.9 GB
     - track assignment done (936,047 vertical and 666,576 horizontal wires)
   * - 13:13
     - 5.6 GB
     - first pass starts
   * - 13:19
     - 16.7 GB
     - ``Completing 10% with 0 violations``, elapsed 6:08, 16,446 MB
   * - 13:25
     - 28.9 GB
     - ``Completing 20% with 0 violations``, elapsed 11:58, 28,188 MB

Through the first fifth of its first pass the router gained about 12 GB for each tenth, at four,
six and eight threads alike, so the growth follows the work done and not the thread count. Read
as a steady rate, that gave about 130 GB for the whole pass, which route-2 showed to be wrong.
The router reports no violation at 20%. The maze log that the flow names is written only for nets
that fail to route, so it does not explain the growth.

Not run: the rest of detailed routing, fill, the final database, GDS and the whole sign-off run.

route-2: the same stage with a swap file
----------------------------------------

The router ran again on the same global route with ten threads and glibc's allocator, alone on
the machine but for simulation runs, with a 96 GB swap file added as margin. The growth of route-1
did not go on: it was fast through the first fifth of the first pass and slowed after that.

.. list-table::
   :header-rows: 1

   * - Point of the first pass
     - Elapsed (min)
     - Router memory (MB)
     - Violations so far
   * - start
     - 0
     - 6,021
     - 
   * - 10%
     - 6.0
     - 17,840
     - 0
   * - 20%
     - 10.6
     - 30,127
     - 0
   * - 30%
     - 16.8
     - 36,158
     - 26,641
   * - 50%
     - 28.6
     - 39,680
     - 26,641
   * - 60%
     - 38.2
     - 41,706
     - 52,635
   * - 80%
     - 56.6
     - 46,732
     - 75,640

The first pass ended after 75.0 minutes with a peak of 47.6 GB resident and 113,880 violations,
and the router then used 16.6 GB of swap at the start of the second pass::

    [INFO DRT-0199]   Number of violations = 113880.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0   1409      0    472      0     52      0
    EOL                  0      0   8450      0   2283      0   1045      0     63      0     10
    Metal Spacing      204      0   3282      0   6149      0   1283      0     93      0    198
    Recheck             22      0   8471      0   6017      0   2046      0    520      0     74
    Short                0      2  12140    523   3342     88   1981     28    331      4    133
    eolKeepOut           0      0  40509      0   7283      0   4835      0    405      0     55
    [INFO DRT-0267] cpu time = 11:24:03, elapsed time = 01:14:57, memory = 47415.27 (MB), peak = 47626.12 (MB)
    Total wire length = 1753849 um.

The wires lie on M2 to M7 (M2 321,035 um, M3 531,815 um, M7 50,202 um, none on M8 or M9), with
2,529,411 vias. From 70% on the router used the swap file while its resident set stayed at about
47 GB, and the pass slowed from about 5 to about 10 minutes per tenth. The first pass needs about
50 GB in all, so the 130 GB read into route-1 was wrong, and ``make route`` now asks for 42 GB of
free memory. The stage fits on this machine only with a swap file. Most violations are end-of-line
keep-outs and shorts on M2, where the cell rails and pins crowd the signal tracks. The session
ended in the second pass, so the later passes, their time and the router's final count were not
seen, and fill, GDS and the whole sign-off run did not run.
