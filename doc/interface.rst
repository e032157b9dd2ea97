Cataract-ISQ interface specification
====================================

Cataract-ISQ takes groups of up to four renamed micro-ops from rename on the north edge, gives each
one an issue cycle, and issues up to six operations per cycle to the execution pipes on the south
edge. The LSU reports load outcomes and fills, and the ROB reports flushes, on the west edge. A
register port sets class latencies and slice enables, and a JTAG TAP starts and reads the memory
BIST. This document gives what is seen at these ports and registers. The internal design is
described in the Cataract-ISQ design specification.

Time and order
--------------

All cycles are cycles of ``clk``. The accept cycle of a group is the cycle at whose closing rising
edge ``disp_valid`` and ``disp_ready`` are both high. It is numbered 0 for that group. The issue
cycle of an operation is the cycle in which its ``issue_valid`` bit is high.

The write cycle of a result is its issue cycle plus the latency of its class. It is the first cycle
in which a dependent may be on the issue port. For a load that missed, the write cycle is given by
its fill notice (see `Load completion`_).

ROB tags are 9 bits, an 8-bit index and a wrap bit. Tag *a* is younger than tag *b* when
(*a* - *b*) mod 512 lies in 1 to 255. Every operation in flight lies within one such window, so
the ROB holds at most 256 entries.

Ports
-----

Every input is driven from outside by BUFx4_ASAP7_75t_R, and every output drives 10 fF. Inputs are
sampled, and outputs change, on the rising edge of the clock named in the tables unless the table
says otherwise. The outside budgets are the specification's and are listed once, with each group.

Clock and reset ports
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 12 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - west
     - Core clock. 900 MHz in functional and MBIST modes, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - Core reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``cfg_clk``
     - in
     - 1
     - 
     - west
     - Register-port clock, 200 MHz (100 MHz in scan shift), asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - west
     - Register-port reset, active low. Asserted asynchronously, released through a
       synchronizer.
   * - ``jtag_tck``
     - in
     - 1
     - 
     - west
     - Test clock, 50 MHz, asynchronous to both other clocks.
   * - ``jtag_trst_n``
     - in
     - 1
     - ``jtag_tck``
     - west
     - TAP reset, active low. Asserted asynchronously, released through a synchronizer.
       ``jtag_tck`` may be stopped while it is low. The TAP stays in Test-Logic-Reset for
       the first two rising edges of ``jtag_tck`` after it rises, whatever ``jtag_tms`` is.

Dispatch ports
~~~~~~~~~~~~~~

Outside budget 445 ps on inputs and on ``disp_ready``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``disp_valid``
     - in
     - 1
     - ``clk``
     - north
     - A group is offered.
   * - ``disp_lane_valid``
     - in
     - 4
     - ``clk``
     - north
     - Bit *k* set: lane *k* holds an operation. Lane 0 is the oldest.
   * - ``disp_uop``
     - in
     - 256
     - ``clk``
     - north
     - Lane *k* is bits [64k+63:64k], in the micro-op format below.
   * - ``disp_ready``
     - out
     - 1
     - ``clk``
     - north
     - The block accepts a group at the end of this cycle if one is offered. Registered,
       and forced low at once while ``rst_n`` is low.

Issue ports
~~~~~~~~~~~

Outside budget 500 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``issue_valid``
     - out
     - 6
     - ``clk``
     - south
     - Bit *p* set: an operation is issued to pipe *p* in this cycle. Registered.
   * - ``issue_uop``
     - out
     - 384
     - ``clk``
     - south
     - Pipe *p* is bits [64p+63:64p], the operation exactly as dispatched. Registered, and
       meaningful only while ``issue_valid[p]`` is high.

Load-completion ports
~~~~~~~~~~~~~~~~~~~~~

