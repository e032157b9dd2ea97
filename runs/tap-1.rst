tap-1: MBIST status crossing into jtag_tck
==========================================

MBIST_STATUS could show a pair of busy and done that the controller never held. The controller
changes both at one ``clk`` edge, and the TAP took them through two synchronizers of their own,
so a ``jtag_tck`` edge that fell between their arrivals, or that caught both while they changed
and resolved them apart, left busy and done both low at the end of a test or both high at the
next start for one ``jtag_tck`` cycle. Since commit b21b0be the status crosses as one copy of
busy, done and the fail map, held in the ``clk`` domain under a toggle request and acknowledge
(Cataract-ISQ design specification, Clocks and resets).

``make tap-status`` drives the TAP alone with busy, done and the map arriving 0.1 and 0.2 ns
either side of a ``jtag_tck`` edge in both orders, and swept over a whole ``jtag_tck`` period in
0.5 ns steps. It captures MBIST_STATUS through the port after every change and checks the status
a capture would take at every rising edge. Since commit cf59c34 it also requires the copy to have
been held for a ``jtag_tck`` period at every take. On the TAP before the mend (commit a6ea474)::

    tap: FAIL capture (end, busy 0.1 ns before tck edge 0, done and map 0.1 ns after, capture at edge 3) reads busy 0 done 0 fail 0 map 00: busy and done both low after a start
    tap: FAIL capture (start, busy 0.1 ns before tck edge 0, done 0.1 ns after, capture at edge 3) reads busy 1 done 1 fail 1 map 7e: busy and done both high
    tap: 217 changes, 223 captures, status shown at most 5 tck edges after a change
    tap: 8 captures and 90 tck edges read a state the controller did not hold
    TAP FAIL 98 errors

With the copy (commit cf59c34)::

    tap: 217 changes, 223 captures, status shown at most 7 tck edges after a change
    tap: 0 captures and 0 tck edges read a state the controller did not hold
    tap: 0 takes of a copy loaded within a tck period, every copy held at least 56.668 ns
    TAP PASS

.. list-table::
   :header-rows: 1

   * - Item
     - Before (a6ea474)
     - After (b21b0be)
   * - Captures reading a pair never held
     - 8 of 223
     - 0 of 223
   * - ``jtag_tck`` edges showing a pair never held
     - 90
     - 0
   * - Latest edge showing a change
     - 5th
     - 7th
   * - Shortest hold of the copy before a take
     - 
     - 56.7 ns
   * - Flip-flops added
     - 
     - 13 on the free-running ``clk`` branch, 1 on ``jtag_tck``

