Cataract-ISQ design review
==========================

This document lists the failing cases found in the plan of Cataract-ISQ, which is the Cataract-ISQ
design specification together with the Cataract-ISQ interface specification, and in its
implementation runs. Each row gives the case, the fix and the section that now states it, and the
test or run that covers it. A finding is closed when that test or run has passed on the current RTL
or database and its figure meets the limit. A row that no run has settled says open, with what
would settle it.

The findings of the first table came from working concrete cases through the plan and
recomputing its budgets before design work. The six cases of the second table were also worked
through by hand, and bench cases for them were written afterwards. The first sign-off bench run
(func-1) failed on the S3 case of ``+test=review``, which passed after the booking side's fixes
(func-3). The third table holds findings of the implementation runs.

Bench runs are named by their plusargs. The RTL assertions are compiled into the bench and left
out of the mutant runs. Every bench run passed in whole-2, the sign-off run on route-4's final
database with the frozen RTL, both on the RTL and in gate-level simulation of the synthesized and
the routed netlist. The peak workload reached 340 operations per 100 cycles there against the
specification's 400, 332 with the replay lane that yields (func-19, func-26) and 336 with the
replay lane booking first (func-29), so O5 stays open. The Murphi models check the replay rules and not the RTL.
Their last run, given in the Cataract-ISQ design specification, Protocol models, found no error,
and the fault cases that take the O1 or the S2 rule out of either model were each caught. The
models have not been run since the RTL changes of rq-1.

