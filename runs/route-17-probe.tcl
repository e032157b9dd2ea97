# timing probes of route-17: the worst path from each group of start
# registers on a placed database, and, with SLVT_ROUNDS set, every cell whose
# output has negative slack on the scaled estimate swapped to its SLVT twin
# (run vt-1). usage: ODB=... SDC=... [SLVT_ROUNDS=4 MARGIN=0] openroad -exit
# runs/route-17-probe.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# worst path from each group of start registers
foreach {label pattern} {
  a_view "u_book.u_dispatch.a_view*" b_view "u_book.u_dispatch.b_view*" cand "u_book.u_dispatch.cand*"
  left_copy "u_book.u_dispatch.left_copy*" replay "u_book.u_dispatch.replay*" rec_valid "u_book.u_dispatch.rec_valid*"
  group_pipe "u_book.g_slice*group_p*" last_hot "u_book.g_slice*last_hot*" last_prefix "u_book.g_slice*last_prefix*"
  upper "*g_rows*upper*" read_hot "*g_rows*read_hot*" near "*g_rows*near*" left_group "*g_left*u_left*"
  bypass "*g_bypass*" take "*g_take*"
} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    continue
  }
  set path [lindex [find_timing_paths -from $cells -path_delay max] 0]
  puts "from $label: [format %.1f [get_property $path slack]] to [get_full_name [get_property $path endpoint]]"
}

if {![info exists ::env(SLVT_ROUNDS)]} {
  exit
}

# every failing cell to SLVT, on the flow's scaled estimate
set_timing_derate -late -data -cell_delay [expr {1.05 * 1.10}]
set_timing_derate -late -data -net_delay [expr {1.05 * 1.10}]
report_worst_slack -max -digits 1
set db [ord::get_db]
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    incr cells
    incr slvt [string match *_SL [$master getName]]
  }
}
for {set round 1} {$round <= $::env(SLVT_ROUNDS)} {incr round} {
  set swapped 0
  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= $::env(MARGIN)} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isCore] || ![regexp {_ASAP7_75t_(R|L)$} $name] || [regexp {^(ICG|DHL|DLL|TIE)} $name]} {
      continue
    }
    set twin [$db findMaster [regsub {_(R|L)$} $name _SL]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
      incr slvt
    }
  }
  estimate_parasitics -placement
  puts [format "round %d: %d swapped, SLVT %.1f%% of %d cells" $round $swapped [expr {100.0 * $slvt / $cells}] $cells]
  report_worst_slack -max -digits 1
}
set_timing_derate -late -data -cell_delay 1.05
set_timing_derate -late -data -net_delay 1.05
report_worst_slack -max -digits 1
report_tns -digits 1
