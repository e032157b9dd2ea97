ir-map-1: static IR drop at the peak workload, whole-1's final database
======================================================================

``make ir-map`` ran on the final database of whole-1 (commit 85fec18, clock tree of cts-4, no
signal wires), with the peak workload's activity window from the gate-level simulation of the
same netlist (``make idle-power``). The grid is fed only at the bump points of
``signoff/isq.bumps.toml``. Cell power comes from the slow-corner Liberty at 0.63 V and 100 C,
macro power from the kit's only macro view, layer resistance from ``flow/rc.tcl``, and the window
gave activity to 98.87% of the standard-cell pins. The run took about 12 minutes at two threads.

.. image:: ir-map-1-VDD.png
   :width: 400

.. image:: ir-map-1-VSS.png
   :width: 400

::

    power: 90.86 mW, of which 39.85 mW in the macros
    VDD macro: worst 34.90 mV (5.540% of 0.63 V) at the workload's power, 43.63 mV (6.925%) at 1.25 times
    VDD cell: worst 24.27 mV (3.852% of 0.63 V) at the workload's power, 30.33 mV (4.815%) at 1.25 times
    VSS macro: worst 28.28 mV (4.490% of 0.63 V) at the workload's power, 35.35 mV (5.612%) at 1.25 times
    VSS cell: worst 17.55 mV (2.785% of 0.63 V) at the workload's power, 21.93 mV (3.481%) at 1.25 times

Against the specification's 3% at 1.25 times the peak power, both rails miss, by most at the
SRAM supply pins in the macro row, where the drop peaks between the macro pairs. Even the worst
standard-cell pin, next to the macros, is at 4.8% on VDD. The eight macros draw 39.85 mW in the
kit's view, about 5 mW each, where the specification budgets 2.0 mW each.

The total is within 0.01 mW of ir-map-dev's, which used a flat activity of 0.1 on another
database. That agreement was not traced. This is the project's own map, not the sign-off's IR
check, which uses the kit's resistances and extracted parasitics and has not yet run on a routed
database.
