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
# one pin swap took the worst slack from -86.0 to -193.7 ps and one cloned
# gate from -149.1 to -207.6 ps, on nets whose global routes the repair
# updates in place, and the repair ended at -125.9 ps (close-5). neither
# move is used here.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 10 -max_iterations 300 -skip_pin_swap -skip_gate_cloning -verbose

# hold
set cells_before [llength [$block getInsts]]
repair_timing_helper -hold
puts "route_repair: [expr {[llength [$block getInsts]] - $cells_before}] hold buffers"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# threshold-voltage rounds
# last, since any repair_timing after them stopped with EST-0104
# (inconsistent parasitics state): the setup repair when they ran ahead of
# it, the hold repair when they ran between (close-3). the swaps keep every
# footprint, so no cell moves and the routes stand.
source $::env(ISQ_FLOW)/cts_vt.tcl
slvt_setup 27.0
slvt_rounds grt 4 global_routing

# the guides were written before this hook
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(ISQ_FLOW)/route_report.tcl
