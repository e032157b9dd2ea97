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

From 70% on the router used the swap file (5.9 GB at most by 80%) while its resident set stayed
at about 47 GB, and the pass slowed from about 5 to about 10 minutes per tenth. The first
pass needs about 50 GB in all, so the 130 GB read into route-1 was wrong, and ``make route`` now
asks for 42 GB of free memory. The stage does fit on this machine with a swap file. Its first
pass takes a little over an hour at ten threads and leaves tens of thousands of violations for
the later passes. The session ended with the first pass at about 80%, so the violation classes,
the later passes and their time were not seen.
