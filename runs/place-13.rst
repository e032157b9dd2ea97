place-13: the registered write buses and the replay, scoreboard and booking-buffer changes, placed
=================================================================================================

``make place`` ran on commit e59d5ed with eight threads, with the floorplan, density and flow
settings of place-12. Against place-12 the slice registers its write buses per pipe with each
booked row already moved by its latency (loop-3), and the replay queues, the scoreboard, the
result-due pipeline and the booking buffer register the late answers and compares that fanned out
to their entries (rq-1). The power grid of ir-2 (wide M8 and M9 straps, the macros' own M5 straps)
is in the floorplan.

.. image:: place-13.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - place-12
     - place-13
   * - cells after synthesis (``synth_stat.txt``)
     - 153,889
     - 163,783
   * - logic cells, buffers and ties aside (sign-off ``size``, bar 150,000)
     - not read
     - 149,090
   * - cells after detailed placement, taps included
     - not read
     - 180,291
   * - WNS at the start of ``repair_timing`` (ps)
     - -198.4
     - -105.6
   * - WNS after detailed placement (ps)
     - -163.8
     - -48.0
   * - TNS after detailed placement (ns)
     - -34.5
     - -8.8
   * - failing endpoints after detailed placement, functional mode
     - 342
     - 492
   * - SLVT share after detailed placement
     - not read
     - 15.27%
   * - placement stage time
     - 57 min
     - 28 min

The worst slack is now within 5% of the 1.111 ns period (-55.6 ps). Timing repair needed
1,845 Vt swaps, 316 upsizes and 117 buffers, against many more on place-12, which halved the
placement time. ``make func-timing`` on the placed database (ideal clocks, ``build/func-place``)::

    corner  setup wns    setup tns   hold wns     hold tns
    slow        -48.0      -8779.5        2.7          0.0
    fast        217.9          0.0       -1.3         -1.3
        -48.0 ps      4  u_book.u_dispatch.queue_head
        -46.8 ps     16  u_book.u_dispatch.lane_lat
        -46.4 ps      8  u_book.u_dispatch.b_view
        -46.2 ps      6  u_book.u_dispatch.queue_count
        -45.4 ps    240  u_book.g_slice.u_slice.last_bus
        -37.0 ps    100  u_book.g_slice.u_slice.last_hot
        -35.1 ps      4  u_book.u_dispatch.lane_dest
        -31.8 ps     82  u_book.g_slice.u_slice.last_prefix

The worst path starts at the slice's ``last_pipe`` register, runs through the slice's search and
clash choice to its booking answer and ends in the booking buffer's ``queue_head`` after 30 levels
of logic (1,103.5 ps of arrival against 1,055.5 ps required). The booking buffer's queue and lane
registers all end such paths, so the slice's answer, not the buffer's own logic, now binds them.
The slice loop itself (``last_bus``, ``last_hot``, ``last_prefix``) misses by 31.8 to 45.4 ps.
The one hold miss at FF (-1.3 ps, ideal clocks) is left to the repair after the tree.

Not measured here: timing with the clock tree and routing parasitics, which the clock-tree and
routing stages of the first full pass report.