Findings on the plan
--------------------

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
     - A replay entry is written with the register's current scoreboard state and the broadcasts
       of its write cycle, and is eligible at once if the register already has a new stamp
       (Cataract-ISQ design specification, Replay queue).
     - ``+test=replay_stress``: a fill broadcast before a dependent's failed issue check at load
       latencies 5 and 8, and stores reading a replayed producer dispatched one per cycle around its
       rebooking. Murphi pipeline model: no entry waits for ever.
   * - O2
     - serious
     - A replayed operation is woken while its other source belongs to a multiply that is booked
       but not written. It then waits on a register that is never broadcast.
     - The replay lane has its own scoreboard read port, ten in all. The rebooking bound is the
       later of the two stamps, and the entry waits again only on a waiting source
       (Cataract-ISQ design specification, Replay queue).
     - ``+test=replay_stress``: a replayed operation whose other source is a multiply booked but not
       written. Murphi pipeline model.
   * - O3
     - serious
     - An operation that reads a missed load's register after the miss report is booked as plain
       and fails D6 beside a speculative one of its slice, so two replay writes meet and one
       entry is unreserved. Destinations sent to replay kept a stale ready state, and a fill never
       set readiness.
     - A miss report marks the load's register waiting. Every operation that enters replay marks
       its destination waiting. A fill sets the stamp and, in time for its write cycle, readiness
       (Cataract-ISQ design specification, Readiness, speculation and replay).
     - RTL assertions in ``isq_replay_queue`` and ``isq_issue``, in every bench run and above all
       ``+test=peak_workload`` and ``+test=random``: at most one replay write per slice per cycle,
       and no D6 failure of a non-speculative operation. The same invariants in the Murphi
       pipeline model.
   * - O4
     - serious
     - Three lanes of one slice each need two reads where two rows have two free ports each. The
       replay lane takes the first row and both dispatch lanes the second, six reads on four
       ports. Two speculative lanes can share one slot the same way.
     - Each lane finds up to three candidates in parallel, and a younger lane skips any candidate
       that would oversubscribe the read ports or the speculative slot. The read check is
       cumulative (S4). Cataract-ISQ design specification, Booking rules, and Cataract-ISQ
       interface specification, Requests that meet.
     - RTL assertions in ``isq_slice``: at most four reads and one speculative operation per row.
       The bench's read-port check in every run. ``+test=review``: three lanes of one slice with
       two reads each and a common bound.
   * - O5
     - serious
     - A group with one dependency inside it is split at the dependent, so a later ready operation
       issues in cycle 8, and a stream with one such dependency per group books only 200
       operations per 100 cycles.
     - The booking buffer books the independent operations at once and carries a dependent one
       cycle, ahead of the next group. ``disp_ready`` falls only when the buffer is full
       (Cataract-ISQ design specification, Booking rules). The RTL's lanes also hold an
       operation whose producer has not booked, a departure stated in Booking implementation.
     - ``+test=latency`` with the group {a0, a1 = f(a0), load, a3}
       (``bench_dispatch_to_issue_cycles``, at most 7), 7 in whole-2. ``+test=peak_workload`` with
       a dependency inside every group (``bench_dispatch_per_100_cycles``, at least 400). Open at
       340 in whole-2. Trial RTL with the plan's lane rule reached 346 (lanes-1). A peak figure of
       400 in a sign-off run would close it.
   * - L1
     - serious
     - With the block idle and the clock gated, a group is accepted. The registered enable saw only
       empty state, so D1 gets no edge and the group is overwritten or issues a cycle late. The
       same happens after every reset.
     - The D0 valid, reset and MBIST start terms come from free-running registers and join the
       registered enable at the gate (Cataract-ISQ design specification, Clock gating and idle
       power).
     - ``+test=latency`` after idle periods of 1 to 400 cycles. ``+test=resets``: a group in the
       first cycle after each core reset, held to 7 cycles. ``+test=idle``.
   * - L2
     - serious
     - A core reset pulsed while the block is idle leaves the latencies and slice enables behind
       the shut gate unchanged. An MBIST start from the TAP is never synchronized, because its
       synchronizer is gated.
     - The gate is forced open while the core reset is asserted and for one cycle after. The
       MBIST start synchronizer is on the free-running branch (Cataract-ISQ design
       specification, Clock gating and idle power, and Test).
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
       booking buffer. Cataract-ISQ design specification, Replay queue, and Cataract-ISQ
       interface specification, Requests that meet.
     - ``+test=replay_stress``: a miss held for 150 cycles with 163 dependents, which fills the
       replay queues. RTL assertions in ``isq_replay_queue`` (one write per cycle, none to an
       occupied row) and ``isq_book`` (entries and speculative bookings within the queue).
   * - L5
     - serious
     - Under the peak workload a latency write never takes effect and ``cfg_ack`` never rises. A
       slice disabled while it holds a replay entry strands the entry. MBIST started with
       bookings overwrites rows that valid bits still point to.
     - One drain sequence for latency writes, slice-enable writes and MBIST start, with
       ``disp_ready`` low until the block is empty. A deferred write whose ``cfg_req`` falls
       first is dropped. Cataract-ISQ design specification, Register port, and Cataract-ISQ
       interface specification, Register port and Memory BIST.
     - ``+test=cfg``: a LATENCY write under the peak workload, slices disabled in turn with replay
       entries present, a ``cfg_rst_n`` pulse during a deferred write. ``+test=mbist``: a test
       started under traffic. ``+test=random``: register writes in the background.
   * - L6
     - minor
     - ``disp_ready`` is still high in the cycle ``rst_n`` falls, so a group is accepted at the
       edge that clears D0. ``cfg_ack`` can rise inside a core reset.
     - The asynchronous assertion of the core reset forces ``disp_ready`` low and clears the
       ``cfg_ack`` synchronizer. Cataract-ISQ design specification, Clocks and resets, and
       Cataract-ISQ interface specification, Resets.
     - ``+test=resets``: each reset in mid-traffic. The bench checks that ``disp_ready`` is low from
       the assertion of ``rst_n`` and that ``cfg_ack`` does not rise.
   * - L7
     - minor
     - A fill with a short delay stores a stamp that D3 later reads as far ahead.
     - Kept stamps carry a passed bit, and a passed stamp bounds nothing (Cataract-ISQ design
       specification, Time base and Booking implementation).
     - ``+test=replay_stress``: fills with delay 3.
   * - L8
     - minor
     - The operation in D6 during the flush cycle leaves the issue port in F+1, before the
       registered flush is compared.
     - Interface rule: the execution pipes and the LSU squash younger operations issued in F and
       F+1 (Cataract-ISQ interface specification, Flush).
     - ``+test=flush``: nothing younger than the tag and accepted up to F is on the issue port from
       F+2 on.
   * - B1
     - serious
     - Free-running input registers at the clock root are about 220 ps early against a port-skew
       limit of 56 ps, and their paths into gated logic would need about 270 ps of hold delay.
     - The free-running branch hangs from a second gate cell of the same type, with its enable
       held open by logic, so the tree builder balances both branches (Cataract-ISQ design
       specification, Clock gating and idle power).
     - Port skew and hold are settled. In cts-6 the 808 port registers of ``clk`` lie within -13.4
       to +21.3 ps of their mean at SS and -8.9 to +14.7 ps at FF (limit 55.6 ps), and hold is met
       after global route (+19.8 ps at SS, +7.0 ps at FF). The sign-off's clocks check passed in
       whole-2, whose one hold miss is 0.4 ps at FF on an MBIST address into a macro. Open for
       setup: the two branches agree in their mean arrival within 7 ps (cts-8), but a path from
       the free-running branch to the main branch pays about 40 ps of derate on the clock paths
       they do not share, which the timing budget now carries (see R2).
   * - B2
     - serious
     - After a flush cancels a producer, its stamp still looks due, so the gate never closes and
       the clock alone costs about 10 mW in the idle window.
     - Results still due are tracked by a valid pipeline of issued operations per pipe, and the
       LSU reports every outcome and fill. Cataract-ISQ design specification, Result-due pipeline
       and Clock gating and idle power, and Cataract-ISQ interface specification, Load completion.
     - ``+test=idle``: a flush that cancels everything in flight before a 2,000-cycle idle window.
       Idle power over that window (``make idle-power``) tells the gated block from an ungated one,
       14.1% against 17.01% with both root gates held open (power-2). Settled by whole-2, which
       reads 9.02% on route-4's netlist with extracted parasitics (limit 15%).
   * - B3
     - serious
     - With scan flip-flops at SS the logic budget is 878 to 914 ps, not 950. A D3 loop with three
       ordered searches needs about 34 levels, which fits only in SLVT, and SLVT flip-flops alone
       would be 22% of cells.
     - LVT flip-flops and clock buffers, a 900 ps logic budget, parallel candidates in the loop,
       and SLVT only on binding paths, at most 32% of cells (Cataract-ISQ design specification,
       Timing budget and Booking rules).
     - place-1, the first placement with scan flip-flops, clock gates, derate and uncertainty in,
       missed by 796 ps on paths 38 to 48 cells deep. The SLVT share is settled at 15.05% of the
       cells of route-4's final database (``make slvt-share``). The logic budget is open. The
       slice loop and the booking buffer miss by 48.0 ps after placement with ideal clocks
       (place-13), and setup misses by 477.2 ps at SS on route-4's first-pass route (whole-2).
       Setup met at SS in a sign-off run on a finished route would settle it.
   * - B4
     - serious
     - The locked ceiling of 100,000 cells lets the synthesized netlist hold 150,000, three times
       the estimate.
     - None in the design. ``NUM_PREGS`` is set after the first synthesis to bring the size
       nearest 50,000 (Cataract-ISQ design specification, Time base), and it was set to 96, the
       lowest value allowed (Size and floorplan).
     - Settled as a miss of the estimate. synth-1 gave 194,931 cells at 128 registers. The frozen
       RTL synthesizes to 166,940 cells, 149,090 of them logic cells (whole-2), and route-4's final
       database holds 187,171. Most of the excess is storage (area-1).
   * - B5
     - serious
     - The SRAM Liberty view gives about 5 mW per macro at 900 MHz, and an added macro power can
       only raise it, so the IR check cannot take 2.0 mW per macro.
     - The grid is sized for the power that the check takes from the Liberty view, and no macro
       power is added. The goal of at least 16 mW of macro power keeps the 2.0 mW floor
       (Cataract-ISQ design specification, Power grid).
     - Settled by whole-2. The sign-off's power check counts 100.1 mW at TT on the peak workload,
       38.9 mW of it in the macros (goal at least 16 mW), and its IR check passes on that power
       (B9).
   * - B6
     - minor
     - The flip-flop count is about 13,300, not 11,150.
     - Size table corrected (Cataract-ISQ design specification, Size and floorplan).
     - Settled by synth-1, which counted 15,305 flip-flops at 128 registers against the table's
       13,900 and found the excess of the netlist in logic.
   * - B7
     - minor
     - The macros take 1,873 um\ :sup:`2` by LEF, not 1,834.
     - Corrected (Cataract-ISQ design specification, Outline).
     - Arithmetic from the LEF, which no run measures. The eight macros pass the sign-off's macros
       check in whole-2.
   * - B8
     - minor
     - Eight macros with their own 10 um channels need 147 um, about the whole core width.
     - Facing pairs share one channel, and the row is about 125 um (Cataract-ISQ design
       specification, Placement).
     - Settled by place-1, whose floorplan check measured the row at 125.1 um wide and 14.0 um
       above the core edge, and by cts-6, whose global route ended without overflow. The
       congestion it removed lay in columns over the booking area.
   * - B9
     - minor
     - The bump positions are not locked, and a grid fed over every top strap reads far under the
       limit.
     - The grid is fed only at bump points. Since RTL freeze the outline is fixed, and the bump
       feed points are generated from its M9 straps (``make bumps``). The locked limits do not
       hold them. Cataract-ISQ design specification, Power grid.
     - Settled by ir-3 and whole-2 on route-4's final database, fed at the bump points. The
       project's map at the slow corner reads 1.96% on VDD and 2.03% on VSS at 1.25 times the peak
       workload's power (ir-3, limit 3%). The sign-off's IR check reads 1.46% and 1.48% at the
       typical corner (whole-2, limit 2.4%).

