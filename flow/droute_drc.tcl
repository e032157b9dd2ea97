# router markers by rule and layer
set markers {}
set total 0
set type ""
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {violation type: (.*)$} $line -> type]} {
    set type [string trim $type]
  } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
    dict incr markers [list $type $layer]
    incr total
  }
}
close $channel

set summary [open $::env(REPORTS_DIR)/5_route_drc_summary.rpt w]
foreach channel [list stdout $summary] {
  puts $channel "router markers $total"
  foreach entry [lsort -integer -decreasing -index 1 [lmap {key count} $markers {list $key $count}]] {
    lassign $entry key count
    puts $channel [format "  %-30s %-4s %6d" {*}$key $count]
  }
}
close $summary
