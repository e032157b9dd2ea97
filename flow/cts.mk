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
# global route took up to 20 ps off the fast corner's hold (cts-1: +12.5 ps
# at SS and -7.8 ps at FF after global route with a margin of 10)
export HOLD_SLACK_MARGIN = 20
