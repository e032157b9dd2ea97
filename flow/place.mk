# the placer spreads cells to this density over the 50% core. at 0.60 the
# booking loop's nets crossed the spread calendars through up to ten repair
# buffers; 0.68 took 64 ps off the worst path after detailed placement
# (place-7 against place-8), and 0.76 another 34 ps and 19 ns of TNS
# (place-15).
export PLACE_DENSITY = 0.76
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# hooks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ISQ_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(ISQ_FLOW)/connect_supplies.tcl
export POST_RESIZE_TCL = $(ISQ_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(ISQ_FLOW)/place_report.tcl

# the stock metrics take ten minutes a stage at this size, and the project
# writes its own timing reports after detailed placement.
export SKIP_REPORT_METRICS = 1
