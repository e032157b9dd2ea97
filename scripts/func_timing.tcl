# functional-mode timing of a flow database, on global route parasitics when
# the database has a global route and on placement estimates otherwise.
# run through the flow: make func-timing FUNC_ODB=... FUNC_OUT=...
# FUNC_SDC=constraints/isq_shift.sdc times the shift mode instead.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FUNC_ODB)
source $::env(LAYER_PARASITICS_FILE)

# clocks are propagated once the tree is built, and the port budgets then
# follow the tree's mean arrival
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $tree
read_sdc $::env(FUNC_SDC)
set mode [regsub {^isq_(.*)\.sdc$} [file tail $::env(FUNC_SDC)] {\1}]
if {$tree} {
  set_propagated_clock [all_clocks]
}

set parasitics placement
if {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
} else {
  set parasitics global_routing
}

set out $::env(FUNC_OUT)
file mkdir $out
set summary [open $out/summary.txt w]

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# slack by corner
puts $summary "$mode mode, $parasitics parasitics, [expr {$tree ? {propagated} : {ideal}}] clocks, [file tail $::env(FUNC_ODB)]"
puts $summary [format "%-6s %10s %12s %10s %12s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-6s %10s %12s %10s %12s" $corner \
    [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
    [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts $summary [format "endpoints failing %d setup, %d hold" \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

# failing setup endpoints by register family
# a family is the register's name without bit and array indices and without
# the synthesis suffix.
set families {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [string map {\\ ""} [get_full_name [$path_end pin]]]
  set family [regsub -all {\[[0-9]+\]} [regsub {\$_.*$|/[^/]*$} $pin ""] ""]
  set slack [$path_end slack]
  if {[dict exists $families $family]} {
    lassign [dict get $families $family] count worst
    dict set families $family [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set families $family [list 1 $slack]
  }
}
puts $summary "failing setup endpoints by family"
foreach entry [lsort -real -increasing -index 2 [lmap {key value} $families {list $key {*}$value}]] {
  lassign $entry family count worst
  puts $summary [format "  %7.1f ps %6d  %s" [ps $worst] $count $family]
}
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt
