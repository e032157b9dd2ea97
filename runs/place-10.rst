place-10: the D3 loop and D6 late-result RTL, placed
====================================================

``make place`` ran on commit 6bf7cad with eight threads. Against place-9 the RTL carries the
changes of loop-1 and sb-1 and the asynchronous request resets of gs-1, and the SLVT rounds
estimate the parasitics after each pass. The density and floorplan are unchanged.

.. image:: place-10.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - place-9
     - place-10
   * - cells after synthesis
     - 151,013
     - 167,595
   * - cells after detailed placement, taps and macros aside
     - 174,535
     - 190,124
   * - WNS at the start of ``repair_timing`` (ps)
     - -190.3
     - -205.4
   * - WNS after detailed placement (ps)
     - -109.9
     - -157.1
   * - TNS after detailed placement (ns)
     - -48.4
     - -38.9
   * - failing endpoints after detailed placement
     - 1,077
     - 337

With fresh parasitics in every round, the eight rounds took WNS from -267.8 to -205.4 ps, and the
four rounds after ``repair_timing`` left it at -159.1, since every cell of the worst path was
already SLVT.

The scoreboard family is gone: no speculative, pending, ready or waiting bit fails. The D3 loop is
worse by 47 ps and now starts at last cycle's bookings (``last_dest``, ``last_pipe``), runs
through the new write-bus test at the booked row and ends in the slices' ``last_prefix``
registers::

    Startpoint: u_book.g_slice[0].u_slice.last_dest[2]$_SDFF_PP0_
       8   16.7   83.1   73.1  293.7 v _239396_/Y (AO222x2_ASAP7_75t_SL)
       1    0.6   19.6   27.0  391.3 v _246785_/Y (AO32x1_ASAP7_75t_SL)
       1    0.6   20.1   41.9  433.2 v _246787_/Y (OR5x1_ASAP7_75t_SL)
       1    0.6   18.8   36.0  469.1 v _246792_/Y (OR5x1_ASAP7_75t_SL)
       1    3.2   38.5   54.4  523.5 v _246797_/Y (OR5x1_ASAP7_75t_SL)
    Endpoint: u_book.g_slice[0].u_slice.last_prefix[119]$_SDFF_PP0_
                                -157.1   slack (VIOLATED)

The move by the latency difference (15 offsets, commit 033ba46) is mapped by the flow's
synthesis, which runs without ABC, as a chain of single-drive OR5 gates. loop-1 timed it after
ABC had restructured it, where it gained 68 ps, so the unit estimate does not predict the flow
for this kind of logic. Unit estimates must use the flow's own synthesis from now on.

Failing endpoints after detailed placement, by family (from ``3_place_endpoints.rpt``)::

   260  -157.08  u_book.g_slice (last_prefix, last_hot)
     8  -156.41  u_book.u_dispatch.b_view
     4  -154.20  u_book.u_dispatch.queue_head
    16  -151.86  u_book.u_dispatch.lane_lat
     4  -149.50  u_book.u_dispatch.lane_dest
    10  -145.09  u_book.u_dispatch.early_a
     1  -127.31  u_book.u_dispatch.disp_ready_q

The write-bus test of 033ba46 was reverted after this run (3fd1db1), and the bench passes without
it. The RTL after the revert has not been placed. The netlist grew by 16,582 cells, about 8,700 of them in the write-bus test.
Not run on this database: the clock tree and routing.
