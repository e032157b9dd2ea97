# global route
# congestion does not stop the router, so that overflow and its places are
# reported. detailed routing then refuses to start.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# the stock repair after global route is replaced by the hook below.
export SKIP_INCREMENTAL_REPAIR = 1

# hooks
export PRE_GLOBAL_ROUTE_TCL = $(ISQ_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(ISQ_FLOW)/route_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(ISQ_FLOW)/route_drc.tcl

# detailed route
# each antenna repair round reruns the router, so antennas are left to the
# sign-off's check. the router runs its passes until no violation is left,
# the stock limit of 64.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
