source /opt/signoff/sdc.tcl

# mode settings
# the mode files set these before sourcing this file. left unset, the flow
# closes the functional periods with test_mode and scan_en free, so that
# shift paths get hold repair too.
foreach {name value} {clk_period 1111 cfg_period 5000 dispatch_delay 445 issue_delay 500 completion_delay 555} {
  if {![info exists $name]} {
    set $name $value
  }
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set tck_period 20000
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
if {[info exists test_mode_value]} {
  # test_mode and scan_en are static within a mode
  set_case_analysis $test_mode_value [get_ports test_mode]
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# dispatch, north edge
set core_arrival [at_mean_arrival clk]
set dispatch_in [get_ports {disp_valid disp_lane_valid[*] disp_uop[*]}]
set_input_delay {*}$core_arrival -max $dispatch_delay $dispatch_in
set_input_delay {*}$core_arrival -min 0 $dispatch_in
set_output_delay {*}$core_arrival -max $dispatch_delay [get_ports disp_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports disp_ready]

# issue, south edge
set_output_delay {*}$core_arrival -max $issue_delay [get_ports {issue_valid[*] issue_uop[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {issue_valid[*] issue_uop[*]}]

# load completion and flush, west edge
set completion_in [get_ports {lsu_* rob_*}]
set_input_delay {*}$core_arrival -max $completion_delay $completion_in
set_input_delay {*}$core_arrival -min 0 $completion_in

# scan and test, west edge
set test_in [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_arrival -max [expr {0.4 * $clk_period}] $test_in
set_input_delay {*}$core_arrival -min 0 $test_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max [expr {0.4 * $clk_period}] $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out

# register port, west edge
set cfg_arrival [at_mean_arrival cfg_clk]
set cfg_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_arrival -max [expr {0.4 * $cfg_period}] $cfg_in
set_input_delay {*}$cfg_arrival -min 0 $cfg_in
set_output_delay {*}$cfg_arrival -max [expr {0.4 * $cfg_period}] $cfg_out
set_output_delay {*}$cfg_arrival -min 0 $cfg_out

# the cfg_clk flip-flops close scan chain 7, so its output is timed
# against cfg_clk.
set_output_delay {*}$cfg_arrival -max [expr {0.4 * $cfg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[7]}]

# test access port, west edge
set tck_arrival [at_mean_arrival jtag_tck]
set tap_in [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_arrival -max [expr {0.4 * $tck_period}] $tap_in
set_input_delay {*}$tck_arrival -min 0 $tap_in
set_output_delay {*}$tck_arrival -max [expr {0.4 * $tck_period}] [get_ports jtag_tdo]
set_output_delay {*}$tck_arrival -min 0 [get_ports jtag_tdo]

# resets
# each reset is asserted asynchronously and released through its own
# synchronizer. its paths are bounded to one core cycle and not timed for hold.
set resets [get_ports {rst_n cfg_rst_n jtag_trst_n}]
set_max_delay $clk_period -from $resets -ignore_clock_latency
set_false_path -hold -from $resets

# register port crossings
# cfg_req and cfg_ack cross through two-flop synchronizers, and the captured
# address, write data and read data are held while the handshake is open.
# each path is bounded to one core cycle and not timed for hold.
set_max_delay $clk_period -from [get_clocks cfg_clk] -to [get_clocks clk] -ignore_clock_latency
set_max_delay $clk_period -from [get_clocks clk] -to [get_clocks cfg_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# memory test crossings
# the MBIST start and its acknowledge cross through two-flop synchronizers.
# busy, done and the fail map cross as one copy held in clk under a toggle
# request, and the request and its acknowledge pass two-flop synchronizers.
# the TAP takes the copy at least two tck cycles after the request leaves its
# flip-flop, which leaves about 39 ns beyond the bound of one core cycle, and
# the copy is reloaded only two clk cycles after the take, far more than the
# skew of the two clock trees, so it needs no hold check.
set_max_delay $clk_period -from [get_clocks jtag_tck] -to [get_clocks clk] -ignore_clock_latency
set_max_delay $clk_period -from [get_clocks clk] -to [get_clocks jtag_tck] -ignore_clock_latency
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]

# clock gate enables
# the gating enable has a budget of its own, so its paths are reported apart.
group_path -name gate_enable -to [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ ICG*}] -filter {name == ENA}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the queue macros have a typical Liberty view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
