Cataract-ISQ design specification
=================================

Cataract-ISQ is the issue block of one core of an eight-core RISC-V server processor. Rename
delivers four renamed integer and load/store micro-ops per cycle. The block gives each operation
an issue cycle up to 64 cycles ahead, stores it in the execution-queue row of that cycle, and
issues up to six operations per cycle, one per pipe. It does not select among waiting operations
each cycle. It books them in advance, as in "Cuzco: Time-Based Instruction Scheduling", and checks
at issue that the booking still holds.

The block is built flat in ASAP7 at 900 MHz as one level with top module ``isq``. It holds about
150,000 logic cells and eight fakeregfile_64x64 SRAM macros. The ports, registers and the rules
that rename, the LSU and the ROB must follow are given in the Cataract-ISQ interface
specification. The review findings and the tests that cover them are in the Cataract-ISQ design
review.

Time base
---------

A free-running 7-bit cycle counter gives the time. The scoreboard holds for each physical register
a stamp, the 7-bit cycle in which its value is written, read relative to the counter. Calendar rows
are indexed by the cycle modulo 64. A register whose value is known to be written is marked in the
readiness vector, so a stamp only matters while its register is not ready. A stamp that is kept
while time passes, as in a replay entry, carries a passed bit that is set when the counter reaches
it. A passed stamp bounds nothing. A stamp ahead of the counter lies at most 64 cycles ahead, so
7 bits tell it apart from a recent past cycle, and the readiness vector and the passed bit cover a
stamp that has fallen further behind.

The sizing parameter is ``NUM_PREGS``, the number of physical registers tracked, within 96 to 160.
It is 96, the lowest value, which brings the cell count nearest the first estimate of 50,000 (see
Size and floorplan). Register fields are 8 bits wide at every setting, and ROB tags are 9 bits.

Micro-op and pipes
------------------

The micro-op is 64 bits, exactly one queue row, so an operation is stored and issued without
re-encoding. Its fields, the pipe classes and the latencies are listed in the Cataract-ISQ
interface specification, Micro-op and Pipes and latencies. Each slice has three pipes: ALU and
branch, ALU and multiply, load and store. Two slices give six pipes.

Booking pipeline
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Cycle
     - Work
   * - D0
     - 0
     - The group is accepted on ``disp_valid`` and ``disp_ready`` into the input registers.
   * - D1
     - 1
     - Eight scoreboard reads, dependencies inside the group and on older operations still in
       D2, the booking buffer and D3, and the choice of slice and pipe.
   * - D2
     - 2
     - Bound, the later of the two source stamps and the earliest bookable cycle. Latency lookup.
       The operation enters the booking buffer.
   * - D3
     - 3
     - Search and book, up to two dispatch operations and one replay operation per slice, oldest
       first. Calendar, scoreboard and booked-row arrays are updated at the end of the cycle.
   * - D4
     - 4
     - The booked row is written into the pipe's queue SRAM.
   * - D5
     - 5
     - The row of the cycle after next is read.
   * - D6
     - 6
     - The 12 sources of the six pipes are checked against the readiness vector and the flush.
       The issue register is loaded, or a failing operation goes to replay.
   * - 
     - 7
     - The operation is on the issue port.

The cycle column is that of a ready operation accepted in cycle 0 with nothing ahead of it in the
booking buffer. An operation booked in D3 of cycle *c* gets an issue cycle from *c* + 4 to
*c* + 66. D4 writes its row in *c* + 1, D5 reads it in *c* + 2 and D6 checks it in *c* + 3. The
earliest issue cycle of the operation booked in cycle 3 is 7, which meets the specification's
limit of 7 cycles from dispatch to issue without contention. The count has no spare cycle, so any
stage added for timing must be paid back elsewhere, for example by a booking for the earliest
cycle that bypasses the SRAM.

The row that D5 reads in cycle *c* + 1 belongs to cycle *c* + 3, while D4 in that cycle writes a
row of cycle *c* + 4 or later. A queue row is therefore never read and written in one cycle.

Every stage is one cycle of 1,111 ps with about 900 ps of logic (see `Timing budget`_). The stages
are cut so that each binding path stands alone in its stage: the eight scoreboard reads in D1, the
search and calendar update in D3, and the SRAM read followed by the readiness lookup in D6.

Booking rules
-------------

Each slice keeps a calendar of 64 rows, one per future cycle. A row holds three pipe slots, four
register read ports shared by the three pipes, three write buses (one per pipe, taken in the write
cycle) and one speculative slot. An operation books the earliest cycle at or after its bound in
which its pipe slot, its reads, its write bus in its write cycle and, if it is speculative, the
speculative slot are all free. All resources that it takes, its write bus included, lie inside
the window.

The booking buffer holds the newest group and any operations carried from older ones. In each
cycle the two dispatch lanes of a slice take the two oldest operations in the buffer whose
producers are all booked. A lane whose operation cannot book (no free cycle in the window, its pipe
taken by an older lane, the free-entry rule below, or the replay write taken by a D6 failure) is
unused in that cycle, and its operation stays in the buffer for the next search. Each operation of
the cycle takes its own pipe, because each pipe's queue takes one booking per cycle. An operation
whose producer is booked in the same cycle, or whose pipe is already taken, stays one more cycle
and is then older than the next group. The independent operations of a group therefore book at
once, and a dependent books one cycle after its producer. This costs the dependent nothing, since
its bound is at least the producer's issue cycle plus one. ``disp_ready`` falls only when the
buffer cannot take the next group, so four lanes sustain four operations a cycle when dependencies
lie inside groups. With one slice disabled, the other books at most three operations per cycle.

A producer's stamp reaches the next cycle's D3 through a bypass. The search over the whole window
and the calendar update take one cycle, which is the block's critical loop.

The three booking lanes of a slice (two dispatch and one replay) are ordered by age, with the
replay lane first. The replay lane takes a pipe that no dispatch operation of the cycle takes,
unless its entry has waited eight cycles or more, in which case it claims its pipe first. Each lane
finds its first candidate cycles in parallel, one for the oldest lane and up to three for the
youngest. For each candidate, the lane's reads are added to the reads of all older lanes that chose
the same row, and the candidate is skipped if the sum exceeds the row's free ports or if the
speculative slot is already claimed. The lane takes its first candidate that is not skipped, or
waits a cycle. A pairwise check between lanes is not enough, because two older lanes can each
leave room for the youngest while together filling the row. After the oldest lane's search, the
loop thus holds two short selections and not a chain of searches.

Booking implementation
----------------------

These rules fix what the plan leaves open on the booking side.

In D3 of cycle x the window holds the issue cycles x+4 to x+66, counted from the origin row
(x+3) mod 64, which is never booked. The row that D5 reads in the same cycle is the far end of the
window, and a new booking there overwrites the old one at the same edge. A row's booked bits clear
when D5 reads it, and its write buses clear when it becomes the origin row, so a write bus of a
cancelled booking stays taken until its cycle passes. The load and store pipes keep no write bus,
because every load has one latency and stores write nothing. The row vectors of the search (the
read row, the rows above the origin and the rows whose next one, two or four rows reach it) are
registers kept beside each calendar and the booking buffer, each a copy that steps with the
counter.

