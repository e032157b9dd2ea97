place-6: registered cancel count and per-pipe flush copies (global placement)
=============================================================================

``make place`` on commit c835b44, which counts flush-cancelled speculative bookings from a register
in the next cycle and gives each calendar pipe its own flush copy (eleven copies), reached global
placement in 78 minutes (synthesis 40.6, global placement 35.0) and detailed placement in 110
(repair 21.1, detailed placement 5.2), beside other runs.

.. image:: place-6.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5
     - place-6
   * - cells after synthesis
     - 147,836
     - 143,782
   * - cells after placement, taps and macros aside
     - 174,670
     - 168,784
   * - flip-flops
     - 16,121
     - 16,289
   * - core (um)
     - 223.7 x 186.0
     - 222.2 x 184.9
   * - SLVT share after placement
     - 13.8%
     - 13.9%
   * - WNS after global placement (ps)
     - -519
     - -395
   * - TNS after global placement (ns)
     - -3,135
     - -2,532
   * - WNS after detailed placement (ps)
     - -302
     - -260
   * - TNS after detailed placement (ns)
     - -2,035
     - -1,725

The flush count into ``spec_held`` is gone from the worst paths. Three families now bind within
25 ps of each other::

    Startpoint: u_issue.g_pipe[3].u_queue.u_sram.u_macro/rclk (fakeregfile_64x64)
       3  239.8  239.8 v u_issue.g_pipe[3].u_queue.u_sram.u_macro/rdata_out[36]
    Endpoint: u_book.u_scoreboard.spec[66]$_SDFFE_PP0P_
                                 -395.1   slack (VIOLATED)

    Startpoint: u_inputs.g_flush[0].u_copy/flush_tag[5]$_DFF_P_
    Endpoint: u_book.u_dispatch.a_match[4]$_SDFF_PP0_
                                 -393.8   slack (VIOLATED)

    Endpoint: u_book.g_slice[0].u_slice.tag_n[1458]$_DFF_P_/D      -371.5 (VIOLATED)

The first is the D6 check: the SRAM's read data (240 ps) through the readiness test and the
failure decision into the scoreboard's speculative bits. The second is the booking buffer's
flush compare feeding the lane registers' next bounds and matches. The third is the D3 loop into
the calendar. Of the 1,000 worst endpoints, 599 are calendar tags, 89 read counts, 42 speculative
flags and 38 booked bits, and 50 are scoreboard entries.

After repair and detailed placement the D6 check binds (-260 ps, SRAM read data of pipe 4 into
the scoreboard's speculative and pending bits), and the calendar fields of the D3 loop follow:
of the 1,000 worst endpoints, 643 are calendar tags, 103 read counts, 55 booked bits and 46
speculative flags, then 82 scoreboard bits.
