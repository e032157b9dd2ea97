rq-1: setup into the replay queues, the scoreboard and the booking buffer
==========================================================================

After the tree and global route of cts-4, setup at SS failed on three register families besides the
slice loop: the replay queues' entries (636 endpoints, -123.4 ps), the scoreboard state (400,
-97.1 ps) and the booking buffer's registers (178, -56.9 ps). A placement of main with the RTL of
b8e7347, that of place-11, was read with OpenROAD at the SS corner with the flow's SDC and
placement parasitics, once after global placement (``3_3_place_gp.odb``, before repair) and once
after detailed placement (``3_place.odb``: WNS -163.8 ps, TNS -34.5 ns, 342 endpoints). The
families sit close to zero after detailed placement and lose about 100 ps more to the tree and the
global route wires, so each needs that much margin from the RTL.

.. list-table::
   :header-rows: 1

   * - Registers
     - Global placement, worst (ps)
     - Detailed placement, worst (ps), failing
     - Start of the worst paths
   * - replay ``entry_wake``
     - -230.9
     - -46.4, 1
     - the replay lane's word (``rp_wait_src2``)
   * - replay ``entry_eligible``
     - -217.1
     - -11.3, 1
     - the lane word, the dispatch request (``dr_wait_src2``)
   * - replay ``entry_preg``, ``entry_valid``
     - -122.2, -138.9
     - +35.8, +55.3
     - the lane word, the flush copy, ``entry_valid``
   * - replay ``entry_rob``
     - +2.7
     - -4.2, 8
     - the flush copy, ``entry_valid``
   * - scoreboard ``spec``, ``pending``, ``preg_ready``, ``waiting``
     - -101.9 to -69.1
     - +7.7 to +13.6
     - the flush copy of the slice's pipes
   * - scoreboard ``entry``
     - -74.7
     - +40.4
     - the slices' ``last_hot``
   * - dispatch ``book_uop``
     - -156.4
     - +33.7
     - ``left``
   * - dispatch ``replay``
     - -209.1
     - +4.4
     - the replay lane's word, the slices' ``last_pipe``
   * - dispatch ``cand``, ``d1``
     - -127.2, -159.8
     - +23.9, +1.4
     - the slices' ``last_hot``, ``left``, the flush copy, the reset

Causes
------

Most of these paths are round trips or late compares that end in a wide fan-out. The replay lane's
word leaves the queue in the south band, is read in the scoreboard in the north band, and the
booking side's answer (``rp_booked``, ``rp_rewait``) comes back to all 64 entries of the queue and
to the 186 bits of the replay hold. The scoreboard query of a new entry takes the same round trip
to the entries' eligible bits. Each write decision and each entry update waits for a 9-bit flush
compare, which synthesis builds as a ripple of majority gates (about 300 ps after placement), and
the row of the next write comes from a 64-bit search ahead of the fan-out. In the scoreboard, the
readiness event of each result-due pipeline leaves through its own flush compare and a seven-way
select before it crosses the block::

    Startpoint: u_inputs.g_flush[9].u_copy/flush_tag[1]$_SDFFE_PP0P_
         1    1.1   16.6   27.8  307.8 v _224590_/Y (MAJx2_ASAP7_75t_SL)
         1    1.1   19.6   46.6  400.5 v _224592_/Y (MAJx2_ASAP7_75t_R)
         2   20.2   39.2   33.0  682.8 ^ place43051/Y (BUFx6f_ASAP7_75t_L)
                24.5    0.1 1046.5 ^ u_book.u_scoreboard.pending[7]$_SDFFE_PP0P_/D

The lane answer fans out to the replay entries through a tree of 45 loads::

    Startpoint: u_issue.g_slice[1].u_replay.rp_wait_src2$_DFF_P_
         1    0.7   22.0   13.4  446.3 ^ _151329_/Y (NAND2x1_ASAP7_75t_SL)
        45   43.6   47.7   36.4  676.6 v place45027/Y (BUFx10_ASAP7_75t_SL)
                17.0    0.0 1108.9 v u_issue.g_slice[1].u_replay.entry_wake[377]$_DFFE_PP_/D
                                -46.4   slack (VIOLATED)