Outside budget 555 ps. Every input of this group goes straight to a register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``lsu_done_valid``
     - in
     - 2
     - ``clk``
     - west
     - Bit *k* set: channel *k* carries the outcome of one load.
   * - ``lsu_done_miss``
     - in
     - 2
     - ``clk``
     - west
     - The load of channel *k* missed. A fill notice for it will follow.
   * - ``lsu_done_discard``
     - in
     - 2
     - ``clk``
     - west
     - The load of channel *k* was cancelled by a flush before this outcome.
   * - ``lsu_done_preg``
     - in
     - 16
     - ``clk``
     - west
     - Destination register of the load of channel *k*, bits [8k+7:8k].
   * - ``lsu_fill_valid``
     - in
     - 1
     - ``clk``
     - west
     - A fill notice for one missed load.
   * - ``lsu_fill_discard``
     - in
     - 1
     - ``clk``
     - west
     - The load of this fill was cancelled by a flush before this notice.
   * - ``lsu_fill_preg``
     - in
     - 8
     - ``clk``
     - west
     - Destination register of the filled load.
   * - ``lsu_fill_delay``
     - in
     - 6
     - ``clk``
     - west
     - Cycles from this notice to the fill's write cycle, 3 to 63.

Flush ports
~~~~~~~~~~~

Outside budget 555 ps, straight to a register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``rob_flush_valid``
     - in
     - 1
     - ``clk``
     - west
     - One-cycle pulse. Cancels every operation younger than ``rob_flush_tag``.
   * - ``rob_flush_tag``
     - in
     - 9
     - ``clk``
     - west
     - Operations younger than this tag are cancelled.

Register-port signals
~~~~~~~~~~~~~~~~~~~~~

Outside budget 40% of the 5 ns period, on inputs and outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - west
     - Access request, four-phase.
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - west
     - 1 for a write, 0 for a read. Stable while ``cfg_req`` is high.
   * - ``cfg_addr``
     - in
     - 4
     - ``cfg_clk``
     - west
     - Register address. Stable while ``cfg_req`` is high.
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - west
     - Write data. Stable while ``cfg_req`` is high.
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - west
     - Access done. Low from the first rising edge of ``cfg_clk`` after ``rst_n`` falls.
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - west
     - Read data, defined only while ``cfg_ack`` is high after a read.

JTAG ports
~~~~~~~~~~

Outside budget 40% of the 20 ns period.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``jtag_tms``
     - in
     - 1
     - ``jtag_tck``
     - west, rising
     - Test mode select.
   * - ``jtag_tdi``
     - in
     - 1
     - ``jtag_tck``
     - west, rising
     - Test data in.
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck``
     - west, falling
     - Test data out, changed on the falling edge. Low outside Shift-IR and Shift-DR.

Scan ports
~~~~~~~~~~

Outside budget 40% of the 10 ns shift period.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - 
     - west
     - Static. Forces both root clock gates open.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - Shift enable of every scan chain, and the test enable of both clock gates.
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - west
     - Chain inputs.
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - west
     - Chain outputs. Low in the RTL, connected when the chains are stitched after placement.

Micro-op
--------

A micro-op is 64 bits, one queue row. The block reads the class, ROB tag, destination and source
fields and passes the whole word through unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - class
     - 0 ALU, 1 branch, 2 multiply, 3 load, 4 store. 5 to 7 are never sent.
   * - 7:3
     - function
     - Not read by the block.
   * - 16:8
     - ROB tag
     - 8-bit index and wrap bit.
   * - 17
     - destination valid
     - 1 for every load, 0 for every store.
   * - 25:18
     - destination register
     - 
   * - 26
     - source 1 valid
     - 
   * - 34:27
     - source 1 register
     - 
   * - 35
     - source 2 valid
     - 
   * - 43:36
     - source 2 register
     - 
   * - 63:44
     - immediate
     - Not read by the block.

Register fields are 8 bits wide, and only registers 0 to ``NUM_PREGS`` - 1 are used.
``NUM_PREGS`` is 96 (96 to 160 are allowed). The register field of an
invalid source or destination is not read.

Pipes and latencies
-------------------

Slice 0 holds pipes 0 to 2 and slice 1 holds pipes 3 to 5.

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 40

   * - Pipe
     - Slice
     - Classes
     - Latency at reset
   * - 0, 3
     - 0, 1
     - ALU, branch
     - 1, 1
   * - 1, 4
     - 0, 1
     - ALU, multiply
     - 1, 3
   * - 2, 5
     - 0, 1
     - load, store
     - 5, none

A store takes no write cycle. Latencies are set in the LATENCY register.

Dispatch
--------

