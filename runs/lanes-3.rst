lanes-3: a late operation behind an independent partner (not kept)
==================================================================

On main most waiting lanes of the peak workload hold a late operation that reached a lane in the
cycle in which its producer books (lanes-2). Lane B held such an operation behind its own producer
in lane A of the same slice in 4.2% of lane cycles, and a late operation waited in a lane while its
producer sat in a lane of the other slice in 4.5%. This trial asks whether the steering in D1 can
place late operations so that they reach a lane one cycle after their producer, with an independent
operation beside them.

Cause
-----

The steering splits each group into two pairs, one per slice. An option is good when no two
operations of a booking cycle need one pipe and each late operation has, in its slice, either two
operations carried from older groups ahead of it or one carried operation and an older partner. It
takes the first good option, else the first without a pipe conflict. An instrumented copy of main's
RTL counted the groups of four in the peak window by the option taken (run probe-main):

.. list-table::
   :header-rows: 1

   * - Late operations in the group
     - Groups
     - Good option taken
     - First option without a conflict taken
   * - one
     - 1,216
     - 135
     - 1,081
   * - two
     - 852
     - 519
     - 333
   * - three
     - 61
     - 2
     - 59

Most groups with one late operation find no good option. In the peak workload that operation is the
second of the group and depends on the first. Its only older partner is the first, its own producer,
so in a slice with one carried operation the rule can only be met by pairing it with its producer.
When the other slice carries an operation too, its two independent operations then count as crowded.

Change
------

The trial (commit ffcd275, ``lanes-3.patch``) lets a late operation sit behind an independent
operation of its group in the same slice. The late operations of a group now arrive in their slice
behind the others, each part in group order. An operation that is not late has no producer in its
group, so this never puts an operation ahead of its producer. The steering's test of a late
operation counts an independent partner as ahead of it. The booking buffer and the slices are
unchanged.

Results
-------

The bench (run lanes-3-bench) passed 11 of its 12 runs. The MBIST run failed::

    BENCH FAIL register 0x2 reads 0x00000004, expected 0x00000005 under mask 0xffffffff
    figures: bench_dispatch_to_issue_cycles=7 bench_dispatch_per_100_cycles=340

.. list-table::
   :header-rows: 1

   * - Figure
     - main (dcd082c)
     - trial (ffcd275)
   * - peak workload, per 100 cycles
     - 340 (whole-2)
     - 340 (lanes-3-bench)
   * - dispatch to issue, cycles
     - 7
     - 7
   * - bench runs passed
     - 12 of 12 (direct runs)
     - 11 of 12 (MBIST fails)
   * - lane cycles booked or sent to replay
     - 85.1%
     - 85.2%
   * - waiting, bookable operation behind it
     - 9.8%
     - 9.3%
   * - waiting, nothing bookable behind it
     - 2.0%
     - 2.4%
   * - empty lane
     - 2.0%
     - 2.0%
   * - bookable but not booked
     - 1.0%
     - 1.2%
   * - groups of one late operation with a good option
     - 135 of 1,216
     - 168 of 1,230
   * - unit worst slack, ABC's buffers (ps)
     - +136.5 (loop)
     - +160.6 (loop)
   * - unit worst slack, buffer trees (ps)
     - -445.0 (loop)
     - -415.6 (``last_bus``), loop -393.7
   * - unit cells, ABC's buffers
     - 125,238
     - 124,238

The unit figures come from book-main and book-lanes-3, and the lane-cycle shares from instrumented
direct runs as in lanes-2 (probe-main, probe-lanes-3). The change adds a few compares to the arrival
ranks, so the gain of 51 ps on the loop and the 1,000 fewer cells lie within the spread of ABC's
mapping of the booking block, where unchanged logic has moved by about 100 ps from run to run
(rq-2). The trial gains nothing on the peak workload, and it is not a candidate for merging.

The MBIST run failed on the testbench's model, not on the block. At the end of its traffic the last
busy term of the block was the scoreboard's pending flag, held for 14 cycles after the last fill
notice until the notice's write cycle, and 21 cycles after every other term had cleared. The model's
quiet test waits until the last fill notice is sent, not until its write cycle, and the drained
status was read before the flag fell. lanes-1 met the same weakness in the same run. The run stays
in the bench and is listed here as a miss.

Other steering trials
---------------------

Each of these was a direct run of the peak case on an instrumented copy of main's RTL (runs
probe-variants), not kept:

.. list-table::
   :header-rows: 1

   * - Steering
     - Peak, per 100 cycles
   * - a middle choice between good and fair that checks only the places of the late operations
     - 337
   * - the carried count also holding each lane that waits in this cycle
     - 338
   * - both of the above
     - 336
   * - this trial with the middle choice
     - 337
   * - this trial with lane B's booking counted in the room
     - 339
   * - a late operation never in the slice of its producer unless two operations are carried there
     - 276
   * - each option judged by the booking cycle of every operation, from the carried count
     - 333

The last row shows why steering cannot fix the waits. The steering decides two cycles before the
group first books, from the queue count and the group in D2, and cannot see the room stalls and the
waiting lanes of those two cycles. Of the independent operations that the estimate placed in their
group's first booking cycle, 1,359 of 3,712 booked one or more cycles later, so a late operation
placed one cycle after its producer by the estimate often met it in a lane.

Reaching 400
------------

The four dispatch lanes book at most four operations per cycle, which is exactly what the peak
workload offers. A lane cycle that does not book is lost for good, and ``disp_ready`` falls only as
a consequence. The best choice of lanes found so far books 88.6% of lane cycles (lanes-2), and the
losses that remain (a late operation beside its producer, lane B behind lane A's pipe, a slice
drained after a stall) move between classes but do not vanish under the selection trials of lanes-1,
lanes-2 and this record. A deeper queue would only delay the stall. The goal therefore needs more
booking capacity per cycle than the offered load, which is a change of the plan's booking rules and
needs its review before any RTL. The proposal follows.

The replay lane of a slice takes a bookable operation from the booking buffer when its hold is
empty. On main's peak window the replay hold was empty in 2,248 and 2,349 of the 2,500 cycles of
slices 0 and 1, and in 768 and 802 of those cycles the queue held an operation whose producers had
all booked. That bounds the extra bookings at 63 per 100 cycles, about the 60 missing, but the real
gain needs a trial. The change touches the following:

- The replay lane keeps its place first in age order and its pipe rule, which keeps it off the
  pipes that the dispatch lanes hold. A dispatch operation in the hold takes the hold's bounds from
  its kept stamps.
- Its booking becomes a record for the waiting operations of the buffer, so the records grow from
  four to six, and every buffer entry compares each source with six destinations instead of four.
- The hold takes a speculative dispatch operation only with a grant of a replay entry, as the
  dispatch lanes do, so the free-entry rule stays as it is.
- The lane's search is already in the loop, so the loop gains no stage. The new select into the
  hold and the wider record compares lie ahead of the lane registers and must be timed in the unit
  before the plan is accepted.

Not run
-------

Coverage and mutants were not run, since the trial is not a merge candidate. The whole block was
not synthesized, and nothing was placed. The proposal above has no RTL and no trial.
