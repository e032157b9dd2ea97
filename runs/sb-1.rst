sb-1: D6 results into the scoreboard a cycle later, timed on the unit
=====================================================================

After detailed placement of place-8 the scoreboard's speculative, pending and ready bits failed
by up to 134 ps. Their path started at the execution-queue SRAM's read data, went through the D6
check and set the bits in the same cycle. Four RTL changes take these writes off that path while
every reader still sees the same values:

- A latency 1 result and the settle of a speculative bit now enter the scoreboard one cycle late,
  from the issue register (``issue_valid``, a registered speculative flag and the destination in
  ``issue_uop``). Each of the twelve scoreboard read ports compares its register with the six
  issued destinations, so dispatch, the replay lanes and the replay queue's queries see the result
  in that cycle through a bypass (85c436d, cd74d2b).
- The replay queue's failure register also holds the waited register, chosen in D6 (b9180a3).
- A new replay entry's wake fields go through an 18-flop staging register and enter the entry a
  cycle later. A broadcast in that cycle still wins, and nothing reads a new entry's wake fields in
  that cycle (8fe09b2).

A new RTL assertion checks that no booking, wait, fill or hit of the same register arrives in the
cycle of the late write. The bench passes every run at 7 cycles and 338 per 100 cycles.

The unit was timed outside the flow: Yosys with its slang front end flattened ``isq`` with the
dispatch, calendars, register port, TAP and memory test cut out, ABC mapped it onto the LVT cells
of the SS corner, OpenROAD's ``repair_design`` buffered it without wires, and OpenSTA timed it at
1,111 ps with 30 ps uncertainty, the SRAM read data at 218 ps and other inputs at 85 ps.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack on eb47571 (ps)
     - Slack on cd74d2b (ps)
   * - scoreboard ``spec``
     - -7.0
     - +135.4
   * - scoreboard ``ready``
     - +22.8
     - +155.7
   * - scoreboard ``pending``
     - +46.2
     - +180.5
   * - replay ``entry_wake``
     - +224.6
     - +487.0
   * - cells in the timed region
     - 53,207
     - 54,440

A path that none of the changes touched moved by up to 50 ps between netlists, so differences
below that are noise. The bypass compares cost about 1,770 cells and 5 to 17 ps on the D1 reads.
The destinations now come from the issue register on the south edge, while the scoreboard lies
in the north band, so the wire crosses the die. Placement, coverage, mutants and gate-level
simulation were not run on this change alone.
