power-1: standard-cell idle power and SLVT share
================================================

``make idle-power`` ran the bench's ``+test=idle`` and ``+test=peak_workload`` on the placed
netlist of place-3 (written from ``3_place.odb``), built with Verilator from cell models made
from the kit's Liberty at run time and models of the storage cells and the clock gate in
``tb/cells/power_cells.v``. Both tests pass on the netlist with the RTL's figures (338 operations
per 100 cycles; idle window 816 to 3,038 ns, peak window 350 to 3,127 ns). Each window was dumped
to a VCD and read by OpenROAD with the typical-corner Liberty, ``constraints/isq_func.sdc`` and
parasitics estimated from placement. Every standard-cell pin had activity from the file; only
the macros' pins were not traced.

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells (mW)
     - Of which leakage (mW)
   * - idle
     - 6.855
     - 0.448
   * - peak workload
     - 22.759
     - 0.403
   * - idle, both root gates held open (fault case)
     - 7.513
     - 0.432

The idle share is 30.1% against the limit of 15%, a miss, which stands in ``signoff/pending``. The
fault case reads 33.0% and fails as it must, but on this database the check does not yet tell
good from bad, since the good case fails too. A first analysis at the slow corner read 39.4%, of
which leakage alone was 15.6% of peak, since leakage at SS is about seven times that at TT.

Open questions on the figure:

- The database is from before the clock tree, so no clock buffer is in either window, and the
  clock nets carry no wire capacitance. The clock group of the report reads about 0.05 mW per
  gate, where the pin load of ``clk_main`` (5.3 to 7.1 pF) would give about 2 mW. Counted fully,
  peak power rises by about 2.3 mW and the share falls only to about 27%.
- The bench drives random data on ``disp_uop`` and ``lsu_done_preg`` in every idle cycle while
  the valid inputs are low. The LSU payload registers and the flush copies load on the free clock
  in every cycle, so they follow that data; ``d0_uop`` loads only with an accepted group. In the
  idle window ``clk_main`` changes once, so the main clock is gated, and the idle dynamic power
  (about 6.4 mW) is not yet broken down by unit or clock.

``make slvt-share`` counts the SLVT cells among the standard cells (taps, fill, decaps and macros
aside) of a placed database: 13.26% on place-3 and 13.76% on place-5, against 32%. Its fault case
swaps cells to their SLVT twins up to 36.00% and fails as it must.

Run times: Verilator build 21.7 minutes at -O0 (an hour or more at -O1), the two tests 5 seconds,
three dumps 1.2 minutes, each power analysis about 7 minutes.
