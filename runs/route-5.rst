route-5: detailed routing of d76 within the machine's memory
============================================================

``make route`` ran on the global route of ``d76`` (close-6: -55.4 ps at SS after repair, no
overflow), with the router at eight threads, alone on the machine (47 GB, no swap). The kernel
stopped the router in its first pass each time::

    Out of memory: Killed process 17062 (openroad.bin) total-vm:49628400kB, anon-rss:48940704kB

.. list-table::
   :header-rows: 1

   * - Share of the first pass done
     - route-4, twelve threads, with swap (GB)
     - route-5, eight threads (GB)
     - route-5, eight threads, fixed allocator thresholds (GB)
   * - pin access ended
     - 6.3
     - 6.2
     - 6.3
   * - 10%
     - 19.9
     - 19.1
     - 19.0
   * - 20%
     - 33.6
     - 32.0
     - 31.9
   * - 50%
     - 41.4
     - 40.6
     - 40.6
   * - 70%
     - 42.3
     - 43.9
     - 44.3
   * - 80%
     - 46.3
     - stopped at 48.9 GB
     - stopped at 48.9 GB

The figures are the router's own (``DRT`` progress lines), and the stop is the kernel's. The third
attempt fixed glibc's mmap and trim thresholds (``MALLOC_MMAP_THRESHOLD_``,
``MALLOC_TRIM_THRESHOLD_``), so that freed large blocks go back to the system, and changed
nothing. A second attempt with two malloc arenas (``MALLOC_ARENA_MAX=2``) had not finished pin
access after 15 minutes, where it takes 7, and was stopped.

The memory does not follow the thread count: twelve threads and eight reach the same figures at
each step. In the router's source (``FlexDR::optimizationFlow``) the first pass runs in four
groups of 7 x 7 gcell clips laid out as a 2 x 2 checkerboard, each group covering a quarter of the
die, and the steps at 10 to 20% and 50 to 70% fall in the first and third groups. The first pass of this die,
with seven routing layers, therefore needs about 50 GB whatever the thread count. The router has
no command or option for the size of its batches.

Violations at 60% of the first pass: 34,661, about the figure of route-4 at the same point.

Next: global route with signals and the clock on M2 to M6 (route-6), which removes one layer and
a set of vertical tracks from the router's grid.