A group is accepted at a rising edge of ``clk`` at which ``disp_valid`` and ``disp_ready`` are both
high. ``disp_ready`` is a register output and does not depend on ``disp_valid`` in the same cycle.
Rename keeps ``disp_valid``, ``disp_lane_valid`` and ``disp_uop`` stable from the cycle it raises
``disp_valid`` until the group is accepted. The one exception is a flush (see `Flush`_).

Rename must keep to these rules:

* While ``disp_valid`` is high, at least one lane is valid, and the valid lanes are contiguous from
  lane 0.
* Every operation is younger than every operation accepted before it, and within a group a higher
  lane is younger.
* A source never names the operation's own destination.
* A register is given to a new destination only after every operation that reads or writes its
  previous value has issued or has been cancelled by a flush. The destination of an operation
  cancelled by a flush in cycle F may be given to an operation accepted in F+1 or later. The one
  exception is a load whose hit was reported before the flush, which keeps its register until its
  write cycle has passed. The register of a load that is not cancelled is given to a new
  destination only after its outcome and, for a miss, its fill notice.

``disp_ready`` is low in these cases, and otherwise high:

* The booking buffer cannot take another group.
* A deferred register write or an MBIST start is waiting for the block to drain, or MBIST runs.
* SLICE_ENABLE is 0, so no slice is enabled. This keeps a later write that enables a slice from
  waiting for ever on a drain.
* ``rst_n`` is low, or the core reset has not yet been released inside the block.

With both slices enabled, the block accepts a group in every cycle while each group holds at most
two loads or stores, at most two branches and no multiply, no operation reads a result of its own
group or of a load whose outcome was not reported before the operation's accept cycle, and every
operation can issue 7 cycles after its accept cycle.

Issue
-----

Every accepted operation that is not cancelled by a flush is issued exactly once, on one pipe that
takes its class, in an enabled slice. Operations issue out of order. The bench can check these
rules on every issued operation:

* The issue cycle is at least 7 cycles after the accept cycle. A ready operation with nothing ahead
  of it in the booking buffer issues exactly 7 cycles after its accept cycle. Without contention, a
  dependent issues in the write cycle of its last source, or 7 cycles after its accept cycle if
  that is later.
* No operation issues before the write cycle of any of its valid sources.
* In each slice and cycle, the operations on the issue port have at most four valid sources in all.
* On each pipe, no two issued operations with a valid destination have the same write cycle.
* Each operation issues with the latencies that were set when it was accepted. Latencies change
  only while the block is empty.

Operations younger than a flush in cycle F may still issue in F and F+1. None of them issues from
F+2 on.

Load completion
---------------

The LSU must keep to these rules, and the bench's LSU model obeys them:

* Every load that is on the issue port gets exactly one outcome on one of the two channels, also if
  it is flushed. Stores get none.
* The outcome comes in a cycle from the load's issue cycle + 1 to issue cycle + load latency - 3.
  Either channel may carry it, in any order.
* Every miss report, discarded or not, is followed by exactly one fill notice, in a later cycle. At
  most one fill notice comes per cycle.
* The write cycle of a fill is the cycle of the notice plus ``lsu_fill_delay``, which is 3 to 63.
* The discard bit is set on an outcome or fill notice exactly when the load was cancelled by a
  flush in an earlier cycle or in the same cycle as the notice.

A hit outcome makes the load's register ready for its write cycle. A miss outcome marks the register
waiting, and the fill notice gives it its new write cycle, in which it becomes ready. A discarded
outcome or fill notice only updates the block's count of expected outcomes and fills, which the
drain and the clock gate use. It changes no readiness, stamp, waiting state or replay entry,
because its register may already belong to a new operation.

Load data reaches the register file through the LSU's own write port, which the block does not
schedule. A load takes its pipe's write bus only in its predicted write cycle.

Flush
-----

``rob_flush_valid`` is high for one cycle, cycle F, with ``rob_flush_tag``. Every operation
younger than the tag that was accepted in cycle F or earlier is cancelled. Operations accepted from
F+1 on are not affected. Every operation in flight lies within 255 tags of ``rob_flush_tag``.
Flushes may come in any cycles, consecutive cycles included.

Rename presents no operation from after the flush before F+1. A group that is younger than the tag
and still not accepted at the end of cycle F must be withdrawn by F+1, by lowering ``disp_valid``
or by offering another group. This is an exception to holding a group until it is accepted,
because the block cancels only what it has accepted.