Cases worked through the plan
-----------------------------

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
       the clock gate. Cataract-ISQ interface specification, Load completion, and Cataract-ISQ
       design specification, Readiness, speculation and replay.
     - ``+test=replay_stress``: a flushed load, hit or miss, with its outcome before and after F,
       whose register is given out again at once while its notices arrive with the discard bit.
       Bench source check in every run. ``+test=flush`` and ``+test=random``. Murphi models
       (counterexample C3).
   * - S2
     - serious
     - A replayed producer is rebooked while its other source, a load, is still unresolved. Its
       dependents are rebooked as plain, so when that load misses, two failures can meet in one
       slice and cycle on the one replay write, and one is lost.
     - The rebooking broadcast carries the producer's speculative state with its stamp, and the
       replay entry keeps it, also when it is written already eligible. A rebooked operation is
       speculative if either source is. Cataract-ISQ design specification, Readiness,
       speculation and replay and Replay queue, and Cataract-ISQ interface specification,
       Scheduling rules behind the port guarantees.
     - ``+test=replay_stress``: a dependent of an unresolved load rebooked from replay at five
       offsets. RTL assertions as O3. Both Murphi models, which fail with the rule taken out.
   * - S3
     - serious
     - The core clock stops before an announced fill's write cycle, so its register never becomes
       ready, or before a cancelled write-bus slot passes, so the stale bit blocks a free cycle
       64 cycles later.
     - The second gate stays open until the write cycle of every announced fill has been
       processed and every calendar reservation, cancelled write buses included, has passed.
       Cataract-ISQ design specification, Clock gating and idle power, and Cataract-ISQ interface
       specification, Scheduling rules behind the port guarantees.
     - ``+test=review``: fills with delay 63 whose write cycle passes while the block is idle, with
       consumers 1 to 140 cycles later, and far bookings cancelled by a flush, 150 idle cycles, then
       70 single operations that must each issue in 7 cycles. It failed in func-1 and passes since
       func-3. Idle power as B2.
   * - S4
     - serious
     - The pairwise lane check lets three lanes book six register reads on four ports, because
       each pair alone fits.
     - For each candidate, the lane's reads are added to those of all older lanes that chose the
       same row, and the candidate is skipped if the sum exceeds the row's free ports.
       Cataract-ISQ design specification, Booking rules, and Cataract-ISQ interface
       specification, Scheduling rules behind the port guarantees.
     - ``+test=review``: three lanes with two reads each and a common bound, with replayed
       operations rebooked to the same bound. Bench read-port check and RTL assertion as O4.
   * - S5
     - serious
     - A group held by rename while ``disp_ready`` is low during a flush is accepted after F and
       is never cancelled, so operations from the flushed path issue.
     - Rename must withdraw or replace any not-yet-accepted group younger than the flush by F+1,
       an explicit exception to holding valid until ready (Cataract-ISQ interface specification,
       Flush).
     - ``+test=flush``, which fails unless a flush met a group stalled on ``disp_ready`` low and the
       model withdrew it. ``+test=random`` does the same at random.
   * - S6
     - serious
     - With both slices disabled, accepted groups can never be booked, the block never drains, and
       the write that enables a slice again never completes.
     - ``disp_ready`` is held low whenever no slice is enabled. Cataract-ISQ design
       specification, Register port, and Cataract-ISQ interface specification, Dispatch.
     - ``+test=cfg`` and ``+test=random``: both slices disabled, then enabled again. The bench
       checks that ``disp_ready`` is low and no group is accepted while no slice is enabled.

