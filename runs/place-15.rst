place-15: placement density without routability inflation
==========================================================

Five placements of the frozen netlist on grid-1's floorplan (core M5 straps at 10.8 um) were run
side by side, each at eight threads, to find why grid-1's placement left the slice loop at
-84.8 ps and 30 ns of TNS after detailed placement. Each changed the global placement settings
of ``flow/place.mk`` only.

Cause
-----

Two things in the global placer's log of grid-1 pointed at the spread, not at the logic.

- Routability mode ran 16 rounds of inflation against an estimated congestion of 1.06 to 1.18,
  inflated the cells by 8.6% and then reverted to its least congested snapshot. The target
  density rose to 0.746, but the timing-driven resizer's buffers and the inflation took that
  room, so the loop's cells stood further apart than a density of 0.68 suggests. Global route
  of the same database later found no overflow at all (close-5), so the inflation bought nothing
  that the router needed.
- The timing-driven mode weights the worst tenth of the nets between 1 and
  ``-timing_driven_net_weight_max`` (1.9) by their slack against the worst net's. The worst net
  it found read -2 ns, a net that the placer does not move, while the loop's nets read -250 ps.
  A debug print of the weights (trial ``tdw``) shows the loop's nets at weight 1.66 with a
  maximum of 8, so with the stock maximum they got about 1.09, close to no weight.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Density
     - Routability mode
     - Net weight maximum
     - WNS after detailed placement (ps)
     - TNS (ns)
     - Placed cell area in global placement (um2)
   * - grid-1 (close-5)
     - 0.68
     - on
     - 1.9
     - -84.8
     - -29.9
     - 27,589
   * - ``tdw``
     - 0.68
     - on
     - 8
     - -67.5
     - -20.5
     - 27,691
   * - ``d76``
     - 0.76
     - on
     - 1.9
     - -50.5
     - -10.9
     - 27,581
   * - ``tdwd76``
     - 0.76
     - on
     - 8
     - -47.6
     - -9.1
     - 27,103
   * - ``nort``
     - 0.68
     - off
     - 1.9
     - -40.3
     - -5.7
     - 25,594
   * - ``ntdw``
     - 0.68
     - off
     - 10.5
     - -41.4
     - -5.5
     - 25,559
   * - ``nd76``
     - 0.76
     - off
     - 1.9
     - -16.4
     - -0.2
     - 25,416

Without the inflation, the timing-driven resizer's buffers shrink by 2,000 um2 and the loop
closes up: TNS falls from 29.9 ns to 5.7 ns at the same density, and to 0.2 ns at 0.76. A larger
net weight gains 17 ps with routability on and nothing without it, which lies within the 35 ps
that one placement can move the loop (grid-1), so it is not taken. The global placement took
12 to 20 minutes and the resizer's step 17 to 19 minutes in every trial.

.. image:: place-15-nd76.png
   :width: 400

The picture colours the registers of ``nd76`` by unit (``make unit-image``). Against units-1 the
slices, the booking buffer and the scoreboard are each more compact, and the north-east corner is
still empty. The floorplan of the units is unchanged.

Global route and its repair of ``nort``, ``d76`` and ``nd76`` are in close-6, where the gain at
placement carries through the tree and global route.
