route-15 and route-16: booking order of a slice's lanes
=======================================================

peak-1 put the replay lane first among the three booking lanes of a slice, so that it no longer
yields its row and no dispatch lane is held back behind an urgent entry. The lanes still search
at once, and the order is applied to their answers with the row tests of the in-group prefixes
(Cataract-ISQ design specification, Booking implementation). Both runs place the booking RTL without the
MBIST status copy of tap-1, with the flow of main, from a clean synthesis.

- route-15 (commit d835431): lane A waits when the replay lane's first row is its own and cannot
  hold both, and lane B's blocks take lane A's wait as their last input.
- route-16 (commit abfd612): the same function, with each of lane B's blocks one row test, so
  that lane A's wait is no input of lane B's choice, and the dispatch lanes' prefixes left
  ungated by their waits.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11 (main, eb2d110)
     - route-15
     - route-16
   * - Floorplan utilization
     - 52.55%
     - 52.1%
     - 52.3%
   * - Placement, before the first round of repair, scaled (ps)
     - -374.5
     - -417.0
     - -505.7
   * - Placement, in the sixth round of repair, scaled (ps)
     - -330.5
     - -368.5
     - -443.6, stopped there
   * - Placement, after repair, scaled (ps)
     - -189.0
     - -258.1
     - stopped
   * - Placement report, plain estimate (ps)
     - -74.9
     - -139.9
     - stopped
   * - Placement TNS, plain (ns)
     - -23.8
     - -66.3
     - stopped
   * - Cells after placement
     - 194,239
     - 194,633
     - 198,344
   * - Unit timing of the booking block, loop slack, ABC's buffers / buffer trees of gain 4 (ps)
     - 113.0 / -357.8
     - 109.6 / -426.0
     - 99.3 / -441.5

The unit timing is the flow's synthesis of the booking block alone (``flow/unit/run.sh``, ideal
clock, no wires): runs main-eb2d110, book-h and book-h2. The trial order of peak-1 in which lane
A also takes its second candidate read 43.7 / -540.9 ps there (book-g) and filled the core to
53.4%, and was not placed further.

On route-15 every failing endpoint family lies within 20 ps of the worst: the slice's prefixes
(184 endpoints, -139.9 ps), write buses (256, -134.5 ps) and rows (128, -127.0 ps), and the
dispatch unit's lane registers (``early_a``, ``early_b``, ``lane_lat``, ``queue_head``, down to
-138.7 ps). The worst path runs from the lane A view register ``a_view`` through the row tests,
the search and lane B's blocks to ``last_prefix``. With the replay lane first, lane A's booking
answer waits for a row test, where it was known from its search alone, so the dispatch unit's
choice of the lanes that left now follows the answers of both dispatch lanes.

route-16 made each of lane B's blocks one row test, so that lane A's wait is no input of lane B's
choice. The new test, a row with a candidate of a third lane before it, loads the searches'
prefixes more than the shorter select gains: 3,700 more cells and 75 ps worse than route-15 in the
same round of repair. It was stopped and reverted, and main holds route-15's booking.

The order costs the loop about 65 ps on the plain estimate at placement against route-11, and is
kept for its throughput (peak-1). The dispatch unit's lane registers now follow both lanes'
answers, so a select of the staying lanes that takes the answers last is the first place to win
the time back. That was not tried. Neither run was taken past placement.

