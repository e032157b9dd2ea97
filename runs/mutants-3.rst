mutants-3: mutants on the registered lane candidates
====================================================

The booking buffer now registers its lane candidates and the calendars take registered row
vectors, but the tool draws each mutant from its own expression, so the draw on the new RTL holds
mostly the same kinds of mutant as func-7 in other places. ``signoff run signoff/isq.toml --only
lock,design,bench,mutants -j 3`` ran twice:

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules (bar 85% of 30)
     - Control logic (bar 70% of 20)
   * - func-8 (new RTL, bench of func-7)
     - 16 of 16
     - 21 caught, 1 proved equivalent
     - 13 caught
   * - func-9 (cases below)
     - 16 of 16
     - 28 caught, 1 proved equivalent
     - 18 caught

func-8 took 2,084 s and func-9 2,172 s::

    func-8  OPEN  mutants      0 of 2 items passed, 2084 s
                    fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
                    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

    func-9  FAIL  mutants      2 of 4 items passed, 2172 s
                    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
                    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
                    fail pending/all: nothing fails under the pending row isq:mutants:all: remove the row
                    fail pending/control: nothing fails under the pending row isq:mutants:control: remove the row

Both draws of func-9 meet their bars. The group fails only because ``signoff/pending`` still holds
the two mutant rows, which must now be removed.

Survivors of func-8. The rows, entries, bits and registers in the table were traced in the tool's
mutated netlist, except the rows of 1 and 30.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - What no run exercised
   * - 1
     - slice 0 booked-row flush compare, bit 0 of the flush tag, one pipe and row
     - an operation booked in that pipe and row whose own odd tag is the flush tag
   * - 4
     - settle of pipe 1
     - nothing, see below
   * - 6, 109
     - slice 1 flush compare of the write from dispatch into the replay queue
     - an operation entering the queue from dispatch in F+1, one tag younger than the flush tag
   * - 10
     - MBIST step count on the last step
     - nothing, see below
   * - 24
     - scoreboard read of the slice 0 replay lane's other source, bit 4 of the stamp of p71
     - a rebooking whose other source p71 is still ahead, with bit 4 of its stamp set
   * - 25
     - slice 0 replay entry 19, flush compare, carry at bit 2
     - an entry in row 19 one tag younger than the flush tag, with its tag 4 mod 8
   * - 27
     - steering hint of recent pipes, pairing 02|13, lane 2
     - a lone ALU operation in lane 2 whose group pairs lanes 0 and 2 in slice 0
   * - 28, 90, 98
     - replay entry urgency and age: slice 1 entry 3, slice 1 entry 31, slice 0 entry 22
     - a woken entry in that row that waits in the queue while another ages in the replay lane
   * - 30
     - slice 1 read-port count, one row
     - a one-read operation after a two-read and a one-read booking in that row
   * - 94
     - the issue side's drain term for results still due
     - nothing, see below
   * - 103
     - slice 0 flush compare of the failure register
     - a check failure in the flush cycle, one tag younger than the flush tag
   * - 104, 106
     - scoreboard settle decode of p71 and p82 from the load and store pipe of slice 0
     - for 106, users of p82 that book as plain after a load of p82 has passed its check

106 was reached by ``review_load_beside_speculative`` but not caught. With the mutant the four
blockers and the user of p82 book as plain, two to a row, and the user issued 8 cycles after
acceptance, against 10 when they are speculative. The case only asked for more than 7.

Cases added
-----------

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Aimed at
   * - ``flush_own_tag``
     - flush
     - a flush at the odd tag of a booked operation in the cycle before D5 reads its row, over
       every pipe and row of each slice (1)
   * - ``flush_replay_tags``
     - flush
     - a flush one tag below an operation entering the replay queue from dispatch, with the lowest
       set bit of its tag at each place in turn, and a speculative user that fails its check in
       the flush cycle with a flush tag of 254 mod 256, in each slice (6, 103, 109)
   * - ``flush_entry_row``
     - flush
     - a flush one tag below a replay entry in each row of each slice, stores waiting on a held
       fill in the rows below, the lowest set bit of the entry's tag at place row / 8 (25)
   * - ``replay_other_source_live``
     - replay_stress
     - every register as the other source of one rebooking per slice, still ahead at the
       rebooking, in two phases 16 cycles apart so that bit 4 of its stamp takes both values (24)
   * - ``review_urgent_row``
     - review
     - two entries woken by one fill under steady branches on their pipe, the second in each row
       1 to 63 of each slice, which must be urgent when the replay lane takes it (28, 90, 98)
   * - ``review_read_rows``
     - review
     - the exact four-read fit of ``review_read_count`` in every row of each slice (30)
   * - ``review_lone_alu_behind``
     - review
     - a lone ALU operation two groups behind a branch of its slice, in lanes 0 to 2 beside
       operations of the load and store pipe, each shape starting in both slices (27)
   * - ``expect_apart``
     - review
     - the blockers and user of ``review_settle_neighbour`` and
       ``review_load_beside_speculative`` are speculative, so no two of one slice issue in one
       cycle (106)

