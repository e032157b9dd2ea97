place-7 and place-8: D6 failure registered, calendar entered a cycle late, SLVT on failing paths
==============================================================================================

``make place`` ran on commit 8ae80bf twice, at the stock placement density of 0.60 (place-7) and
at 0.68 (place-8, the only difference). Against place-6 (c835b44) the netlist has three changes
of RTL and one of flow:

- A D6 failure reaches the scoreboard from a register in the next cycle, when the operation enters
  replay. The replay queue's query of a waited register compares the registered failures.
- Each booking enters the calendar arrays (booked bit, reads, speculative flag, ROB tag) one cycle
  late, from the lanes' registered first rows and fields. The search and the flush compare see the
  previous cycle's bookings through these registers, so the D3 loop ends at the lanes' first rows.
- The flush tag copies and the LSU payload registers load only with their valid bits.
- Ahead of ``repair_timing``, ``flow/place_repair.tcl`` moves the combinational cells of every
  failing path to their SLVT twins, worst path first, in up to four rounds and up to 27% of cells.

The bench passes unchanged on the RTL (11 runs, latency 7, peak 338), and the function group
passes whole (func-11).

.. image:: place-8.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - place-6
     - place-7 (0.60)
     - place-8 (0.68)
   * - cells after synthesis
     - 143,782
     - 151,013
     - 151,013
   * - cells after placement, taps and macros aside
     - 168,784
     - 173,804
     - 174,550
   * - SLVT share after placement
     - 13.9%
     - 21.1%
     - 19.7%
   * - WNS after the SLVT rounds (ps)
     - 
     - -275, -220, -200, -181
     - -211, -186, -160, -145
   * - failing endpoints at the start of ``repair_timing``
     - 10,235
     - 2,254
     - not read
   * - WNS after detailed placement (ps)
     - -260
     - -205
     - -141
   * - TNS after detailed placement (ns)
     - -1,725
     - -146
     - -108

The SLVT rounds were first tried on the place-6 database: one round over the worst path of each
failing endpoint took 15,140 cells to SLVT (22.9% of cells) and WNS from -260 to -246 ps, since
the search has many parallel paths to each endpoint and a new worst path stood behind every swap.
Two paths per endpoint gave -217. Each later round still gained 15 to 25 ps.

After detailed placement of place-8 the D3 loop binds. It now runs from last cycle's registered
bookings through the write-bus and row tests, the search and the found test into the booking
buffer's choice of next lanes, whose select fans out to about 70 lane-register bits::

    Startpoint: u_book.g_slice[0].u_slice.last_pipe[8]$_SDFF_PP0_
       5    6.7   16.1   28.8 1047.0 v place41412/Y (BUFx6f_ASAP7_75t_SL)
      28   28.0   32.6   33.1 1080.1 v place41403/Y (BUFx10_ASAP7_75t_SL)
      16   14.3   25.1   38.1 1118.2 v place41401/Y (BUFx6f_ASAP7_75t_SL)
    Endpoint: u_book.u_dispatch.lane_lat[7]$_SDFFE_PP0N_
                                 -141.4   slack (VIOLATED)

Failing endpoints of place-8 by family (the report lists the worst 1,000):

.. list-table::
   :header-rows: 1

   * - Family
     - Endpoints
     - Worst (ps)
   * - booking buffer lane registers (bounds, views, matches, latency, tags)
     - 283
     - -141
   * - slice registered bookings (``last_hot``, ``last_prefix``)
     - 257
     - -136
   * - scoreboard speculative, pending and ready bits (D6 pass into the settle)
     - 234
     - -134
   * - replay entry wake stamps
     - 218
     - -77
   * - others (replay eligibility, D6 registers, busy term)
     - 8
     - 

The scoreboard family is the D6 pass into the speculative bit, which still settles in the cycle
of the check, because a user of a producer that passed must book as plain in the next cycle
(the bench's ``review`` run fails with the settle registered: a user issued 9 cycles after
acceptance instead of 7). The replay wake stamps come from the scoreboard's query port.

Six further SLVT rounds on the detailed-placement database of place-8, outside the flow, took WNS
from -141 to -135, -129, -124, -122 and -120 ps (20.9% SLVT), so the flow now runs up to eight
rounds. That database was not written back.

Not done: timing at global placement was not reported, so the gain is judged after detailed
placement only. place-7 and place-8 differ in placement density alone, so the 64 ps between
them is the density's.
