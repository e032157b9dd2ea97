# the queue macros have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# hooks
export POST_FINAL_REPORT_TCL = $(ISQ_FLOW)/finish_report.tcl