The buffer holds twelve operations, six per slice: two lanes in age order and a queue of four
behind them. The fields that the row tests read (valid bit, pipe, the pending and speculative bits
of each source, the register valid bits and the latency) are lane registers, loaded at the end of
each cycle from its bookings. The rest of a lane, with its bound, record matches, stamps and ROB
tag, is selected in the next cycle from four registered candidates (lane A staying, lane B staying,
the first and the second refill) by which lanes left. The bookings therefore drive 14 register bits
per lane. The row mask of every candidate is computed ahead of the select from its decoded bound
and record matches, and four copies of the lanes-left register, one for each 16 rows, select the
finished masks. In the calendar, the pipes, read counts and speculative flags of the previous
cycle's bookings are held once per group of eight rows. A single register bit would otherwise
drive all 64 rows through a buffer tree at the start of the loop (route-10 and route-11).
``disp_ready`` stays high while each slice's queue can take its share of the next group after
this cycle's bookings. Lane B does not book on the pipe that lane A is about to book. An operation
whose producer has not booked yet waits, and learns the producer's row and latency from the
registered booking records of the next cycle, so it can book in the cycle after its producer.

This departs from the rule above that the lanes take the two oldest operations whose producers are
all booked. An operation that waits for its producer holds its lane, so a bookable operation
behind it waits too. In the peak workload a slice's dispatch lanes held an operation with an
unbooked producer in about 12% of lane cycles (run func-6), and the block accepts 336 operations
per 100 cycles against the 400 of the goal (run func-29). The departure costs little of that. Trial RTL that put
the bookable operations first among the three behind the lanes and traded a waiting lane for a
bookable one reached 346, for 30% more cells in the booking buffer, and is not in the design (run
lanes-1). With it, the rule above would have filled only a further 0.2% of lane cycles from the
same buffer contents. In 11% of lane cycles the slice held nothing bookable: a late operation
waiting for the first operation of its group (7%), an operation waiting for a producer of an
earlier group (2%) or an empty slice (2%). Another 2% went to bookable operations that did not
book, mostly in lane B behind lane A's pipe. An idle lane cycle leaves one more operation in the
queue, which soon makes ``disp_ready`` fall, and the queue that drains meanwhile leaves the next
late operation without a bookable partner.

The peak workload is the bench's ``+test=peak_workload``, run at the reset latencies with both
slices enabled and without flushes. Rename offers a group of four operations whenever it has the
registers and ROB entries (65 registers free at the start, at most 192 operations in flight), and
frees a register once its old value is written and every reader has issued. The figure counts the
operations accepted in 2,500 cycles after a warm-up of 300.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Lane
     - Operation
     - Sources
   * - 0
     - ALU
     - One picked source, and a second with a probability of 50%
   * - 1
     - ALU
     - The result of lane 0, and a picked source with a probability of 40%
   * - 2
     - Load (60%) or store (40%)
     - One picked source for a load, two for a store
   * - 3
     - Multiply (40%), branch (30%) or ALU (30%)
     - Two picked sources for a multiply, the result of lane 0 and a picked source for a branch,
       one picked source for an ALU operation

A picked source is invalid in 10% of picks. Otherwise it is one of the 31 architectural registers,
drawn at random among those whose value the bench expects to be written at most 9 cycles after
the group is offered, that is at most 2 cycles after the earliest issue cycle, with up to six draws
before the source is left invalid. The expectation follows the dataflow of the operations in
flight. Sources are picked before the group is renamed, so a picked source that names the
destination of an older lane reads that lane's result. A load's outcome comes 1 cycle after its
issue cycle with a probability of 30%, and otherwise 2 cycles after it, the last cycle that a load
latency of 5 allows. The first outcome at
or after every 16th cycle is a miss and every other outcome a hit. The fill notice of a miss comes
2 to 5 cycles after the outcome, with a fill delay of 8 to 16 cycles, both drawn uniformly.

Steering splits a group into one pair per slice. It prefers a split in which no two operations that
book in one cycle need one pipe and no late operation has fewer than two operations ahead of it. A
lone ALU operation keeps off the pipes of the operations just ahead in its slice, to avoid a recent
multiply's write bus.

The replay lane takes the presented entry into a hold register and books it in a later cycle, on a
pipe that no dispatch lane of the slice holds, unless the entry is urgent. A speculative operation
in the hold keeps its replay entry reserved. The three lanes of a slice search their own rows at
once and are then taken in age order, the replay lane first. The replay lane books its first row.
Lane A waits for the next cycle when its first row is the replay lane's and the row cannot hold
both. Lane B takes its first candidate unless that row is the replay lane's or the row of a lane A
that books, and the row cannot hold them together, or all three. It then takes its second
candidate under the same test, or waits for the next cycle when that is blocked too. A lane that
waits keeps its operation for the next search, so every operation books the first row with free
resources that the older lanes of its cycle leave. The tests use the in-group prefixes of the
searches and take the group carries last. Lane B's tests are made for both of its candidates
beside the search, and lane A's wait is their last input. A waiting lane is dropped through its
pipe bits, its prefix and its booking answer, not through its row. An empty hold loads the
presented entry's fields in every cycle, and only its valid bit waits for the booking answer,
which comes late because it rests on a scoreboard read of the replay queue's own output.

Over seeds 1 to 100 of the peak workload this order accepts 839,644 operations, 335.86 per 100
cycles, against 838,900 with the booking before the four mends of the RTL (``make peak-seeds``,
run peak-1). A replay lane that yields its row to the dispatch lanes, with the dispatch lanes held
back while an urgent entry waits, accepted 835,436 (334.17).

The booked words of a slice's three lanes are registered whole at the end of D3, and each pipe's
word for D4 is chosen after the register by a registered select. The booking decisions of D3 thus
drive 12 select bits instead of 384 word bits.

A load hit clears the register's speculative bit and sets it ready at the end of cycle W-2, like a
fill, and not at once. Otherwise a dependent booked on an older stamp of a replayed load would pass
its check before the new write cycle (counterexample C6). A kept stamp is marked passed unless it
lies 6 to 74 cycles ahead, checked every cycle, so a stamp that has reached now+4 bounds nothing.

Readiness, speculation and replay
---------------------------------

A result becomes ready in the readiness vector in time for its write cycle *W*, that is at the end
of cycle *W* - 2, so that a dependent checked in D6 of *W* - 1 sees it. It becomes ready only
once its producer has passed its own D6 check and, for a load, the LSU has reported a hit or the
fill's write cycle has come. The readiness vector is set only by issued operations and fills,
never by a stamp alone, and never earlier than the end of *W* - 2. A hit does not set readiness
when it is reported. It starts a count to *W* - 2, because with a load latency of 8 a dependent
would otherwise issue four cycles before its data (counterexample C6). A fill's pending readiness
is held with the register's stamp and is cleared when a new producer books the register.

This timing fixes two limits at the LSU. A load outcome must come at least three cycles before the
write cycle, because it is registered at the west edge and must set readiness at the end of
*W* - 2. A fill notice must give a delay of at least 3 for the same reason. With a load latency of
4 the outcome has exactly one cycle in which it may come, which is why 4 is the shortest legal load
latency.

A register is speculative while its producer is a load whose outcome has not been reported, or an
operation that is itself speculative. An operation with a speculative source is speculative and must
take its slice's speculative slot. A register is waiting from the miss report of its load, or from
its producer entering replay, until a fill notice or the producer's rebooking gives it a new stamp.
A producer enters replay in the cycle after its D6 failure, so the scoreboard takes the failure
from a register in *f* + 1, and a booking that reads the register in *f* + 1 still sees it
speculative and fails its own check. The SRAM word arrives about 240 ps into D6, and the check,
the register decode and the scoreboard's update order did not fit behind it in one cycle (-260 ps
at place-6). The replay queue's query of a waited register compares the registered failures
directly, so an entry written in *f* + 1 already sees the register waiting.
A miss sets waiting and clears speculative. The speculative state clears when the producer passes
D6, for an operation that is not a load, or when the load's hit is processed. An operation
dispatched with a waiting source is not booked and goes straight to the replay queue, even if the
source is written before its D3, and its entry is then eligible with a passed stamp. A miss or D6
failure that comes after an operation's D1 read is not tracked for it, so the operation books
speculatively on the old stamp and fails D6, which is allowed. Only speculative operations can
therefore fail D6, and at most one per slice per cycle.