The booked words of the buffer (384 bits) and the replay hold were loaded under the late booking
decisions, and D1's test of the lane destinations waited for the select of the lanes by ``left``.
The stamp of each booking record, the sum of the slice's booked row and the latency, reaches the
scoreboard's stamps, the buffer's candidates and D1 through a chain of five buffers, and it starts
at ``last_hot``, the slice loop's own register. After global placement the broadcast stamp reached
the entries' wake fields at -85.2 ps and the query answer their eligible bits at -57.7 ps.

Changes
-------

Replay queue (1f7880c, 7c7efa9, 47b9dce). The lane answer is registered and acts in the next cycle,
in which the entry is not chosen. A rewait whose register is broadcast in the answer cycle is
dropped, and the entry is presented again. Each entry's flush compare is registered, so an entry is
freed in F+2, and the entry in the read stage is compared with the word just read. Writes no longer
wait for the flush compare, and an entry written in F+1 for a younger operation is cancelled a cycle
later. The next free row is searched a cycle ahead. The eligible bit of a new entry is staged with
its wake fields, and the staged stamp gets its passed bit in the next cycle. The broadcasts are held
for a cycle: the compare still sets the eligible bit at once, and the entries and the read stage
take the stamp from the held copy. The cycles in which an entry becomes eligible and is presented do
not move. An entry is freed a cycle later after a booking or a flush, which only delays the
free-entry count.

Result-due pipeline (ce2e722). The readiness event is found a cycle ahead and registered. An event
due in F+1 of an operation younger than the flush therefore still sets its register, which nothing
reads before the register is booked again in F+4.

Booking buffer (3679baa, 39fa3ca). The three lanes' words are registered whole and each pipe's word
is chosen after the register. The replay hold takes the presented entry and updates its fields in
every cycle, and only its valid bit waits for the answers. D1 tests the lane destinations in the
four candidates and picks the held ones after the compare.

The specification (Replay queue, Result-due pipeline, Booking implementation and Flush) states the
new cycles.

Measurement
-----------

Each unit was synthesized with the flow's script and settings (``flow/unit/run.sh NAME UNIT``) and
timed at SS with an ideal clock, 30 ps uncertainty and 5% derate, with gain-4 buffer trees in place
of ABC's buffers. The port delays are the estimates stated in each unit's SDC, taken from the paths
above. The scoreboard's RTL did not change, so its figures compare the readiness inputs at the old
driver's arrival (650 ps) and the new one's (300 ps). The figures have no wires and compare RTL
versions with one another only.

.. list-table::
   :header-rows: 1

   * - Endpoints, buffer trees (ps)
     - Before
     - After
     - Runs
   * - replay ``entry_rob``
     - +7.1
     - +576.2
     - replay-base, replay-6
   * - replay ``entry_wake``
     - -110.9
     - +562.7
     - replay-base, replay-6
   * - replay ``entry_preg``
     - -73.7
     - +571.9
     - replay-base, replay-6
   * - replay ``entry_eligible``
     - -178.7
     - +407.3
     - replay-base, replay-6
   * - replay ``entry_valid``
     - +39.9
     - +576.2
     - replay-base, replay-6
   * - scoreboard ``pending``, ``spec``, ``preg_ready``
     - -29.9, -16.9, -13.1
     - +270.4, +288.2, +287.2
     - scoreboard-late, scoreboard-base
   * - scoreboard ``entry``
     - +62.6
     - +62.6
     - scoreboard-base
   * - result-due outputs to the scoreboard
     - -46.5
     - +382.8
     - due-base, due-1
   * - dispatch ``book_uop`` (then ``booked_uop``, ``book_from``)
     - +102.1
     - +413.6, +276.6
     - dispatch-base, dispatch-3
   * - dispatch ``d1`` from ``left``
     - +97.1
     - +287.0
     - dispatch-1, dispatch-3
   * - dispatch ``replay``
     - -257.1
     - -224.7
     - dispatch-base, dispatch-3

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
   * - replay queue (2 in the block)
     - 16,460
     - 17,359
   * - dispatch unit
     - 33,752
     - 34,532
   * - result-due pipeline (4 in the block)
     - 558
     - 508

The block gains about 2,400 cells after synthesis (140,220 logic cells in whole-1), most of them the
registered flush compares and held broadcasts of the replay entries.

