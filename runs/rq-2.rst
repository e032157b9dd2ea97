rq-2: the booking buffer's lane selects
=======================================

After rq-1 the dispatch unit still failed in its unit timing on three groups of paths: the replay
hold's bounds behind the replay lane's scoreboard read, the lane registers that take the slices'
booking answer (``early_a``, ``early_b``, ``left``), and the paths from the booking record's stamp
into the scoreboard, ``cand`` and ``d1``. After the global route of cts-5 the worst booking-buffer
path started at ``left``, fanned out through three buffers to 45 loads and ran through 24 levels
of logic (-282.5 ps).

Causes
------

``left`` selected every field of both lanes from the four registered candidates, so each of its
bits drove several hundred select gates. In the booking block with buffer trees (book-4) its buffer
tree alone was seven levels deep::

    Startpoint: u_dispatch.left[3]$_SDFF_PP0_
         1   68.1   68.1 v u_dispatch.left[3]$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_R)
        16   34.0  269.6 v gain12181/Y (BUFx24_ASAP7_75t_L)
        16   33.8  303.4 v gain12180/Y (BUFx24_ASAP7_75t_L)
    Endpoint: u_dispatch.early_a[223]$_SDFF_PP0_
                  -354.1   slack (VIOLATED)

The search reaches the lanes' masks, valid bits and speculative bits through that tree, and the
slices' booking answer reaches the early lane registers through the two-level select of the next
lane fields, behind a fan-out of about 40 loads per answer bit.

Changes
-------

3934c59 drops the early lane registers. Each lane is selected at the start of the cycle from the
four candidates by a one-hot select register (``a_from``, ``b_from``) loaded from which lanes
left. The early registers always held the fields of the candidate that the select picks, so the
search sees the same values. The select register is kept in three copies with ``(* keep *)``,
because synthesis merges identical flip-flops: ``a_from_search`` for the fields of the row tests,
the flush compare and the record matches, ``a_from_code`` for the decoded bounds and ``a_from`` for
the rest. The booking answer now reaches only the 18 select bits of each slice, the records and
the queue pointers.

51e75f5 gives the steering the lanes' pipes from the data copy. In book-5 the worst ``d1`` path
ran from the search copy through the pipe bits, whose buffer tree also serves the row tests of
both slices.

What a lane holds in each cycle is unchanged. The dispatch unit of 51e75f5 was simulated with
Verilator beside that of cb2a62c, both driven with the same random inputs on a consistent time
base, with booking answers only for lanes that searched, and every output was compared in every
cycle. Six seeds of 200,000 cycles each, one of them with a single slice enabled, gave about 2.3
million lane searches and no difference, while a hand-made error in the next select of lane A
differed from the fifth cycle after reset on. The comparison bench ran in the build folder and is
not kept, and nothing was proved formally. The block's bench passes at 7 cycles from dispatch to
issue and 340 operations per 100 cycles after each commit (bench-14, bench-15).

Measurement
-----------

The units were synthesized with ``flow/unit/run.sh`` and timed as in rq-1, at SS with an ideal
clock and the port budgets of each unit's SDC. The figures below are with gain-4 buffer trees. The
dispatch unit was run on cb2a62c (dispatch-4), on 3934c59 (dispatch-5) and on 51e75f5
(dispatch-8), and the booking block on the same commits (book-4, book-5, book-8).
``flow/unit/time.tcl`` now also reports the select registers.

