route-9: the mended RTL to global route, with repair on extraction-scaled delays
================================================================================

Four RTL defects were mended at commit 0799fc6 (scoreboard result-due events, booking beside a
replay rebooking, a queued MBIST start, the MBIST_STATUS busy bit), and the flow at commit 1c4c01b
repairs after placement, after the tree and after global route with data delays 10% slower than
the estimate (a late derate of 1.05 x 1.10), the factor that route-8 measured between global
route's estimate and the extraction of the same routed database. The global-route report gives
the slack with that factor, so that it predicts the routed slack, and the route gate's floor is
-10 ps on it. Three runs from a clean build, all at SS with the flow's constraints:

- corr-1: the RTL before the mends (commit 257d781) with the new flow, placement and the tree.
- route-9: the mended RTL of commit 0799fc6, in which a dispatch lane waits a cycle when the
  replay lane takes its first row without room for both, to global route.
- route-10: the booking of commit 17d52f0, in which a replay entry that is not urgent yields its
  row to the dispatch lanes instead, through the tree stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - corr-1 (RTL before the mends)
     - route-9 (lanes wait)
     - route-10 (replay lane yields)
   * - Placement, after repair, scaled (ps)
     - -153.2
     - -305.1
     - -234.4
   * - Placement report, plain estimate (ps)
     - -44.8
     - -179.7
     - -113.4
   * - Tree stage report, scaled (ps)
     - not reached (scan reorder stopped)
     - -326.4, 865 endpoints, hold +27.4 SS, +9.5 FF
     - -229.1, 785 endpoints, hold +27.1 SS, +9.8 FF
   * - Global route, scaled (ps)
     - not reached
     - -421.6, TNS -221.1 ns, 984 endpoints
     - not reached
   * - Global route, plain estimate (ps)
     - not reached
     - -288.7
     - not reached
   * - Cells after the stage
     - 178,858 at placement
     - 196,216 at global route
     - 190,534 at placement

route-9's global route has no overflow, hold is +20.3 ps at SS and +6.2 ps at FF, 20 pins are
over the slew limit, and SLVT is at 24.0% of the cells. ``make route`` refuses it at the floor::

    slow       -421.6    -221062.4       20.3          0.0
    fast        144.9          0.0        6.2          0.0
    endpoints failing 984 setup, 0 hold
    pins failing 20 slew, 0 capacitance
    estimate without the extraction factor: setup wns -288.7 ps at slow

The same stage of d76 read -55.4 ps on the plain estimate (close-6), so the mended RTL lost about
230 ps at global route against the RTL before the mends.

Cause
-----

The worst paths of route-9's placement start at the slice's ``last_pipe`` and follow the same
search as before the mends to about 950 ps; then the late wait decisions of lanes 1 and 2
(``skip_1``, ``wait_2``) gate the 64-row ``last_hot`` rows, the write buses and the lanes' booking
answers, and through ``lane_booked`` the dispatch unit's lane selects. The buffer trees on those
decisions take about 150 ps (``rebuffer``, ``clone`` and ``place`` buffers from 953.8 to 1110.8
ps on the worst path to ``last_prefix``), and the worst endpoint moved into the dispatch unit
(``early_b[115]``, -179.7 ps). Synthesis of the slice alone had read this form at +22 ps, since
it had neither the dispatch unit nor the fanout.

route-10's form takes the late decision off the dispatch lanes: they search and book as before
the mends with no term of the replay lane, and a replay entry that is not urgent yields when its
first row is one that a dispatch lane books without room for both. The yield reaches only three
``last_pipe`` bits and the replay hold's valid bit. With an urgent entry in the hold, a dispatch
lane that could not share a row with it waits for the cycle, decided from the speculative flags
and source valid bits alone. Synthesized with the slices, dispatch and scoreboard, the worst paths
into the slice and into dispatch gained 58 to 60 ps against route-9's form, and placed it gains
66 ps; it is still 69 ps behind the RTL before the mends. The peak workload reaches 332
operations per 100 cycles with it, against 336 with route-9's form and 340 before the mends.

Faults met on the way
---------------------

- corr-1's tree stage stopped in the scan reorder (FLW-0930, chain 1 with no load on a
  flip-flop's output net). With the scaled delays more flip-flops had under 50 ps of setup
  slack, and one that ended a chain shared its repair buffer as a scan source, while the same
  buffer led to the scan output and was moved to the chain's new end. Tail buffers are no longer
  shared (commit d26c58c). route-9's tree stage read that fix, which was committed while the
  stage ran and before the stage reached the reorder, so its stamp was renamed to the new key.
- route-9's first global route stopped after 49 minutes with a segmentation fault in
  ``GlobalRouter::addDirtyNet``: the port hold buffers had been made with odb alone. They are
  inserted with ``insert_buffer`` now, which itself stopped in ``dbBlock::makeNewName`` without
  base names (commits 9ac6102 and b82b312). The second run read both fixes, 27 endpoints got a
  buffer in the first round and one in the second.

Not run or not checked
----------------------

The function checks on the yield form (func-19) pass, but mutants 21 and 26 survive, one in the
yield's carry test (``rtl/isq_slice.sv`` line 463) and one in lane 1's row test against lane 0
(line 497); they have no better test yet. No database of these runs was routed, so the scaled estimate was not compared with an extraction
again, and the floor's derivation rests on route-8 alone. route-10's global route was still running
when these results were committed. The stage times are longer than before because
CI and a second flow ran beside them: synthesis 18.4 minutes, global placement 16.6, placement
repair 17.1, global route 68.7 (route-9). The tree stage's clock slew check at the typical corner
reads three clock pins over the 60 ps limit (68.4 ps at ``u_tap.tdo``).
