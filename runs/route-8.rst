route-8: routed timing of d76, the ECO stage and the final database
====================================================================

route-7's database (placement d76, router gcells of 1.14 um, no violation after nine passes) was
read on its extracted parasitics, given to the ECO stage, and finished. Stage figures are from
``5_eco.rpt`` and ``6_finish_timing.rpt`` (flow constraints, scan enables free).

Routed timing against global route
----------------------------------

The same routed database read two ways in one probe session (``global_route
-start_incremental`` and ``estimate_parasitics -global_routing``, then the extracted SPEF):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS at SS (ps)
     - TNS (ns)
     - Failing endpoints
   * - global route's estimate
     - -55.4
     - -16.0
     - 569
   * - extracted (RCX)
     - -126.2
     - -53.2
     - 747

Hold after routing is +13.6 ps at SS and -2.9 ps at FF on one endpoint (``scan_in[4]`` into the
first flip-flop of its chain through a hold buffer and the input buffer); 104 pins are over the
slew limit at SS. The router's total wire length (1.61 m) is below global route's (1.98 m), so
the loss is not detours in length. On a sample of every tenth signal net (18,089 nets), the
extracted wire capacitance totals 1.03 times the estimate; nets of 3 to 10 fF carry 1.13 times
and of 10 to 30 fF 1.09 times, while nets under 1 fF carry 0.65 times. The worst extracted path
(``last_pipe[5]`` to ``last_prefix[69]`` in slice 1) goes through a BUFx6f with 39 loads and
45.2 fF and an OR3x2 at 17.2 fF (11.9 fF estimated on the same net). The same worst path timed both ways in
one probe (``report_checks -from ... -through`` each of its pins) reads -35.2 ps on global
route's estimate and -126.2 ps extracted: the 28 stages of data path take 90.5 ps more, spread
over nearly every stage (3 to 10 ps each, about 10% of each stage's delay), while the launching
clock arrives 9.8 ps earlier. Global route's estimate is therefore about 10% optimistic per
stage on this die, which over the loop's depth costs about 70 to 90 ps, against the 20 to 45 ps
gain that the floor of -60 ps assumed. The next step is to repair after the tree and after
global route on estimates scaled to the extraction (about 1.1 times the wire capacitance, with
the resistance to be compared), so that repair sees the routed delays.

The ECO with new cells and rerouting
------------------------------------

The first ECO (repair_design, repair_timing with sizing and buffering, hold repair, detailed
placement with the routed cells locked, wires of the changed nets destroyed, incremental global
route, detailed route) took setup from -126.2 to -81.7 ps at SS in 40 minutes of repair;
1,439 cells were added, resized or moved and 4,084 nets lost their wires, with 182,105 cells held
in place. The router then treated every net as unrouted: track assignment placed 853,407
vertical and 600,476 horizontal wires, as in a fresh route, and at half of its first pass it
counted 2,748,718 violations against the kept wires at 40.6 GB, where the kernel stopped it (two
probe sessions of about 9 GB ran beside it). An ECO that reroutes nets therefore costs a whole
detailed route on this build, about 2 h 17 min.

The ECO by threshold-voltage swaps
----------------------------------

``flow/eco.tcl`` now changes no footprint and no connection. Cells on failing setup paths and the
drivers of pins over the slew limit go to their SLVT twins within the plan's 27% share, and cells
on failing hold paths go one step slower where their setup slack keeps 40 ps; the wiring stays as
routed. Its report::

    before  slow  setup   -126.2     -53241.3 hold     13.6        0.0
    before  fast  setup    199.7          0.0 hold     -2.9       -2.9
    eco: setup round 1, 834 cells to SLVT over 1494 failing paths, SLVT 17.6%, worst setup -120.2 ps
    eco: setup round 2, 132 cells to SLVT, worst setup -119.1 ps
    eco: setup rounds 3 and 4, 100 and 106 cells, worst setup -119.1 ps
    eco: hold round 1, 1 cells one step slower over 1 paths under 5 ps
    eco: SLVT 32674 of 183359 cells (17.8%)
    after   slow  setup   -119.1     -41970.8 hold      4.4        0.0
    after   fast  setup    199.7          0.0 hold     -5.8       -5.8
    after   endpoints failing 594 setup, 1 hold, 102 slew pins

The swaps gain 7.1 ps of WNS, 11.3 ns of TNS and 153 endpoints; most cells of the failing paths
were SLVT already from the repairs at the earlier stages. They cost the fastest hold path 2.9 ps,
and the only hold miss of the flow's constraints is the scan input's path, which the hold round
could not slow further (its two buffers are already LVT or have no slower twin).

A first run of the script stopped with a segmentation fault in ``sta::Path::vertex``: it read the
hold paths' pins after a swap had invalidated them. The script now reads every path before the
first swap.

Reproduction from a clean clone
-------------------------------

``make route`` on a clean clone of main (commit 060b1d0) gave placement and tree databases
identical to d76's (SHA-1 of ``3_place.odb`` and ``4_cts.odb``) and the same global-route timing
report (-55.4 ps, TNS -15,961.6 ps, 569 endpoints, hold +26.1/+8.9 ps); its global-route
database differs in bytes only. Its detailed route was stopped by hand at 19 minutes to leave the
memory to the sign-off run. Stage times of that run: synthesis and floorplan 16 minutes,
placement 37, tree 25 (plus its clock-slew step), global route 52.

The ECO session's database
--------------------------

whole-3's routing check found Min Area and Corner Spacing markers that the router had not
reported. The router's checker (``drt::check_drc``) on one 20 x 20 um box (5 to 25 um east, 70 to
90 um north) reads 13 markers in ``5_route.odb`` and 40,420 in the ECO's ``6_1_fill.odb`` (10,000
each of Min Area, Rect Only and Short, the report's cap per kind, with shorts to VSS on M2). The
same 40,420 appear in a session that only reads ``5_route.odb`` and runs ``extract_parasitics``:
the extraction changes what the checker reads of the wiring, and the ECO had written its
database after it. The ECO now writes only its list of swaps (``5_eco_swaps.txt``), and
``flow/eco_apply.tcl`` applies them to ``5_route.odb`` in a session of its own; on that database
the box reads 13 markers again. For route-8's database the list was taken from the first ECO
database's masters (1,173 cells), which is what the new script writes; the ECO script itself has
not been run again in its new form. The finish report is unchanged (-119.1 ps, 594 endpoints,
hold -5.8 ps at FF, 102 slew pins), and the rebuilt views equal the committed ones.
