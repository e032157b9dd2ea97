place-3: the restructured RTL through detailed placement
========================================================

``make place`` built commit 0fa9e0e (flush-register copies, and the booking slice, booking buffer,
replay queues and scoreboard restructured as in area-1) from synthesis through detailed placement
in 96 minutes on 8 threads. The flow settings were those of place-2.

.. image:: place-3.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis (flat, ABC speed script)
     - 32.2
   * - floorplan, macros, taps and grid
     - 2.6
   * - global placement without pins, scan stitch, pin placement
     - 2.3
   * - global placement
     - 24.6
   * - repair_design and bounded repair_timing
     - 28.5
   * - detailed placement
     - 5.0

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - cells after synthesis
     - 177,148
     - 147,085
   * - cells after the floorplan, ABC's buffers removed
     -
     - 131,216
   * - cells after placement, taps and macros aside
     - 204,134
     - 174,144
   * - of which buffers
     -
     - 42,756
   * - flip-flops
     - 14,997
     - 15,172
   * - core (um)
     - 235.0 x 195.5
     - 221.2 x 184.1
   * - utilization at the floorplan
     - 49.5%
     - 50.2%
   * - SLVT share after placement
     - 11.9%
     - 13.3%
   * - WNS after global placement (ps)
     -
     - -656
   * - WNS after detailed placement (ps)
     - -536
     - -417
   * - TNS after detailed placement (ns)
     - -4,438
     - -2,474

The CI checks, ``signoff run --early`` (lock, placement, exceptions, constrained and sdc pass),
the floorplan check and both fault targets ran on this database through ``make ci-flow`` in 9
minutes::

    ci checks: 8 macros, 0 open supply pins
    ci checks: PASS
    floorplan: utilization_pct          50.2
    floorplan: aspect                   1.201
    floorplan: chain 7                  1887 flip-flops, lockup latch
    floorplan: PASS
    floorplan: FAIL routing: signals may reach M8, above M7
    ci checks: FAIL sdc: [WARNING STA-0363] pin 'u_book.no_such_register/D' not found.

Timing
------

The flush copies took the flush distribution off every path: no endpoint of the issue side, the
replay queues or the scoreboard is among the 1,000 worst. Every one of them now lies in the D3
loop, between the booking buffer and the slice calendars. From ``3_place_endpoints.rpt``:

.. list-table::
   :header-rows: 1

   * - Endpoint family
     - Worst slack (ps)
   * - ``u_book.u_dispatch.b_view``, ``a_view``
     - -417, -406
   * - ``u_book.g_slice[].u_slice.tag_n``, ``reads_n``, ``spec_flag_n``, ``booked_n``
     - -393, -389, -388, -388
   * - ``u_book.spec_held``
     - -389
   * - ``u_book.u_dispatch.a_match``, ``a_bound``, ``lane_lat``, ``lane_rob``
     - -384 to -377

The worst path is 38 cells from the cycle counter's read-row register through the slice's row
state, the lane searches and the booked answer back into the booking buffer's lane registers::

    Startpoint: u_book.u_counter.read_hot[54]$_SDFF_PP0_
     3   27.1   53.8   36.0  105.2 ^ place84382/Y (BUFx6f_ASAP7_75t_SL)
     1    2.9   45.0   79.3 1071.3 v _228318_/Y (OR4x1_ASAP7_75t_R)
    11   10.3   41.2  153.8 1404.5 v clone91602/Y (BUFx4_ASAP7_75t_SL)
                            1474.0   data arrival time
                            1057.5   data required time
                            -416.6   slack (VIOLATED)

The loop holds three things in series: the lane controls (the flush compare of the lane registers,
readiness and grants), the slice's row tests and searches, and the booked answer, which selects the
next lane registers across about 200 flip-flops. The restructuring shortened the middle part by
about a third, but the loop as a whole still needs about 1,470 ps against 1,057. Closing it needs a
change of the loop itself, for example taking the lane registers' flush compare and readiness one
cycle earlier, or answering the booking buffer from a registered copy of the booked bits.

Two side experiments used the same RTL. ABC's area script (``ABC_AREA = 1``) gave 191,303 cells
against 177,148 on the RTL of place-2, because that script also maps for the delay target.
Hierarchical synthesis (``SYNTH_HIERARCHICAL = 1``) took 17.8 minutes against 32.2 and gave
150,166 cells, but its global placement was 210 ps worse (-866 ps), since ABC then sees no path
across a module boundary. The flow keeps flat synthesis.

Global placement is timing-driven, and its two resizer passes add almost every buffer of the
placed netlist (42,756, none left from ABC). A third run (place-3b) took the same synthesis through
placement with ``GPL_TIMING_DRIVEN = 0`` on 4 threads in 49 minutes. It ended with 146,548 cells
but a WNS of -917 ps and a TNS of -9,568 ns, so the buffers of the timing-driven placement pay for
themselves, and the flow keeps it.

Not checked: hold, the fast corner, routing congestion.
