# timing ECO on the routed database
# setup and hold are repaired on extracted parasitics, only the nets whose
# pins were added, resized or moved lose their wires, and the router runs
# again on those. the result is the finish stage's input, 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_eco.rpt
file delete $report

proc eco_line {file line} {
  set channel [open $file a]
  puts $channel $line
  close $channel
  puts $line
}

proc eco_slack {file stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    eco_line $file [format "%-7s %-5s setup %8.1f %12.1f hold %8.1f %10.1f" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  eco_line $file [format "%-7s endpoints failing %d setup, %d hold, %d slew pins" $stage \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count]]
}

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# extracted slack before
# the global route's estimate goes in first, so that the repair re-estimates
# the nets that it changes from their routes, and the extracted parasitics
# then replace it on every net.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ISQ_FLOW)/route_layers.tcl
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
eco_extract 5_eco_before
eco_slack $report before

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
# buffers are kept, since a removed buffer leaves a net whose old wires
# would have to be found from its neighbours. pin swaps and cloned gates
# are left out as after global route.
repair_design
repair_timing -setup -repair_tns 100 -max_iterations $::env(ECO_SETUP_MOVES) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -skip_buffer_removal -verbose
detailed_placement

# nets to route again
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]
      && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_line $report "eco: $changed cells added, resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental

# detailed route of the changed nets
# the stock stage's router arguments
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# extracted slack after
eco_extract 5_eco_after
eco_slack $report after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
