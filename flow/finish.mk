# the queue macros have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# hooks
export POST_FINAL_REPORT_TCL = $(ISQ_FLOW)/finish_report.tcl

# the sign-off's IR check feeds the grid at the bumps, while the flow's own
# analysis would feed every M9 strap, so the flow's is skipped
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
