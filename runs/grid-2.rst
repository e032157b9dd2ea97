grid-2: IR maps of the core M5 pitch
====================================

grid-1 doubled the pitch of the core M5 straps from 5.4 to 10.8 um and removed the congested
columns of global route, but its IR drop was not measured. This run took the tree database of
grid-1 (``4_cts.odb``), stripped its grid with ``pdngen -ripup``, built it again with other M5
pitches and read ``make ir-map`` on each, with the peak workload's window simulated once on that
netlist, so that only the grid changes between the columns. The cells and the activity are the same
in every column. Each map is at the slow corner with placement parasitics, two threads each.

.. list-table::
   :header-rows: 1

   * - Worst drop at 1.25 times the power (%)
     - 5.4 um
     - 7.2 um
     - 8.1 um
     - 10.8 um
     - 10.8 um, macro clock buffers on a strap
   * - VDD, macro pin
     - 1.95
     - 1.96
     - 1.96
     - 1.95
     - 1.95
   * - VDD, cell pin
     - 1.80
     - 2.49
     - 2.54
     - 2.54
     - 2.35
   * - VSS, macro pin
     - 2.02
     - 2.04
     - 2.03
     - 2.03
     - 2.03
   * - VSS, cell pin
     - 1.71
     - 2.94
     - 3.14
     - 3.16
     - 2.11

At every pitch above 5.4 um the worst cell is one of the sixteen leaf buffers that clock the
macros (``clkbuf_sram_*``). The tree stage places each one beside its macro's clock pin, in the 2 um
halo where the core straps end, so its rail is fed from the one strap in the 12 um channel, up to
8 um away. These are BUFx12 cells that switch every cycle::

    VSS cell: worst 15.90 mV (2.524% of 0.63 V) at the workload's power, 19.88 mV (3.155%)
      at 1.25 times, at clkbuf_sram_u_issue_g_slice__0___u_replay_u_sram_u_macro_rclk (105.4620, 41.5800 um)

With the sixteen buffers moved onto the nearest core strap outside the halos and legalized (1.3 to
5.6 um each), the same grid reads 2.35% and 2.11%. The worst VDD cell is then a tree buffer in a
channel (``clkbuf_7_69__f_clk_main``), and the macros' own pins read 2.03%, as at every pitch.

.. image:: grid-2-VDD.png

.. image:: grid-2-VSS.png

The core straps stay at 10.8 um, and the tree stage now places the macro clock buffers on a core
strap (``flow/cts_repair.tcl``). The pictures are the last column. The map of the final database
decides, since the tree's own buffers in the channels move from run to run. Not measured here:
the sign-off's IR figure on this grid, and pitches between 5.4 and 7.2 um.
