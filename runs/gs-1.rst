gs-1: gate-level simulation of the synthesized netlist
======================================================

``signoff run signoff/isq.toml --only gatesim`` ran on the synthesized netlist of place-9 (RTL of
commit eb47571) before any final netlist existed, so the final half of the check failed for the
missing database. Every bench run failed on the synthesized netlist, from each of the three
random starts and from all ones, in 16 minutes::

    FAIL  gatesim      0 of 12 items passed, 966 s
        fail synth/test=latency: fails from seed1, seed2, seed3, ones: BENCH FAIL disp_ready
        stayed low for 100 cycles

A copy of the bench that printed a few netlist registers each cycle found the cause. The core
reset ended at 11 ns, while the first ``jtag_tck`` edge came at 14 ns. Until that edge the TAP's
memory-test request kept its power-up value of one, which its synchronous reset had not yet
cleared. The core's start synchronizer passed it on, the memory test began at 15 ns, and its hold
kept ``disp_ready`` low for good::

    11000 trst=0 tck=0 rdy=0 mbhold=0 rstcore=0 jrst=1 sreq=1 ss1=0 ssq=0 pend=0
    13000 trst=0 tck=0 rdy=1 mbhold=0 rstcore=0 jrst=1 sreq=1 ss1=1 ssq=1 pend=0
    14000 trst=0 tck=1 rdy=1 mbhold=0 rstcore=0 jrst=1 sreq=0 ss1=1 ssq=1 pend=1
    15000 trst=0 tck=1 rdy=1 mbhold=1 rstcore=0 jrst=1 sreq=0 ss1=0 ssq=1 pend=0

The RTL bench starts every register at zero and cannot show this. On silicon the same happens
whenever ``jtag_tck`` or ``cfg_clk`` is stopped while the core leaves reset, so the register
port's request, which crosses the same way, was fixed with it (85c5d50, finding G1 of the review
table). Both requests now clear asynchronously from their domain's reset synchronizer. The bench
passes on the RTL unchanged. The check has not yet been run again on a netlist with the fix.

gs-2 and gs-3: the check again on the synthesized netlist of 8c76c4e
--------------------------------------------------------------------

On the netlist of 8c76c4e (place-10's synthesis, with the fix) the runs from the first two random
starts passed, and those from the third start and from all ones failed at time zero on the SRAM
model's own check (gs-2)::

    %Error: fakeregfile_64x64.sv:37: Assertion failed in ...u_issue.g_pipe[0].u_queue.u_sram.u_macro:
    fakeregfile_64x64: read and write of row 23 in one cycle

The simulator saw a read-clock edge at time zero while the enables and addresses still held their
power-up values. That is not a clock edge of the design, so the model's collision check now skips
time zero. With that, every run passed on the synthesized netlist from all four starts (gs-3)::

    ERROR gatesim      11 of 12 items passed, 1143 s
        error final/build: files.odb: there is no file build/flow/results/asap7/isq/base/6_final.odb

The final netlist does not exist yet, so the check as a whole still fails.