.. list-table::
   :header-rows: 1

   * - Dispatch unit, buffer trees (ps)
     - dispatch-4
     - dispatch-5
     - dispatch-8
   * - outputs (``lane_valid``)
     - -278.3
     - -157.0
     - -206.0
   * - ``lane_mask``
     - -170.2
     - -2.5
     - -17.5
   * - ``lane_spec``
     - -84.7
     - +47.0
     - +48.8
   * - lane registers (``early_a``, ``early_b``, ``left``; then ``a_from``, ``b_from``)
     - -146.9
     - -58.6
     - -67.0
   * - ``queue``
     - -185.3
     - -124.7
     - -164.7
   * - ``room``, ``disp_ready_q``
     - -171.6, -171.1
     - -164.6, -176.8
     - -126.6, -138.4
   * - ``replay``
     - -224.7
     - -211.0
     - -246.3
   * - ``cand``
     - -40.7
     - -33.6
     - -84.3
   * - ``d1``
     - -109.6
     - -92.3
     - -93.2
   * - cells (ABC's buffers)
     - 34,532
     - 33,078
     - 32,940

.. list-table::
   :header-rows: 1

   * - Booking block, buffer trees (ps)
     - book-4
     - book-5
     - book-8
   * - loop (``last_hot``, ``last_prefix``)
     - -445.0
     - -346.8
     - -446.8
   * - lane registers
     - -390.9
     - -289.9
     - -449.4
   * - ``early_a``, ``early_b``, ``left``; then ``a_from``, ``b_from``
     - -354.1, -353.9, -292.3
     - -246.2, -271.2
     - -401.4, -435.6
   * - ``queue_head``, ``queue_count``
     - -376.8, -390.9
     - -289.9, -277.0
     - -442.8, -449.4
   * - ``room``, ``disp_ready_q``
     - -313.7, -327.0
     - -221.6, -240.8
     - -179.7, -192.9
   * - ``replay``
     - +42.2
     - -76.6
     - -65.5
   * - ``cand``, ``d1``
     - -98.3, -72.0
     - -2.8, -225.2
     - -24.6, -160.6
   * - scoreboard ``entry``
     - +127.6
     - +180.9
     - +120.8
   * - cells (ABC's buffers)
     - 125,238
     - 125,458
     - 124,596

The paths whose logic did not change move from run to run by up to about 50 ps in the dispatch
unit (``replay``: -224.7, -211.0 and -246.3 ps) and by about 100 ps in the booking block, where
the slices' own loop reads -445.0, -346.8 and -446.8 ps. In book-8 the worst path runs inside a
slice, from ``last_pipe`` to ``last_bus``, and the booking answer arrives about 150 ps later than
in book-5, which moves every register behind it. The select registers are therefore best compared
in the dispatch unit, where the answer has a fixed budget of 950 ps, and the booking block's
figures only show that the ``left`` tree is gone. The ``replay`` endpoint of book-5 and book-8 is
the hold's valid bit behind the slice's search of the replay lane, which synthesis built there as
a chain of seven OR gates.

The size check after ``make synth`` on 51e75f5 (run size-5) reads::

    pass cells: 1.4928e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

that is 149,278 logic cells, against 149,090 before. The dispatch unit alone lost 1,592 cells, so
the difference lies within the spread of ABC's mapping of the whole block.

Trials not kept
---------------

The replay hold's stamp checks were moved into the cycle after the take, on each stamp's distance
from that cycle's origin, with a bit that marks a new entry (dispatch-6). The ``replay`` registers
went from -211.0 to +50.5 ps, but the checks then lay ahead of the replay lane's mask, which read
-425.1 ps against -2.5 ps, because the distance and the bound decode both wait for the origin.

The live check of the stamps that D1 takes was moved into D2 in the same way (dispatch-7). ``d1``
went from -92.3 to -105.5 ps with buffer trees and from +79.3 to +127.5 ps with ABC's buffers,
its worst path now the flush compare, so the change gained nothing that the spread does not
cover.

Coverage and mutants
--------------------

``signoff run signoff/isq.toml --only coverage,mutants -j 2`` passed on 51e75f5 (cm-2, 991 s and
2,441 s): lines 99.8% (1,880 of 1,884), branches 96.5% (445 of 461), mutants 28 of 30 (93.3%) over
all modules and 19 of 20 (95%) in control logic. The uncovered lines and branches all lie in the
TAP's state decode. Two mutants fell in the new logic, both in the pick of the held candidates
for D1's dependency test, and both were caught (``+test=idle``, ``+test=peak_workload``)::

    26,all,caught,test=idle,rtl/isq_dispatch.sv:551: u_book.u_dispatch.cand_held[6] inverted
    27,all,caught,test=peak_workload,"rtl/isq_dispatch.sv:549: u_book.u_dispatch.b_from[1]
       inverted in 'a_from[s][2] | b_from[s][1]', in the logic of u_book.u_dispatch.cand_held"

The survivors lie outside it, as in cm-1: 9 (memory test counter), 30 (``~above[b]`` in the
slice's lane 2 clash choice, 28 in cm-1) and, in control, 95 (``|due_active`` in the issue stage's
idle test). No bench case was added.

Open
----

The replay hold's bounds still wait for the scoreboard read of the replay lane (-246.3 ps in the
unit). Moving the stamp checks a cycle later only moves the miss to the replay lane's mask, so the
read itself must come a cycle earlier, with a bypass of that cycle's bookings, which changes the
replay queue and the scoreboard as well. The booking record's stamp still reaches ``cand``
through the row arithmetic (-84.3 ps in the unit, -24.6 ps in the booking block), and the
scoreboard's ``entry`` registers meet with +120.8 ps in the booking block. The lane selects and the
queue pointers are bound by the slices' booking answer, which arrives at the end of the slice loop.
Nothing was placed or routed, so every figure is an estimate without wires.

Placement (place-14, not kept)
------------------------------

The RTL of this record (commits 3934c59 and 51e75f5 on the branch ``work-rtl``) was placed with the
fixed outline of the RTL freeze and the flow settings of place-13 (place-14, eight threads). The
functional timing of the placed database (ideal clocks, ``make func-timing``) gained on the
booking buffer and lost more on the slice loop:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-13 (e59d5ed)
     - place-14 (this RTL)
   * - cells after synthesis (``synth_stat.txt``)
     - 163,783
     - 163,812
   * - WNS at the start of ``repair_timing`` (ps)
     - -105.6
     - -125.4
   * - WNS after detailed placement (ps)
     - -48.0
     - -76.3
   * - TNS after detailed placement (ns)
     - -8.8
     - -20.8
   * - failing endpoints
     - 492
     - 527
   * - booking buffer, worst (ps)
     - -48.0 (``queue_head``)
     - -45.5 (``queue_head``), lane selects -31.3
   * - slice loop, worst (ps)
     - -45.4 (``last_bus``)
     - -76.3 (``last_hot``, ``last_prefix``)

The slice's RTL did not change, so its loss comes from a different placement and synthesis of the
same logic, which moves the loop by tens of picoseconds from run to run. The booking buffer's gain
of 2.5 to 15 ps lies within that spread too. The change is therefore not merged, and the frozen RTL
is that of place-13. The branch stays for a later pass that closes the slice loop first.
