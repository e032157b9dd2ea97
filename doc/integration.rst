Cataract-ISQ integration notes
==============================

Cataract-ISQ (top module ``isq``) is placed in the core as one hard block, built flat in ASAP7
at 900 MHz with eight fakeregfile_64x64 macros, scan, memory BIST and a JTAG TAP. These notes
give what the chip needs to place, connect, time and test it. Function, port protocols and
registers are defined in the Cataract-ISQ interface specification, and the design in the
Cataract-ISQ design specification.

The committed views, and every figure below that names no other run, come from route-21's final
database, the last finished layout, built from the current RTL (commit 817a007's stage inputs).
Setup misses at SS on it (Open items). The tables of the outline, the pins, the supply pins, the bump sites and the model arcs are written by
``scripts/integration_tables.py`` from the committed abstract (``views/isq.lef``), the committed
timing models (``views/isq_*.lib``) and the bump sites (``signoff/isq.bumps.toml``). ``make
views-check`` fails when they no longer match.

Views
-----

``make views`` writes the views into ``build/views`` from the final database
(``VIEWS_ODB``, by default the flow's ``6_final.odb``) and the SPEF beside it. The abstract and
the three timing models are also committed under ``views/`` by ``make views-update``, which also
writes this document's generated tables, and the sign-off proves that they equal freshly built
ones. Netlists, GDS, SPEF and the mode SDCs are handed over from the build.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Made by
   * - Layout
     - ``isq.gds``
     - the flow's merged GDS (``make finish``), copied
   * - Abstract
     - ``isq.lef``
     - OpenROAD's ``write_abstract_lef``, completed by ``scripts/views_lef.py``
   * - Timing models
     - ``isq_ss.lib``, ``isq_tt.lib``, ``isq_ff.lib``
     - OpenROAD's ``write_timing_model``, one session a corner (``scripts/views_model.tcl``)
   * - Netlist
     - ``netlist/isq.v``, ``netlist/isq_physical.v``
     - ``write_verilog``. The second keeps the fill, tap and decap cells and the supply pins.
   * - Parasitics
     - ``spef/isq_ss.spef``, ``isq_tt.spef``, ``isq_ff.spef``
     - the flow's extraction, copied for each corner
   * - Constraints
     - ``sdc/isq_func.sdc``, ``isq_shift.sdc``, ``isq_mbist.sdc``
     - each mode's SDC read on the final database with the clocks propagated, then
       ``write_sdc`` (``scripts/views_sdc.tcl``)

The kit has one set of extraction rules, so the three SPEF files are the same extraction and
the corners differ only in their cell libraries.

Outline and pins
----------------

The block is a rectangle with its origin at the lower-left corner of the die. Signal pins lie on
the north, south and west edges, 84 nm deep and 24 nm wide, at a 48 nm track pitch. The east
edge has no pins.

.. begin generated: outline

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Item
     - Value
     - Layer
   * - Outline
     - 236.184 x 197.479 um, origin at the lower-left corner
     -
   * - North edge
     - 262 pins
     - M5
   * - South edge
     - 390 pins
     - M5
   * - West edge
     - 146 pins
     - M4
   * - Total
     - 798 signal pins
     -

.. end generated: outline

.. begin generated: pins

.. list-table::
   :header-rows: 1
   :widths: 28 10 8 10 10 34

   * - Port
     - Dir
     - Pins
     - Edge
     - Layer
     - Pin centres (um)
   * - ``disp_uop[255:0]``
     - input
     - 256
     - north
     - M5
     - x 1.404 to 63.612
   * - ``disp_lane_valid[3:0]``
     - input
     - 4
     - north
     - M5
     - x 10.044 to 10.332
   * - ``disp_ready``
     - output
     - 1
     - north
     - M5
     - x 16.764
   * - ``disp_valid``
     - input
     - 1
     - north
     - M5
     - x 62.652
   * - ``issue_uop[383:0]``
     - output
     - 384
     - south
     - M5
     - x 51.132 to 163.932
   * - ``issue_valid[5:0]``
     - output
     - 6
     - south
     - M5
     - x 83.964 to 123.804
   * - ``cfg_rdata[31:0]``
     - output
     - 32
     - west
     - M4
     - y 49.404 to 87.228
   * - ``lsu_done_preg[15:0]``
     - input
     - 16
     - west
     - M4
     - y 49.788 to 53.532
   * - ``jtag_tdi``
     - input
     - 1
     - west
     - M4
     - y 50.460
   * - ``jtag_tdo``
     - output
     - 1
     - west
     - M4
     - y 50.556
   * - ``lsu_done_miss[1:0]``
     - input
     - 2
     - west
     - M4
     - y 50.748 to 51.708
   * - ``jtag_trst_n``
     - input
     - 1
     - west
     - M4
     - y 51.420
   * - ``lsu_done_discard[1:0]``
     - input
     - 2
     - west
     - M4
     - y 51.612 to 51.804
   * - ``jtag_tck``
     - input
     - 1
     - west
     - M4
     - y 51.996
   * - ``jtag_tms``
     - input
     - 1
     - west
     - M4
     - y 52.092
   * - ``lsu_done_valid[1:0]``
     - input
     - 2
     - west
     - M4
     - y 53.052 to 53.148
   * - ``scan_in[7:0]``
     - input
     - 8
     - west
     - M4
     - y 53.244 to 147.996
   * - ``scan_out[7:0]``
     - output
     - 8
     - west
     - M4
     - y 53.436 to 148.092
   * - ``test_mode``
     - input
     - 1
     - west
     - M4
     - y 57.084
   * - ``lsu_fill_valid``
     - input
     - 1
     - west
     - M4
     - y 57.564
   * - ``lsu_fill_preg[7:0]``
     - input
     - 8
     - west
     - M4
     - y 57.660 to 59.196
   * - ``lsu_fill_discard``
     - input
     - 1
     - west
     - M4
     - y 57.852
   * - ``cfg_ack``
     - output
     - 1
     - west
     - M4
     - y 79.836
   * - ``cfg_addr[3:0]``
     - input
     - 4
     - west
     - M4
     - y 80.892 to 84.348
   * - ``cfg_rst_n``
     - input
     - 1
     - west
     - M4
     - y 81.084
   * - ``cfg_req``
     - input
     - 1
     - west
     - M4
     - y 81.756
   * - ``cfg_write``
     - input
     - 1
     - west
     - M4
     - y 82.908
   * - ``rst_n``
     - input
     - 1
     - west
     - M4
     - y 84.828
   * - ``cfg_wdata[31:0]``
     - input
     - 32
     - west
     - M4
     - y 85.596 to 147.900
   * - ``lsu_fill_delay[5:0]``
     - input
     - 6
     - west
     - M4
     - y 86.748 to 89.724
   * - ``cfg_clk``
     - input
     - 1
     - west
     - M4
     - y 90.300
   * - ``clk``
     - input
     - 1
     - west
     - M4
     - y 97.788
   * - ``rob_flush_tag[8:0]``
     - input
     - 9
     - west
     - M4
     - y 102.300 to 104.796
   * - ``rob_flush_valid``
     - input
     - 1
     - west
     - M4
     - y 105.276
   * - ``scan_en``
     - input
     - 1
     - west
     - M4
     - y 146.364

.. end generated: pins

The abstract covers M1 to M8 with obstructions over the whole outline. On M4 and M5 the cover
stops at the inner end of the pins, so that each pin is reached from outside the block. M8 is
covered because the block's own grid straps run there. M9 carries only the supply pins. The
abstract has no antenna figures, so nets that cross the block's edge must be checked for
antennas in the chip's GDS.

``make views-check`` holds the committed abstract to the final database: outline, pin names,
directions, use, layers, edges and shapes, supply pins on M9, and the obstructions.

Port budgets
------------

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF, clock ports included.
The budgets below are the time that the outside takes, in ps, counted from the mean arrival of
the port's clock at the block's registers. The written SDCs give that reference as
``-reference_pin`` on the register nearest the mean at every corner. Every minimum is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16 14

   * - Ports
     - Clock
     - Input max
     - Output max
     - Shift mode
   * - ``disp_valid``, ``disp_lane_valid``, ``disp_uop``, ``disp_ready``
     - ``clk``
     - 445
     - 445
     - 4,000
   * - ``issue_valid``, ``issue_uop``
     - ``clk``
     -
     - 500
     - 4,000
   * - ``lsu_*``, ``rob_*``
     - ``clk``
     - 555
     -
     - 4,000
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out[6:0]``
     - ``clk``
     - 444.4
     - 444.4
     - 4,000
   * - ``scan_out[7]``
     - ``cfg_clk``
     -
     - 2,000
     - 4,000
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 2,000
     - 2,000
     - 4,000
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``jtag_tck``
     - 8,000
     - 8,000
     - 8,000

Scan and register-port budgets are 40% of their clock's period. The resets (``rst_n``,
``cfg_rst_n``, ``jtag_trst_n``) are bounded by ``set_max_delay`` of one ``clk`` period without
clock latency (1,111 ps, 10,000 ps in shift mode) and are not timed for hold. Every mode has 30 ps
of setup and 10 ps of hold uncertainty, and derates of 5% early and late on cells and nets, with
10% on the macros, whose Liberty view exists only at the typical corner. The constraints are
``constraints/isq_common.sdc`` with the mode settings of ``isq_func.sdc``, ``isq_shift.sdc`` and
``isq_mbist.sdc``.

Timing models
-------------

Each model is written in an OpenROAD session that loads only its corner's cell libraries and
the extracted parasitics. The constraints are the functional mode's as written after the tree,
with propagated clocks, less the driving cell on the three clock ports. A driving cell there
would add its delay to every arc of the model, and with several corners in one session the fast
model would take the slow corner's clock-to-output. Cells are LVT, RVT and SLVT from the kit's
NLDM libraries as the flow lists them for each corner. The macros have only a typical view,
which every model uses under the 10% derate, so arcs through a macro are estimates. The SDC's
derates and uncertainty were in force when the models were written.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - Corner
     - Model
     - Voltage
     - Temperature
     - Cell libraries
   * - SS
     - ``isq_ss.lib`` (``isq_ss``)
     - 0.63 V
     - 100 C
     - the flow's ``WC_NLDM_LIB_FILES``
   * - TT
     - ``isq_tt.lib`` (``isq_tt``)
     - 0.70 V
     - 25 C
     - ``TC_NLDM_LIB_FILES``
   * - FF
     - ``isq_ff.lib`` (``isq_ff``)
     - 0.77 V
     - 0 C
     - ``BC_NLDM_LIB_FILES``

The worst arcs of each interface in the models are given below in ps, with outputs read at the
10 fF port load (route-21's views).

.. begin generated: models

.. list-table::
   :header-rows: 1
   :widths: 22 14 28 12 12 12

   * - Ports
     - Related pin
     - Arc
     - SS
     - TT
     - FF
   * - ``cfg_clk``
     - ``cfg_clk``
     - clock insertion, latest
     - 58.9
     - 41.5
     - 32.4
   * - ``cfg_clk``
     - ``cfg_clk``
     - clock insertion, earliest
     - 47.8
     - 35.9
     - 29.1
   * - ``clk``
     - ``clk``
     - clock insertion, latest
     - 427.5
     - 318.6
     - 260.5
   * - ``clk``
     - ``clk``
     - clock insertion, earliest
     - 337.4
     - 261.9
     - 213.2
   * - ``jtag_tck``
     - ``jtag_tck``
     - clock insertion, latest
     - 146.8
     - 115.2
     - 97.0
   * - ``jtag_tck``
     - ``jtag_tck``
     - clock insertion, earliest
     - 120.0
     - 96.2
     - 81.8
   * - TAP
     - ``jtag_tck``
     - setup
     - 194.4
     - 118.2
     - 78.4
   * - TAP
     - ``jtag_tck``
     - hold
     - 17.5
     - 20.5
     - 22.0
   * - TAP
     - ``jtag_tck``
     - clock to output, falling edge
     - 283.6
     - 210.1
     - 168.1
   * - dispatch
     - ``clk``
     - setup
     - 81.4
     - 48.0
     - 45.0
   * - dispatch
     - ``clk``
     - hold
     - 249.5
     - 194.6
     - 165.6
   * - dispatch
     - ``clk``
     - clock to output
     - 637.7
     - 482.6
     - 390.3
   * - dispatch
     - ``rst_n``
     - through
     - 195.9
     - 140.9
     - 111.2
   * - flush
     - ``clk``
     - setup
     - 28.8
     - 33.0
     - 44.9
   * - flush
     - ``clk``
     - hold
     - 180.9
     - 136.4
     - 109.9
   * - issue
     - ``clk``
     - clock to output
     - 867.4
     - 630.3
     - 494.2
   * - load completion
     - ``clk``
     - setup
     - 23.0
     - 7.2
     - 0.3
   * - load completion
     - ``clk``
     - hold
     - 199.6
     - 153.1
     - 129.2
   * - register port
     - ``cfg_clk``
     - setup
     - 310.4
     - 203.8
     - 147.5
   * - register port
     - ``cfg_clk``
     - hold
     - -40.9
     - -21.4
     - -9.9
   * - register port
     - ``cfg_clk``
     - clock to output
     - 266.7
     - 185.3
     - 139.5
   * - resets
     - ``cfg_clk``
     - setup
     - 11.7
     - 1.7
     - -3.4
   * - resets
     - ``clk``
     - setup
     - -244.4
     - -190.9
     - -158.6
   * - resets
     - ``jtag_tck``
     - setup
     - -3.3
     - -10.3
     - -14.3
   * - scan
     - ``clk``
     - setup
     - -165.8
     - -119.4
     - -90.2
   * - scan
     - ``clk``
     - hold
     - 263.8
     - 206.0
     - 173.7
   * - scan
     - ``cfg_clk``
     - clock to output
     - 179.7
     - 126.9
     - 96.3
   * - scan
     - ``clk``
     - clock to output
     - 822.3
     - 588.5
     - 484.9

.. end generated: models

Clock insertion is the model's delay from the clock port to the registers. The port budgets
count from the block's mean register arrival, so the chip's registers that talk to the block
must be clocked with this insertion allowed for.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - Clock
     - Frequency
     - Shift mode
     - Holds
   * - ``clk``
     - 900 MHz (1,111 ps), functional and MBIST
     - 100 MHz
     - everything not named below
   * - ``cfg_clk``
     - 200 MHz (5,000 ps)
     - 100 MHz
     - the request side of the register port, and the end of scan chain 7
   * - ``jtag_tck``
     - 50 MHz (20,000 ps)
     - 50 MHz
     - the TAP

The three clocks are asynchronous to each other and may come from unrelated sources. Every
crossing between them goes through a two-flop synchronizer or is data held stable under a
synchronized qualifier, as the Cataract-ISQ design specification, Clocks and resets, lists. The
SDC bounds each crossing by ``set_max_delay`` of one ``clk`` period with
``-ignore_clock_latency`` and removes its hold check. It sets no clock groups, so the chip's
constraints must not declare the block's clocks exclusive or asynchronous in a way that drops
these bounds.

Behind ``clk`` two clock gates (ICGx2_ASAP7_75t_L) split the tree into a free-running branch and
a branch that stops when the block is idle. ``test_mode`` opens both, and ``scan_en`` drives
their test enable.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a
two-flop synchronizer in its domain. A reset of one domain alone acts as follows (from the
Cataract-ISQ interface specification, Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Leaves
   * - ``rst_n``
     - ``disp_ready`` at once, and ``issue_valid`` low. From the next ``clk`` edge all
       scheduling state, the LSU and flush input registers, the registers LATENCY (0x5311) and
       SLICE_ENABLE (2'b11), any deferred write, and the MBIST controller and status, with the
       TAP's copy of that status. ``cfg_ack`` is held low from the first ``cfg_clk`` edge until
       the reset has been released in both domains.
     - The TAP state, an open MBIST start handshake, the request side of the register port (an
       open request is served after the reset) and the SRAM contents.
   * - ``cfg_rst_n``
     - The captured request, the ``cfg_ack`` synchronizer, ``cfg_ack`` and ``cfg_rdata``. A
       deferred write not yet applied is dropped, and a request still high after the reset is
       served as a new one.
     - The registers, which live in the ``clk`` domain, dispatch, issue and the TAP.
   * - ``jtag_trst_n``
     - The TAP state (Test-Logic-Reset), the instruction register (IDCODE), an MBIST start not
       yet taken by the ``clk`` domain, the TAP's copy of the MBIST status, and ``jtag_tdo``
       (low). The start clears at once, and the rest at the next edge of ``jtag_tck``, which may
       be stopped while the reset is low.
       The TAP stays in Test-Logic-Reset until the second rising edge of ``jtag_tck`` after
       ``jtag_trst_n`` rises.
     - A start already taken, a test in progress, the MBIST status, and every ``clk`` and
       ``cfg_clk`` function.

``rst_n`` must be held low for at least eight ``clk`` cycles at power-up, and applied once
before use, because the free-running clock branch opens at the first core reset. The LSU and the
ROB are reset with the core.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, both pins on M9. The grid inside
runs on M8 (horizontal) and M9 (vertical) straps, 2.0 um wide at 6 um a pair, joined to the M5
row straps by via stacks. The chip must connect its bumps to the M9 straps.

.. begin generated: supplies

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Pin
     - Use
     - Layer
     - Shapes
   * - ``VDD``
     - power
     - M9
     - 38 straps, 2.000 um wide, x 7.052 to 229.052, y 2.151 to 195.219
   * - ``VSS``
     - ground
     - M9
     - 39 straps, 2.000 um wide, x 4.052 to 232.052, y 2.151 to 195.219

.. end generated: supplies

The block's grid is checked with the chip's bumps over it: a checkerboard of ``VDD`` and
``VSS`` at 40 um pitch, the first bump 20 um from the die's lower-left corner in x and y, and
each bump feeding the straps of its rail under its 16 um pad. The bump sites and source points
are generated by ``make bumps`` from the floorplan's M9 straps and fixed with the outline at
RTL freeze.

.. begin generated: bumps

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Rail
     - Row y (um)
     - Bump x (um), with the source points on the straps under it
   * - ``VDD``
     - 20
     - 20 (3), 100 (2), 180 (3)
   * - ``VDD``
     - 60
     - 60 (3), 140 (3), 220 (2)
   * - ``VDD``
     - 100
     - 20 (3), 100 (2), 180 (3)
   * - ``VDD``
     - 140
     - 60 (3), 140 (3), 220 (2)
   * - ``VDD``
     - 180
     - 20 (3), 100 (2), 180 (3)
   * - ``VDD``
     - total
     - 15 bumps, 40 source points on M9
   * - ``VSS``
     - 20
     - 60 (3), 140 (2), 220 (3)
   * - ``VSS``
     - 60
     - 20 (2), 100 (3), 180 (3)
   * - ``VSS``
     - 100
     - 60 (3), 140 (2), 220 (3)
   * - ``VSS``
     - 140
     - 20 (2), 100 (3), 180 (3)
   * - ``VSS``
     - 180
     - 60 (3), 140 (2), 220 (3)
   * - ``VSS``
     - total
     - 15 bumps, 40 source points on M9

.. end generated: bumps

The specification allows the block a static drop of 3% per rail at 1.25 times the peak
workload's power, which is 2.4% at that power itself. The chip's bumps, package and board come
on top of it, and the specification gives no chip-wide budget.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Measurement
     - ``VDD``
     - ``VSS``
     - Run
   * - Sign-off, typical corner, peak workload (103 mW)
     - 1.95% (81% of 2.4%)
     - 1.78% (74% of 2.4%)
     - layout-5 on route-21
   * - Sign-off, typical corner, peak workload (100.1 mW)
     - 1.46% (61% of 2.4%)
     - 1.48% (62% of 2.4%)
     - whole-2 on route-4
   * - IR map, slow corner, placement parasitics, 1.25 times the peak workload
     - 1.96% (65% of 3%)
     - 2.03% (68% of 3%)
     - ir-3 on route-4

Test
----

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Chains
     - 8, from ``scan_in[k]`` to ``scan_out[k]``, stitched by placement after global placement
   * - Length
     - 2,199 flip-flops in chains 0 and 1 and 2,200 in chains 2 to 7, 17,598 in all (route-21,
       ``make scan-shift`` on the final database)
   * - Inversion
     - The scan flip-flop SDFHx1 has only an inverted output, so each flip-flop inverts the
       shifted data: chains 0 and 1 (2,199 inversions) invert it, and chains 2 to 7 (2,200) do
       not (route-21)
   * - Controls
     - ``scan_en`` (shift, and the clock gates' test enable), ``test_mode`` (static, opens both
       clock gates)
   * - Clocks
     - Chains 0 to 6 on ``clk``. Chain 7 ends with the ``cfg_clk`` flip-flops behind the lockup
       latch ``scan_lockup_cfg``, and its output is timed against ``cfg_clk``.
   * - Shift frequency
     - 100 MHz on ``clk`` and ``cfg_clk`` (10 ns), in the shift mode's SDC
   * - Not scanned
     - The TAP flip-flops, the reset synchronizers and the free-running gate's enable register

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 4'b0101,
Test-Logic-Reset selects IDCODE, and five ``jtag_tck`` cycles with ``jtag_tms`` high reach
Test-Logic-Reset from any state. Data registers shift least significant bit first, and
``jtag_tdo`` changes on the falling edge of ``jtag_tck``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - IR
     - Instruction
     - DR bits
     - Data register
   * - 4'b0001
     - IDCODE
     - 32
     - Captures 32'h0C15_A001.
   * - 4'b1111
     - BYPASS
     - 1
     - Captures 0. Every unlisted code also selects BYPASS.
   * - 4'b1000
     - MBIST_START
     - 1
     - Update-DR with 1 requests an MBIST run.
   * - 4'b1001
     - MBIST_STATUS
     - 11
     - Captures [0] busy, [1] done, [2] fail, [10:3] fail map.

Memory BIST
~~~~~~~~~~~

One March C- controller in the ``clk`` domain tests all eight macros in parallel in 961 ``clk``
cycles. A start from the TAP waits for the block to drain, with ``disp_ready`` low, and
``disp_ready`` stays low while the test runs. The queue contents are not kept. Busy, done, fail
and the fail map are read through MBIST_STATUS or the STATUS register, and bit *k* of the fail
map is macro *k*: 0 to 5 for the execution queues of pipes 0 to 5, 6 and 7 for the replay queues
of slices 0 and 1. The status stays until the next start or a core reset. The MBIST mode's SDC
sets the same clocks, controls and budgets as the functional one, and the two written files are
equal (views-1).

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``cfg_clk``. A write to
LATENCY or SLICE_ENABLE is deferred until the block has drained, with ``disp_ready`` low, and
every other access is answered at once. Its ``cfg_ack`` rises at the third rising edge of
``cfg_clk`` after the fourth rising edge of ``clk`` that follows the ``cfg_clk`` edge that first
samples ``cfg_req`` high, and each of the two synchronizers may take one cycle more of its clock.
The handshake and the drain are given in the Cataract-ISQ interface specification, Register port.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0
     - LATENCY
     - rw
     - [3:0] ALU, [7:4] branch, [11:8] multiply, [15:12] load. Reset 0x5311.
   * - 0x1
     - SLICE_ENABLE
     - rw
     - [1:0] slice enables. Reset 2'b11.
   * - 0x2
     - STATUS
     - ro
     - [0] drained, [1] MBIST busy, [2] MBIST done, [3] MBIST fail, [15:8] MBIST fail map.
   * - 0x3
     - VERSION
     - ro
     - 32'h0001_0000.
   * - 0x4 to 0xF
     -
     -
     - Read 0, writes ignored.

Open items
----------

- Setup misses by 270.6 ps at SS on route-21's final database (887 endpoints, TNS -141.1 ns, the
  flow's finish report), so the models describe a block that does not meet its own timing. Hold
  keeps +20.3 ps at SS and +5.6 ps at FF there, and 20 pins are over the 320 ps slew limit at SS.
- The three SPEF files are one extraction, since the kit has one set of extraction rules.
- The models are written with the functional mode only. Shift and MBIST timing at the chip level
  must use the mode SDCs with the netlist and SPEF.
- The abstract carries no antenna figures.
- The specification gives no chip-wide IR budget, so the block's share of it is not known.