Each case was checked against a hand-written copy of its mutant, applied by a plusarg in a scratch
copy of the RTL outside the repository, with the rows, bits and registers named above. For 1 and
30, whose row the netlist does not name, the copy used row 37, and the sweeps cover every row.
Every copy failed its run, and the unmutated copy passed all eleven runs. Two faults in the new
cases showed up there and were fixed before func-9: ``review_urgent_row`` compared with the last
steady branch before it had issued, and the extra group meant to start ``review_lone_alu_behind``
in the other slice was undone by the round's own three groups, so the lane-2 shape never ran in
slice 0.

Remaining survivors
-------------------

func-9 leaves 4 and 10 over all modules and 94 and 104 in control logic. 4, 10 and 104 change
nothing at the ports of ``isq`` under the rules of the interface specification, and 94 shows in
one cycle of STATUS.drained only.

- 4 sets the settle of pipe 1 for a speculative operation in D6 that does not pass. If it fails,
  its destination enters the waiting state in the same cycle, which takes precedence over the
  settle. If the flush cancels it, the settle reaches only the destination of a cancelled
  operation. Rename gives that register out again from F+1 on, and a reader of the new value
  finds its producer in the booking buffer until the producer's booking, at F+4 at the earliest,
  overwrites the register's state.
- 10 inverts bit 5 of the row count on the test's last step. The count is reloaded when the next
  test starts, and until then it only reaches the test address, which the queue wrappers ignore
  while the test path is deselected.
- 94 drops the results still due from the drain term. The last due stage sets its register in
  cycle W-2, and the write-bus reservation of row W keeps the booking side busy until W-3, so the
  difference is one cycle in which a deferred write would be applied after the stage has already
  used the old latency. A register read cannot be aimed at that one cycle across the clock
  crossing.
- 104 forces the member line of p71 on the settle port of pipe 2, so that a settle of any
  register from 64 to 95 on that port would also settle p71. Loads do not settle, so the port
  needs a store with a valid destination, which the interface specification forbids.

Bench
-----

The run times are the tool's wall-clock figures from the bench group of each sign-off run, on a
shared machine. Every run stays well inside its watchdog and the 40 s budget.

.. list-table::
   :header-rows: 1

   * - Run
     - func-8 (s)
     - func-9 (s)
   * - review
     - 1.6
     - 5.6
   * - flush
     - 0.4
     - 3.9
   * - replay_stress
     - 1.7
     - 2.9
   * - all eleven runs
     - 8.0
     - 17.6

The own-tag flushes use odd tags only. With an even tag the compare of bit 0 would leave the
operation one above the tag in the calendar, where the D6 compare still cancels it, and only the
freed slot would show the difference. The urgency sweep covers the second of two woken entries in
rows 1 to 63. An entry in row 0 is always taken first, so no case makes it wait in the queue, and
an ageing mutant in row 0 would survive.

func-10: the whole function group on the final RTL of this round
-----------------------------------------------------------------

``signoff run signoff/isq.toml --only lock,design,bench,coverage,mutants -j 4`` ran on commit
c835b44 with this bench (the RTL had moved on by f8c49ab and c835b44: lane registers for the
search fields, the faster clash test, the registered cancel count and the per-pipe flush copies).
Every group passed::

    PASS  bench        16 of 16 items passed, 1457 s
    PASS  coverage     3 of 3 items passed, 1493 s
    PASS  mutants      2 of 2 items passed, 2782 s
            all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control: 85 % (at least 70), 17 of 20 caught

Coverage was 99.76% of lines and 96.07% of branches. The survivors were 4, 10 and 104 (argued
above), 94 (masked, above), and two new ones:

- 21: bit 63 of lane 2's candidates inverted in the count tree that finds a second candidate. It
  matters only when lanes 1 and 2 clash on lane 2's only candidate and row 63 is involved. An
  RTL assertion holds the count tree against the search, but mutants run without assertions, so
  the bench needs a directed clash on a single candidate in row 63.
- 92: the rewait condition of replay entry 12 in slice 0 inverted. The rewait case of mutants-3
  covers other entries; it needs a sweep over every entry.