Operations younger than the tag that are on the issue port in F or F+1 are squashed by the
execution pipes and the LSU, which see the same flush. The LSU still reports their outcomes, with
the discard bit set.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``:

1. The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable.
2. The block raises ``cfg_ack``. After a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The requester lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The next request may start once ``cfg_ack`` is low.

The registers live in the ``clk`` domain. ``cfg_req`` crosses into ``clk`` and ``cfg_ack`` crosses
back through two-flop synchronizers. Address, write data and read data are held stable while the
handshake is open and cross as qualified data. ``cfg_wdata[31:16]`` is not read. For an access
that is answered at once, ``cfg_ack`` rises at the third rising edge of ``cfg_clk`` after the
fourth rising edge of ``clk`` that follows the ``cfg_clk`` edge that first samples ``cfg_req``
high. Each of the two synchronizers may take one cycle more of its clock.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0
     - LATENCY
     - rw
     - [3:0] ALU, reset 1. [7:4] branch, reset 1. [11:8] multiply, reset 3. [15:12] load,
       reset 5. [31:16] read 0.
   * - 0x1
     - SLICE_ENABLE
     - rw
     - [1:0] slice enables, bit *s* for slice *s*, reset 2'b11. [31:2] read 0.
   * - 0x2
     - STATUS
     - ro
     - [0] drained. [1] MBIST busy. [2] MBIST done. [3] MBIST fail. [15:8] MBIST fail map, bit
       *k* for macro *k*. Other bits read 0.
   * - 0x3
     - VERSION
     - ro
     - 32'h0001_0000.
   * - 0x4 to 0xF
     - 
     - 
     - Read 0, writes ignored.

The legal latencies are 1 to 8 for ALU, branch and multiply, and 4 to 8 for load. The load
latency cannot be shorter because the outcome must come at least three cycles before the write
cycle and at least one cycle after issue.

STATUS.drained is 1 when nothing is in D0 to D6, the booking buffer, the calendars or the replay
queues, no issued result is still due, no load outcome or fill notice is expected, and no fill
announced without discard has reached its write cycle yet.

Every access is answered at once, without a drain, except a legal write to LATENCY or SLICE_ENABLE.
These are deferred. ``disp_ready`` is held low, the booked operations issue, the replay entries
rebook and issue, and once the block is drained the new value is applied and then ``cfg_ack`` rises.
``disp_ready`` falls at the fifth rising edge of ``clk`` after the ``cfg_clk`` edge that first
samples ``cfg_req`` high, one cycle later when the synchronizer takes one more. Groups accepted
after the request but before ``disp_ready`` falls take the old settings and are drained with the
rest. A slice that is being disabled still serves its own replay entries during the
drain. The new value is in effect from the cycle after it is applied. A write to SLICE_ENABLE is
deferred whatever its value. A write to LATENCY with any field out of range is answered at once and
changes nothing, as is a write to STATUS, VERSION or an unused address.

A deferred write whose ``cfg_req`` falls before the value is applied is dropped. The fall of the
request and the apply can cross, so a withdrawn write may still be applied, with or without a
``cfg_ack``. A
requester that withdraws a write must keep ``cfg_req`` low for at least six ``cfg_clk`` cycles and
take a ``cfg_ack`` in that time as the withdrawn write's. A read tells whether the write took
effect.

JTAG TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 4'b0101, and
Test-Logic-Reset selects IDCODE. Five ``jtag_tck`` cycles with ``jtag_tms`` high reach
Test-Logic-Reset from any state. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - IR
     - Instruction
     - DR bits
     - Data register
   * - 4'b0001
     - IDCODE
     - 32
     - Captures 32'h0C15_A001.
   * - 4'b1111
     - BYPASS
     - 1
     - Captures 0.
   * - 4'b1000
     - MBIST_START
     - 1
     - Captures 0. Update-DR with 1 requests an MBIST run, and Update-DR with 0 does nothing.
   * - 4'b1001
     - MBIST_STATUS
     - 11
     - Captures [0] busy, [1] done, [2] fail, [10:3] fail map, as in STATUS. Update-DR changes
       nothing.
   * - others
     - BYPASS
     - 1
     - Captures 0.

Memory BIST
-----------

