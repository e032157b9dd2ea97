# applies the ECO's threshold-voltage swaps (flow/eco.tcl) to the routed
# database and writes the finish stage's input. nothing else is read or
# changed: the twins have the same outline and pins, so the wiring stays.
set db [ord::get_db]
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set swaps [open $::env(RESULTS_DIR)/5_eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  lassign [split [string trim $line] " "] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: no instance $name or master $master_name in the routed database"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "eco_apply: $count cells swapped"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
