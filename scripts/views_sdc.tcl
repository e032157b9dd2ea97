read_db $::env(VIEWS_ODB)

# every corner, so that the reference pins that at_mean_arrival picks suit
# all three
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

set ::clock_tree_built 1
source constraints/isq_$::env(VIEWS_MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
