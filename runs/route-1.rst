route-1: detailed routing on cts-3 runs out of memory
=====================================================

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

The router gains about 12 GB for each tenth of its first pass, at four, six and eight threads
alike, so the growth follows the work done and not the thread count. The first pass would take
about an hour and need about 130 GB, against 48 GB on this machine. The router reports no
violation at 20%. The cause of the growth is not known: the maze log that the flow names is
written only for nets that fail to route, and no other setting of the stage keeps per-worker
state. ``make route`` now refuses to start below 130 GB of free memory.

Not run: the rest of detailed routing, fill, the final database, GDS and the whole sign-off run.
