peak-1: booking order of a slice's three lanes
==============================================

With the replay lane yielding its first row to the dispatch lanes, the peak workload lost about
1.3 operations per 100 cycles against the booking before the four mends of the RTL. An entry
that yields stays in the hold and turns urgent, and while an urgent entry waited, a dispatch lane
whose operation was speculative, or read registers like the entry, did not book even where the
rows had room for both. Removing that hold-back alone (which lets two lanes overbook a row, so
only as a measurement) recovered 1.3 of the 1.4.

Since commit d835431 the lanes of a slice are taken in age order after their searches. The
replay lane books its first row, lane A waits a cycle when that row is its own first and cannot
hold both, and lane B takes the first of its two candidates that no booking older lane blocks,
or waits (Cataract-ISQ design specification, Booking implementation). Neither yield nor
hold-back remains.

All figures are operations accepted in the 2,500-cycle window of ``+test=peak_workload`` at the
reset latencies, with the same bench (commit 288e563) and Verilator, per 100 cycles.

.. list-table::
   :header-rows: 1

   * - Booking
     - Seeds 1 to 100
     - Seeds 1 to 800, mean
     - Against 257d781, 800 seeds
   * - Before the mends (257d781)
     - 838,900 (335.56)
     - 335.61
     - 
   * - Replay lane yields, hold-back behind urgent entries (eb2d110)
     - 835,436 (334.17)
     - 334.32
     - -1.29, standard error 0.10
   * - Replay lane first, lane A waits, lane B moves or waits (d835431, and abfd612 with the same
       operations on every seed)
     - 839,644 (335.86)
     - 335.64
     - +0.04, standard error 0.10
   * - Replay lane first, lanes A and B both move (trial, not kept)
     - 839,440 (335.78)
     - 335.90
     - +0.30, standard error 0.10
   * - Replay lane first, serial search (trial, not kept)
     - 
     - 336.08 (seeds 1 to 200)
     - +0.53, standard error 0.19

The standard deviation of one window is about 1.9 per 100 cycles. The order that was kept is equal
to the booking before the mends within the error of 800 seeds, and above it on seeds 1 to 100.
The trial in which lane A also takes its second candidate gained another 0.26 but needed a second
count in lane A's search and three more row tests. It filled the fixed core to 53.4% at the
floorplan, over the project's 53%, and its booking unit lost 70 ps on the loop in the unit
timing of the flow's synthesis (unit runs book-g against main-eb2d110), so it was not kept.

``make peak-seeds`` runs seeds 1 to 100 and fails below 838,900. On the RTL of eb2d110 it fails
with 835,436. ``make peak-seeds-fault`` restores the hold-back behind an urgent entry on the new
order and must fail: it reads 836,768.
