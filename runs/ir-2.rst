ir-2: a power grid that meets the static IR target
==================================================

The grid of ``flow/pdn.tcl`` was rebuilt on two databases of main at commit 802f92f, the placed
database ``3_place.odb`` and the clock-tree database ``4_cts.odb`` of the same run. In a copy of
each, the special wiring and the M9 pins of VDD and VSS were removed, the grid script was run with
``pdngen``, and every supply pin was checked to be on its net (``check_power_grid`` passes on both
nets). ``make ir-map`` then read each copy. The map works at the slow corner (0.63 V, 100 C) with
the layer resistances of ``flow/rc.tcl`` and feeds each rail only at the bump points. The limit
at the workload's own power is 2.4%, which is 15.12 mV.

The figures that decide are those with the peak workload's window on the clock-tree database.
The window was simulated on the placed netlist (``make build/power/peak.vcd``, bench pass, 338
operations per 100 cycles, 350 to 3,127 ns) and annotates 96.79% of the standard-cell pins of the
clock-tree database, whose clock and hold buffers it does not hold. With the old grid this run
(ir-2e) gives ir-map-1's figures again, 90.86 mW of which 39.85 mW in the macros, so the two
databases load the grid alike.

Where the drop is taken
-----------------------

The heat map of each layer in 2 um bins gives the drop at the nodes of that layer. Along the path
to the worst SRAM pins of the old grid, each part below is the step between the nodes of its
layers over the macro (ir-2e, mV at the workload's power).

.. list-table::
   :header-rows: 1

   * - Part of the path
     - VDD, ``u_issue.g_pipe[1]``
     - VSS, ``u_issue.g_slice[0].u_replay``
   * - M9 and M8 mesh, bump to the M8 straps over the macro
     - 18.2
     - 12.7
   * - via stacks from M8 to M5 with their M6 and M7 landings
     - 9.1
     - 9.2
   * - M5 straps along the macro
     - 5.2
     - 3.9
   * - M4 to M5 vias and the macro's M4 pins
     - 2.5
     - 2.5
   * - total
     - 34.9
     - 28.3

About half of the drop lies in the mesh. Each bump pad fed two 1.6 um M9 straps of its rail at one
point each, and the macro row, which draws 40 mW, lies along the bump row at y = 20 um. At the VDD
bump (100, 20) the M9 nodes 4 um from the feed points were already 9 to 14 mV down. The other half
lies between M8 and the macro pins. The row straps at 5.4 um crossed each 8.36 um macro once or
twice, one of them at ``u_issue.g_slice[0].u_replay`` only at the ends of the M4 pins (``PDN-0110``
in the floorplan log), so each macro drew about 8 mA a rail through three to six via stacks.

The worst cell pins of the old grid (``hold74811`` on VDD and the SRAM clock buffer
``clkbuf_sram_u_issue_g_pipe__2___u_queue_u_sram_u_macro_rclk`` on VSS) sit in the channels of the
macro row, 2.3 and 2.6 um beside a macro. The M9 node above the first was 18.1 mV down, so the
mesh also set most of their drop.

The change
----------

Two steps were made, each committed with its figures.

- The M8 and M9 straps are 2.0 um wide, the largest width the kit's rules allow, at a pitch of
  6 um per pair with the 1.0 um spacing that wide straps need (from 1.6 um at 8 um). Each 16 um pad
  now covers two or three straps of its rail, so the feed list holds 40 points a rail in place of
  30. ``signoff/isq.bumps.toml`` was written again by ``scripts/bump_sources.tcl`` from the
  rebuilt placed database, so that every point lies on an M9 strap of the new grid.
- Every macro gets M5 straps of its own in the macro grid, three pairs of 0.216 um at 2.7 um,
  joined to the M4 pins and to each M8 strap above. The row straps now end at the 2 um macro
  halo. The width is an odd multiple of the 24 nm M5 minimum width and the M7 landing stays under
  the 640 nm limit, as the kit's rules require. The stacks keep ``-cut_pitch 0.078 -max_rows 7``.

The rails, the row straps at 5.4 um, the layers of the plan and the via cut pitches above M6 are
unchanged.

Results
-------

Peak workload window on the clock-tree database, slow corner, drop at the workload's power:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD, SRAM pin
     - VDD, cell pin
     - VSS, SRAM pin
     - VSS, cell pin
   * - ir-map-1
     - old (whole-1's final database)
     - 34.90 mV (5.540%)
     - 24.27 mV (3.852%)
     - 28.28 mV (4.490%)
     - 17.55 mV (2.785%)
   * - ir-2e
     - old
     - 34.90 mV (5.540%)
     - 24.64 mV (3.910%)
     - 28.29 mV (4.491%)
     - 17.62 mV (2.797%)
   * - ir-2g
     - wide mesh
     - 19.85 mV (3.151%)
     - 12.52 mV (1.987%)
     - 20.50 mV (3.255%)
     - 12.54 mV (1.990%)
   * - ir-2f
     - wide mesh and macro straps (committed)
     - 9.89 mV (1.570%)
     - 12.45 mV (1.977%)
     - 10.26 mV (1.628%)
     - 12.58 mV (1.997%)

Both rails meet 2.4% at every pin. The least margin is 2.5 mV (17%) at the VSS pin of an SRAM
clock buffer, and 4.9 mV (32%) at the SRAM pins. At 1.25 times the power the worst pins read
2.471% on VDD and 2.497% on VSS against the specification's 3%::

    ir: power: 90.86 mW, of which 39.85 mW in the macros
    ir: VDD macro: worst 9.89 mV (1.570% of 0.63 V) at the workload's power, 12.37 mV (1.963%) at 1.25 times, at u_issue.g_pipe\[4\].u_queue.u_sram.u_macro (141.3950, 30.0960 um)
    ir: VDD cell: worst 12.45 mV (1.977% of 0.63 V) at the workload's power, 15.57 mV (2.471%) at 1.25 times, at clkbuf_sram_u_issue_g_pipe__3___u_queue_u_sram_u_macro_wclk (127.7640, 41.3100 um)
    ir: VSS macro: worst 10.26 mV (1.628% of 0.63 V) at the workload's power, 12.82 mV (2.035%) at 1.25 times, at u_issue.g_slice\[0\].u_replay.u_sram.u_macro (109.2750, 30.0960 um)
    ir: VSS cell: worst 12.58 mV (1.997% of 0.63 V) at the workload's power, 15.73 mV (2.497%) at 1.25 times, at clkbuf_sram_u_issue_g_pipe__2___u_queue_u_sram_u_macro_rclk (95.6880, 41.5800 um)

The sign-off's own check takes the power at the typical corner, and gives M8 and M9 10 ohm/um of
minimum-width wire where ``flow/rc.tcl`` gives 8.4 and 8.9 ohm/um. A copy of the map with the
typical-corner Liberty at 0.7 V and those two values, on the same database and window (ir-2h),
estimates that view. It counts 96.87 mW, of which 39.85 mW in the macros, and reads:

.. list-table::
   :header-rows: 1

   * - Run
     - VDD, SRAM pin
     - VDD, cell pin
     - VSS, SRAM pin
     - VSS, cell pin
   * - ir-2h (estimate of the sign-off's view)
     - 9.92 mV (1.416% of 0.7 V)
     - 13.09 mV (1.871%)
     - 10.29 mV (1.471%)
     - 13.58 mV (1.941%)

.. image:: ir-2-VDD.png
   :width: 400

.. image:: ir-2-VSS.png
   :width: 400

With the new grid the mesh still takes most of the drop at the SRAM pins (7.4 mV of 9.9 on VDD,
7.7 of 10.3 on VSS), and the stacks, M5 and the pins about 1 mV each. The worst cell pins are now
the SRAM clock buffers at the upper end of the channels, where the M8 strap above is about 5.8 mV
down and the rest is taken in the M1 and M2 rails on the way to the nearest row strap, which ends
at the macro halo.

.. image:: ir-2-grid-before.png
   :width: 400

.. image:: ir-2-grid-after.png
   :width: 400

M4 to M7 of the grid over ``u_issue.g_pipe[0]`` to ``u_issue.g_pipe[2]`` before and after, with M8
and M9 left out. The short marks on each M5 strap are the via stacks to M8.

Signal tracks
-------------

Tracks of the routing grid inside the core were counted as taken where a supply shape, widened by
the 72 nm spacing that the layer's table gives to wide shapes, covers them. A track is cut where
such a shape covers part of its length.

.. list-table::
   :header-rows: 1

   * - Layer (tracks in the core)
     - old grid
     - wide mesh
     - wide mesh and macro straps
   * - M5 (4,713), tracks taken over the core height
     - 420
     - 420
     - 259
   * - M5, tracks cut
     - 0
     - 0
     - 458
   * - M5, share of track length taken
     - 8.90%
     - 8.91%
     - 9.23%
   * - M6 (2,940), tracks cut by via stacks
     - 517
     - 685
     - 701
   * - M6, share of track length taken
     - 0.65%
     - 0.86%
     - 0.93%
   * - M7 (3,535), tracks cut by via stacks
     - 258
     - 258
     - 481
   * - M7, share of track length taken
     - 0.62%
     - 0.83%
     - 0.91%

The mesh adds a third more stacks, since M8 now has a strap of each rail every 6 um, and cuts 168
more M6 tracks. These cuts lie over the whole core, the scoreboard and calendars included, in
bands about 0.6 um high under each M8 strap. The macro straps take about 45 M5 tracks over each
macro in place of 10 to 20, and their stacks cut M6 and M7 over the macro row, while the row
straps give their M5 tracks back across the row. In all, the grid takes the equivalent of 15 more
M5 tracks over the core height, 8 more M6 tracks and 10 more M7 tracks.

Placed database
---------------

On the placed database the same two grids read 35.04 mV (5.561%) and 9.87 mV (1.567%) at the VDD
SRAM pins, and 28.14 mV (4.467%) and 10.11 mV (1.605%) on VSS (ir-2a and ir-2b), with a global
activity of 0.156, which gives the 51 mW of standard-cell power of ir-map-1. Their worst cell pins
are not usable. Before the clock tree the root gate ``u_clock.u_gate_main.u_icg`` drives the
whole gated clock net and reads 135 mV. With the peak workload's window (ir-2c and ir-2d) the
macros draw 1.87 mW in all, because their clock pins hang directly on that gate and get a
propagated activity of 3.5e7 transitions a second in place of the clock's 1.8e9. That database
therefore cannot give the workload's load on the SRAMs either.

Not measured
------------

- The sign-off's own IR check has not run on this grid. It reads the final routed database with
  extracted parasitics at the typical corner and the kit's resistances, and no routed database
  exists yet.
- The power came from parasitics estimated from placement, not from extraction.
- The kit's DRC deck, detailed routing and timing were not run on the new grid. M8 and M9 at
  exactly 2.0 um sit at the deck's width limit, and the new M5 and M7 widths were chosen against
  its rules. The router's checker (``drt::check_drc``) over the macro row (x 40 to 190 um, y 0 to
  60 um) of the global-route database of the same run, with the new grid, wrote an empty report
  in 13 minutes at a peak of 8.5 GB. It was not repeated on the old grid, so it is not shown that
  the check would have found a marker there. How detailed routing takes the extra stacks on M6 and
  M7 is not known.
- Both databases were placed and repaired with the old grid. The floorplan of the flow now builds
  the new one before placement, which was not run.
- ``make bumps`` was not run. The feed points were written by its script from the rebuilt placed
  database, which has the same core as ``2_floorplan.odb``.

Each map took 7 to 11 minutes at one or two threads, with a peak resident memory of 3.7 GB.
