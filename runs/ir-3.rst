ir-3: IR map of the first routed database
=========================================

``make ir-map`` ran on route-4's final database with the peak workload's activity, simulated on
that database's own netlist, and the bump feed points of ``signoff/isq.bumps.toml``. These are the
pictures of each rail for the hand-off. The map is the project's own view at the slow corner with
parasitics estimated from placement. The sign-off's IR check on the same database (whole-2, typical
corner) reads 10.2 mV (1.46%) on VDD and 10.3 mV (1.48%) on VSS.

::

    power: 91.20 mW, of which 39.85 mW in the macros
    VDD macro: worst 9.85 mV (1.564% of 0.63 V) at the workload's power, 12.31 mV (1.955%) at 1.25 times
    VDD cell: worst 9.46 mV (1.501% of 0.63 V) at the workload's power, 11.82 mV (1.876%) at 1.25 times
    VSS macro: worst 10.21 mV (1.620% of 0.63 V) at the workload's power, 12.76 mV (2.026%) at 1.25 times
    VSS cell: worst 8.72 mV (1.384% of 0.63 V) at the workload's power, 10.90 mV (1.730%) at 1.25 times

.. list-table::
   :header-rows: 1

   * - Rail
     - ir-2 (clock-tree database, at 1.25 times)
     - ir-3 (routed database, at 1.25 times)
     - Limit
   * - VDD
     - 2.47%
     - 1.96%
     - 3%
   * - VSS
     - 2.50%
     - 2.03%
     - 3%

The worst drop sits at the macro row, as in ir-2, under the middle pair of macros and the replay
queue's SRAMs. The routed database has the same grid as ir-2's. Its netlist, placement and activity
window all differ from ir-2's, and the share of each in the lower figures was not separated.

.. image:: ir-3-VDD.png
   :width: 400

.. image:: ir-3-VSS.png
   :width: 400

Not done here: a map at the fast or typical corner, and dynamic drop.