Findings from the implementation runs
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The TAP's memory-test request and the register port's request crossed into the core clock
       from registers with a synchronous reset. With ``jtag_tck`` or ``cfg_clk`` stopped while the
       core leaves reset, the register keeps its power-up value, so a memory test or a register
       access can start that nobody asked for. Gate-level simulation from random starts
       (gs-1) saw the memory test start 4 ns after the core reset ended, before the first
       ``jtag_tck`` edge, and hold dispatch for good. The RTL bench starts every register at zero
       and cannot see it.
     - Both request registers clear asynchronously from their domain's reset synchronizer
       (``isq_tap`` and ``isq_cfg``). Cataract-ISQ design specification, Clocks and resets.
     - The sign-off's gate-level simulation of every bench run from three random starts and from
       all ones. It failed every run in gs-1, passed on the synthesized netlist with the fix from
       all four starts (gs-3), and passed on the synthesized and the routed netlist in whole-2.

Findings from the closure records
---------------------------------

These findings were read from the committed records of the first full pass (place-13, cts-6,
route-4, whole-2), before any closure run. Each row names the run that settles it or says open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - No setup repair after the tree or after global route, and no slew repair after global route,
       so every later stage kept the placement's sizing: cts-6 lost 52 ps to the tree and 280 ps to
       global route, and whole-2 read 332 pins over the slew limit.
     - Setup is repaired after the tree on propagated clocks, with the port budgets read against
       the tree, and slew, setup and hold after global route on its parasitics (``flow/cts_repair.tcl``,
       ``flow/route_repair.tcl``).
     - close-3 to close-5: the tree stage takes the loop from -118.6 to -98.4 ps, and global route
       and its repair end at -114.6 ps (close-5), against -232.2 ps before repair with the stock
       global route settings (close-3). Single pin swaps and cloned gates undid the repairs
       (-86.0 to -193.7 ps in one move), so the tree's repair clones no gate and global route's
       neither clones nor swaps pins; the repair after global route then gains 26 to 35 ps
       (close-6). Open: the loop is not met.
   * - R2
     - serious
     - 558 of 649 failing paths after the tree launch on the free-running branch and capture on
       the main branch (cts-6).
     - The branches agree in their means within 7 ps, and the loss is the 5% derate on about 400 ps
       of unshared clock path at each end (cts-8). The row copies must follow the free-running
       counter, so they stay on that branch. The skew budget and the 40 ps of derate between the
       branches are in the Cataract-ISQ design specification, Timing budget. Larger clusters cut
       the buffers from 1,879 to 704 but not the insertion delay (cts-8).
     - Open. A pair of clock gates per region below a common tree would cut the unshared path,
       and no run has tried it.
   * - R3
     - moderate
     - Hold repair after the tree added 3,095 buffers, and 9,757 of the 12,224 at a 20 ps margin
       went to scan inputs (cts-2), because chains stitched at placement cross far-apart clock
       leaves.
     - The chains are reordered by clock leaf after the tree and before its hold repair
       (``flow/cts_scan_order.tcl``).
     - cts-7: 410 hold buffers against 3,095, 220 of them on scan inputs, and scan shift passes;
       close-3: 543 and 245 on grid-1's placement.
   * - R4
     - serious
     - The core M5 straps at 5.4 um and their via stacks formed columns of horizontal congestion
       over the booking area that cost the loop up to 280 ps (cts-6), while the drop stood at
       1.46% and 1.48% against 2.4% (whole-2).
     - Core straps at 10.8 um (grid-1: congested edges 302 to 33), with the leaf buffers that clock
       the macros placed on a strap, which read 3.2% beside the macros (grid-2). The margin is in
       the Cataract-ISQ design specification, Power grid.
     - grid-2: 2.35% and 2.11% at 1.25 times the power on the same cells and activity.
       close-3: 2.36% and 2.11% on cells and 1.96% and 2.03% on macro pins with the tree stage's
       own buffer placement. The sign-off's figure on this grid waits for a final database.
   * - R5
     - moderate
     - ``PLACE_DENSITY`` was chosen by the placement's WNS alone, and three quarters of the
       router's markers are M2 and M3 pin access (route-4).
     - A picture of the registers by unit (``make unit-image``) shows both slices in the west
       half, against the plan's west and east halves, and the north-east corner empty (units-1).
     - place-15 and close-6: the routability mode's inflation spread the loop, and a density of
       0.76 without it reached -16.4 ps after placement against -84.8 ps. At global route the
       three best placements read -58.7, -55.4 and -129.2 ps after repair, the last from one
       net rerouted long after the hold buffers. Density 0.76 with the routability mode is
       committed (d76, -55.4 ps) and routed in route-5. Padding and region guides are not
       tried.
   * - R6
     - serious
     - Detailed routing never finished: its first pass took 47.8 GB at twelve threads with swap.
     - ``make route`` runs the router's passes to the end at eight threads, and starts only with no
       overflow, setup at SS of -30 ps or better after global route, and 40 GB free.
     - Open. On close-5 ``make route`` refused at -114.6 ps, as it should. The floor is now -60 ps,
       since the router gains 20 to 45 ps on this kit and a timing ECO stage follows
       (``flow/eco.tcl``). On d76 (-55.4 ps) the router's first pass ran out of the machine's
       47 GB at 70% three times, with the same memory at eight threads as at twelve (route-5).
       A global route on M2 to M6 left the router's memory unchanged (route-6). Fixed for
       memory: with router gcells of 1.14 um (``flow/droute_gcells.tcl``) the router peaked at
       33.2 GB and reached no violation after nine passes (route-7). Still open for timing: the
       extracted routed setup is -126.2 ps against -55.4 ps estimated by global route on the same
       database, so the floor's assumption of a 20 to 45 ps gain does not hold here, and an ECO
       that reroutes nets made the router start over on every net (route-8). The ECO stage now
       swaps threshold voltages only (-119.1 ps after it, route-8). The repairs and the
       global-route report now use data delays 10% slower than the estimate, as route-8 measured,
       and the floor is -10 ps on that report. The mended RTL read -421.6 ps there and was
       refused (route-9).
   * - R7
     - moderate
     - SLVT stood at 15.05% against a 32% limit while the loop missed.
     - A threshold-voltage plan in the Cataract-ISQ design specification, Timing budget: SLVT
       rounds at placement, after the tree and after global route, up to 27% of cells, five points
       kept for later repair and ECO.
     - close-4: 17.8% of cells after global route. Open: the loop still misses with SLVT on it.
   * - R8
     - serious
     - Every memory-test run used fault-free macro models, so no run showed MBIST finding and
       locating a fault, and mutant 9 (row order) survived.
     - The macro model takes a stuck cell and a coupling fault by plusarg, and the bench's
       ``+test=mbist_fault`` run expects exactly the faulty macros in the fail map through the TAP.
       Cataract-ISQ design specification, Test.
     - mutants-8: mutant 9 killed, the fault cases pass on the RTL, on the synthesized netlist and
       on route-4's final netlist (gs-4), and fail as required without their faults.
   * - R9
     - serious
     - The booking buffer's queue head and the slice loop both bind (-48.0 and -45.4 ps in
       place-13), and one placement moves the loop by about 35 ps.
     - Loop changes are judged by the loop's paths and TNS at global route after repair.
     - Open. No loop RTL change was made in the closure runs so far.
