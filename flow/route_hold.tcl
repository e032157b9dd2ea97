# hold on global route parasitics
# the routed wires moved hold by up to 40 ps against the placement estimate
# of the tree stage (cts-2), and the stock repair after global route is
# skipped because it would also repair setup. hold alone is repaired here,
# then the moved cells are legalized and their nets routed again.
estimate_parasitics -global_routing
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
repair_timing_helper -hold
puts "route_hold: [expr {[llength [$block getInsts]] - $cells_before}] hold buffers"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
check_placement -verbose
estimate_parasitics -global_routing

# the guides were written before this hook
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(ISQ_FLOW)/route_report.tcl