An MBIST start crosses from ``jtag_tck`` into ``clk`` in a four-phase handshake. It waits for the
same drain as a deferred register write, with ``disp_ready`` low, and ``disp_ready`` stays low while
the test runs. ``disp_ready`` falls at the fifth rising edge of ``clk`` after the rising edge of
``jtag_tck`` that leaves Update-DR with MBIST_START, one cycle later when the synchronizer takes one
more. The controller runs March C- on all eight macros in parallel through their wrappers, which
takes 961 ``clk`` cycles after the drain. On an empty block the drain takes four cycles, so
``disp_ready`` is low for 965 cycles. The controller then sets done and, if any macro failed, fail
and the macro's bit in the fail map. The macros are numbered 0 to 5 for the execution queues of
pipes 0 to 5, 6 for the replay queue of slice 0 and 7 for that of slice 1. STATUS.busy is set when
the start is taken and stays set through the drain and the test. Done is cleared at the start and
set at the end, and fail is set with done when any bit of the fail map is set. At the end of a test
busy falls and done rises at the rising edge of ``clk`` before the one at which ``disp_ready``
rises, unless a queued start, a deferred register write or a SLICE_ENABLE of 0 keeps ``disp_ready``
low. The map reads 0 while done is low. Busy and done change together in STATUS and in MBIST_STATUS,
so no read shows both high, and after a start only a reset makes both read low. The first read with
busy low after a test shows done, fail and the map. The status stays until the next start or a core
reset. The queue contents are not kept across a test, which is why it starts only on an empty block.

MBIST_STATUS reads a copy of the status that crosses into ``jtag_tck`` as one value, so every
capture shows a state that the controller held. The copy trails STATUS. A change of the status shows
in a capture from the fourth to the seventh rising edge of ``jtag_tck`` after the ``clk`` edge that
made it, and up to two edges later when the synchronizers take one cycle more. A capture at an
earlier edge shows the status from before the change. A TAP reset and a core reset clear the copy
(see `Resets`_), and it follows the controller again from the fourth rising edge of ``jtag_tck``
after the clear ends. After a TAP reset a capture of MBIST_STATUS needs an instruction load first,
which takes longer, so it always finds the copy restored.

Resets
------

