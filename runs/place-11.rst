place-11: the reverted write-bus test, placed
=============================================

``make place`` ran on commit 85fec18 with eight threads. Against place-10 the RTL no longer
tests the write bus of last cycle's bookings at the booked row (033ba46 reverted in 3fd1db1), and
the TAP and register-port requests clear asynchronously. Floorplan, density and flow settings are
those of place-10.

.. image:: place-11.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - place-9
     - place-10
     - place-11
   * - cells after synthesis
     - 151,013
     - 167,595
     - 153,889
   * - cells after placement repair, taps and macros aside
     - 174,535
     - 190,124
     - 174,471
   * - WNS at the start of ``repair_timing`` (ps)
     - -190.3
     - -205.4
     - -198.4
   * - WNS after detailed placement (ps)
     - -109.9
     - -157.1
     - -163.8
   * - TNS after detailed placement (ns)
     - -48.4
     - -38.9
     - -34.5
   * - failing endpoints after detailed placement
     - 1,077
     - 337
     - 342
   * - SLVT share after placement repair
     - 22.8%
     - 21.4%
     - 21.9%

The revert took back the 16,000 cells of the write-bus test but not the slack. The slice loop now
runs from ``last_steps`` through the move of last cycle's bookings to their write rows, the lane's
own bus shift, the row tests and the search, and ends in ``last_hot`` and ``last_prefix``
(256 of the 342 failing endpoints)::

    Startpoint: u_book.g_slice[0].u_slice.last_steps[6]$_SDFF_PP0_
     2    1.9   30.8   49.2   49.2 v .../last_steps[6]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
     6    7.5   20.9   92.2  172.2 v place71945/Y (BUFx12f_ASAP7_75t_SL)
     4    7.9   86.8   47.6  356.8 ^ _209786_/Y (OR4x1_ASAP7_75t_SL)
     1    0.8   25.9   65.1  796.6 v _222113_/Y (OR5x1_ASAP7_75t_R)
     1    1.5   16.7   25.2  923.6 v _222156_/Y (AND5x1_ASAP7_75t_SL)
    25   22.4   29.8   45.7 1094.2 v place40838/Y (BUFx10_ASAP7_75t_SL)
     1    3.7   45.1   37.7 1212.2 ^ _223482_/Y (AND3x1_ASAP7_75t_SL)
    Endpoint: u_book.g_slice[0].u_slice.last_hot[150]$_SDFF_PP0_
                                -163.8   slack (VIOLATED)

The buffer tree of ``last_steps`` to the 64 rows takes 172 ps before the first row gate. The
placed loop is 108 ps longer than the target of about -56 ps, so it needs a change in the RTL of
the slice, not more repair.

Failing endpoints after detailed placement, by register (from ``3_place_endpoints.rpt``)::

    256  u_book.g_slice.u_slice (last_prefix, last_hot)
     16  u_book.u_dispatch.lane_lat
     20  u_book.u_dispatch.early_a, early_b
     16  u_book.u_dispatch.a_view, b_view
     10  u_book.u_dispatch.queue_count, queue_head
      8  u_issue.g_slice.u_replay.entry_rob

Not run on this database: the clock tree and routing.
