Runs
====

Each run that decided something has a record beside this table. Figures come from the tool's own
reports, quoted in the record. Setup figures are at the SS corner unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
     - Record
   * - synth-1
     - synthesis (flat, NUM_PREGS 128)
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 194,931
     - 22,633
     - ``synth-1.rst``
   * - synth-2
     - synthesis (hierarchical, NUM_PREGS 128)
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 193,976
     - about 25,000
     - ``synth-1.rst``
   * - func-1
     - sign-off lock, design, bench on RTL (NUM_PREGS 128)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``func-1.rst``
   * - func-2
     - sign-off lock, design, bench on RTL (NUM_PREGS 96)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``func-1.rst``
   * - func-3
     - sign-off lock, design, bench on RTL (NUM_PREGS 96), every run passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``func-1.rst``
   * - mutants-1
     - sign-off mutants on RTL (NUM_PREGS 96): 22 of 30 and 14 of 20 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-1.rst``
   * - place-1
     - detailed placement after bounded repair (NUM_PREGS 128)
     - -796
     - -7,598
     - not timed
     - 0.195 (placer density overflow)
     - n/a
     - 222,224
     - 26,683
     - ``place-1.rst``
   * - synth-3
     - synthesis (flat, NUM_PREGS 96)
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 177,148
     - 21,158
     - ``place-2.rst``
   * - place-2
     - detailed placement after bounded repair (NUM_PREGS 96)
     - -536
     - -4,438
     - not timed
     - n/a
     - n/a
     - 204,134
     - 25,031
     - ``place-2.rst``
   * - area-1
     - unit synthesis per module (area mode), before and after the restructuring
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 140,363 to 118,939
     - n/a
     - ``area-1.rst``
   * - func-4
     - sign-off lock, design, bench, mutants on the restructured RTL: bench passes, mutants 20 of 30
       and 11 of 20 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-2.rst``
   * - func-5
     - stopped: the design group failed on a bench case that reached inside the design
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-2.rst``
   * - func-6
     - sign-off lock, design, bench, mutants with the new peak workload and directed cases: bench
       passes (338 per 100 cycles), mutants 20 of 30 and 11 of 20 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-2.rst``
   * - synth-4
     - synthesis (flat, NUM_PREGS 96, restructured RTL)
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 147,085
     - 20,333
     - ``place-3.rst``
   * - place-3
     - detailed placement after bounded repair (NUM_PREGS 96, restructured RTL)
     - -417
     - -2,474
     - not timed
     - n/a
     - n/a
     - 174,144
     - 22,294
     - ``place-3.rst``
   * - place-3b
     - detailed placement of synth-4 without timing-driven global placement (experiment)
     - -917
     - -9,568
     - not timed
     - n/a
     - n/a
     - 146,548
     - 21,023
     - ``place-3.rst``
   * - func-7
     - sign-off lock, design, bench, mutants with cases aimed at the func-6 survivors: bench passes,
       mutants 21 of 30 and 13 of 20 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-2.rst``
   * - cov-1
     - sign-off coverage on RTL (a1f9425)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``cov-1.rst``
   * - cross-1
     - sign-off crossings on the place-3 netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``cross-1.rst``
   * - place-4
     - detailed placement (c27b244)
     - -380
     - -2,353
     - not timed
     - not routed
     - not routed
     - 174,919
     - 22,589
     - ``place-4.rst``
   * - lanes-1
     - trial RTL, bench only (not kept)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``lanes-1.rst``
   * - cts-1
     - global route (place-3 database)
     - -528
     - -3,347
     - -7.8 (FF)
     - 0
     - not routed
     - 179,000 (with hold buffers)
     - not measured
     - ``cts-1.rst``
   * - func-8
     - sign-off lock, design, bench, mutants on RTL c27b244
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-3.rst``
   * - func-9
     - the same with the cases of mutants-3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-3.rst``
   * - place-5
     - detailed placement (f8c49ab)
     - -302
     - -2,035
     - not timed
     - not routed
     - not routed
     - 174,670
     - 22,649
     - ``place-5.rst``
   * - power-1
     - idle and peak power on the place-3 netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 174,144
     - n/a
     - ``power-1.rst``
   * - func-10
     - sign-off lock, design, bench, coverage, mutants on RTL c835b44 (all pass)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-3.rst``
   * - place-6
     - detailed placement (c835b44)
     - -260
     - -1,725
     - not timed
     - not routed
     - not routed
     - 168,784
     - 22,283
     - ``place-6.rst``
   * - func-11
     - sign-off lock, design, bench, coverage, mutants on RTL 8ae80bf (all pass)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-4.rst``
   * - place-7
     - detailed placement (8ae80bf, density 0.60)
     - -205
     - -146
     - not timed
     - not routed
     - not routed
     - 173,804
     - 22,285
     - ``place-7.rst``
   * - place-8
     - detailed placement (8ae80bf, density 0.68)
     - -141
     - -108
     - not timed
     - not routed
     - not routed
     - 174,550
     - 22,421
     - ``place-7.rst``
   * - func-12
     - sign-off lock, design, bench, coverage, mutants on 61df0db (all pass)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-4.rst``
   * - power-2
     - idle and peak power on the place-7 netlist (idle share 14.1%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 173,804
     - n/a
     - ``power-2.rst``
   * - cts-2
     - clock tree and global route on place-8
     - -196.5 after the tree (functional); -396.7 after global route (flow constraints)
     - -184.8; -512.6
     - -31.5 at FF after the tree; -73.6 at FF after global route
     - 0
     - not routed
     - 189,931 after the tree (SLVT 18.4%)
     - n/a
     - ``cts-2.rst``
   * - loop-1
     - D3 loop on the booking block alone (unit synthesis, ideal clock, no wires)
     - +75.1 (from -27.8 on eb47571)
     - not timed
     - not timed
     - n/a
     - n/a
     - 100,640 in the booking block
     - n/a
     - ``loop-1.rst``
   * - sb-1
     - D6 results into the scoreboard a cycle later (unit synthesis, ideal clock, no wires)
     - +135.4 on ``spec`` (from -7.0 on eb47571)
     - not timed
     - not timed
     - n/a
     - n/a
     - 54,440 in the timed region
     - n/a
     - ``sb-1.rst``
   * - gs-1
     - sign-off gatesim on the synthesized netlist of eb47571: every run fails (finding G1);
       gs-3 on 8c76c4e: every run passes on the synthesized netlist, no final netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``gs-1.rst``
   * - place-9
     - detailed placement (c51bb2b, RTL of place-8, SLVT rounds on flip-flops and after repair)
     - -109.9
     - -48.4
     - not timed
     - not routed
     - not routed
     - 174,535
     - not read
     - ``place-9.rst``
   * - func-13
     - sign-off lock, design, bench, coverage, mutants on 8c76c4e (all pass; survivors 9, 27, 28, 109 open)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-5.rst``
   * - cts-3
     - clock tree and global route on place-9, hold repaired after global route
     - -234.7 after global route (functional)
     - -188.7
     - +8.2 at FF, +23.5 at SS (functional)
     - 0
     - not routed
     - 183,850 after global route
     - n/a
     - ``cts-3.rst``
   * - route-1
     - detailed routing on cts-3, stopped at 20% of the first pass (28.9 GB, jemalloc)
     - n/a
     - n/a
     - n/a
     - 0
     - 0 at 20% of the first pass
     - 183,850
     - n/a
     - ``route-1.rst``
   * - place-10
     - detailed placement (6bf7cad, RTL of loop-1, sb-1 and gs-1)
     - -157.1
     - -38.9
     - not timed
     - not routed
     - not routed
     - 190,124
     - not read
     - ``place-10.rst``
   * - func-14
     - sign-off lock, design, coverage, mutants on 3fd1db1 (all pass; bench passed on the same RTL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-5.rst``
   * - func-15
     - sign-off lock, design, bench, mutants on 7de7041 (the RTL of func-13) with new review cases (all pass, 109 caught); bench again with a third case, which catches 27 and 28 on the mutated netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-6.rst``
   * - func-16
     - sign-off lock, design, bench on the merge of the review cases with 3fd1db1 (all pass, 7 cycles, 338 per 100 cycles)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-6.rst``
   * - route-2
     - detailed routing on cts-3 with a swap file, first pass done in 75 minutes (47.6 GB peak), second pass cut off
     - n/a
     - n/a
     - n/a
     - 0
     - 113,880 after the first pass
     - 183,850
     - n/a
     - ``route-1.rst``
   * - ir-map-dev
     - static IR-drop map on the global-route database with a development activity of 0.1 (worst 5.32% on VDD and 4.41% on VSS at that power)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``ir-map-dev.rst``
   * - place-11
     - detailed placement (85fec18, write-bus test reverted)
     - -163.8
     - -34.5
     - not timed
     - not routed
     - not routed
     - 174,471
     - not read
     - ``place-11.rst``
   * - cts-4
     - clock tree and global route on place-11 (85fec18); functional mode after global route
     - -266.6
     - -107.6
     - +22.5 SS, +10.0 FF
     - 0
     - not routed
     - n/a
     - not read
     - ``cts-4.rst``
   * - route-3
     - detailed routing on cts-3, two passes of three (stopped in the third)
     - n/a
     - n/a
     - n/a
     - 0
     - 32,509 after the second pass
     - 183,850
     - n/a
     - ``route-3.rst``
   * - whole-1
     - first whole sign-off run, final database of cts-4 without signal wires (SIGNOFF FAIL, 14 checks pass, everything behind extraction not measured)
     - not measured
     - not measured
     - not measured
     - not routed
     - drc 0 (wires absent), 181,491 nets open
     - 182,062
     - 23,324
     - ``whole-1.rst``
   * - loop-2
     - D3 loop with the write rows registered already moved (b892239; unit synthesis with the flow's script, ideal clock, no wires); whole block 150,050 logic cells, over the size bar, so kept off main
     - +107.7 on the loop (from +73.8 on main); -420.6 with gain-4 buffer trees (from -552.8)
     - not timed
     - not timed
     - n/a
     - n/a
     - 129,429 in the booking block
     - n/a
     - ``loop-2.rst``
   * - loop-3
     - D3 loop with the write buses registered per pipe and the rows moved ahead of the group carries (3e0bb2c; unit synthesis with the flow's script, ideal clock, no wires); whole block 144,510 logic cells (size-4)
     - +133.3 on the loop (from +107.7 on b892239); -397.4 with gain-4 buffer trees (from -420.6), -420.6 on the whole unit (from -438.6)
     - not timed
     - not timed
     - n/a
     - n/a
     - 124,571 in the booking block
     - n/a
     - ``loop-3.rst``
   * - ir-map-1
     - static IR map on whole-1's final database at the peak workload (VDD 5.54% and VSS 4.49% at the SRAM pins, 6.93% and 5.61% at 1.25 times)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 182,062
     - n/a
     - ``ir-map-1.rst``
   * - place-12
     - clean rebuild of place-11 on a new machine (4ab6289), synthesis through detailed placement; repeats place-11 exactly
     - -163.8
     - -34.5
     - not timed
     - n/a
     - n/a
     - 153,889 after synthesis
     - not read
     - ``cts-5.rst``
   * - cts-5
     - clock tree (repeats cts-4) and global route with 45% of M2 and 30% of M3 kept free; functional mode after global route
     - -282.5
     - -120.5
     - +25.9 SS, +7.1 FF
     - 0
     - not routed
     - not read
     - not read
     - ``cts-5.rst``
   * - ir-2
     - static IR map at the peak workload on main's clock-tree database (802f92f) with the grid rebuilt: old grid as ir-map-1 (ir-2e), wide M8 and M9 (ir-2g), and with macro straps (ir-2f, committed), which reads 1.98% on VDD and 2.00% on VSS at the worst cell pins and 1.57% and 1.63% at the SRAM pins
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``ir-2.rst``
   * - rq-1
     - unit timing of the replay queue, scoreboard, dispatch unit and result-due pipeline (flow's synthesis, ideal clock, no wires, stated port budgets), and a reading of main's placement with the RTL of b8e7347; bench passes at 7 cycles and 340 per 100 cycles
     - replay entries -178.7 to +407.3, scoreboard state -29.9 to +270.4, booked words +102.1 to +276.6 with gain-4 buffer trees; dispatch ``replay`` -224.7 open
     - not timed
     - not timed
     - n/a
     - n/a
     - 17,359 per replay queue, 34,532 in the dispatch unit
     - n/a
     - ``rq-1.rst``
   * - place-13
     - loop-3 and rq-1 merged (e59d5ed), synthesis through detailed placement with the ir-2 grid; functional mode, ideal clocks
     - -48.0
     - -8.8
     - +2.7 SS, -1.3 FF (ideal clocks)
     - n/a
     - n/a
     - 163,783 after synthesis, 180,291 placed
     - 22,586
     - ``place-13.rst``
   * - cts-6
     - clock tree and global route on place-13 (e59d5ed); functional mode after the tree (placement parasitics) and after global route
     - -379.9 (-100.2 after the tree)
     - -200.8
     - +19.8 SS, +7.0 FF
     - 0
     - not routed
     - not read
     - not read
     - ``cts-6.rst``
   * - route-4
     - detailed route (the router's first pass, twelve threads) and finish on cts-6's global route (cb2a62c); flow constraints with the scan enables free
     - -477.2
     - -320.7
     - +17.2 SS, -0.4 FF
     - 0
     - 49,426 router markers
     - 187,171
     - not read
     - ``route-4.rst``
   * - bench-14
     - sign-off lock, design, bench on f2f1ae4 with cases for mutants 28 and 95 of cm-2 on 37c8857 (all pass, 7 cycles, 340 per 100 cycles)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-7.rst``
   * - cm-3
     - sign-off coverage and mutants on 43a70b0 (all pass; lines 99.8%, branches 96.6%, mutants 28 of 30 and 20 of 20, survivors 9 and 19)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-7.rst``
   * - rq-2
     - unit timing of the dispatch unit and the booking block with the lanes selected after the register (flow's synthesis, ideal clock, no wires, stated port budgets), size check after ``make synth`` (size-5), coverage and mutants (cm-2, 28 of 30 and 19 of 20); bench passes at 7 cycles and 340 per 100 cycles
     - dispatch outputs -278.3 to -206.0, lane registers -146.9 to -67.0 with gain-4 buffer trees; dispatch ``replay`` -246.3 open
     - not timed
     - not timed
     - n/a
     - n/a
     - 149,278 logic cells (size-5), 32,940 in the dispatch unit
     - n/a
     - ``rq-2.rst``
   * - place-14
     - rq-2's RTL (not merged) placed with the fixed outline of the freeze; functional mode, ideal clocks
     - -76.3
     - -20.8
     - +1.0 SS, -5.6 FF (ideal clocks)
     - n/a
     - n/a
     - 163,812 after synthesis, 181,100 placed
     - not read
     - ``rq-2.rst``
   * - ir-3
     - static IR map of route-4's final database at the peak workload, slow corner, placement parasitics; the hand-off pictures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``ir-3.rst``
   * - whole-2
     - whole sign-off run on route-4's final database (e00f6d2), recorded in ``signoff.csv``; SIGNOFF FAIL, open classes routing, DRC, LVS, slack, slew and throughput
     - -477.2
     - not read
     - -0.4 FF
     - 0
     - 71,409 rule violations, 9,701 shorts
     - 166,940 after synthesis
     - 24,139
     - ``whole-2.rst``
   * - grid-1
     - trial, core M5 straps at 10.8 um instead of 5.4 um, frozen RTL, floorplan to global route; functional mode after global route (not merged)
     - -285.1 (-84.8 after placement)
     - -139.2
     - +23.9 SS, +8.9 FF
     - 0
     - not routed
     - not read
     - not read
     - ``grid-1.rst``
   * - views-1
     - hand-off views (abstract, Liberty at SS, TT and FF, netlists, SPEF, mode SDCs) from route-4's final database, built twice; LEF check and its fault case, the sign-off's rebuilt check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``views-1.rst``
   * - mbist-1
     - ``make mbist-faults`` and ``make mbist-faults-mutant`` on eab43eb: five MBIST fault cases flag exactly their macros on the RTL, the bench's case fails without its faults, and the coupling cases fail on mutant 9's row order (all as required)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-8.rst``
   * - func-17
     - sign-off design, bench, coverage and mutants on eab43eb (all pass; 12 bench runs, 7 cycles, 340 per 100 cycles; lines 99.8%, branches 96.6%, mutants 29 of 30 and 20 of 20, survivor 19)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-8.rst``
   * - gs-4
     - ``make mbist-faults-gates`` on route-4's final netlist and its synthesized netlist: five MBIST fault cases pass on both (225 s and 201 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-8.rst``
   * - cts-7
     - clock tree on place-13 with the scan chains reordered by clock leaf before hold repair (590c48e); 410 hold buffers against cts-6's 3,095; functional mode after the tree (placement parasitics)
     - -100.2
     - -39.0
     - +25.9 SS, +6.2 FF
     - n/a
     - not routed
     - not read
     - not read
     - ``cts-7.rst``
   * - grid-2
     - IR maps of grid-1's tree database with the core M5 straps at 5.4, 7.2, 8.1 and 10.8 um, and at 10.8 um with the macro clock buffers on a strap (2.35% and 2.11% at 1.25 times the power)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``grid-2.rst``
   * - cts-8
     - tree trials on grid-1's placement (stock, clusters of 30 within 60 um, with BUFx16f and BUFx24), each branch's arrival at every register, no repair
     - -127.8 (stock), -161.6, -167.0
     - -56.4, -76.0, -78.9
     - -43.5, -69.3, -70.3 before repair
     - n/a
     - not routed
     - not read
     - not read
     - ``cts-8.rst``
   * - units-1
     - picture of the registers by unit on grid-1's placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``units-1.rst``
   * - close-3
     - closure flow on grid-1's placement: setup repair after the tree, scan reorder, 543 hold buffers; global route with stock settings stopped in its hold repair (EST-0104); IR map of the tree database
     - -98.4 after the tree (functional), -129.1 after global route and repair (flow constraints)
     - -40.9 after the tree
     - +26.6 SS, +9.4 FF after the tree
     - 0
     - not routed
     - about 185,000
     - not read
     - ``close-3.rst``
   * - close-4
     - close-3's tree with global route routing the worst tenth of nets first and weighing layer resistance; stopped in its hold repair (EST-0104)
     - -112.9 at the start of the repair, -115.2 after it and the SLVT rounds (flow constraints)
     - -64.6
     - not read
     - 0
     - not routed
     - 185,083
     - not read
     - ``close-3.rst``
   * - close-5
     - close-4 with the threshold-voltage rounds last after global route; complete, ``make route`` refuses at the setup floor
     - -114.6 (flow constraints, after global route and repair)
     - -40.4
     - +23.8 SS, +8.0 FF
     - 0
     - not routed
     - 185,115
     - not read
     - ``close-3.rst``
   * - book-main
     - unit timing of the booking block on main's RTL (dcd082c; flow's synthesis, ideal clock, no wires), the reference of lanes-2 and lanes-3
     - +136.5 on the loop; -445.0 with gain-4 buffer trees
     - not timed
     - not timed
     - n/a
     - n/a
     - 125,238 in the booking block
     - n/a
     - ``lanes-2.rst``
   * - lanes-2
     - trial RTL (2229e39, not kept): bookable operations from the whole booking buffer, lane B's booking counted in the room; bench 354 per 100 cycles at 7 cycles, review run fails (run lanes-2-bench); unit timing book-lanes-2
     - -49.6 on the loop; -715.8 on the loop and -836.1 at ``disp_ready_q`` with gain-4 buffer trees
     - not timed
     - not timed
     - n/a
     - n/a
     - 135,064 in the booking block
     - n/a
     - ``lanes-2.rst``
   * - lanes-3
     - trial RTL (ffcd275, not kept): late operations arrive behind an independent partner in their slice; bench 340 per 100 cycles at 7 cycles, MBIST run fails on the model's quiet test (run lanes-3-bench); unit timing book-lanes-3
     - +160.6 on the loop; -393.7 on the loop and -415.6 at ``last_bus`` with gain-4 buffer trees
     - not timed
     - not timed
     - n/a
     - n/a
     - 124,238 in the booking block
     - n/a
     - ``lanes-3.rst``
   * - place-15
     - seven placements of the frozen netlist on grid-1's floorplan: density 0.68 or 0.76, routability mode on or off, net weight maximum 1.9, 8 or 10.5
     - -84.8 (grid-1) to -16.4 (``nd76``: 0.76, routability off) after detailed placement
     - -29.9 to -0.2
     - not timed
     - n/a
     - not routed
     - about 178,000 to 181,000
     - 25,416 to 27,691 in global placement
     - ``place-15.rst``
   * - close-6
     - tree and global route with repair on ``nort``, ``d76`` and ``nd76``; no cloning after the tree, no cloning or pin swaps after global route
     - -58.7, -55.4, -129.2 after global route and repair (-62.8, -70.2, -40.1 after the tree)
     - -15.5, -16.0, -28.9
     - +18.5, +26.1, +22.2 SS; +6.0, +8.9, +8.3 FF
     - 0
     - not routed
     - about 183,000
     - not read
     - ``close-6.rst``
   * - route-5
     - detailed routing of d76 at eight threads, three attempts; each stopped by the kernel at 70% of the router's first pass (48.9 GB), with the same memory as route-4 at twelve threads
     - -55.4 at global route (close-6)
     - not read
     - not read
     - 0 at global route
     - 34,661 violations at 60% of the first pass
     - about 183,000
     - not read
     - ``route-5.rst``
   * - route-6
     - d76's tree with global route on M2 to M6 (trial, not merged) and the router as a memory test, stopped at 50% of its first pass with route-5's memory
     - -201.9 after global route and repair (one net rerouted long after the hold buffers)
     - -90.9
     - +24.8 SS, +6.5 FF
     - 0
     - not routed
     - about 183,000
     - not read
     - ``route-6.rst``
   * - route-7
     - detailed routing of d76 with 1.14 um router gcells at eight threads; 0 violations after nine passes, peak 33.2 GB
     - -55.4 at global route (close-6); routed timing not read
     - not read
     - not read
     - 0 at global route
     - 0 router violations; sign-off DRC not run
     - about 183,000
     - not read
     - ``route-7.rst``
   * - route-8
     - route-7's database read on extracted parasitics, the ECO stage (first with new cells and rerouting, stopped by the kernel in its router; then by threshold-voltage swaps only) and the finish
     - -126.2 routed (-55.4 estimated by global route on the same database); -119.1 after the ECO's swaps
     - -53.2 routed, -42.0 after the ECO
     - +4.4 SS, -5.8 FF on the scan input path (flow constraints)
     - 0 at global route
     - 0 router violations
     - 183,359
     - see whole-3
     - ``route-8.rst``
   * - whole-3
     - whole sign-off run on route-8's final database (commit 4732f25): SIGNOFF FAIL on LVS (16 database shapes missing from the GDS, a stale pending row), with DRC, electrical, slack and the throughput goal open
     - -119.1 at SS (594 endpoints)
     - -42.0
     - -2.4 FF (scan input path)
     - n/a
     - 6 rules of the deck in 96 of 480 windows (V1 enclosure 41,549 markers)
     - 183,359
     - see route-8
     - ``whole-3.rst``
   * - layout-4
     - ``signoff run --only routing,drc,lvs`` on route-8's final database with the ECO's swaps applied in a session of their own (commit e5b803f): routing, DRC and LVS pass beyond their stale pending rows, which are removed
     - not timed (same database timing as whole-3)
     - n/a
     - n/a
     - n/a
     - nothing beyond the rules stock blocks break, in 96 of 480 windows
     - 183,359
     - see route-8
     - ``whole-3.rst``
   * - func-18
     - sign-off lock, design, bench, coverage and mutants on 0799fc6, the four mended defects with lanes that wait (all pass; 12 bench runs, 7 cycles, 336 per 100 cycles; lines 99.8%, branches 96.6%, mutants 29 of 30 and 20 of 20, survivor 19)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route-9.rst``
   * - func-19
     - sign-off lock, design, bench, coverage and mutants on 17d52f0, the replay lane that yields (all pass; 12 bench runs, 7 cycles, 332 per 100 cycles; lines 99.8%, branches 96.6%, mutants 27 of 30 and 20 of 20, survivors 19, 21 and 26, the last two in the yield and lane-1 row tests and without a better test yet)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route-9.rst``
   * - bench-15
     - bench with cases for mutants 21 and 26 of func-19, on copies of 17d52f0's RTL with each mutant applied by hand in slice 1 (the review run fails on each, the other runs pass) and on the unmutated RTL (all 12 runs pass, 19.3 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-9.rst``
   * - func-22
     - sign-off design, bench, coverage and mutants with the cases of bench-15 (all pass; 12 bench runs, 7 cycles, 332 per 100 cycles; lines 99.8%, branches 96.6%, mutants 29 of 30 and 20 of 20, survivor 19)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-9.rst``
   * - corr-1
     - the RTL before the mends (257d781) with repair on extraction-scaled delays, placement; the tree stage stopped in the scan reorder (fixed in d26c58c)
     - -44.8 plain at placement, -153.2 scaled
     - -7.5 plain at placement
     - not read
     - n/a
     - n/a
     - 178,858
     - not read
     - ``route-9.rst``
   * - route-9
     - the mended RTL (0799fc6) with the flow of b82b312 to global route; ``make route`` refuses at the -10 ps floor
     - -421.6 scaled, -288.7 plain at global route; -179.7 plain at placement
     - -221.1 scaled
     - +20.3 SS, +6.2 FF
     - 0
     - not routed
     - 196,216
     - not read
     - ``route-9.rst``
   * - route-10
     - the replay lane yields its row (17d52f0), placement and the tree; global route was still running at the landing
     - -113.4 plain at placement; -229.1 scaled after the tree (route-9: -326.4)
     - -47.3 plain at placement
     - not read
     - n/a
     - not routed
     - 190,534
     - not read
     - ``route-9.rst``
   * - func-20
     - sign-off design and bench on b0327ec, group copies of the booked pipes and candidate masks (31 of 31 items; 332 per 100 cycles)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route-11.rst``
   * - func-21
     - sign-off design and bench on fd137e3, group copies of lanes A and B's row-test fields (31 of 31 items; 332 per 100 cycles)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route-11.rst``
   * - func-23
     - sign-off design and bench on f12efed (branch timing-c13), group copies of the yield and the latency steps (31 of 31 items; 332 per 100 cycles)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route-11.rst``
   * - func-24
     - sign-off lock, design, bench, coverage and mutants on ae3a0bd, route-12's RTL with the cases of bench-15 (all pass; 12 bench runs, 7 cycles, 332 per 100 cycles; lines 99.8%, branches 96.7%, mutants 29 of 30 and 20 of 20, survivor 19; the runs took 44 s together beside two flows, over the 40 s asked)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route-11.rst``
   * - route-11
     - group copies of the booked pipes and candidate masks (b0327ec), placement
     - -74.9 plain at placement, -189.0 scaled
     - -23.8 plain at placement
     - not read
     - n/a
     - not routed
     - 194,239
     - not read
     - ``route-11.rst``
   * - route-12
     - also group copies of lanes A and B's row-test fields (fd137e3, branch timing-b12, not merged: 53.45% at the floorplan), placement, the tree and global route
     - -229.9 scaled, -114.5 plain at global route; -58.6 plain at placement; -186.5 scaled after the tree
     - -154.1 scaled at global route
     - +19.8 SS, +6.2 FF at global route
     - 0
     - not routed
     - 205,897 at global route
     - not read
     - ``route-11.rst``
   * - route-13
     - also group copies of the yield and the latency steps (f12efed, not merged), stopped in placement repair
     - -340.1 scaled at iteration 501 of repair
     - not reached
     - not read
     - n/a
     - not routed
     - 199,616
     - not read
     - ``route-11.rst``
   * - func-25
     - sign-off design and bench on e585c32 (branch timing-d14), lane fields selected per group from the candidates (31 of 31 items; 332 per 100 cycles)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route-11.rst``
   * - route-14
     - route-13 with the lane fields selected per group from the candidates (e585c32, not merged: 53.91% at the floorplan), stopped in placement repair
     - -246.4 scaled before repair_timing (route-12: -257.8)
     - not reached
     - not read
     - n/a
     - not routed
     - not read
     - not read
     - ``route-11.rst``
   * - func-26
     - sign-off design, bench, coverage and mutants within ``make test`` on a clean clone of 6dd862b, route-11's RTL with the cases of bench-15 (all pass; 12 bench runs, 7 cycles, 332 per 100 cycles; lines 99.8%, branches 96.7%, mutants 29 of 30 and 20 of 20, survivor 19)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route-11.rst``
   * - tap-1
     - ``make tap-status`` on the TAP alone before and after the MBIST status copy (a6ea474: 8 of 223 captures and 90 tck edges read a pair never held; cf59c34: none, changes shown by the 7th tck edge, copies held at least 56.7 ns when taken)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``tap-1.rst``
   * - func-27
     - sign-off design, bench, coverage and mutants on b21b0be, the MBIST status copy (all pass, lock not applicable in the worktree; 12 bench runs, 7 cycles, 332 per 100 cycles; lines 99.8%, branches 96.7%, mutants 28 of 30 and 20 of 20, survivors 17 and 19)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``tap-1.rst``
   * - func-28
     - sign-off design, bench, coverage and mutants on f9c642d, the bench timing MBIST_STATUS against the end of a test (all pass; 12 bench runs in 26.7 s, 7 cycles, 332 per 100 cycles; lines 99.8%, branches 96.7%, mutants 29 of 30 and 20 of 20, survivor 19, mutants 5 and 17 caught by test=mbist)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``tap-1.rst``
   * - peak-1
     - peak workload over seeds 1 to 800 (Verilator, RTL) on the booking before the mends (257d781), the replay lane that yields (eb2d110), the replay lane first (d835431) and two trial orders; make peak-seeds on seeds 1 to 100 reads 839,644 against the floor of 838,900, 835,436 on eb2d110 and 836,768 on its fault case
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``peak-1.rst``
   * - book-g, book-h, book-h2
     - unit timing of the booking block (flow's synthesis, ideal clock, no wires) for the trial order with two candidates in lane A, d835431 and abfd612, against main-eb2d110; loop slack with ABC's buffers / buffer trees of gain 4: 43.7 / -540.9, 109.6 / -426.0, 99.3 / -441.5 and 113.0 / -357.8
     - see stage
     - n/a
     - n/a
     - n/a
     - n/a
     - 137,699, 131,755, 133,266 and 133,669 unit cells
     - not read
     - ``route-15.rst``
   * - route-15
     - booking lanes in age order, the replay lane first (d835431, without the MBIST status copy), placement
     - -139.9 plain at placement, -258.1 scaled
     - -66.3 plain at placement
     - not read
     - n/a
     - not routed
     - 194,633
     - not read
     - ``route-15.rst``
   * - route-16
     - route-15 with lane B's blocks as single row tests (abfd612, reverted), placement stopped in repair
     - -443.6 scaled in the sixth round of repair (route-15: -368.5)
     - not read
     - not read
     - n/a
     - not routed
     - 198,344
     - not read
     - ``route-15.rst``
   * - func-29
     - sign-off design, bench, coverage and mutants on the merge of the MBIST status copy and abfd612 (all pass; 12 bench runs in 37.6 s beside a placement, 7 cycles, 336 per 100 cycles; lines 99.8%, branches 96.7%, mutants 29 of 30 and 20 of 20, survivor 19)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``peak-1.rst``
   * - func-30
     - sign-off design, bench, coverage and mutants on 3b9c115, main's RTL with the booking lanes in age order (d835431) and the MBIST status copy (all pass; 12 bench runs in 35.1 s beside a synthesis and rtl-checks, 7 cycles, 336 per 100 cycles; lines 99.8%, branches 96.7%, mutants 29 of 30 and 20 of 20, survivor 19); on the same tree make rtl-checks passes (peak-seeds 839,644, its fault case 836,768) and the floorplan check reads 52.2%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``peak-1.rst``
   * - vt-1
     - every cell with negative slack on the scaled estimate swapped to SLVT on route-15's placed database, four rounds (the steps of ``runs/route-17-probe.tcl``)
     - -117.8 plain, -235.1 scaled (route-15: -139.9, -259.9), at 40.1% SLVT
     - -48.6 plain
     - not read
     - n/a
     - n/a
     - 194,685
     - not read
     - ``route-17.rst``
   * - fan1, fan2, fan3
     - unit timing of the booking block (flow's synthesis, ideal clock, no wires) for 026056b, ad7b439 and 338e6db; worst slack of the block with ABC's buffers / buffer trees of gain 4: +78.3 / -545.5, +65.4 / -478.4 and +120.1 / -435.6 (book-h: +99.5 / -489.1)
     - see stage
     - n/a
     - n/a
     - n/a
     - n/a
     - 136,932, 136,687 and 140,214 unit cells
     - not read
     - ``route-17.rst``
   * - route-17
     - booking decisions registered apart from the rows they pick (ad7b439, branch fanout, copies merged by synthesis), placement
     - -196.6 plain at placement, -325.1 scaled
     - -26.6 plain at placement
     - not read
     - n/a
     - not routed
     - 199,347
     - not read; 53.25% at the floorplan
     - ``route-17.rst``
   * - route-18
     - route-17 with every copy kept and the dispatch lanes' row-test fields picked per group of rows (338e6db, branch fanout), placement, tree and global route
     - -81.0 plain at placement, -196.2 scaled; -219.9 scaled at the tree; -565.5 scaled (-421.6 plain) at global route, -25.8 at FF
     - -13.2 plain at placement
     - +18.3 SS, +4.2 FF at global route
     - none at global route
     - not routed
     - 202,962
     - not read; 54.04% at the floorplan, over the check's 53%
     - ``route-17.rst``
   * - route-19
     - the per-group pick alone on main's slice (be25737, branch p2only), placement
     - -179.2 plain at placement, -302.5 scaled
     - -93.5 plain at placement
     - not read
     - n/a
     - not routed
     - 204,048
     - not read; 53.40% at the floorplan
     - ``route-17.rst``
   * - func-31, func-32, func-33
     - sign-off design, bench, coverage and mutants on 026056b, 1537931 and be25737 from their worktrees (see the record)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route-17.rst``
   * - route-20
     - main's RTL with the four mends (stage inputs of 4145d3c, clean build on 8171810), through global route, then detailed route started below the floor as a run of its own (router in pass 2 when stopped by the session's end)
     - -329.5 scaled at global route (-207.9 plain); -180.7 plain at placement, -342.9 scaled after the tree; not read after routing
     - -198.6 scaled at global route, 1,217 endpoints
     - +18.2 at SS, +5.3 at FF at global route
     - 0
     - 20,166 router violations after pass 1, stopped in pass 2
     - 201,995 at global route
     - not read; 52.2% at the floorplan
     - ``route-20.rst``
   * - route-21
     - main's RTL with the four mends (817a007, clean build), through global route, then ``make signoff``'s finish stage, which routed below the floor as a run of its own (over two sessions: stopped in pass 1, then started again at the detailed route in the same build folder), the ECO, the finish and the views
     - -270.6 at SS after the ECO (-275.4 before it); -305.7 scaled at global route (-184.8 plain); -180.7 plain at placement, -343.3 scaled after the tree
     - -141.1 after the ECO, 887 endpoints
     - +20.3 at SS, +5.6 at FF after the ECO
     - 0
     - router: no violation after pass 7
     - 201,885
     - not read
     - ``route-21.rst``
   * - layout-5
     - the sign-off's groups on route-21's final database, each run with ``--only`` in a folder of its own (timing, layout and decks; rebuilt; logic; function and project): setup and slew open on their pending rows, the rest that finished pass
     - -270.6 at SS (887 of 35,903 endpoints)
     - -141.1
     - +5.6 at FF, +20.3 at SS
     - n/a
     - nothing beyond the rules stock blocks break, in 96 of 480 windows
     - 201,885
     - not read
     - ``route-21.rst``
