Cataract-ISQ design review
==========================

The plan of Cataract-ISQ was reviewed before design work by working concrete cases through it and
recomputing its budgets. The first table answers every finding of the Cataract-ISQ design review
of the architecture, whose fixes the Cataract-ISQ architecture carries. The second table holds the
six cases of a second review of the plan, which were worked through by hand; nothing was run for
them. Their fixes are in the Cataract-ISQ design specification and the Cataract-ISQ interface
specification.

A finding stays open until the test or run in its last column has been run and has passed. Bench
runs are named by their plusargs. In run func-6 (the sign-off function group on the RTL with
``NUM_PREGS`` at 96, recorded in the runs folder) every bench run passed: ``+test=latency``,
``+test=peak_workload`` (its throughput figure, 338 per 100 cycles, still misses the
specification's 400, so O5 stays open), both ``+test=random`` seeds, ``+test=flush``,
``+test=replay_stress``, ``+test=cfg``, ``+test=resets``, ``+test=mbist``, ``+test=idle`` and
``+test=review``. The RTL assertions were compiled into every run. The Murphi models pass, and
removing the O1 fix or the S2 fix makes each model fail. No flow run has yet reached the clock
tree, so the budget and layout findings (B1, B3 to B9) are not covered yet.

Review of the architecture
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - A fill wakes a register while a consumer is still booked. The consumer then fails D6 and
       waits in replay for a broadcast that has already passed, so it and its dependents hang.
       An operation sent to replay from dispatch just after its producer's rebooking hangs the
       same way.
     - A replay entry is written with the register's current scoreboard state and the recent
       broadcasts, and is eligible at once if the register already has a new stamp.
     - ``+test=replay_stress``: a fill broadcast before a dependent's failed issue check at load
       latencies 5 and 8, and stores reading a replayed producer dispatched one per cycle around its
       rebooking. Murphi pipeline model: no entry waits for ever.
   * - O2
     - serious
     - A replayed operation is woken while its other source belongs to a multiply that is booked
       but not written. It then waits on a register that is never broadcast.
     - The replay lane has its own scoreboard read port, ten in all. The rebooking bound is the
       later of the two stamps, and the entry waits again only on a waiting source.
     - ``+test=replay_stress``: a replayed operation whose other source is a multiply booked but not
       written. Murphi pipeline model.
   * - O3
     - serious
     - An operation that reads a missed load's register after the miss report is booked as plain
       and fails D6 beside a speculative one of its slice, so two replay writes meet and one
       entry is unreserved. Destinations sent to replay kept a stale ready state, and a fill never
       set readiness.
     - A miss report marks the load's register waiting. Every operation that enters replay marks
       its destination waiting. A fill sets the stamp and, in its write cycle, readiness.
     - RTL assertions in every bench run, above all ``+test=peak_workload`` and ``+test=random``: at
       most one replay write per slice per cycle, and no D6 failure of a non-speculative operation.
       Murphi invariant of the same.
   * - O4
     - serious
     - Three lanes of one slice each need two reads where two rows have two free ports each. The
       replay lane takes the first row and both dispatch lanes the second, six reads on four
       ports. Two speculative lanes can share one slot the same way.
     - Each lane finds up to three candidates in parallel, and a younger lane skips any candidate
       that would oversubscribe the read ports or the speculative slot. The second review made
       the read check cumulative (S4).
     - RTL assertion: at most four reads and one speculative operation per slice and row. Bench
       read-port check in every run. ``+test=review``: three lanes of one slice with two reads each
       and a common bound.
   * - O5
     - serious
     - A group with one dependency inside it is split at the dependent, so a later ready operation
       issues in cycle 8, and a stream with one such dependency per group books only 200
       operations per 100 cycles.
     - The booking buffer books the independent operations at once and carries a dependent one
       cycle, ahead of the next group. ``disp_ready`` falls only when the buffer is full.
     - ``+test=latency`` with the group {a0, a1 = f(a0), load, a3}
       (``bench_dispatch_to_issue_cycles``, at most 7). ``+test=peak_workload`` with a dependency
       inside every group (``bench_dispatch_per_100_cycles``, at least 400).
   * - L1
     - serious
     - With the block idle and the clock gated, a group is accepted. The registered enable saw only
       empty state, so D1 gets no edge and the group is overwritten or issues a cycle late. The
       same happens after every reset.
     - The D0 valid, reset and MBIST start terms come from free-running registers and join the
       registered enable at the gate.
     - ``+test=latency`` after idle periods of 1 to 400 cycles. ``+test=resets``: a group in the
       first cycle after each core reset, held to 7 cycles. ``+test=idle``.
   * - L2
     - serious
     - A core reset pulsed while the block is idle leaves the latencies and slice enables behind
       the shut gate unchanged. An MBIST start from the TAP is never synchronized, because its
       synchronizer is gated.
     - The gate is forced open while the core reset is asserted and for one cycle after. The
       MBIST start synchronizer is on the free-running branch.
     - ``+test=resets``: latency and slice writes, 300 idle cycles, a core reset, the reset values
       read back. ``+test=mbist``: a test started from an idle block.
   * - L3
     - serious
     - An operation sent to replay from dispatch is woken by a fill while its other source is a
       booked multiply, and waits on it for ever. Its destination is never marked waiting.
     - As O2 and O3.
     - As O2 and O3.
   * - L4
     - serious
     - A replay queue with 61 waiting entries and three speculative bookings takes one more from
       dispatch, and then the third of three D6 failures is lost. Two dispatch operations and a
       failure can also meet on the one write port.
     - One replay write per slice per cycle, D6 failures first. An operation enters from dispatch
       only while free entries exceed the speculative bookings held, and otherwise waits in the
       booking buffer.
     - ``+test=replay_stress``: a miss held for 150 cycles with 163 dependents, which fills the
       replay queues. RTL assertions: no write to a full queue, and one write per cycle.
   * - L5
     - serious
     - Under the peak workload a latency write never takes effect and ``cfg_ack`` never rises. A
       slice disabled while it holds a replay entry strands the entry. MBIST started with
       bookings overwrites rows that valid bits still point to.
     - One drain sequence for latency writes, slice-enable writes and MBIST start, with
       ``disp_ready`` low until the block is empty. A deferred write whose ``cfg_req`` falls
       first is dropped.
     - ``+test=cfg``: a LATENCY write under the peak workload, slices disabled in turn with replay
       entries present, a ``cfg_rst_n`` pulse during a deferred write. ``+test=mbist``: a test
       started under traffic. ``+test=random``: register writes in the background.
   * - L6
     - minor
     - ``disp_ready`` is still high in the cycle ``rst_n`` falls, so a group is accepted at the
       edge that clears D0. ``cfg_ack`` can rise inside a core reset.
     - The asynchronous assertion of the core reset forces ``disp_ready`` low and clears the
       ``cfg_ack`` synchronizer.
     - ``+test=resets``: each reset in mid-traffic. The bench checks that ``disp_ready`` is low from
       the assertion of ``rst_n`` and that ``cfg_ack`` does not rise.
   * - L7
     - minor
     - A fill with a short delay stores a stamp that D3 later reads as far ahead.
     - Kept stamps carry a passed bit, and a passed stamp bounds nothing.
     - ``+test=replay_stress``: fills with delay 3.
   * - L8
     - minor
     - The operation in D6 during the flush cycle leaves the issue port in F+1, before the
       registered flush is compared.
     - Interface rule: the execution pipes and the LSU squash younger operations issued in F and
       F+1.
     - ``+test=flush``: nothing younger than the tag and accepted up to F is on the issue port from
       F+2 on.
   * - B1
     - serious
     - Free-running input registers at the clock root are about 220 ps early against a port-skew
       limit of 56 ps, and their paths into gated logic would need about 270 ps of hold delay.
     - The free-running branch hangs from a second gate cell of the same type, with its enable
       held open by logic, so the tree builder balances both branches.
     - Clock tree run: port skew and hold at the fast corner, and the sign-off clocks check.
   * - B2
     - serious
     - After a flush cancels a producer, its stamp still looks due, so the gate never closes and
       the clock alone costs about 10 mW in the idle window.
     - Results still due are tracked by a valid pipeline of issued operations per pipe, and the
       LSU reports every outcome and fill.
     - ``+test=idle``: a flush that cancels everything in flight before a 2,000-cycle idle window.
       Idle-power measurement over that window, which alone shows that the gate closes.
   * - B3
     - serious
     - With scan flip-flops at SS the logic budget is 878 to 914 ps, not 950. A D3 loop with three
       ordered searches needs about 34 levels, which fits only in SLVT, and SLVT flip-flops alone
       would be 22% of cells.
     - LVT flip-flops and clock buffers, a 900 ps logic budget, parallel candidates in the loop,
       and SLVT only on binding paths, at most 32% of cells.
     - First placement at SS with scan flip-flops, clock gates, derate and uncertainty in, and
       the SLVT count.
   * - B4
     - serious
     - The locked ceiling of 100,000 cells lets the synthesized netlist hold 150,000, three times
       the estimate.
     - None. The ceiling is twice the estimate because synthesis settings alone move the count by
       half. ``NUM_PREGS`` is set after the first synthesis to bring the size near 50,000, and
       the README gives the placed cell count against 50,000.
     - First synthesis and placement report the cell count against 50,000.
   * - B5
     - serious
     - The SRAM Liberty view gives about 5 mW per macro at 900 MHz, and an added macro power can
       only raise it, so the IR check cannot take 2.0 mW per macro.
     - The grid is sized for the power that the check takes from the Liberty view, and no macro
       power is added. The goal of at least 16 mW of macro power keeps the 2.0 mW floor.
     - Power and IR run, which reports ``macro_power_mw``.
   * - B6
     - minor
     - The flip-flop count is about 13,300, not 11,150.
     - Size table corrected.
     - First synthesis.
   * - B7
     - minor
     - The macros take 1,873 um\ :sup:`2` by LEF, not 1,834.
     - Corrected.
     - Floorplan.
   * - B8
     - minor
     - Eight macros with their own 10 um channels need 147 um, about the whole core width.
     - Facing pairs share one channel, and the row is about 125 um.
     - Floorplan and global-route congestion.
   * - B9
     - minor
     - The bump positions are not locked, and a grid fed over every top strap reads far under the
       limit.
     - The grid is fed only at bump points. Since RTL freeze the outline is fixed, and the bump
       feed points are generated from its M9 straps (``make bumps``). The locked limits do not
       hold them.
     - IR runs ir-2 and ir-3, and the sign-off's IR check in whole-2.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A flushed load reports late, after rename has given its register to a new operation. The
       outcome or fill carries only the register number, so it marks the new operation's
       register ready and a consumer issues before its value is written.
     - A discard bit on each outcome and fill notice, set by the LSU for a flushed load. A
       discarded notice only updates the count of expected outcomes and fills for the drain and
       the clock gate.
     - ``+test=replay_stress``: a flushed load, hit or miss, with its outcome before and after F,
       whose register is given out again at once while its notices arrive with the discard bit.
       Bench source check in every run. ``+test=flush`` and ``+test=random``.
   * - S2
     - serious
     - A replayed producer is rebooked while its other source, a load, is still unresolved. Its
       dependents are rebooked as plain, so when that load misses, two failures can meet in one
       slice and cycle on the one replay write, and one is lost.
     - The rebooking broadcast carries the producer's speculative state with its stamp, and the
       replay entry keeps it, also when it is written already eligible. A rebooked operation is
       speculative if either source is.
     - ``+test=replay_stress``: a dependent of an unresolved load rebooked from replay at five
       offsets. RTL assertions as O3. Murphi pipeline model.
   * - S3
     - serious
     - The core clock stops before an announced fill's write cycle, so its register never becomes
       ready, or before a cancelled write-bus slot passes, so the stale bit blocks a free cycle
       64 cycles later.
     - The second gate stays open until the write cycle of every announced fill has been
       processed and every calendar reservation, cancelled write buses included, has passed.
     - ``+test=review``: fills with delay 63 whose write cycle passes while the block is idle, with
       consumers 1 to 140 cycles later, and far bookings cancelled by a flush, 150 idle cycles, then
       70 single operations that must each issue in 7 cycles. Idle-power measurement as B2.
   * - S4
     - serious
     - The pairwise lane check lets three lanes book six register reads on four ports, because
       each pair alone fits.
     - For each candidate, the lane's reads are added to those of all older lanes that chose the
       same row, and the candidate is skipped if the sum exceeds the row's free ports.
     - ``+test=review``: three lanes with two reads each and a common bound, with replayed
       operations rebooked to the same bound. Bench read-port check and RTL assertion as O4.
   * - S5
     - serious
     - A group held by rename while ``disp_ready`` is low during a flush is accepted after F and
       is never cancelled, so operations from the flushed path issue.
     - Rename must withdraw or replace any not-yet-accepted group younger than the flush by F+1,
       an explicit exception to holding valid until ready.
     - ``+test=flush``, which fails unless a flush met a group stalled on ``disp_ready`` low and the
       model withdrew it. ``+test=random`` does the same at random.
   * - S6
     - serious
     - With both slices disabled, accepted groups can never be booked, the block never drains, and
       the write that enables a slice again never completes.
     - ``disp_ready`` is held low whenever no slice is enabled.
     - ``+test=cfg`` and ``+test=random``: both slices disabled, then enabled again. The bench
       checks that ``disp_ready`` is low and no group is accepted while no slice is enabled.
Findings from the implementation runs
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G1
     - serious
     - The TAP's memory-test request and the register port's request crossed into the core clock
       from registers with a synchronous reset. With ``jtag_tck`` or ``cfg_clk`` stopped while the
       core leaves reset, the register keeps its power-up value, so a memory test or a register
       access can start that nobody asked for. Gate-level simulation from random starts
       (gs-1) saw the memory test start 4 ns after the core reset ended, before the first
       ``jtag_tck`` edge, and hold dispatch for good. The RTL bench starts every register at zero
       and cannot see it.
     - Both request registers clear asynchronously from their domain's reset synchronizer.
     - Gate-level simulation of every bench run on the synthesized netlist, from three random
       starts and from all ones (the sign-off ``gatesim`` check).
