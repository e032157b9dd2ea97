mutants-2: mutants on the restructured RTL
==========================================

The restructuring of the booking slice, booking buffer, replay queues and scoreboard changed the
mutant draw, since the tool draws from the RTL as it stands. ``signoff run signoff/isq.toml --only
lock,design,bench,mutants -j 6`` ran four times:

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules (bar 85% of 30)
     - Control logic (bar 70% of 20)
   * - func-4 (restructured RTL, previous bench)
     - 16 of 16
     - 20 caught, 1 proved equivalent
     - 11 caught
   * - func-5 (new peak workload and directed cases)
     - stopped
     -
     -
   * - func-6 (the same, without the SRAM fault case)
     - 16 of 16
     - 20 caught, 1 proved equivalent
     - 11 caught
   * - func-7 (cases aimed at the survivors of func-6)
     - 16 of 16
     - 21 caught, 1 proved equivalent
     - 13 caught

func-5 failed the design group at once::

    fail bench/inside: 15 places where the bench reaches inside the design: tb/isq_tb.sv:1434 dut.u_issue, ...

Its MBIST case flipped stored bits of three SRAM models by hierarchical reference, which the
sign-off does not accept. The case was removed, so the MBIST step count has no directed case.

The directed cases added for the survivors of mutants-1 were checked against mutants written by
hand, which they catch. The tool's draw on the new RTL hits the same behaviours in other places
(other slices, rows, bits and queues), and the cases did not reach those, so the counts did not
move. Survivors of func-6:

.. list-table::
   :header-rows: 1

   * - Mutants
     - Place
     - What no run exercises
   * - 1
     - slice 0 flush compare, bit 0 of the flush tag copy
     - a booked row in slice 0 one or two younger than the flush tag
   * - 6, 24, 102, 108
     - replay queue flush compare (request, entry, failure)
     - flush tags and replay tags that differ in low bits with a carry, in both queues
   * - 4
     - settle of pipe 1
     - a speculative operation on pipe 1 that fails its check
   * - 10
     - MBIST step count
     - an MBIST fault, which the bench cannot inject
   * - 23
     - scoreboard read of the replay lane's other source, stamp bit 4
     - a replayed operation whose other source is not ready with bit 4 of its stamp set
   * - 26
     - steering hint of recent pipes
     - a lone ALU operation behind recent operations of its slice
   * - 27, 90, 97
     - replay entry age and urgency, entries 3, 22 and 31
     - urgent claims from those rows
   * - 28
     - slice 1 row 37 speculative slot
     - two speculative bookings competing for that row
   * - 29
     - slice 1 read-port count
     - a row whose four ports are exactly used
   * - 93
     - replay entry 34, rewait
     - a replayed operation whose other source is waiting, from that entry
   * - 94
     - the issue side's idle term
     - a result still due when everything else is idle
   * - 103, 104, 105
     - scoreboard settle decode for registers 31, 71 and 82
     - settles of those registers and of registers one decode line away

The cases of func-7 were each checked against a hand-written copy of a mutant, applied by a
plusarg in a scratch copy of the RTL outside the repository. They catch 28, 93 and 104 in the
tool's draw. Their emulations of 24, 29 and 102 also failed, but the tool's own mutants of those
survived, so the hand-written copies were wider than the real ones. Survivors of func-7: 1, 4, 6,
10, 23, 24, 26, 27 and 29 (all modules), 90, 94, 97, 102, 103, 105 and 108 (control logic).

Notes on them from the emulation:

- 4 and 103 look equivalent. A failing speculative operation puts its register into the waiting
  state, which takes precedence over the settle (4), and mutant 103 needs a settle from a
  load/store pipe, which loads never give and stores cannot give without a destination.
- The steering case for 26 never meets its condition, since steering alternates lone operations
  between the slices. It needs a group of two operations on one slice behind a lone one.
- 90 and 97 need a bound on the urgent rotation with many entries that the specification does not
  state. The specification promises eight cycles only for the oldest eligible entry.
- 94 is probably hidden by the booking side's calendar term, which keeps the clock running until
  the write cycle.

Both draws miss their bars and stand in ``signoff/pending``.
