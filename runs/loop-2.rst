loop-2: D3 loop, write rows registered already moved
====================================================

After detailed placement of place-11 the D3 loop fails by 163.8 ps at the SS corner (TNS -34.5 ns
over 342 endpoints), and 256 of the failing endpoints are the slices' ``last_hot`` and
``last_prefix``. The worst path starts at ``last_steps``, whose buffer tree to the rows takes
172 ps. It then moves ``last_hot`` to the write row, merges the lanes into ``last_bus`` and
``bus_seen``, shifts the bus by the new lane's own latency, and only then reaches the row tests
(``room``), the search and lane 2's clash choice, whose select drives 36 loads near the end::

    Startpoint: u_book.g_slice[0].u_slice.last_steps[6]$_SDFF_PP0_
         9   39.7   31.3   30.8   80.0 v place71947/Y (BUFx10_ASAP7_75t_SL)
         6    7.5   20.9   92.2  172.2 v place71945/Y (BUFx12f_ASAP7_75t_SL)
         4    7.9   86.8   47.6  356.8 ^ _209786_/Y (OR4x1_ASAP7_75t_SL)
         3   12.2   56.5   58.3 1004.4 v _222211_/Y (AO21x2_ASAP7_75t_SL)
        11   15.7   30.8   44.1 1048.5 v place40848/Y (BUFx6f_ASAP7_75t_SL)
        25   22.4   29.8   45.7 1094.2 v place40838/Y (BUFx10_ASAP7_75t_SL)
    Endpoint: u_book.g_slice[0].u_slice.last_hot[150]$_SDFF_PP0_
                                -163.8   slack (VIOLATED)

The write row of each lane's booking is now registered in the booking cycle, already moved by the
lane's latency (``last_write`` in ``rtl/isq_slice.sv``), and ``last_bus`` is an AND-OR of these
registers, so ``last_steps`` and the move no longer lie ahead of the row tests (b892239).

Moving the chosen row after the search would add three mux levels at the end of the loop.
Instead, the move is applied to the inputs of the search's last stage: the lane's candidates, the
in-group prefixes and the row tests against the origin are moved by the decoded latency, and the
carries into the groups enter last, as in the unmoved merge. The eight source rows of a row span
at most two groups, so each moved row takes at most two carries. A simulation assertion compares
``last_write`` with ``last_hot`` moved by ``last_steps`` in every cycle. ``last_steps`` stays,
because the bypass mask still moves ``last_prefix`` by it. What a slice books, in which row and in
which cycle, is unchanged.

Measurement
-----------

The booking block ``isq_book`` was synthesized with the flow's own script (``flow/unit/run.sh``),
with the settings of ``flow/config.mk`` (slang front end, ``-noabc``, no adder map, ABC at
1,111 ps) and the dont-use list of ``flow/flow.mk``. ``flow/unit/time.tcl`` then timed it with
OpenSTA at the SS corner, with an ideal 1,111 ps clock, 30 ps setup uncertainty and a 5% late
derate on cells and nets. Each netlist was timed in two ways.

- ABC's buffers kept, then ``repair_design`` with a fanout limit of 16, which found nothing to
  repair.
- ABC's buffers removed as the flow's floorplan removes them, then gain-based buffering
  (``repair_design -pre_placement -buffer_gain 4``) and ``repair_design``. No cell is sized and
  no VT is swapped, so these slacks lie far below the placed ones. The buffer trees on wide
  fanouts make this view start the worst path at ``last_steps``, as placement does, while with
  ABC's buffers it starts at the read row.

Neither view has wires. The figures are unplaced and compare RTL versions with one another only.
A synthesis took 17 to 27 minutes and below 1 GB.

.. list-table::
   :header-rows: 1

   * - Figure
     - main (4c82ff6)
     - b892239
   * - ``last_hot``, ``last_prefix``, ABC buffers (ps)
     - +73.8
     - +107.7
   * - whole block, ABC buffers (ps)
     - +73.8
     - +107.4
   * - ``last_hot``, ``last_prefix``, buffer trees (ps)
     - -552.8
     - -420.6
   * - ``last_write``, buffer trees (ps)
     - n/a
     - -408.3
   * - booking-buffer lane registers, buffer trees (ps)
     - -525.9
     - -438.6
   * - whole block, buffer trees (ps)
     - -552.8
     - -438.6
   * - cells after synthesis
     - 118,182
     - 129,429

