# global route
# congestion does not stop the router, so that overflow and its places are
# reported. detailed routing then refuses to start.
# the worst tenth of the nets by slack are routed first, and the layer
# assignment weighs resistance. with the stock settings setup lost 134 ps
# between the tree stage and the start of the repair after global route,
# with these 15 ps (close-3 against close-4).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -critical_nets_percentage 10
export ENABLE_RESISTANCE_AWARE = 1

# the stock repair after global route is replaced by the hook below.
export SKIP_INCREMENTAL_REPAIR = 1

# hooks
export PRE_GLOBAL_ROUTE_TCL = $(ISQ_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(ISQ_FLOW)/route_repair.tcl
