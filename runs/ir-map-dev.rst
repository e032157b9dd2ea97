ir-map-dev: static IR-drop map on the global-route database with a development activity
=======================================================================================

``make ir-map`` ran on the global-route database ``5_1_grt.odb`` of the current floorplan
(placed, with the clock tree and the full grid, 182,848 instance supply pins on each rail). The
grid was fed only at the 30 VDD and 30 VSS points of ``signoff/isq.bumps.toml`` on the M9
straps. Cell power came from the slow-corner Liberty (SS, 0.63 V, 100 C) and macro power from the
kit's ``fakeregfile_64x64`` view, which exists at TT (0.7 V, 25 C) only. The STA scene was
``default``, the supply 0.63 V on VDD and 0 V on VSS, and each instance drew its power divided by
0.63 V on both rails. Layer resistance came from ``flow/rc.tcl`` and wire parasitics were
estimated from placement.

The peak workload's window was not used, because the gate-level bench did not build within the
6 GB that this run was allowed. The netlist first needed a model of ``SDFHx1_ASAP7_75t_SL``
(4,952 scan flip-flops moved to SLVT), which is now in ``tb/cells/power_cells.v``. Verilator
then reached 6.2 GB three and a half minutes into the netlist, and 5.9 GB after seven and a half
minutes with ``-fno-inline``, and was stopped both times before it wrote any C++. The map
therefore uses a global activity of 0.1 (``set_power_activity -global -activity 0.1``), and the
pictures and the log say so::

    make ir-map IR_ODB=.../5_1_grt.odb IR_DEV_ACTIVITY=0.1

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst pin
     - Drop at the power (mV)
     - Share of 0.63 V
     - Drop at 1.25 times (mV)
     - Share of 0.63 V
   * - VDD
     - macro ``u_issue.g_pipe[2].u_queue.u_sram.u_macro``
     - 33.51
     - 5.32%
     - 41.88
     - 6.65%
   * - VDD
     - cell ``_250637_`` (139.2, 13.8 um)
     - 21.21
     - 3.37%
     - 26.51
     - 4.21%
   * - VSS
     - macro ``u_issue.g_pipe[2].u_queue.u_sram.u_macro``
     - 27.79
     - 4.41%
     - 34.74
     - 5.51%
   * - VSS
     - cell ``_181448_`` (89.5, 14.0 um)
     - 15.93
     - 2.53%
     - 19.92
     - 3.16%

The solver's own report agrees with the worst pin on each rail::

    Net              : VDD
    Total power      : 9.05e-02 W
    Worstcase IR drop: 3.35e-02 V
    Percentage drop  : 5.32 %
    Net              : VSS
    Worstcase IR drop: 2.78e-02 V
    Percentage drop  : 4.41 %

Total power was 90.85 mW, of which 39.94 mW was in the eight macros, from their clock pins at
900 MHz as derived in the specification's section Power grid. The solver counted 90.5 mW, and the
difference of 0.35 mW was not traced. The solver reports each instance at one node that joins all
of its pin shapes, so a macro's figure stands for its 19 M4 supply stripes together. The drop is
highest along the row of macros at the south edge and falls off towards the bumps
(``runs/ir-map-dev-VDD.png`` and ``runs/ir-map-dev-VSS.png``).

A second run with a global activity of 0 leaves only the clock tree, the macros and leakage. It
shows that the macros and the clocks set most of the drop. The workload can lower it mainly
through clock gating, which neither run models, since the analysis gives every gated clock the
full clock activity.

.. list-table::
   :header-rows: 1

   * - Global activity
     - Power (mW)
     - Macros (mW)
     - VDD macro pin
     - VDD cell pin
     - VSS macro pin
     - VSS cell pin
   * - 0.1
     - 90.85
     - 39.94
     - 33.51 mV (5.32%)
     - 21.21 mV (3.37%)
     - 27.79 mV (4.41%)
     - 15.93 mV (2.53%)
   * - 0 (clocks and leakage)
     - 70.19
     - 39.77
     - 31.96 mV (5.07%)
     - 19.32 mV (3.07%)
     - 26.95 mV (4.28%)
     - 15.00 mV (2.38%)

With these resistances the macro pins of both rails are above the sign-off's 2.4% even without
data activity. The macro pins sit about 10 um above the lowest bump row. The drop was
not broken down by layer, so it is not known how much of it lies in the via stacks and M5 straps
that carry the macros' M4 pins.

The global activity of 0.1 puts 50.9 mW in the standard cells at SS, against 22.3 mW for the peak
workload at TT on the placed netlist of run power-2, so the cell figures of the first run are
likely high.

Not done or not checked:

- the peak workload's activity, since the bench does not build within 6 GB
- the final routed database, which does not exist yet
- extracted parasitics, and the kit's own layer resistances, which the sign-off command uses in
  place of ``flow/rc.tcl``
- the sign-off IR check itself

Each run took 7.5 to 8 minutes at two threads, with a peak resident memory of 3.36 GB at most
(activity 0.1) and 2.30 GB (activity 0).