The loop gains 132 ps with buffer trees and 34 ps with ABC's buffers, where the read row's path
binds first. The worst loop path from ``last_steps`` gained 211 ps with buffer trees (-552.8 to
-341.8 ps). On b892239 that view's worst loop path starts at ``last_pipe``, whose tree to the
per-pipe booked rows takes about 190 ps. It ends in a select with two levels of BUFx24 ahead of
it, which fits lane 2's clash choice, now 192 bits with the write rows::

    Startpoint: g_slice[0].u_slice.last_pipe[6]$_SDFF_PP0_
        16    8.8   18.3   28.6  193.3 v gain15262/Y (BUFx6f_ASAP7_75t_L)
         1    1.2   27.3   49.9  916.0 ^ _179175_/Y (AO221x1_ASAP7_75t_R)
         1    2.3   13.6   31.9 1312.6 v _204925_/Y (AND2x4_ASAP7_75t_R)
        14   11.9   17.4   32.4 1345.1 v gain14/Y (BUFx24_ASAP7_75t_L)
        16   10.7   16.9   33.3 1378.4 v gain13/Y (BUFx24_ASAP7_75t_L)
    Endpoint: g_slice[0].u_slice.last_prefix[103]$_SDFF_PP0_
                                -420.6   slack (VIOLATED)

The registered write rows cost 384 flip-flops and the moved merge about 10,900 other cells.

Trial not kept
--------------

Lane 2 registered both its candidates, for the booked row, the prefix and the write row, together
with the clash, and chose after the register (``runs/loop-2.patch``, on b892239). With ABC's
buffers the loop reached +137.7 ps, but with buffer trees it fell to -489.2 ps and the whole block
to -559.7 ps, with 132,406 cells. The clash register then drove a tree of nine buffers, 351 ps to
the first gate, at the start of the next cycle ahead of the booked rows, the write rows and the
bypass mask.

Checks
------

The bench passes on b892239 with a dispatch-to-issue latency of 7 cycles and 338 operations per
100 cycles, as on main (16 of 16 items, ``build/signoff/bench-1``). It also passed on the trial
(``bench-2``). No case was added or changed.

``signoff run signoff/isq.toml --only coverage,mutants -j 3`` passed on b892239 (cm-2, 3,822 s):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - coverage, lines (bar 90%)
     - 99.8%, 1,830 of 1,834, none missed in the slice
   * - coverage, branches (bar 90%)
     - 96.2%, 435 of 452
   * - mutants, all modules (bar 85%)
     - 26 of 30, 86.7%, one more proved equivalent
   * - mutants, control logic (bar 70%)
     - 19 of 20, 95%

Two of the four survivors in all modules fall in the new moved merge of slice 1 (``moved_reach``)::

    note: survivor 21 (all): rtl/isq_slice.sv:107: u_book.g_rows[2].u_copy.upper[31] stuck at 0
          in '~above[b] | above[a-1]', in the logic of u_book.g_slice[1].u_slice.moved_reach
    note: survivor 27 (all): rtl/isq_slice.sv:442: 'shift[s] & origin_outside(above, GROUP * g, i)'
          stuck at 1 in 'pass[0] | open', in the logic of u_book.g_slice[1].u_slice.moved_reach

Both can change the registered write rows, and with them the next cycle's write-bus test. The
mutants run on the netlist, which keeps no assertion, so the check of ``last_write`` against the
moved ``last_hot`` cannot catch them there. They stay listed as misses, and no bench case aimed at
them was written. The other survivors are 9 (memory test counter), 19 (reset value of a flush
copy) and, in control, 94 (``|due_active`` in the issue stage's idle test).

Not done
--------

b892239 was not placed, so its gain after placement is an estimate from unplaced figures. The
gain-4 view, whose worst path has the placed structure, suggests about 130 ps on the loop and
110 ps on the block. The last such estimate (loop-1) did not hold after placement, but it was
made outside the flow's synthesis.

Whole-block size
----------------

The whole block was then synthesized with b892239 (``make synth`` in its worktree) and held to the
sign-off's size check alone (``signoff run --only size``, run size-1)::

    fail cells: 1.5005e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    figures: synth_cells=1.6873e+05

The change takes the logic cells from 140,220 (whole-1) to 150,050, 50 over the sign-off's bar of
1.5 times the planned cells. It is therefore kept off main for now and reverted there right after
the merge, together with its sentence in the specification. It comes back only with a saving in
cells elsewhere, with bench cases for survivors 21 and 27, and with a placement that confirms the
gain. ``git revert`` of the revert commit restores it.
