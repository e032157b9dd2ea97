# detailed route
# each antenna repair round reruns the router, so antennas are left to the
# sign-off's check. the router runs its passes until no violation is left,
# up to the stock limit of 64.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(ISQ_FLOW)/droute_drc.tcl
export PRE_DETAIL_ROUTE_TCL = $(ISQ_FLOW)/droute_gcells.tcl
