# global route
# congestion does not stop the router, so that overflow and its places are
# reported. detailed routing then refuses to start.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# setup is not repaired on this netlist. hold is repaired in the hook below.
export SKIP_INCREMENTAL_REPAIR = 1

# hooks
export POST_GLOBAL_ROUTE_TCL = $(ISQ_FLOW)/route_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(ISQ_FLOW)/route_drc.tcl