The booking block ``isq_book``, the unit's first use, was synthesized again with the new scripts
(book-rq1). It has 119,763 cells against 118,182 on main in loop-2, its loop slack is +94.5 ps with
ABC's buffers (+73.8) and -510.2 ps with buffer trees (-552.8), and its lane registers read
-545.3 ps with buffer trees against -525.9 ps. The lane registers (``early_a``, ``early_b``,
``left``) take the slices' booking answer, and their logic did not change. In the dispatch unit
their worst path runs through the same gates as before with one more level in the buffer tree of
the lanes' leave signals, so the loss is one of synthesis.

Every change passed the bench at 7 cycles from dispatch to issue and 340 operations per 100 cycles,
against 338 on main (bench-0). The final RTL passed in bench-10, and each step before it in bench-3
to bench-7. bench-1, bench-8 and bench-9 were stopped when the RTL under them was superseded, and
bench-2 passed an intermediate version.

Coverage and mutants
--------------------

``signoff run signoff/isq.toml --only coverage,mutants -j 2`` passed on the final RTL (cm-1, 1,015 s
and 2,815 s): lines 99.8%, branches 96.6%, mutants 26 of 30 (86.7%) over all modules and 18 of 20
(90%) in control logic. Two survivors lay in the new logic::

    note: survivor 26 (all): rtl/isq_replay_queue.sv:363: u_issue.g_slice[1].u_replay.entry_woken[109]
          stuck at 0 (Yosys's $dff, pin Q, bit 1 of 3)
    note: survivor 99 (control): rtl/isq_replay_queue.sv:116: u_inputs.g_flush[7].u_copy.flush_tag[3]
          inverted in '~flushed[b]', in the logic of u_issue.g_slice[0].u_replay.read_cancel

Each got a case in ``+test=replay_stress``, written from the specification's Replay queue and Flush
sections. In ``replay_wake_far`` a multiply waits in replay on a held miss and its users wait in the
rows above 34 stores held on a second miss, long enough for any stamp they were written with to
pass. The multiply is rebooked 40 cycles after its fill notice, and the users must issue after its
result; the case runs twice with the multiply steered to each slice in turn. In
``replay_flush_presented`` eight stores woken by one fill are presented one per cycle in a single
slice, with tags one to eight above a flush tag whose bit 3 is clear, and the flush is swept over
16 cycles of the presentation. On the mutated netlist of cm-1 the run fails with each mutant and
passes with none::

    mutant 26: BENCH FAIL pipe 4 issued micro-op 0000000000000000 (tag 0x000), which is not waiting
               to issue
    mutant 99: BENCH FAIL pipe 2 issued tag 0x018 class 4 accepted 46137 issued -1 in cycle F+7 of the
               flush in cycle 46159, which cancelled it
    none:      BENCH PASS

A first version of the wake case, with 80 users and no held rows below them, did not catch mutant
26, because the later rows booked after the result had been written anyway. The other survivors lie
outside the new logic: 9 (memory test counter) and 19 (reset value of a flush copy), as in loop-2's
cm-2, 28 (``~above[b]`` in the slice's lane 2 clash choice) and, in control, 95 (``|due_active`` in
the issue stage's idle test, 94 in cm-2).

Trial not kept
--------------

D1's and the candidates' checks of a booking record were rewritten on the booked row's distance from
now + 2, with one sum of early values. The unit measured it 65 ps worse on ``d1`` and 117 ps worse
on ``cand`` (dispatch-2), so it was dropped, although the bench passed (bench-6).

Open
----

The paths from the booking record's stamp (scoreboard ``entry``, dispatch ``cand`` and ``d1``) and
from the replay lane's scoreboard read into the replay hold's bounds (dispatch ``replay``, -224.7 ps
in the unit against a 750 ps input budget) are unchanged. The first starts at the slice loop's
register, and the second would need the lane's read a cycle earlier with a bypass of that cycle's
bookings. In the replay unit, ``rq_used`` and ``rotate_start`` read 66 and 47 ps worse with buffer
trees than before, paths that were not failing after detailed placement (``rq_used`` +2.8 ps).
The changes were not placed or routed, so the gains are estimates from the unit timing.
