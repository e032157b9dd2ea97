views-1: hand-off views from route-4's final database
=====================================================

``make views`` ran twice on route-4's final database, which is only partly routed (the router
stopped after its first pass), with the flow's SPEF and GDS beside it::

    make views VIEWS_ODB=<flow results>/6_final.odb
    make views-check views-check-fault VIEWS_ODB=<flow results>/6_final.odb
    signoff run signoff/isq.toml --only rebuilt --out build/signoff/rebuilt

The view scripts were those of commit 346a681. Each OpenROAD session ran at one thread, one step at a time, on a machine shared with other
runs. The first run's LEF and Liberty models were committed under ``views/``. The second run
rebuilt every view from an empty folder, and the sign-off's rebuilt check compared the two.

.. list-table::
   :header-rows: 1

   * - View
     - Step
     - First run
     - Second run
     - Peak memory
   * - Abstract
     - ``write_abstract_lef``, then ``scripts/views_lef.py``
     - 46.3 s
     - 40.1 s
     - 1.6 GB
   * - Constraints, func
     - mode SDC with all three corners loaded, ``write_sdc``
     - 314.4 s
     - 340.3 s
     - 6.5 GB
   * - Constraints, shift
     - the same
     - 318.2 s
     - 306.1 s
     - 6.0 GB
   * - Constraints, mbist
     - the same
     - 341.0 s
     - 324.1 s
     - 6.5 GB
   * - Model, SS
     - ``write_timing_model``, SS libraries alone
     - 115.9 s
     - 127.7 s
     - 2.8 GB
   * - Model, TT
     - TT libraries alone
     - 109.5 s
     - 124.2 s
     - 2.8 GB
   * - Model, FF
     - FF libraries alone
     - 112.2 s
     - 107.7 s
     - 2.8 GB
   * - Netlists
     - ``write_verilog``, with and without physical-only cells
     - 5.4 s
     - 6.6 s
     - 0.7 GB
   * - GDS and SPEF
     - copies of the flow's files
     - about 11 s
     - 
     - 
   * - All
     - ``make views``
     - 1,373 s
     - 1,386 s
     - 6.5 GB

Most of the time goes to the mode SDCs. Each loads the libraries and the 444 MB SPEF of all
three corners, so that ``at_mean_arrival`` picks a reference register that is right at every
corner. The second run's steps shared the machine with the clock-driver trial below.

Abstract
--------

OpenROAD's ``write_abstract_lef`` gave the outline, every signal pin and both supply pins on M9
with the right use, but it wrote the three clock ports as ``USE SIGNAL``, its obstructions
covered the six threshold-voltage implant layers as well as the metals (209,727 rectangles,
8.7 MB), and M9 was covered over the supply pins. ``scripts/views_lef.py`` keeps the tool's
signal pins after comparing each with the database, sets ``USE CLOCK`` on ``clk``, ``cfg_clk``
and ``jtag_tck``, writes the supply pins from the database's M9 straps (the same 38 ``VDD`` and
39 ``VSS`` straps that the tool gave, which wrote one strap of each rail twice), and covers M1 to M8 with one rectangle each, cut back
84 nm on M4 and M5 from the edges with pins. The committed abstract is 129,470 bytes::

    views: use CLOCK set on cfg_clk clk jtag_tck
    views: 798 signal pins, supply pins VDD VSS, obstructions on M1 to M8

The LEF check holds it to the database, and its fault case (``clk`` moved to the east edge by
``tests/cases/lef_clk_east.sed``) fails on that pin as it must::

    lef: outline 236.184 x 197.479 um, 798 signal pins (262 north M5, 390 south M5, 146 west M4), supply VDD VSS
    lef: PASS outline
    lef: PASS names
    lef: PASS direction
    lef: PASS use
    lef: PASS layer
    lef: PASS edge
    lef: PASS shape
    lef: PASS obstruction
    lef: PASS

    lef: FAIL edge clk: ['east'] in the LEF, ['west'] in the database
    lef: FAIL shape clk: 1 shapes differ from the database's 1
    lef: FAIL

Run on the tool's own abstract, the check fails on the clock ports' use and on the M9
obstruction.

Timing models
-------------

The functional SDC as written after the tree sets a driving cell (BUFx4_ASAP7_75t_R) on every
input, the clock ports included, and ``write_timing_model`` counts that cell into every arc of
the clock. ``scripts/views_model_sdc.py`` removes it from the three clock ports. A trial at TT
with the same session and the SDC before that step shows the cost:

.. list-table::
   :header-rows: 1

   * - Arc (TT, worst of the interface)
     - Driving cell on ``clk``
     - Without it
   * - ``clk`` insertion, latest
     - 398.9
     - 378.5
   * - ``clk`` insertion, earliest
     - 320.6
     - 297.2
   * - issue, clock to output at 10 fF
     - 632.8
     - 611.7
   * - dispatch, setup
     - 23.0
     - 43.6
   * - dispatch, hold
     - 262.7
     - 241.6
   * - register port, clock to output
     - 192.4
     - 186.5
   * - TAP, clock to output (falling edge)
     - 146.8
     - 136.8

Every arc on ``clk`` moves by 20.6 to 21.2 ps, on ``cfg_clk`` by 5.3 to 5.8 ps and on
``jtag_tck`` by about 10 ps. Each corner's model comes from its own session, and the fast model's
clock to output is its own: 483.1 ps on the issue ports at FF against 835.4 ps at SS.

The MBIST mode's written SDC equals the functional one, because ``isq_mbist.sdc`` sets the same
clocks and controls as ``isq_func.sdc``.

Repeatability
-------------

The second run, from an empty ``build/views``, wrote byte-for-byte the same abstract, models,
mode SDCs, model SDC and netlists as the first, and the same GDS copy. Neither the abstract nor
the models name a date or a path, and each model's comment names its generator and corner. The
sign-off's rebuilt check compared the committed files with the second run's::

    PASS  rebuilt      4 of 4 items passed, 1 s
      views/isq.lef     equals build/views/isq.lef
      views/isq_ss.lib  0 entries differ from build/views/isq_ss.lib
      views/isq_tt.lib  0 entries differ from build/views/isq_tt.lib
      views/isq_ff.lib  0 entries differ from build/views/isq_ff.lib
    SIGNOFF PARTIAL isq (not signed off): 1 passed

OpenROAD and Yosys read each model back (``read_liberty``).

Not done here
-------------

- Nothing was built from a final, fully routed database, which does not exist yet. Every view
  and figure here must be made again from it, the committed abstract and models included.
- The three SPEF files are one extraction, since the kit has one set of extraction rules.
- ``make views-check`` and its fault case need the final database and do not run in CI.
- The GDS and SPEF copies were not timed one by one.
