area-1: cells per module before and after the restructuring
===========================================================

``scripts/unit_area.sh`` synthesized the RTL hierarchically with Yosys and ABC in its default
area mode on the kit's RVT cells at the slow corner, with assertions removed as in the flow. The
counts compare RTL versions. They are not flow results, since the flow maps for speed and adds
buffers. Both columns are at ``NUM_PREGS`` 96 and include the seven flush-register copies.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells before (commit df30558)
     - Cells after (commit 0fa9e0e)
   * - ``isq_dispatch``
     - 1
     - 29,452
     - 24,655
   * - ``isq_slice``
     - 2
     - 24,826
     - 19,645
   * - ``isq_scoreboard``
     - 1
     - 19,826
     - 18,364
   * - ``isq_replay_queue``
     - 2
     - 15,913
     - 14,213
   * - ``isq_exec_queue``
     - 6
     - 623
     - 503
   * - ``isq_result_due``
     - 4
     - 642
     - 469
   * - whole design
     -
     - 140,363
     - 118,939
   * - flip-flops in the whole design
     -
     - 15,090
     - 15,182

Every unit changed without a change of behaviour, and all 11 bench runs pass unchanged on the
result. The slice and the booking buffer were also run side by side with their previous versions
on random legal stimulus, outside the repository, without a mismatch.

Most of what remains is storage. The kit has no flip-flop with an enable, so every held bit costs at
least one gate beside its flip-flop, and the plan's state (1,728 tag bits per slice, 64-bit
operations in the booking buffer, 31 bits in each of 128 replay entries) sets a floor well above
the plan's estimate. Per unit, removal experiments put the slice's tag storage and flush compares
at about 5,800 cells, its four shared read-port masks at about 2,300 and the three write-bus tests
at about 2,100; the booking buffer's queue at about 7,000 and its in-buffer dependency search at
about 2,100; each scoreboard read port at about 560 and each replay entry at about 115.

Not measured here: the flow's own synthesis count and timing, which place-3 gives.
