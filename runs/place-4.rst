place-4: lane candidates and row-vector copies
==============================================

``make place`` built commit c27b244 from synthesis through detailed placement in 105 minutes on 8
threads, beside other runs. The RTL differed from place-3 in two ways: the booking buffer
registered four candidates for its next lanes and which lanes left, and selected its lanes from
them at the start of the next cycle, so that the bookings drove two select flip-flops per slice
instead of about 200 lane-register bits; and each calendar and the booking buffer took its own
registered copy of the row vectors (read row, rows above the origin, rows near the origin).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - cells after synthesis
     - 147,085
     - 147,553
   * - cells after placement, taps and macros aside
     - 174,144
     - 174,919
   * - flip-flops
     - 15,172
     - 16,113
   * - core (um)
     - 221.2 x 184.1
     - 223.5 x 186.0
   * - SLVT share after placement
     - 13.3%
     - 13.4%
   * - WNS after global placement (ps)
     - -656
     - -490
   * - WNS after detailed placement (ps)
     - -417
     - -380
   * - TNS after detailed placement (ns)
     - -2,474
     - -2,353

Stage times: synthesis 27.8 minutes, global placement 38.5, repair 33.2, detailed placement 4.9.

The booked answer no longer binds at the end of the loop, but the select moved the cost to its
start. At global placement the worst path ran from a select flip-flop to a calendar field::

    Startpoint: u_book.u_dispatch.left[3]$_SDFF_PP0_
      25   17.3  117.7 v _156433_/Y (INVx13_ASAP7_75t_L)
       2  114.3  232.0 v _156933_/Y (OA211x2_ASAP7_75t_R)
      21   69.1  531.2 v place61472/Y (BUFx5_ASAP7_75t_L)
    Endpoint: u_book.g_slice[1].u_slice.reads_n[27]$_DFF_P_/D
                                 -490.0   slack (VIOLATED)

About 500 ps of the 1,534 went from the select flip-flop to the lane fields: buffer trees to some
250 multiplexers per lane, the multiplexers, then the fields' own fan-out into 64 calendar rows.
After detailed placement the worst path is the same loop ending at the queue pointers
(``left[2]`` to ``queue_count[3]``, -380 ps). The failing endpoints are the calendar fields
(``tag_n`` 739, ``reads_n`` 107, ``spec_flag_n`` 56, ``booked_n`` 48 of the 1,000 worst) and
the queue pointers.

Commit f8c49ab therefore makes the fields that the search reads (about 70 bits per lane) lane
registers again, loaded from the bookings at the end of the cycle, and selects only the rest of
each operation from the candidates. Commits 0c8bed1 (booked rows registered for the write-bus
rows) and a1f9425 (clash found per group, second candidate by a count tree), which came after
this run, shorten the search itself. place-5 measures all three.
