route-17 to route-19: the booking decisions registered apart, lane fields picked per group
==========================================================================================

Where route-15's time goes
--------------------------

A timing session on route-15's placed database (``estimate_parasitics -placement``, the flow's
constraints, plain estimate) took the worst path from each group of start registers; its steps are
those of ``runs/route-17-probe.tcl``. All groups but the prefixes lie within 14 ps of the worst, so
no single start is long:

.. list-table::
   :header-rows: 1

   * - Start registers
     - Slack (ps)
   * - dispatch lane register (``a_view``, ``b_view``)
     - -139.9, -133.8
   * - slice group copies (``group_pipe``)
     - -137.4
   * - replay hold, candidates, ``left_copy``, records (``rec_valid``)
     - -136.6, -134.8, -133.3, -132.8
   * - row copies (``upper``, ``read_hot``, ``near``)
     - -136.5, -134.0, -127.9
   * - ``last_hot``, ``last_prefix``
     - -126.1, -101.2

Along the worst paths the row tests end about 530 to 620 ps after the clock, the search and the
row tests between lanes end about 910 ps after it, and the last 270 to 290 ps carry the booking
decisions to their registers. Lane A's wait, lane B's move and lane B's wait gated about 380
register bits of each slice before the register (prefixes, lane B's row, write buses, group copies).
On the worst path the tests between the lanes end at 906 ps, and four buffers of that tree stand
between them and the gates of lane B's decision and prefix select::

    Startpoint: u_book.g_slice[1].u_slice.group_pipe[20]$_SDFF_PP0_
         2    3.3   58.1   30.3  906.6 ^ _236593_/Y (AOI211x1_ASAP7_75t_SL)
         2    9.8   40.6   35.5  942.2 ^ place47102/Y (BUFx3_ASAP7_75t_SL)
        37   38.4   50.5   34.0  976.1 ^ place47101/Y (BUFx10_ASAP7_75t_SL)
        11   20.6   44.3   28.9 1005.1 ^ place47100/Y (BUFx6f_ASAP7_75t_SL)
        12   13.2   30.3   33.1 1038.2 ^ place47097/Y (BUFx6f_ASAP7_75t_SL)
         2    1.3   29.0   23.7 1061.9 v _248726_/Y (NOR2x1_ASAP7_75t_SL)
         7    7.3   37.1   40.5 1102.4 v _248727_/Y (AO21x2_ASAP7_75t_SL)
         1    5.5   37.5   55.7 1158.1 v _248731_/Y (AO222x2_ASAP7_75t_SL)
         1    4.9   26.3   36.7 1194.8 v _248732_/Y (AND2x2_ASAP7_75t_SL)
    Endpoint: u_book.g_slice[1].u_slice.last_prefix[103]$_SDFF_PP0_
                                -137.4   slack (VIOLATED)

The dispatch unit's lane registers were loaded through a select of the four candidates by the same
decisions (``early_a``, ``early_b``, ``lane_lat``, ``queue_head`` and ``queue_count`` fail by 131 to
139 ps).

vt-1: threshold voltage is not the lever
----------------------------------------

On the same database every combinational cell and flip-flop whose output has negative slack on the
scaled estimate was swapped to its SLVT twin, in four rounds with a fresh estimate after each (the
steps of ``runs/route-17-probe.tcl`` with SLVT_ROUNDS=4). The first round swapped 39,542 cells and
took SLVT to 40.1% of 194,685 cells, over the specification's 32%. The scaled worst slack went from
-259.9 to -235.1 ps and the plain one from -139.9 to -117.8 ps; a margin of +60 ps (47,596 cells)
gave the same. The failing cone holds about 40,000 cells, and the placement repair's own SLVT rounds
already reach its worst paths, so the flow was left as it is.

The changes
-----------

Two changes of the RTL, each without a change of function:

- The decisions registered apart (commits 026056b and ad7b439, branch ``fanout``). The slice
  registers the prefixes, lane B's first and second row and the write rows as the search leaves
  them, and registers lane A's wait and lane B's move and wait apart, in copies beside each group
  of rows that reads them (group pipes per eight rows, write-bus picks per eight rows, bypass
  decisions and latency steps per 16 rows). The decisions then drive about 125 register bits of
  each slice instead of about 380.
- The lane fields picked per group (commit 338e6db). The booking buffer drops its lane registers;
  each calendar registers its own copy of which lanes left for each group of eight rows and picks
  lane A's and lane B's pipe, read count, speculative bit, destination bit and latency from the
  four registered candidates there. The queue head and count are registered for none, one and two
  lanes leaving and picked by ``left`` in the next cycle. route-14 tried the per-group pick alone,
  loaded beside the lane registers, and stopped in repair.

Synthesis merged copies inside one ``(* keep *)`` process: in the first full synthesis of ad7b439
the four bypass-decision copies and the eight write-bus-pick copies of each slice came out as one
flip-flop each. In 338e6db every such copy is an instance of ``isq_copy_reg``, a level of its own
like the row copies, and all of them survive.

Function
--------

026056b, 338e6db and be25737 give the same results as main (4145d3c) on every run compared, with
Verilator and the slice's and the booking buffer's assertions on, and no assertion fails:

- the peak workload over seeds 1 to 200: the same operations accepted per seed;
- ``latency``, ``random``, ``replay_stress``, ``flush``, ``review``, ``idle``, ``cfg``, ``resets``
  and ``peak_workload`` at seeds 1 to 3: the same report lines as main's bench.

ad7b439 was not compared on its own; 338e6db contains it.

New assertions compare each group's pick with the booking buffer's lane fields, every copy with
its twin, and the registered write buses with the booked rows moved by their latencies.
``tests/cases/slice_copies.patch`` corrupts one copy of each kind; with it the peak workload at seed
1 fails the three copy checks and the reference model::

    two operations of pipe 4 write in cycle 37, the second tag 0x025 class 0 accepted 27 issued 36
    copies of the decisions for the bypass rows differ
    copies of the write bus picks differ
    lane fields picked from the candidates differ from the booking lanes

The sign-off's function groups (``--only lock,design,bench,coverage,mutants``), from the branches'
worktrees, so the lock comparison is not applicable there:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Bench
     - Lines, branches
     - Mutants, all and control
   * - func-31
     - 026056b
     - 17 of 17, 12 runs in 31.0 s
     - 99.8%, 96.7%
     - 29 of 30, 20 of 20; survivor 19 as on main
   * - func-32
     - 1537931 (route-18)
     - 17 of 17, 12 runs in 27.5 s
     - 99.8%, 96.7%
     - 28 of 30, 20 of 20; survivors 21 and 31
   * - func-33
     - be25737 (route-19)
     - 17 of 17, 12 runs in 34.8 s
     - 99.8%, 96.7%
     - 28 of 30, 20 of 20; survivors 18 (main's 19) and 20

func-32's survivor 31 inverts one row of slice 1's registered write row of lane B's second
candidate where the write-bus picks read it, and no bench run shows the change: a bench weakness
of the branch, with no case written for it. Survivor 21 holds the main clock gate's enable at 1, in
clock control logic that neither branch changes; func-30 did not report it on main.

func-33's survivor 20 inverts the reset value of one bit of group 4's copy of which lanes left.
During reset and in the first cycle after it every candidate is empty, so each pick gives the same
fields whatever the copy holds; that argument is not proved, and the branch has no case or proof
for it.

Unit timing
-----------

``flow/unit/run.sh`` (the flow's synthesis of ``isq_book``, ideal clock, no wires), worst slack of
the block. The loop's endpoint names changed with the first change, so the worst slack of the
whole block is the figure that compares.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ABC's buffers (ps)
     - Buffer trees of gain 4 (ps)
   * - book-h (route-15)
     - d835431
     - +99.5
     - -489.1
   * - fan1
     - 026056b, bypass prefixes moved apart
     - +78.3
     - -545.5, from ``last_steps`` through a tree of six buffers
   * - fan2
     - ad7b439
     - +65.4
     - -478.4, from the merged bypass copy into the queue count
   * - fan3
     - 338e6db
     - +120.1
     - -435.6, from a left copy through the loop into a left copy

Placement
---------

Each from a clean synthesis with main's flow. Utilization is the floorplan check's figure (cells,
taps and macros over the core, ``scripts/check_floorplan.tcl``), which main reads at 52.2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-15 (d835431)
     - route-17 (ad7b439)
     - route-18 (338e6db)
     - route-19 (be25737)
   * - Change
     - main's booking
     - decisions registered apart, copies merged by synthesis
     - both changes, copies kept
     - lane fields picked per group alone, on main's slice
   * - Utilization at the floorplan
     - 52.1%
     - 53.25%
     - 54.04%
     - 53.40%
   * - Placement, scaled, at the eighth SLVT round ahead of ``repair_timing`` (ps)
     - -366.3
     - -384.1
     - -288.4
     - -380.1
   * - Placement, scaled, after repair (ps)
     - -258.1
     - -325.1
     - -196.2
     - -302.5
   * - Placement report, plain (ps)
     - -139.9
     - -196.6
     - -81.0
     - -179.2
   * - Placement TNS, plain (ns)
     - -66.3
     - -26.6
     - -13.2
     - -93.5
   * - Cells after placement
     - 194,633
     - 199,347
     - 202,962
     - 204,048
   * - Tree stage, scaled (ps)
     - not run
     - not run
     - -219.9, 1,091 endpoints; hold +27.0 at SS, +8.6 at FF
     - not run
   * - Global route, scaled (ps)
     - not run
     - not run
     - -565.5, TNS -239.9 ns, 1,960 endpoints; -421.6 plain; no overflow
     - not run

route-19, the pick alone, is worse than route-15 at every stage: its slice's prefixes, write
buses and group copies fail by 164 to 179 ps, since the decisions still gate them before the
register. The two changes help only together.

route-17's slice endpoints improved (the prefixes no longer fail, the write rows by at most 59 ps)
but its dispatch lane registers and queue pointers got worse, to -196.6 ps, behind a 70 ps buffer on
the booking answer's way into the booking buffer. On route-18 every failing family is a register
that the decisions load: the records' valid bits (-81.0 ps), lane B's group pipe copies (-80.2),
``disp_ready_q`` (-76.2), the left copies (-74.8), the bypass and write-bus copies (-74.1, -71.6);
the raw rows follow at -50.6 ps. The groups that start its worst paths again lie within 25 ps of
each other (-56 to -81 ps), so the loop is balanced. Its worst path starts at a bypass copy, moves
the previous booking's prefix by its latency, builds a dependent's row mask in the booking buffer,
and reaches the search's candidate rows at 696 ps; the search ends at 937 ps and the booking answer
at 969 ps::

    Startpoint: u_book.g_slice[1].u_slice.g_bypass[3].u_bypass/q[2]$_SDFF_PP0_
         2    5.4   41.4   46.7  239.9 ^ _185396_/Y (AO33x2_ASAP7_75t_SL)
         2    1.9   43.0   20.1  586.2 v _239108_/Y (AOI21x1_ASAP7_75t_SL)
         2    4.6   32.7   59.2  695.9 v _253167_/Y (AND2x2_ASAP7_75t_R)
         1    2.1   27.6   42.3  936.9 v _254300_/Y (OR4x1_ASAP7_75t_SL)
         2    2.8   26.7   31.9  968.8 v _255103_/Y (AO21x1_ASAP7_75t_SL)
         1    0.7   16.7   61.8 1143.6 v _318488_/Y (OR2x6_ASAP7_75t_SL)
    Endpoint: u_book.u_dispatch.rec_valid[3]$_SDFF_PP0_
                                 -81.0   slack (VIOLATED)

``route-18-units.png`` shows route-18's registers by unit (``make unit-image``): slice 0's calendar
along the north edge, slice 1's in the south-west and the booking buffer in a column between them,
so each slice's loop runs through the booking buffer and back across a large part of the core.

.. image:: route-18-units.png
   :width: 450

Global route of route-18
------------------------

The tree stage of route-18 reads -219.9 ps scaled (route-12: -186.5 ps), and the SLVT rounds after
its repair -216.0 ps. Global route then finds no overflow (51.1% of the derated resources, 2.34 m
of wire), but with its parasitics the scaled estimate at the start of the stage's
``repair_timing`` is -537.3 ps over 3,249 endpoints, against route-12's -258.1 ps over 1,577 at the
same point::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -537.318 |  -582804.9 |  -465438.0 |   3249 | u_book.g_slice\[0\].u_slice.g_left\[6\].u_left/q\[0\]$_SDFF_PP0_/D

The worst endpoints are slice 0's copies of the decisions (``g_left``, ``g_take``,
``group_pipe_2``). The repair did not recover it (-582.0 ps at its last step), and the stage ends
with hold met but the fast corner's setup missed and 197 pins over the slew limit::

    corner  setup wns    setup tns   hold wns     hold tns
    slow       -565.5    -239913.8       18.3          0.0
    fast        -25.8       -192.0        4.2          0.0
    endpoints failing 1960 setup, 0 hold
    pins failing 197 slew, 1 capacitance
    estimate without the extraction factor: setup wns -421.6 ps at slow

Its worst path starts at a candidate's destination bit in the booking buffer, which now drives the
picks of every group of rows in both calendars: the first gate behind its buffer takes 253.7 ps.
It ends at one of slice 0's group copies of lane B's pipes, behind a last net of 102 ps with a
279 ps slew. Slice 0's calendar spans the core's north edge, so both the candidates' fields and
the late decisions now cross its whole width, and placement's estimate of those wires was far too
short::

    Startpoint: u_book.u_dispatch.cand_dest[2]$_SDFF_PP0_
         8   49.5   19.5   32.3  596.2 v place76030/Y (BUFx10_ASAP7_75t_SL)
         2    2.0   39.9  253.7  849.9 v _221548_/Y (AO221x2_ASAP7_75t_SL)
         1   23.4  136.4   71.4 1707.5 ^ _267771_/Y (OA211x2_ASAP7_75t_SL)
         5   38.6   15.2   27.8 1943.8 ^ rebuffer89273/Y (BUFx24_ASAP7_75t_SL)
                   279.2  102.2 2046.0 ^ u_book.g_slice[0].u_slice.group_pipe_2[23]$_SDFF_PP0_/D
    Endpoint: u_book.g_slice[0].u_slice.group_pipe_2[23]$_SDFF_PP0_
                                -565.5   slack (VIOLATED)

Outcome
-------

route-18 is the best placement of the mended RTL so far, 59 ps better than route-15 on the plain
estimate and 62 ps on the scaled one, with a fifth of its TNS, but global route takes the gain back
and more (-565.5 ps scaled, against route-12's -229.9 ps): the copies and the per-group picks only
move the broadcasts into wires across the calendars. It fills the fixed core to 54.04%, over the
floorplan check's 53%, and route-19's pick alone fills it to 53.40%. Neither is merged: main keeps
route-15's RTL, and both stay on their branches (``fanout`` at 1537931, ``p2only`` at e72fb5f, whose
RTL is be25737's). ``runs/route-18.patch`` and ``runs/route-19.patch`` hold them as ``git diff
4145d3c fanout`` and ``git diff 4145d3c p2only``, generated by those commands, to apply with ``git
apply`` on 4145d3c.

Copies of the decisions do not close the loop: they cost area that the fixed outline no longer
has, and the decisions still cross each calendar's width at the end of the cycle. What is left is a
shorter search and shorter tests between the lanes of a slice, so that the decisions come earlier,
and perhaps a placement that keeps each calendar's rows nearer the booking buffer, which was not
tried.
