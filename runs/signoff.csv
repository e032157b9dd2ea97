name,figure,value
isq,bench_dispatch_per_100_cycles,340
isq,bench_dispatch_to_issue_cycles,7
isq,bench_idle_end_ns,3038
isq,bench_idle_start_ns,816
isq,bench_peak_end_ns,3127
isq,bench_peak_start_ns,350
isq,cell_area_um2,23835.3
isq,core_area_um2,44805.4
isq,die_area_um2,46641.4
isq,die_aspect,1.196
isq,excepted_endpoints,384
isq,exceptions,12
isq,hold_slack_ns,-0.002402
isq,max_delays_ns,11.111
isq,period_ns,1.111
isq,power_mw,98.7971
isq,setup_slack_ns,-0.11909
isq,synth_cells,166940
isq,timed_endpoints,107326
isq,wire_length_um,1.60777e+06
