place-9: SLVT rounds on the path-end flip-flops and after repair_timing
=======================================================================

``make global-route`` ran on commit c51bb2b, eight threads to placement and six after. Its RTL
and floorplan are those of place-8 (151,013 cells after synthesis, density 0.68). One flow change
reaches placement: ``flow/place_repair.tcl`` now also moves the flip-flops at both ends of a
failing path to SLVT, runs eight rounds ahead of ``repair_timing`` and four after it, on the LVT
buffers that the repair inserts.

.. image:: place-9.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - place-8
     - place-9
   * - cells after detailed placement, taps and macros aside
     - 174,550
     - 174,535
   * - SLVT share after the last round
     - 19.7%
     - 22.8%
   * - WNS at the start of ``repair_timing`` (ps)
     - not read
     - -190.3
   * - WNS after ``repair_timing`` (ps)
     - not read
     - -118.6
   * - WNS after detailed placement (ps)
     - -141
     - -109.9
   * - TNS after detailed placement (ns)
     - -108
     - -48.4
   * - failing endpoints after detailed placement
     - 1,720
     - 1,077

The rounds reported -187 ps after the first and -91.2 ps after the eighth, but ``repair_timing``
started from -190.3 ps once the parasitics were estimated again. A swap drops the wire estimate of
the nets on the swapped cell, so the timer saw those nets without wires, and rounds two to eight
chose their paths from that optimistic view. The rounds now estimate the parasitics after each
swap pass (6bf7cad). The 31 ps against place-8 therefore come from the first round on the
flip-flops, from ``repair_timing`` and from the four rounds after it.

Failing endpoints after detailed placement, by family (from ``3_place_endpoints.rpt``)::

    16  -109.95  u_book.u_dispatch.lane_lat
    36  -106.41  u_book.u_dispatch.a_bound
    36  -101.41  u_book.u_dispatch.lane_rob
   258  -101.09  u_book.g_slice (last_hot, last_prefix)
    36   -97.34  u_book.u_dispatch.a_view
    91   -81.39  u_book.u_scoreboard.spec
    83   -76.34  u_book.u_scoreboard.pending
    80   -56.47  u_book.u_scoreboard.preg_ready
    34   -25.61  u_book.u_scoreboard.waiting

The D3 loop still binds, followed by the scoreboard's D6 settle. The replay wake stamps no longer
fail. Global placement took 31 minutes, the repair stage 26 and detailed placement 4.
