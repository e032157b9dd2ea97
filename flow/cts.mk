# tree
# CTS_ARGS replaces the stock arguments, so clustering and clock net repair
# are named again. the builder balances the gated and free-running branches
# itself, with delay buffers above the lighter one.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L

# hooks
# the stock repair after the tree would time the ports against the ideal
# clock. the repair hook reads the constraints again once the tree is built,
# so that the port budgets follow the mean arrival, and repairs hold alone.
export PRE_CTS_TCL = $(ISQ_FLOW)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ISQ_FLOW)/cts_repair.tcl
export ISQ_SDC_FILE = $(SDC_FILE)

# hold
# a margin of 10 took 2,555 buffers and left six endpoints 7.8 ps short at FF
# after global route (cts-1). 20 took 12,224 buffers, 9,757 of them driving scan
# inputs, and still could not reach the margin everywhere (cts-2), so the
# margin stays at 10 and the last misses are left to a repair after routing.
export HOLD_SLACK_MARGIN = 10