``make tap-status-fault`` runs the same test on two patched copies of the TAP, and both fail as
they must: one takes busy, done and the map straight from the controller (``busy and done both
low after a start``, then the TAP's assertion ``MBIST_STATUS holds busy and done together``), and
one reloads the copy in every ``clk`` cycle (``takes a copy loaded 19.439 ns before``).

func-27 ran ``signoff run signoff/isq.toml --only lock,design,bench,coverage,mutants -j 4`` on
commit b21b0be in 46.6 minutes, with other work on the machine. The RTL and the bench have not
changed since. Every group that ran passed::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        17 of 17 items passed, 1585 s
    PASS  coverage     3 of 3 items passed, 1636 s
    PASS  mutants      2 of 2 items passed, 2791 s

.. list-table::
   :header-rows: 1

   * - Figure
     - func-26
     - func-27
   * - Bench runs (simulation wall time)
     - 12 (not read)
     - 12 (36.6 s)
   * - Dispatch to issue, peak workload
     - 7 cycles, 332 per 100 cycles
     - 7 cycles, 332 per 100 cycles
   * - Lines, branches
     - 99.8%, 96.7%
     - 99.8%, 96.7%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Survivors
     - 19
     - 17, 19

The lock group found no shared lock from this worktree. ``signoff/isq.limits.toml`` is equal to
its locked copy by ``diff``. The new survivor 17 reads the first stage of the TAP's request
synchronizer inverted. The handshake then runs twice as fast, and the TAP takes each copy about
17 ns after it was loaded, which zero-delay RTL shows as correct values, so no bench run fails.
``make tap-status`` fails on a hand-made copy of that mutant with 1518 early takes, but the
sign-off counts only the bench in ``design.json``.

Bench check of the status latency (func-28)
-------------------------------------------

The interface specification gives the latency of MBIST_STATUS as the fourth to the seventh rising
edge of ``jtag_tck`` after the ``clk`` edge of a change, two more with slow synchronizers. Since
commit 44c65fc it also says that a capture before the fourth edge shows the old status, and that
the controller ends a test at the ``clk`` edge before the one at which ``disp_ready`` rises. The
polling series of ``+test=mbist`` now places its first capture of each test by the end that the
fall of ``disp_ready`` predicts (965 cycles later), at the third edge in every second test and at
the fourth to the ninth in the others. Each capture is then checked against the rise, and must
show busy alone up to the third edge and done alone from the ninth (commits 06a6a34 and f9c642d).
On the RTL::

    mbist: over 21 tests, done read at tck edge 5 after the end at the earliest, busy at edge 5 at the latest
    BENCH PASS

``make mbist-status-faults`` runs the bench's MBIST run on two patched copies of the TAP. One is
mutant 17 applied by hand, the first stage of the request synchronizer read inverted, and the
other takes the request through eight stages. Both fail::

    mbist: status case fast
    BENCH FAIL MBIST_STATUS reads busy 0 and done 1 at tck edge 3 after the end of test 0, where busy must show up to edge 3
    mbist: status case slow
    BENCH FAIL MBIST_STATUS reads busy 1 and done 0 at tck edge 10 after the end of test 0, where done must show from edge 9

Whether the mutant shows the end at the third edge depends on the phase of its handshake at the
end. With the check kept from stopping the run, 5 of the 11 tests placed at the third edge saw it.

A first sign-off run on commit 06a6a34 caught mutant 17 in ``test=mbist`` but let mutant 5
survive, which holds busy in the copy at 0. The series had stopped waiting for busy before it ended
a test, and its check of busy and done both low applied only after busy had been read. Every
capture in the series follows a start, so the check now applies to all of them, and the placed
captures must show busy or done alone (commit f9c642d). The copy with busy at 0 then fails with
``MBIST_STATUS reads busy 0 and done 0 in test 0, capture 0``.

func-28 ran ``signoff run signoff/isq.toml --only design,bench,coverage,mutants -j 4`` on commit
f9c642d in 48.5 minutes. Every group that ran passed, and mutants 5 and 17 are caught by
``test=mbist``::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        17 of 17 items passed, 1455 s
    PASS  coverage     3 of 3 items passed, 1472 s
    PASS  mutants      2 of 2 items passed, 2563 s
            note: survivor 19 (all): rtl/isq_flush_copy.sv:26: bit 5 of a constant inverted in 'flush_tag <= '0;', in the logic of u_inputs.g_flush[1].u_copy.flush_tag (Yosys's $mux, pin B, bit 5 of 9)

The draw is that of func-27. Survivor 19 is the flush copy's reset tag, which ``make
mutant-proofs`` shows never reaches a reader. The twelve runs took 26.7 s of simulation, against
30.0 s on 06a6a34, whose run ended with 28 of 30 and survivors 5 and 19.

.. list-table::
   :header-rows: 1

   * - Figure
     - func-27
     - func-28
   * - Bench runs (simulation wall time)
     - 12 (36.6 s)
     - 12 (26.7 s)
   * - Dispatch to issue, peak workload
     - 7 cycles, 332 per 100 cycles
     - 7 cycles, 332 per 100 cycles
   * - Lines, branches
     - 99.8%, 96.7%
     - 99.8%, 96.7%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Survivors
     - 17, 19
     - 19

Not checked: RTL simulation cannot resolve one edge both ways, so a single ``jtag_tck`` edge that
samples busy and done while they change is covered by the design and not by a run. The crossings
check needs a netlist, and the new entries of ``signoff/isq.toml`` have not been run. The change
has not been synthesized or placed, and the idle power of the 13 added flip-flops on the
free-running branch has not been measured. The bench's new captures have not run on a netlist (the
sign-off's gatesim group), and the rule that the controller ends a test one ``clk`` edge before
``disp_ready`` rises is relied on by the check but not checked on its own.
