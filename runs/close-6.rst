close-6: tree and global route on the placements of place-15
=============================================================

The placements ``nort``, ``d76`` and ``nd76`` of place-15 each ran the tree stage and global route
with its repair (``make global-route``, six threads), on the flow of commit dcd20b5. That commit
keeps gate cloning out of the setup repair after the tree, and pin swaps and cloning out of the
repair after global route.

Moves that broke the repair
---------------------------

close-5's logs show the repairs losing their gains in single moves. After the tree, the move that
cloned a gate took the worst slack from -95.9 to -121.8 ps. After global route, one pin swap took
it from -86.0 to -193.7 ps, and a cloned gate from -149.1 to -207.6 ps::

         Iter | Removed | Resized | Inserted | Cloned |  Pin  |  Area |    WNS
         305* |       0 |     218 |       41 |      1 |    54 | +0.0% |  -85.951
         306* |       0 |     218 |       41 |      1 |    55 | +0.0% | -193.716

The repair after global route ended at -125.9 ps from -112.9 ps, a net loss. With the two kinds
of move left out, the same repair gains 26 to 35 ps on every placement below. Inserted buffers
and resized gates still move the worst slack by up to 20 ps in one step (``nd76``, move 313),
because each move routes its nets again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - close-5 (grid-1)
     - ``nort``
     - ``d76``
     - ``nd76``
   * - WNS after detailed placement, ideal clocks (ps)
     - -84.8
     - -40.3
     - -50.5
     - -16.4
   * - WNS after the tree and its repair (ps)
     - -98.4
     - -62.8
     - -70.2
     - -40.1
   * - TNS after the tree (ns)
     - -40.9
     - -17.6
     - -20.5
     - -6.8
   * - hold buffers after the tree (on scan inputs)
     - 543 (245)
     - 819 (424)
     - 527 (245)
     - 1,729 (1,408)
   * - WNS at the start of the repair after global route (ps)
     - -112.9
     - -86.3
     - -90.5
     - -76.5
   * - WNS at the end of that repair (ps)
     - -125.9
     - -60.8
     - -57.8
     - -54.6
   * - WNS after global route, hold repair and SLVT rounds (ps)
     - -114.6
     - -58.7
     - -55.4
     - -129.2
   * - TNS (ns)
     - -40.4
     - -15.5
     - -16.0
     - -28.9
   * - hold at SS and FF (ps)
     - +23.8, +8.0
     - +18.5, +6.0
     - +26.1, +8.9
     - +22.2, +8.3
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - routing usage, M2 to M7
     - 45.4%
     - 43.7%
     - 43.0%
     - 41.6%

The tree still costs 20 to 40 ps against ideal clocks, and global route another 20 to 36 ps before
its repair. The worst path of ``nort`` after global route runs inside slice 1, from ``last_pipe``
to ``last_bus``, and the clock costs it 48 ps: the launch register's clock arrives at 479.4 ps and
the capture register's at 406.5 ps, with 25.0 ps of reconvergence credit.

``nd76`` was best until its last step. The hold buffers' incremental route gave one net of the
booking buffer a long route (an AND2x2 driving 30 fF, 174.6 ps on one stage), which took the
worst slack from -54.6 to -129.2 ps after the fresh estimate, with no repair after it. route-6
met the same on a crowded global route. ``d76``,
the best finished global route, went on to detailed routing (route-5).

Not run: the functional and shift modes on these databases (the figures are the flow's, with the
scan enables free), and the IR map of any of them.
