place-5: search fields in lane registers, faster clash test
===========================================================

``make place`` built commit f8c49ab from synthesis through detailed placement in 106 minutes on 8
threads, beside other runs. Against place-4 it adds three changes of the D3 loop: the fields that
the search reads are lane registers again, loaded from the bookings (only the rest of each lane
is selected from the registered candidates); each lane's booked row is registered, so last
cycle's write-bus rows come from flip-flops (0c8bed1); and the clash between lanes 1 and 2 is
found per group from the in-group prefixes, with lane 2's second candidate from a count tree
(a1f9425).

.. image:: place-5.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
     - place-5
   * - cells after synthesis
     - 147,085
     - 147,553
     - 147,836
   * - cells after placement, taps and macros aside
     - 174,144
     - 174,919
     - 174,670
   * - flip-flops
     - 15,172
     - 16,113
     - 16,121
   * - core (um)
     - 221.2 x 184.1
     - 223.5 x 186.0
     - 223.7 x 186.0
   * - SLVT share after placement
     - 13.3%
     - 13.4%
     - 13.8%
   * - WNS after global placement (ps)
     - -656
     - -490
     - -519
   * - WNS after detailed placement (ps)
     - -417
     - -380
     - -302
   * - TNS after detailed placement (ns)
     - -2,474
     - -2,353
     - -2,035

Stage times: synthesis 36.5 minutes, global placement 36.9, repair 25.6, detailed placement 5.5.

At global placement the worst path was no longer in the D3 loop. The flush copy of a calendar
drove its 192 tag compares over one net, and the cancelled speculative bookings were counted and
subtracted from the held count in the same cycle::

    Startpoint: u_inputs.g_flush[2].u_copy/flush_tag[2]$_DFF_P_
      73   47.4  258.7 v place69095/Y (BUFx24_ASAP7_75t_L)
       1  307.9  566.5 v _195850_/Y (OA211x2_ASAP7_75t_R)
    Endpoint: u_book.spec_held[13]$_SDFF_PP0_
                                 -518.8   slack (VIOLATED)

After detailed placement the same path is still the worst (-302 ps into ``spec_held``). The D3
loop follows at -299 ps, from a lane's registered latency steps through the write-bus test, the
row tests, the search and the calendar update into ``tag_n``. The failing endpoints are the
calendar fields (``tag_n`` 695, ``reads_n`` 104, ``spec_flag_n`` 52, ``booked_n`` 43 of the 1,000
worst), then the scoreboard's speculative and ready bits, ``spec_held`` and the booking buffer's
bounds and matches.

Commit c835b44 counts the cancelled bookings from a register in the next cycle and gives each
calendar pipe its own flush copy (eleven copies in all); place-6 measures it. The D3 loop itself
still needs about 1,360 ps against 1,057.
