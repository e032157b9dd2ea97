# repair on global route parasitics
# the routed wires move slew, setup and hold against the tree stage's
# placement estimate (cts-6 lost 280 ps there), so the design is repaired
# again on the global route, as the stock incremental repair would, in three
# steps with the moved cells legalized and their nets routed after each.
# the stock step stays skipped, since it runs setup and hold in one call
# without the threshold-voltage rounds.
set block [ord::get_db_block]
estimate_parasitics -global_routing

# slew and capacitance
set cells_before [llength [$block getInsts]]
repair_design -verbose
puts "route_repair: [expr {[llength [$block getInsts]] - $cells_before}] cells from repair_design"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

# setup
# repair_timing runs straight after a fresh estimate, as in the stock flow.
# with the threshold-voltage rounds ahead of it, it stopped at once with
# EST-0104 (inconsistent parasitics state, close-3), so the rounds follow
# it here, inside an incremental global route.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 10 -max_iterations 300 -verbose
global_route -start_incremental
source $::env(ISQ_FLOW)/cts_vt.tcl
slvt_setup 27.0
if {[catch {slvt_rounds grt 4 global_routing} message]} {
  puts "route_repair: threshold-voltage rounds stopped: $message"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

# hold
set cells_before [llength [$block getInsts]]
repair_timing_helper -hold
puts "route_repair: [expr {[llength [$block getInsts]] - $cells_before}] hold buffers"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# the guides were written before this hook
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(ISQ_FLOW)/route_report.tcl