The two other results of D6 reach the scoreboard from the issue register in the next cycle,
*c* + 1 for a check in cycle *c*. They are the readiness of a result with latency 1 and the end of a
passed producer's speculative state. Unlike a failure, both must be seen in *c* + 1. A dependent
of a latency 1 result is checked in D6 of *c* + 1, and a user of a speculative producer that
passed must book as plain in *c* + 1 (with the speculative state taken late, a user issued 9
cycles after acceptance instead of 7). The readers of *c* + 1 therefore see them through a bypass,
and the scoreboard's state takes them at the end of that cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reader in *c* + 1
     - Bypass
   * - D6 check
     - Each source is compared with the latency 1 destinations of the issue register, beside the
       lookup in the readiness vector, and a match reads ready. The compare takes the register
       numbers straight from the issue registers next to the check, so the lookup's data inputs
       still come from the readiness flip-flops alone.
   * - Scoreboard read ports (dispatch, replay lanes, replay queue queries)
     - Each port compares its register with the six destinations of the issue register. A latency
       1 match reads ready, and any match reads as not speculative.

The late update is exact because no booking, wait, fill or hit of the same register can come in
*c* or *c* + 1. The register belongs to the producer on the issue port until that producer has
issued, and a register freed by a flush in *c* is booked again in *c* + 4 at the earliest. An RTL
assertion checks the cycle *c* + 1.

A result with a latency of 2 to 8 is due up to six cycles after its issue cycle, and by then
rename may have given the register to a new producer that has booked it or entered replay. The
scoreboard therefore takes a readiness event of a result-due pipeline, due at the end of *W* - 2,
only while the register is not waiting and its stamp is *W*. Otherwise the event is dropped and
the new producer's state stands.

A fill notice, or the rebooking of a producer with a destination, broadcasts the register, its new
stamp and its speculative state in the cycle in which the scoreboard takes the stamp. A fill is
never speculative. A rebooked producer is speculative if either of its own sources is, and that
state must travel with the broadcast. Without it a dependent would be rebooked as plain and could
fail D6 beside another speculative operation of its slice, and one of the two failures would be
lost. Two broadcasts of one register never meet in one cycle.

A discarded outcome or fill notice only updates the counts of outcomes and fills still expected.
The notices carry only a register number, and the register of a flushed load may already belong to
a new operation.

Execution queues and D6
~~~~~~~~~~~~~~~~~~~~~~~

D4 writes each booked operation into its row. In cycle *x*, D5 reads row (*x* + 2) mod 64 of every
queue whose booked-row valid bit is set, and the row number is formed once from the counter for all
six queues. In D6 the word arrives from the SRAM. A source is ready when its valid bit is low, its
bit of the readiness vector is set, or it is the destination of a latency 1 result on the issue
port. A register number at or above ``NUM_PREGS`` never reads ready, and each source's selection is
made in groups of 32 registers. An operation younger than the registered flush is cancelled in D6.

An operation in D6 that is not cancelled issues in the next cycle if both sources are ready, and
otherwise fails and goes to replay, waiting on source 1 if that is not ready and on source 2
otherwise. The issue register loads in every cycle in which D6 holds an operation, so
``issue_uop`` shows the last word that reached D6 while ``issue_valid`` is low.

Result-due pipeline
~~~~~~~~~~~~~~~~~~~

Pipes 0, 1, 3 and 4 each have a pipeline of seven stages. Stage *s* holds an operation with a
destination that passed D6 *s* cycles earlier, with its class, destination and ROB tag. An
operation with latency *L* of 2 to 8 sends the readiness event of its register from stage *L* - 1,
in cycle *I* + *L* - 2 for issue cycle *I*, which is the end of *W* - 2. The scoreboard takes it as
given in `Readiness, speculation and replay`_. An operation with latency 1 is due
at the end of its D6 cycle. Its readiness is taken from the issue register one cycle later and is
shown to that cycle's readers through a bypass (see `Readiness, speculation and replay`_). The
latency is looked up in every stage, which is safe because latencies change only on an empty
block. The readiness event of a cycle is found from the stage before it and registered, so it
reaches the scoreboard from a flip-flop and not from the flush compare. In F+1 every stage drops an
operation younger than the flush, but an event registered for F+1 still sets its register. That
register belongs to no operation until it is booked again in F+4 at the earliest, and every
operation that reads it is younger than the flush, so nothing sees the extra readiness. The write
bus gives a pipe one writer per cycle, so at most one stage of a pipe sets a register in a cycle.

Pipes 2 and 5 set no readiness, because a load's register is set by its outcome or fill. Each keeps
a chain of valid bits as long as the load latency, which only keeps the clock gate open. These bits
are not cancelled by a flush, since a stale bit only keeps the clock running a few cycles longer.

Replay queue
~~~~~~~~~~~~

Each slice has one replay queue of 64 entries. The SRAM row holds the micro-op, and flip-flops
beside it hold the rest of each entry.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - The entry is in use.
   * - ROB tag
     - 9
     - For the flush compare.
   * - waited register
     - 7
     - The register the entry waits on (log2 ``NUM_PREGS``, 7 bits for 96 to 128 registers).
   * - waited source
     - 1
     - Set when it waits on source 2.
   * - eligible
     - 1
     - The entry may be presented on the lane.
   * - wake stamp
     - 7
     - The stamp of the waited register when the entry was woken.
   * - passed
     - 1
     - The counter has reached the wake stamp.
   * - speculative
     - 1
     - The speculative state of the waited register when the entry was woken.
   * - age
     - 3
     - Cycles of eligibility, saturating at 7.

The queue takes at most one write per cycle. A write takes the lowest row that was free in the
previous cycle and was not written then, which is found a cycle ahead, so that the search does not
stand in front of the entries. A row freed in a cycle is used from the second cycle after it. A D6
failure in cycle *f* is held in a failure register and written in *f* + 1. The failure register also
holds the waited register, selected from the word in *f*, so that the query of *f* + 1 starts one
multiplexer nearer to the flip-flops. An operation from dispatch is written only in a cycle with no
failure registered. Neither write waits for the flush compare, so the write decision depends only on
registers, and an entry written in F+1 for an operation younger than the flush is cancelled in F+2.
A slice books a speculative operation from dispatch, or sends an operation to replay from dispatch,
only while the occupied entries, the failures and requests not yet written, and the speculative
operations booked or in D5 and D6 stay within 64. A failure therefore always finds room, and an
operation that cannot enter waits in the booking buffer. The replay lane counts its own entry as
free, because the entry is freed when the operation books. It may rebook a speculative operation
when free entries plus one exceed the speculative bookings held. Without this a full queue whose
entries all need a speculative rebooking never moves (counterexample C4 in `Protocol models`_). An
entry is freed one cycle after its booking or its flush compare (see below), and the occupancy count
follows frees one cycle later still. The count also takes a request from dispatch that waits behind
a failure, and speculative bookings cancelled by a flush leave the held count one cycle after the
flush compare. All of these only delay a speculative booking.

