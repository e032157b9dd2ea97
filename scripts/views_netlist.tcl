read_db $::env(VIEWS_ODB)

# physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
puts "views: [llength $physical] physical-only masters"

write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_PHYSICAL)
write_verilog -remove_cells [lsort $physical] $::env(VIEWS_NETLIST)
