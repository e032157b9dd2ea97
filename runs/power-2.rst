power-2: idle power with the input payloads loaded only on a notice
===================================================================

``make idle-power`` ran on the placed netlist of place-7 (commit 8ae80bf, ``3_place.odb``), the
same way as power-1: the bench's ``+test=idle`` and ``+test=peak_workload`` on the netlist in
Verilator, each window dumped to a VCD and read by OpenROAD at the typical corner with parasitics
estimated from placement. Both tests pass on the netlist with the RTL's figures. Every
standard-cell pin had activity from the file.

In power-1 the flush tag copies and the LSU payload registers loaded the port data in every cycle
on the free clock, and the bench drives random data on those ports between notices, so the tag
compares and the scoreboard's event decoders toggled through the idle window. They now load only
with their valid bits.

.. list-table::
   :header-rows: 1

   * - Window
     - power-1 (place-3 netlist)
     - power-2 (place-7 netlist)
   * - idle, standard cells (mW)
     - 6.855
     - 3.150
   * - of which leakage (mW)
     - 0.448
     - 0.646
   * - peak workload, standard cells (mW)
     - 22.759
     - 22.334
   * - of which leakage (mW)
     - 0.403
     - 0.569
   * - idle share (limit 15%)
     - 30.1% (miss)
     - 14.1% (met)

::

    power: idle window, standard cells 3.150 mW, of which 0.646 mW leakage
    power: peak window, standard cells 22.334 mW, of which 0.569 mW leakage
    power: PASS idle share 14.10% within 15%

With both root clock gates held open through the idle window (``make idle-power-fault``) the idle
figure is 3.799 mW and the share 17.01%, which fails as it must, so the check now separates the
gated block from the ungated one::

    power: FAIL idle share 17.01% above 15%

The margin is 0.9 points. Leakage rose by about 0.2 mW with the SLVT cells of place-7 (21.1% of
cells against 13.3% in place-3), and it is now a fifth of the idle figure. Most of the remaining
idle dynamic power is combinational (about 1.8 mW). It was not broken down by unit. With the main
clock gated, the likely source is the free-running cycle counter and the row vectors that follow
it into the calendars, the scoreboard and the replay queues.

Not covered: the database has no clock tree, so clock buffers are missing from both windows and
the clock nets carry no wire capacitance, as in power-1. The macros are reported apart and are not
part of the share. The measurement on the final database is part of ``make signoff``.