An entry is written with the state of its waited register in the write cycle. The scoreboard's own
read port answers with every broadcast up to the previous cycle, and the broadcasts of the write
cycle are compared with the waited register directly. Together they cover every broadcast since the
register went waiting, so no further history is kept.

.. list-table::
   :header-rows: 1
   :widths: 40 12 28 20

   * - State of the waited register in the write cycle
     - Eligible
     - Wake stamp and speculative flag
     - Passed
   * - Broadcast in the write cycle
     - 1
     - from the broadcast
     - stamp equals the counter
   * - Not waiting in the scoreboard
     - 1
     - from the scoreboard
     - ready, or stamp equals the counter
   * - Waiting in the scoreboard
     - 0
     - 
     - 

Every valid entry whose waited register matches a broadcast becomes eligible at the end of that
cycle. The rebooking stamp comes late in the cycle, so the queue holds the broadcasts for a cycle,
and the entry takes the stamp and speculative flag at the end of the next cycle. If the entry is
in the read stage in that cycle, the lane takes them from the held broadcast. An entry that is
already eligible takes the newer stamp and keeps its age. The passed bit is set at the end of the
cycle in which the counter equals the stamp.

The eligible bit and the wake fields of a new entry (stamp, speculative flag and passed bit) are
held in a staging register with the written row and enter the entry at the end of the next cycle,
where a broadcast of that cycle still takes precedence. This keeps the scoreboard query off the
fan-out to the 64 entries. In that cycle the lane selection and the age count take the staged
eligible bit. Nothing reads the entry's wake fields then, because an entry that was free in the
write cycle can be neither in the read stage nor on the lane one cycle later. The valid, waited
register and source fields are written in the write cycle itself, since the broadcast compare of
the next cycle reads them.

One eligible entry per slice per cycle is presented to the slice's replay lane. The lane is a
three-stage pipeline: select the entry and read its row in cycle *c*, register the SRAM data in
*c* + 1, and present the operation with its entry fields in *c* + 2, when the booking side answers
in the same cycle. The SRAM data is registered first because it arrives about 240 ps into the cycle,
ahead of a scoreboard read and the D3 search. An entry eligible from cycle *e* is presented in
*e* + 2 at the earliest, and a failure whose register already has a new stamp in *f* + 4.

Urgent entries, which have been eligible for eight consecutive cycles or more, are chosen first, in
rotation from the row after the last urgent entry chosen. Otherwise the eligible entry in the lowest
row is chosen. An entry that is presented and not booked stays eligible and may be chosen again, so
with several candidates the lane shows a different entry in every cycle and one that cannot be
booked does not block the others. Until it is urgent, an entry yields its pipe to any dispatch
operation steered to that pipe, whether or not that operation then books, and an urgent entry
claims its pipe ahead of the dispatch lanes. This ageing is needed for liveness and not only for
fairness (counterexample C5).

The replay lane has its own scoreboard read port for the other source, so the scoreboard has ten
read ports for booking. One more query port per slice gives the state of the waited register when an
entry is written. The bound is the later of the wake stamp and the other source's stamp, and a
passed stamp bounds nothing. The rebooked operation is speculative if either source is. If the other
source is waiting, the booking side answers that the entry must wait again. The answer comes late
in the cycle, so the queue registers it and applies it at the end of the next cycle, in which the
entry is not chosen. If the operation is booked, the entry is then freed. On a rewait the entry
waits on the other source and is eligible only once that register is broadcast. A rewait whose
register is broadcast in the answer cycle itself is dropped: the entry stays eligible on its own
register, and its next presentation reads the new stamp from the scoreboard.

Flush
-----

A flush in cycle F cancels every operation younger than the flush tag that was accepted up to and
including F. The flush is registered and compared in F+1 against D0 to D3, the booking buffer, the
384 booked rows, the replay entries and pending replay writes, the D6 registers and the result-due
pipeline. The compare clears the booked-row valid bits before D5 of F+1 reads its row, so the row of
cycle F+3 never reaches D6. An entry younger than the flush can still be on the replay lane in F+1,
and the booking side must not book it. The replay queue registers the compare of each entry and
frees the entry at the end of F+2, so that the compare does not stand between the flush tag and
the entry updates. The entry in the queue's read stage in F+1 is compared with the word just read
and is not presented, and one chosen in F+1 is dropped in the read stage of F+2, where it is no
longer valid. Each booked row keeps a valid bit, the ROB tag and the
speculative flag in flip-flops beside the calendar for this compare. A slot with its fields is
written one cycle after the booking, from the registered booked row, pipe, reads, speculative
flag and ROB tag of each lane, so that the D3 loop ends at the three lanes' first rows instead of
at the slot fields of every pipe and row (643 of the 1,000 worst endpoints at place-6 were tags).
The search, the row checks and the flush compare see the previous cycle's bookings through these
registers. The write buses that the bookings take are registered as well, one row vector per
pipe with each booked row already moved by its latency, so the next cycle's write-bus test does
not wait for that move (runs loop-2 and loop-3). A cancelled booking frees its
pipe slot, read ports and speculative slot at once. Its write bus stays taken until its cycle
passes.

Operations younger than the flush that leave the issue port in F or F+1 are squashed by the
execution pipes and the LSU. Rename must withdraw a group that is younger than the flush and not
yet accepted at the end of F, because the compare in F+1 only sees what was accepted.

The flush register has eleven copies, one beside each group of compares: the booking buffer, each
pipe's booked rows in each calendar, each replay queue, and each slice's execution queues with
their result-due pipelines. Each copy loads its tag only with a flush, and the LSU payload
registers load only with their valid bits, so that port data between notices does not toggle the
compares and decoders behind them on the free clock. One copy per calendar still spent about 300 ps on a single net to its
192 tag compares (place-5). The port net carries the fan-out to the copies in cycle F, where the 526 ps left after
the outside budget is ample for one net, and each copy drives only its own compares in F+1. A
single register at the west edge spent about 530 ps of F+1 on distribution alone (place-2).

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``cfg_clk``. The request
crosses into ``clk`` and the acknowledge crosses back through two-flop synchronizers. Address,
write data and read data are held while the handshake is open and cross as qualified data. The
registers (latencies, slice enables, status, version) live in the ``clk`` domain.

A write to LATENCY or SLICE_ENABLE, and an MBIST start, change what the booked operations assume,
so one drain sequence serves all three. ``disp_ready`` is held low until the block is empty, the
change is applied, and only then is the access acknowledged. A slice that is being disabled still
serves its own replay entries, so no entry is stranded. ``disp_ready`` also stays low while no
slice is enabled. Groups accepted then could never be booked, the block would never drain, and the
write that enables a slice again could never complete. The handshake, the register map and the
drain rules are given in the Cataract-ISQ interface specification, Register port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Clock
     - Pin edge
     - Frequency
     - Domain holds
   * - ``clk``
     - west
     - 900 MHz functional and MBIST, 100 MHz in scan shift
     - everything not named below
   * - ``cfg_clk``
     - west
     - 200 MHz, asynchronous
     - the request side of the register port
   * - ``jtag_tck``
     - west
     - 50 MHz, asynchronous
     - the TAP

