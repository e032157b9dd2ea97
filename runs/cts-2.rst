cts-2: clock tree and global route on place-8
=============================================

``make global-route`` ran the clock tree stage and global route on the place-8 database (commit
8ae80bf at a placement density of 0.68), six threads, with a hold margin of 20 ps in place of the
10 ps of cts-1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - clock tree with hold repair
     - 49.7 minutes (hold repair 37.6)
     - 4.3 GB
   * - global route
     - 59.7 minutes (pin access 24.7, routing 29.2)
     - 6.8 GB

Clock tree
----------

The port registers stay well inside the port-skew limit of 5% of the period:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Port registers
     - Mean arrival (ps)
     - Earliest (ps)
     - Latest (ps)
   * - clk
     - slow
     - 813
     - 501.2
     - -16.1
     - +21.6
   * - clk
     - fast
     - 813
     - 294.4
     - -13.5
     - +19.5

After the tree the design holds 189,931 cells, taps and macros aside (18.4% SLVT). Hold repair
inserted 12,224 buffers, against 2,555 at 10 ps in cts-1, and stopped with the margin
unmet (RSZ-0064). 9,757 of the buffers drive scan inputs. The worst hold path at FF runs from the
MBIST start synchronizer on the free-running branch to a scan input on the gated branch, whose
registers are clocked about 65 ps later at FF (insertion 269 ps against 334 ps)::

    Startpoint: u_mbist.u_start_sync.q$_SDFF_PP0_
    Endpoint: u_mbist.element_q[1]$_SDFFE_PP0P_
                                   -31.5   slack (VIOLATED)

At TT the clock pins' worst slew is 61.1 ps, at the read clock of the slice 1 replay queue's
SRAM, against the limit of 60 ps (one pin over; 53.3 ps in cts-1). The SRAM clock pins are hung
on the nearest leaf net after the tree is built, and this one landed on a loaded leaf.

The margin goes back to 10 ps in ``flow/cts.mk``. The scan chains mix registers of both branches,
and the branches' arrivals differ by more than the margin, so the tree's balance between the two
root gates, or chains kept within one branch, is the fix to look at next.

Timing after the tree
---------------------

With propagated clocks and placement parasitics, in the functional mode (``scan_en`` and
``test_mode`` held at 0), setup at SS is -196.5 ps and TNS -184.8 ns, against -141 ps with ideal
clocks after detailed placement. The worst path is the D3 loop from a slice's registered booking
into ``disp_ready_q``, launched at 538 ps and captured at 460 ps, so the tree costs the loop
78 ps of skew there. The main root gate's enable check fails by 49 ps from the flush copy's valid
bit on the free branch. With ``scan_en`` and ``test_mode`` free, as the flow times them, the
scan-enable paths into the register-port flip-flops (-384 ps) and into the root gate (-301 ps)
fail as well; sign-off holds both ports by case analysis in each mode.

Global route
------------

Global route reached no overflow after 15 of its 30 congestion iterations (63 overflowing edges
after 5, 10 after 10, 1 after 15), on M2 to M7 at a placement density of 0.68 with the 12,224
hold buffers:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - usage
     - 66.5%
     - 62.4%
     - 53.7%
     - 40.2%
     - 34.1%
     - 11.0%

After global route, with the flow's constraints (``scan_en`` and ``test_mode`` free) and
global-route parasitics::

    corner  setup wns    setup tns   hold wns     hold tns
    slow       -396.7    -512555.7      -59.3       -303.5
    fast         24.5          0.0      -73.6      -2315.8
    endpoints failing 7278 setup, 235 hold
    pins failing 113 slew, 0 capacitance

The functional mode was not timed on the global-route database. Hold fell by about 40 ps at both
corners between the tree and global route, more than the 20 ps margin allowed for.

Not reached: detailed routing (memory, as in cts-1), fill, GDS and the sign-off run.
