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

Not checked: RTL simulation cannot resolve one edge both ways, so a single ``jtag_tck`` edge that
samples busy and done while they change is covered by the design and not by a run. The crossings
check needs a netlist, and the new entries of ``signoff/isq.toml`` have not been run. The change
has not been synthesized or placed, and the idle power of the 13 added flip-flops on the
free-running branch has not been measured.