Each domain has its own active-low reset (``rst_n``, ``cfg_rst_n``, ``jtag_trst_n``), asserted
asynchronously and released through a two-flop synchronizer. Besides these synchronizers, only
two registers clear asynchronously: the register port's request (``port_req_q``) and the TAP's
memory-test request (``mbist_start_req``). Their clocks can be stopped while the core leaves reset,
and they would otherwise keep a power-up value (Cataract-ISQ design review, G1). Every other flip-flop uses a synchronous reset from its domain's
synchronizer where its value matters, because the ASAP7 scan flip-flops have no reset pin.
Registers that are always loaded before they are read carry no reset. The core reset synchronizer
is clocked by the free-running branch, so that ``rst`` launches from the same tree level as the
flip-flops it resets. A fourth synchronizer brings the core reset into ``cfg_clk`` to clear the
``cfg_ack`` synchronizer, and a fifth brings it into ``jtag_tck`` to clear the TAP's side of the
MBIST status handshake. The asynchronous assertion of the core reset also forces ``disp_ready``
low at once, so no port accepts a transfer while the logic behind it is in reset. What each reset
clears is listed in the Cataract-ISQ interface specification, Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - Scheme
     - From
     - To
     - Qualifier
   * - Synchronizer
     - register-port request (``cfg_clk``)
     - ``clk``, free-running branch
     - 
   * - Synchronizer
     - register-port acknowledge level (``clk``)
     - ``cfg_clk``
     - 
   * - Qualified data
     - write flag, address, write data (``cfg_clk``)
     - ``clk``
     - request
   * - Qualified data
     - read data (``clk``)
     - ``cfg_clk``
     - acknowledge
   * - Synchronizer
     - MBIST start request (``jtag_tck``)
     - ``clk``, free-running branch
     - 
   * - Synchronizer
     - MBIST start acknowledge (``clk``)
     - ``jtag_tck``
     - 
   * - Synchronizer
     - MBIST status request (``clk``)
     - ``jtag_tck``
     - 
   * - Synchronizer
     - MBIST status acknowledge (``jtag_tck``)
     - ``clk``, free-running branch
     - 
   * - Qualified data
     - copy of MBIST busy, done and fail map (``clk``)
     - ``jtag_tck``
     - status request
   * - Reset
     - ``rst_n``, ``cfg_rst_n``, ``jtag_trst_n``
     - their synchronizers
     - 

Qualified data is held stable from before its qualifier changes until the receiving domain has
taken it. Crossings are constrained with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, never with clock groups, so that every crossing keeps a bounded delay.
Every crossing path, qualified data included, is bounded by one ``clk`` period.

The MBIST status crosses into ``jtag_tck`` as one value, because busy and done change at one
``clk`` edge and two synchronizers could resolve them at different ``jtag_tck`` edges. A copy of
busy, done and the fail map on the free-running branch is loaded from the controller together
with a toggle of the status request, and only when the acknowledge from the TAP equals the
request, that is, when the TAP has taken the previous copy. The TAP takes the whole copy at the
edge after its synchronized request differs from its acknowledge, and sets the acknowledge to
the request's level. A round trip takes three rising edges of ``jtag_tck`` and three of ``clk``.
A change that just misses a load waits for that round trip and then for three more ``jtag_tck``
edges, which gives the latency stated in the Cataract-ISQ interface specification, Memory BIST.
The copy runs on the free-running branch so that the status keeps crossing while the other
branch is stopped. A core reset returns the request to 0 and reloads the copy at once, while the
TAP may still hold the old acknowledge, so the fifth reset synchronizer clears the TAP's side
too, and its clear lasts until after the reload.

Clock gating and idle power
---------------------------

Two clock gate cells of one type (ICGx2_ASAP7_75t_L) stand side by side after the clock input
buffer. The first feeds the free-running registers: D0, whose data registers load only on an
accepted group, the LSU and flush input registers, the cycle counter, the gate enable logic, the
core reset synchronizer, the synchronizers of the register port and the MBIST start, and the MBIST
status copy with its handshake. Its enable is held open by logic and not tied to a constant, because
OpenSTA passes no edge through a gate whose enable is tied high. The enable is a register on the
ungated clock that is set at the first core reset and never cleared. Synthesis would fold a register
that only resets to 1, so the register loads its own value ORed with the reset. The second gate
stops the clock to everything else. ``test_mode`` is ORed into both enables, and ``scan_en`` drives
the test enable of both cells. The tree builder then balances both branches alike, which keeps every
port register within the port-skew limit of 5% of the period (56 ps).

The second gate is open while any of these holds:

* A group is in D0 or the booking buffer, or anything is in D1 to D6 or in replay.
* A calendar reservation has not passed, including the write buses of cancelled bookings, or a
  booked-row valid bit is set.
* An issued result is still due.
* A load outcome or fill notice is expected, or a fill announced without discard has not reached
  its write cycle.
* The LSU or flush input registers hold a valid notice.
* A register access or an MBIST start is active or pending, or MBIST runs.
* The core reset is asserted or was released in the last cycle.
* ``test_mode`` is high.

The terms from gated state are registered one cycle ahead. The D0 valid, input-register, reset and
start terms come from free-running registers and join them at the gate, so the first group after an
idle period keeps the 7-cycle latency. Every term is a register output or an OR of two or three of
them, so the enable is about four gates deep. Each gated unit reports a conservative busy flag that
may be 1 when idle but is never 0 while its state is not idle. The fill and write-bus terms matter
even though no operation waits. If the gate closed before an announced fill's write cycle, the
register would never become ready. If it closed while a cancelled booking's write bus was still
reserved, the stale bit would block a free cycle 64 cycles later. The enable path is a named timing
path with its own budget.

The specification's limit is that standard-cell power in an idle window is at most 15% of that of
the peak workload. With the second gate shut, only the clock root, the free-running branch and
leakage remain.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Item
     - Plan
   * - Scan
     - Eight chains, balanced within one flip-flop, stitched by placement in an OpenDB script
       after global placement. The ``cfg_clk`` flip-flops close one chain behind a lockup latch.
       Once the clock tree is built, each chain is reordered before hold repair so that the
       flip-flops of one clock leaf follow each other, with the chain's flip-flops, ports and
       latch kept. The TAP flip-flops (on ``jtag_tck``, with the negative-edge ``jtag_tdo``
       register), the reset synchronizers and the free gate's enable register are not scanned,
       and no chain ends on the first stage of a synchronizer. ``scan_en`` drives the test enable
       of both clock gates, and ``test_mode`` forces them open.
   * - TAP
     - IEEE 1149.1 with IDCODE, BYPASS, MBIST start and MBIST status, on ``jtag_tck``.
   * - MBIST
     - One March C- controller in the ``clk`` domain runs all eight macros in parallel through
       their wrappers, after the same drain as a deferred register write. One address serves
       read and write, so each row is read in one cycle, checked in the next and written in the
       third, and no cycle both reads and writes. A test takes 961 cycles. The start crosses
       through a synchronizer and the result as one held copy, both on the free-running branch.
       ``disp_ready`` is low while it runs.