Each domain has its own reset. A reset of one domain alone acts as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Does not clear
   * - ``rst_n``
     - ``disp_ready`` at once. ``cfg_ack`` from the first rising edge of ``cfg_clk``, and it
       stays low until the core reset has been released in both domains. From the next rising
       edge of ``clk``: D0 to D6, the booking buffer, calendars, scoreboard (every register
       ready, none waiting or speculative), replay entries, the valid bits of the LSU and flush
       input registers, the counts of expected outcomes and fills, the core side of the register
       port with any deferred write, LATENCY (0x5311) and SLICE_ENABLE (2'b11), the MBIST start
       synchronizer, pending start, controller and status. ``issue_valid`` is low. The TAP's copy
       of the MBIST status from the next rising edge of ``jtag_tck`` until the second rising edge
       of ``jtag_tck`` after ``rst_n`` rises.
     - The TAP state, its instruction register and an open MBIST start handshake, which is taken
       again after the reset. The request side of the register port, so a request still open is
       served after the reset. The SRAM contents, which no valid bit points to after the reset.
   * - ``cfg_rst_n``
     - The captured request, the ``cfg_ack`` synchronizer, ``cfg_ack`` and ``cfg_rdata`` (to 0).
       ``cfg_req`` is ignored while the reset lasts. The ``clk`` side sees the request fall, so a
       deferred write that is not yet applied is dropped, the drain ends and a raised acknowledge
       is withdrawn. If ``cfg_req`` is still high when the reset ends, the access is served as a
       new one.
     - LATENCY, SLICE_ENABLE and STATUS, which live in the ``clk`` domain, and a write that was
       already applied. Dispatch, issue and the TAP.
   * - ``jtag_trst_n``
     - The TAP state (Test-Logic-Reset), the instruction register (IDCODE), an MBIST start request
       not yet taken by the ``clk`` domain, the TAP's copy of the MBIST status, and ``jtag_tdo``
       (low). The start request clears at once, the TAP state and the instruction register at
       the next rising edge of ``jtag_tck`` and ``jtag_tdo`` at the next falling edge.
       ``jtag_tck`` may be stopped while the reset is low, and the reset ends at the second
       rising edge of ``jtag_tck`` after ``jtag_trst_n`` rises.
     - A start already taken by the ``clk`` domain, a test in progress, and the MBIST status in
       STATUS. Every ``clk`` and ``cfg_clk`` function.

``rst_n`` must be held low for at least eight ``clk`` cycles at power-up, and the core reset must
be applied once before use, because the free-running clock branch opens at the first core reset.
Later, ``rst_n`` may be held low for any number of ``clk`` cycles from one.
While a domain's reset is asserted, no port of that domain accepts a transfer. The LSU and the ROB
are reset with the core and send no outcome, fill notice or flush for operations issued before a
core reset. A port may be used from the first cycle after its reset ends, which for the TAP is the
second rising edge of ``jtag_tck`` after ``jtag_trst_n`` rises. A group is accepted at
the first edge at which ``disp_ready`` is high, and a register access or a TAP instruction is
served as in normal operation.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two bookings on one calendar row
     - Each pipe slot and each write bus of a row is taken at most once, and a row holds at most
       four source reads and one speculative operation per slice. Bookings of one cycle in one
       slice are ordered by age with the replay lane first, and a younger booking that would
       exceed a limit takes a later cycle. The two slices share no row resources.
   * - A D6 failure and a dispatch entry on one replay queue in one cycle
     - The queue takes one write per cycle, and the D6 failure goes first. The operation from
       dispatch is held and written in a later cycle. A failure always finds a free entry.
   * - A fill and a D6 failure on one register in one cycle
     - The failing operation's replay entry is written with the register's new stamp from the
       fill and is eligible at once. The same holds when the fill came in an earlier cycle. The
       operation issues no earlier than the fill's write cycle and waits for no other
       broadcast.
   * - A fill and a flush in one cycle
     - The order is free. The fill notice is handled as its discard bit says, and the flush
       cancels the younger operations, among them any replay entries that the fill would wake.
   * - A flush and a rebooking in one cycle
     - The flush wins. A replay entry younger than the tag is not rebooked in F+1 and is
       cancelled, and a rebooking made in F is cancelled with the other booked rows. Its
       dependents are younger and are cancelled too.
   * - A register write while operations are booked
     - A legal LATENCY or SLICE_ENABLE write is deferred until every booked operation has issued
       (see `Register port`_). Reads and other writes are answered at once. Operations never see
       a latency other than the one they were booked with.
   * - A slice disabled while it holds replay entries
     - The drain serves the slice's own entries, which rebook and issue in that slice before the
       change is applied. No entry is stranded.
   * - MBIST started under traffic
     - The start waits for the drain like a deferred write, with ``disp_ready`` low, and no
       booked operation is lost. Dispatch resumes after the test.
   * - MBIST started while a test is pending or runs
     - The start is queued once, and a new test runs when the current one ends. ``disp_ready``
       stays low from the first start to the end of the queued test, and the first test's done
       and fail map show in STATUS for one ``clk`` cycle only, which MBIST_STATUS may miss. A
       start sent while the previous start's handshake is still closing may merge with it.
   * - MBIST start and deferred register write pending together
     - Each waits until the block is drained. They may complete in either order or in the same
       cycle, and the register write may complete while the test runs, since the block stays
       empty.
   * - Core reset during a deferred register write
     - The write is lost with the other core state, and ``cfg_ack`` is held low during the reset.
       If ``cfg_req`` is still high after the reset, the access is served again as a new one.

Scheduling rules behind the port guarantees
-------------------------------------------

The guarantees above rest on three internal rules, each of which closes a case in the
Cataract-ISQ design review. The other rules from that review are visible at the ports and are
given under Dispatch, Load completion and Flush.

* A rebooking broadcast carries the producer's speculative state along with its register and new
  stamp, and a replay entry keeps it, also when the entry is written already eligible. A
  rebooked operation is speculative if either of its sources is.
* The second clock gate stays open until the write cycle of every fill announced without discard
  has been processed and every calendar reservation has passed, including the write buses of
  cancelled bookings.
* In each slice, every booking lane is checked against the sum of the reads of all older lanes
  that chose the same row, not pairwise.