The modes are ``func``, ``shift`` (``clk`` and ``cfg_clk`` at 10 ns, ``jtag_tck`` at 20 ns) and
``mbist`` (the wrappers' test path selected), each with its own SDC.

The bench runs the memory test on fault-free macros (``+test=mbist``) and on macros with planted
faults (``+test=mbist_fault``). The project's macro model holds no fault unless a plusarg plants
one. Each fault lies in one macro, named by its bit in the fail map, which the model finds from its
instance path (``g_pipe[p]`` or ``g_slice[s]``) in the RTL and in the flat netlists alike.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Plusarg
     - Meaning
   * - ``+sram_stuck=M,R,B,V``
     - Bit B of row R of macro M reads V whatever is written.
   * - ``+sram_coupling=M,A,V,B,X``
     - A write that takes bit B of row A of macro M from 0 to 1 also sets bit B of row V to X.
   * - ``+mbist_fail_map=H``
     - The fail map (hexadecimal) that ``+test=mbist_fault`` must read. It is given apart from
       the faults, so a fault that is not planted fails the run as well as one that is missed.

The fault run starts the test through the TAP on an idle block and must read busy low, done and
fail high and exactly the expected fail map, in MBIST_STATUS and in STATUS. The run in the bench
list plants a stuck cell in macro 3 (row 45, bit 17, at 1) and a coupling fault in macro 6 from
row 1 to row 2 (bit 40, to 0), for a fail map of 0x48. March C- finds that coupling fault only in
its descending elements, which write row 2 with 1 before row 1 rises and read row 2 before row 1
is written again. A test that visits row 1 before row 2 in every element misses it. Further cases,
each fault kind alone on macro 0 and on another macro, run with ``make mbist-faults`` on the RTL and
``make mbist-faults-gates`` on a final netlist.

``+test=mbist`` also times MBIST_STATUS against the end of each test in a series on an idle block.
It takes the end from the rise of ``disp_ready``, places a capture at the third rising edge of
``jtag_tck`` after it in every second test and at the fourth to the ninth edge in the others, and
checks every capture against the latency given in the Cataract-ISQ interface specification, Memory
BIST. ``make mbist-status-faults`` runs it on two patched copies of the TAP, one whose status
handshake runs at twice its rate and one whose status request crosses through eight stages, and both
must fail.

Memories
--------

The eight macros are fakeregfile_64x64 (8.36 x 28 um, 234 um\ :sup:`2` by LEF, one read and one
write port, every pin on the west edge on M4). Six are execution queues, one per pipe, and two are
replay queues, one per slice. Each sits in the wrapper ``isq_sram_64x64`` with the MBIST
multiplexer and the write mask tied to all ones. The read data is valid the cycle after the read
enable.

The macro's Liberty view exists only at the typical corner, so its timing is derated by 10% at
every corner, and every figure that rests on it is an estimate. Its clock-to-output of 218 ps
becomes 240 ps. The shipped behavioural model has the wrong ports, so the project keeps its own
with the LEF's pins. It flags a read and a write of one row in one cycle, which the pipeline never
issues. It can also hold the planted faults of the memory test's bench runs (see `Test`_).

Size and floorplan
------------------

.. list-table::
   :header-rows: 1
   :widths: 60 16 24

   * - Unit
     - Flip-flops
     - Cells (estimate)
   * - Dispatch, D0 to D2 registers, booking buffer, steering
     - 1,300
     - 5,000
   * - Scoreboard (128 x 10 bits, 10 read ports, 11 write sources), readiness and waiting vectors
     - 1,600
     - 15,000
   * - Two calendars with booked-row valid and tag arrays, flush compare, six search lanes
     - 6,400
     - 18,000
   * - Six queue wrappers and two issue checks
     - 800
     - 5,000
   * - Two replay queues
     - 3,300
     - 9,000
   * - Register port, clock gates, TAP, MBIST
     - 500
     - 3,000
   * - Total
     - 13,900
     - about 55,000

The estimate is above the planned 50,000 cells, so the first synthesis sets ``NUM_PREGS`` within
its range to come nearest 50,000.

The first synthesis came out near 195,000 cells at ``NUM_PREGS`` = 128, and ``NUM_PREGS`` is set to
96, the lowest value allowed. The first estimate of 50,000 cells was wrong for this function, and the
planned size is about 150,000 logic cells (149,090 by the sign-off's count and 163,783 in
synthesis's own count, run place-13). The sign-off's ceiling is twice that, 300,000,
since synthesis settings alone move the count by half. Most of the excess is storage, as below:
the kit has no flip-flop with an enable, so every held bit costs a gate beside its flip-flop, and
the plan's state (1,728 tag bits per slice, 64-bit operations in the booking buffer, 31 bits in each
of 128 replay entries) sets a floor well above the first estimate. Every unit except the control logic is above its share of the
estimate. The table gives each unit synthesized alone (Yosys with ABC in area mode onto ASAP7 RVT
cells at the slow corner, before placement buffering, run area-1).

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - Unit
     - Instances
     - Cells each
     - Estimate per instance
   * - Booking buffer and steering
     - 1
     - 24,655
     - 5,000
   * - Scoreboard
     - 1
     - 18,364
     - 15,000
   * - Slice calendar with its lanes
     - 2
     - 19,645
     - 9,000
   * - Replay queue
     - 2
     - 14,213
     - 4,500
   * - Execution queue
     - 6
     - 503
     - 800
   * - Result-due pipeline
     - 4
     - 469
     -
   * - Whole block
     - 1
     - 118,939
     - 55,000

Most of the excess is storage. The kit has no flip-flop with an enable, so each held bit costs at
least one gate beside its flip-flop. The slice's 1,728 tag bits and 192 flush compares take about
5,800 cells, the booking buffer's queue of 64-bit operations about 7,000, and each of the 128 replay
entries about 115. The flow maps for speed and adds buffers, and its synthesis gives 147,085 cells
(run place-3). The outline below is sized from the measured cell area, not from the estimate.

Outline
~~~~~~~

The core area is the cell area plus the macro area, divided by the starting utilization of 50%.
The macros take 8 x 8.36 x 28 = 1,873 um\ :sup:`2`. At about 0.17 um\ :sup:`2` a cell:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cells
     - Cell area
     - With macros
     - Core at 50%
     - Core at 1.2:1
   * - 50,000
     - 8,500 um\ :sup:`2`
     - 10,373 um\ :sup:`2`
     - 20,746 um\ :sup:`2`
     - 157.8 x 131.5 um
   * - 55,000
     - 9,350 um\ :sup:`2`
     - 11,223 um\ :sup:`2`
     - 22,446 um\ :sup:`2`
     - 164.1 x 136.8 um
   * - 78,500
     - 13,345 um\ :sup:`2`
     - 15,218 um\ :sup:`2`
     - 30,436 um\ :sup:`2`
     - 191.1 x 159.3 um

The height is the square root of the area divided by 1.2, and the width is 1.2 times the height.
The plan takes a core of roughly 160 x 133 um (21,280 um\ :sup:`2`), which holds 51,500 cells at
50%. The flow sizes the core from the synthesized cell area after ABC's buffers are removed, which
is 18,435 um\ :sup:`2` for 131,216 cells in run place-3 (0.14 um\ :sup:`2` a cell), so the core is
221.2 x 184.1 um at 50.2%. The outline was fixed at RTL freeze from the netlist of the frozen RTL
(run place-13), at 50.4% utilization. The die is 236.184 x 197.479 um and the core 232.092 x
193.050 um (1.202:1), with a 2 um margin, and the bump sites follow from it.

Placement
~~~~~~~~~

Data flows from north to south. The scoreboard and readiness vector sit under the dispatch pins in
the north band. The booking buffer, booking lanes and calendars fill the middle band, slice 0 in
the west half and slice 1 in the east half, with the flush arrays beside their calendars. The
eight macros form a row in the south band, each slice's four in its own half as two facing pairs.
The two pin edges of a pair face one channel of about 12 um that holds the queue write registers
and the issue check. Four pairs of 2 x 8.36 um plus their channels take 4 x 28.7 = 115 um, and the
row is about 125 um wide with the gaps between pairs. Its lower edge is 14 um above the core edge,
so that the rows below it get taps, and the issue registers run along the south edge under it.
The LSU, flush, register-port, JTAG and test pins sit on the west edge around its middle, beside
the clock pin, the two clock gates and the free-running logic.

Pins
~~~~

The port list of ``isq`` gives 798 pins.

.. list-table::
   :header-rows: 1
   :widths: 12 50 10 28

   * - Edge
     - Ports
     - Pins
     - Pitch
   * - North
     - ``disp_valid`` 1, ``disp_lane_valid`` 4, ``disp_uop`` 256, ``disp_ready`` 1
     - 262
     - 0.61 um over 160 um, 12.7 M5 tracks
   * - South
     - ``issue_valid`` 6, ``issue_uop`` 384
     - 390
     - 0.32 um over the 125 um macro row, 6.7 M5 tracks
   * - West
     - clocks and resets 6, load completion 38 (with ``lsu_done_discard[1:0]`` and
       ``lsu_fill_discard``), flush 10, register port 71, JTAG 3, scan 18
     - 146
     - 0.46 um over the middle 67 um, 9.6 M4 tracks

Pins on the north and south edges are on M5 and those on the west edge on M4, both at a 48 nm
track pitch. The south edge is the densest. At two tracks a pin it would need 390 x 0.096 =
37 um, so every edge has room to spread its pins over the logic that they serve, and the pin count
does not set the outline.

Power grid
----------

Cells use the M1 and M2 rails. Narrow M5 straps join the rails and carry the macros' M4 pins. The
main grid is M8 (horizontal) and M9 (vertical), joined to M5 by via stacks. M3, M4, M6 and M7 carry
no supply straps, so the scoreboard and calendar keep their tracks. Signals use M1 to M7.

The bumps form a checkerboard of VDD and VSS at 40 um pitch. The first bump is 20 um from the die's
lower-left corner in x and y. Over a block of about 160 x 133 um this gives bump columns at 20,
60, 100 and 140 um and rows at 20, 60 and 100 um, about 12 bumps and six per rail. Bumps of one
rail are 56.6 um apart on the diagonal. Inside the bump array no point is more than 40 um from a
bump of each rail, and the corners of the block are up to about 68 um from one, so the worst drop
is expected near the corners. IR drop is judged with each bump as source
points on the M9 straps under its 16 um pad. The bump coordinates join the locked limits with the
outline at RTL freeze, and until then the grid is fed only at bump points.

The M8 and M9 straps are 2.0 um wide, the largest width the kit's rules allow, at a pitch of 6 um
per pair with the 1.0 um spacing that wide straps need, so each 16 um bump pad covers two or three
straps of its rail. The row straps on M5 are 0.12 um wide at 10.8 um. Each macro has M5 straps of
its own, three pairs of 0.216 um at 2.7 um, joined to its M4 pins and to every M8 strap above it,
and the row straps end at the macro's 2 um halo.

The grid is sized to the drop budget with a margin. The project's map at 1.25 times the peak
workload's power must stay at or below 2.5% on every pin, a sixth under the 3% limit, and the
sign-off's figure at the workload's own power at or below 2.0% against its 2.4%. The margin covers
the clock buffers that move from run to run. Every row strap and its stacks from M2 and to M8 take
horizontal tracks on M2 to M7, and at 5.4 um they formed columns of congestion over the booking area
that detoured its nets (run cts-6). At 10.8 um the columns are gone (grid-1), and the map reads
2.35% and 2.11% (grid-2) once the leaf buffers that clock the macros sit on a row strap. Beside a
macro, in its halo, a rail is fed from straps up to 8 um away, and a BUFx12 there read 3.2%.

The specification's limit is 3% per rail at 1.25 times the peak workload's power. Static drop is
linear in current, and the current is proportional to power at a fixed supply, so the drop at 1.25
times the power is 1.25 times the drop at the power itself. The limit at the workload's own power
is therefore 3% / 1.25 = 2.4%, which is the figure the IR check judges.

Each SRAM must count at least 2.0 mW. The check takes the macros' power from the installed
Liberty view, which gives 1.345 pJ for each edge of ``rclk`` and of ``wclk``. At 900 MHz with both
clocks running that is 2 x 2 x 1.345 pJ x 0.9 GHz = 4.8 mW, and about 5.0 mW with 0.13 mW of
leakage. This is above the floor, so no extra macro power is added and the grid is sized for the
Liberty figure. The eight macros then count about 40 mW against a floor of 16 mW.

Timing budget
-------------

The setup corner is SS, 0.63 V, 100 C, with 5% OCV derate on data and unshared clock paths and
30 ps of setup uncertainty. Flip-flops and clock buffers are LVT. The scan flip-flop SDFHx1 (LVT,
SS) has a clock-to-output of about 85 ps at 40 ps clock slew and 4 fF, and a setup of about 25 ps.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1,111
   * - Setup uncertainty
     - -30
   * - Clock-to-output, 85 ps with 5% derate
     - -89
   * - Setup
     - -25
   * - Derate on unshared clock paths, 5% of about 100 ps at launch and capture
     - -10
   * - Left for logic with 5% derate
     - 957
   * - Logic, 957 / 1.05
     - 911

The clock tree has an insertion delay of about 500 ps at SS, with a BUFx12 tree of six to eight
levels behind each of the two root gates (runs cts-6 and cts-8). The two branches share only the
clock input's buffers, about 100 ps, so a path from a register of the free-running branch to one of
the main branch pays the derate on about 400 ps of clock at each end, 2 x 5% x 400 = 40 ps, where a
path inside one branch shares all but its last levels and pays about 10 ps as in the table. The
tree's skew budget follows from the slack that the binding paths can give up. The means of the two
branches must lie within 10 ps of each other at SS, registers that exchange data in the slice loop
and the booking buffer within 20 ps, and the port registers within 5% of the period of their mean
(56 ps). A path between the branches then has 957 - 30 - 20 = 907 ps, or 864 ps of logic. The row
copies launch most of the slice loop's paths from the free-running branch, because they follow the
free-running cycle counter, so the slice loop is timed with that smaller figure.

This leaves about 900 ps of logic inside a branch. A two-input NAND (LVT, SS) takes 22 to 39 ps at 20 to 40 ps
input slew and 3 to 6 fF, and with wire about 26 ps on average, so a cycle holds about 35 levels
of two-input gates.

Threshold voltages follow a plan. Flip-flops, latches, clock gates and clock buffers are LVT, and
synthesis maps logic to LVT and RVT. SLVT goes only where setup fails: the combinational cells of
a failing path and the flip-flops at its two ends, worst path first, in rounds before and after
each setup repair. The rounds run after placement, after the tree and after global route, each on
that stage's own parasitics, so that a path that only fails once the clock is propagated or the
wires are routed still gets SLVT. Repair may take SLVT up to 27% of cells. The specification's limit
is 32%, and the five points between them (about 9,000 cells) are kept for the cells that repair
and the routed ECO add or resize afterwards, since those may also come out SLVT. The routed ECO
swaps thresholds only, within the same 27%, and one step slower on failing hold paths that keep
40 ps of setup slack. Placement leaves 15.1% of cells SLVT (grid-1), and the final database of
route-21 24.1% after the ECO's swaps, which gained 4.8 ps there, so the loop is held by its logic
depth and wires, not by the cap.

The paths planned to bind are the D3 search and calendar update with its bypass, the ten 128:1
scoreboard reads, the D6 check from the SRAM output (240 ps with derate) through the readiness
vector, the flush fan-out to about 500 tag compares, and the clock gate enable. The replay-lane
answer and the rebooking broadcasts come late out of D3 and fan out to every replay entry (64 and
128 entries, about five gate levels plus the tree). Registering the broadcasts on the booking side,
with the scoreboard taking the stamp in the same later cycle, removes the broadcast path. If the D3
loop does not fit at the first placement, the in-cycle selection among the three lanes of a slice is
the first thing to shorten.

At the ports, the 555 ps outside budget of the load-completion and flush inputs leaves 1,111 - 555
- 30 = 526 ps for the wire and setup, so these inputs go straight to a register. Dispatch inputs
leave 636 ps, which the D0 registers take directly. The 500 ps output budget of the issue ports
leaves 581 ps from the clock at the issue register, which is placed along the south edge. Hold is
checked at the SS and FF corners with 10 ps of uncertainty.

Protocol models
---------------

The readiness, speculation and replay rules were model-checked in Murphi before the replay RTL was
written. Two models are kept under ``model/`` and run with rumur by ``make model``, outside CI,
with a limit of 300 s each. The fault cases under ``tests/cases/`` remove one rule each and must be
caught, by ``make -C model model-faults``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Scope
   * - Messages
     - One register's messages and one replay entry, with time reduced to the order of events.
       Three operations in program order (a load, then loads or ALU operations on every
       combination of older sources, 32 programs). Each register has an explicit state machine,
       and a message that its state does not expect is an error.
   * - Pipeline
     - One slice cycle by cycle from D1 to D6, with the calendar, booked rows, scoreboard, replay
       queue and replay lane. Three operations in six programs chosen so that requests collide,
       groups of one to three operations in any cycle, every legal outcome and fill timing, and one
       flush with any tag, after which the cancelled operations are sent again with the same
       destinations.

Both check ownership (every operation is in exactly one place, booked at most once), data (an
operation passes D6 only when each source is written by its issue cycle, and a register is ready
only for a written value), order (a flush cancels every younger operation and only those, and none
passes D6 from F+1 on), and deadlock as liveness (from every state all operations can issue or be
cancelled, with nothing left expected). The pipeline model also checks the review's assertions: at
most one replay write per slice and cycle, no D6 failure of a non-speculative operation, and no
oversubscribed read ports or speculative slot. Covers confirm that an entry written eligible, a
full replay queue, a speculative rebooking behind a speculative producer, an urgent entry, a full
row of read ports and a register reused with an old notice outstanding are reached. In the last
check the messages model explored 67,518 states in 2 s and the pipeline model 127,861
states in 83 s, both without error, and each of the four fault cases was caught by the property it
names.

The pipeline model is cut down to the smallest sizes at which requests still collide.

.. list-table::
   :header-rows: 1
   :widths: 28 20 18 34

   * - Parameter
     - Design
     - Model
     - Reason
   * - Slices
     - 2
     - 1
     - The replay rules are per slice.
   * - Calendar rows
     - 64
     - 10
     - A load booked after another load's stamp can still book at once.
   * - Read ports per row
     - 4
     - 2
     - Three operations could never oversubscribe four.
   * - Replay entries per slice
     - 64
     - 1
     - The free-entry rule binds.
   * - Replay age limit
     - 8 cycles
     - 2 cycles
     - 
   * - Latency of ALU, multiply, load
     - 1, 3, 5
     - 1, 3, 6
     - A discarded outcome can arrive after the register is booked again.
   * - Fill delay
     - 3 to 63
     - 3 or 6
     - The shortest, and one longer than the load latency.

The pipeline model leaves out stores and branches, the second slice and steering, slice disable,
the drain, the register port, MBIST and resets, back-pressure on ``disp_ready``, and more than one
outcome per cycle. It selects and books a replay entry in one cycle and writes a failing
operation's entry in the cycle of the failure, where the RTL takes three cycles and one cycle
more. It keeps readiness per register instead of in a result-due pipeline per pipe. The messages
model leaves out cycle timing, calendar resources, the queue's capacity and write port, stores,
branches, multiplies, the second slice, and more than one flush per run.

Writing the models required these decisions, which the sections above now state: the free-entry
rule for the lane's own entry, the choice of dispatch lanes, an operation with no free cycle
staying for the next search, when the speculative and waiting bits change, readiness no earlier
than *W* - 2 for every kind of result, and the flush compare before D5. Four further decisions
differ from the RTL.

* A failing operation waits on a source that is waiting, or else on the first source that is not
  ready. The RTL waits on source 1 if it is not ready and on source 2 otherwise, which at worst
  costs a rewait on the lane.
* An operation sent to replay from dispatch compares its waiting sources with every broadcast
  until its entry is written. The RTL reads the scoreboard, which has taken those broadcasts, in
  the write cycle and compares that cycle's broadcasts directly.
* The lane takes the oldest eligible entry by ROB age. The RTL takes urgent entries in rotation and
  otherwise the lowest row. Liveness under the RTL's order rests on the urgent rotation, which the
  model does not cover.
* A rewait takes effect at once and wakes on a broadcast of the same cycle. The RTL applies the
  lane's answer a cycle later and drops a rewait whose register is broadcast in the answer cycle,
  so the entry is presented again and the booking side reads the new stamp.

The models were not run again after the RTL came to register the lane's answer, the flush compare
of the replay entries and the readiness events of the result-due pipelines (run rq-1).

The models assume that a notice in the flush cycle itself has the discard bit clear and found that
harmless, because rename books the register again at F+4 at the earliest. The Cataract-ISQ
interface specification, Load completion, requires the bit in that cycle as well.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Counterexample
     - Bench check
     - Covered by
   * - C1
     - A fill is broadcast before the dependent fails D6, and the entry is written without the
       register's state. The dependent never issues (O1).
     - The dependent issues once, not before the fill's write cycle, and the block drains.
     - ``+test=replay_stress``, fill before a failed check.
   * - C2
     - A dependent is rebooked from replay behind a speculative producer as plain, then fails D6
       on an unreserved entry (O1, S2).
     - The dependent issues once, never before the fill's write cycle. RTL assertions as O3.
     - ``+test=replay_stress``, rebooking at five offsets.
   * - C3
     - A discarded outcome or fill acts on a register that rename has booked again (S1).
     - The consumer issues without replay, and the drained bit returns only after the discarded
       fill.
     - ``+test=replay_stress``, flushed load with its register reused.
   * - C4
     - A full replay queue whose entries all need a speculative rebooking never moves unless the
       lane counts its own entry as free.
     - Every operation issues and the block drains.
     - ``+test=replay_stress``, one slice with its queue filled to 64 entries.
   * - C5
     - Without ageing, an entry yields its pipe for ever to a speculative dispatch operation that
       cannot book.
     - The oldest eligible entry is rebooked within 8 cycles, and the block drains.
     - ``+test=replay_stress``, a speculative entry in the replay lane against a dispatch
       operation on its pipe that gets no entry, and urgent claims against steady branch traffic.
   * - C6
     - A hit sets readiness when reported, and with a load latency of 8 a dependent issues four
       cycles before its data.
     - The dependent never issues before the load's write cycle.
     - Bench source check, and ``+test=replay_stress`` at load latency 8 with fills 5 to 12 cycles
       away.
   * - C7
     - Without the free-entry rule a second operation from dispatch finds no entry (L4).
     - No entry is lost.
     - ``+test=replay_stress``, queues full.

The model also confirmed rules that gave no counterexample: the lane's read of the other source
(O2), the flush compare before D5 (a flush in cycle 4 or 5 stops an operation booked for cycle 7,
one in cycle 6 does not), and the speculative slot.
