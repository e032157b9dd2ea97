# Port delays stand for the rest of the block, estimated from the worst
# paths through these ports after global placement of the whole block
# (run rq-1).
create_clock -name clk -period 1111 [get_ports {clk_main clk_free}]

# counter, row copy, flush copy, register port and replay queue registers
set_input_delay 150 -clock clk [get_ports {now[*] origin[*] upper[*] flush_valid flush_tag[*] lat_*}]
set_input_delay 150 -clock clk [get_ports {slice_enable[*] hold rq_used[*] spec_held[*]}]
set_input_delay 250 -clock clk [get_ports {rst}]

# dispatch port on the north edge: 445 ps outside the block
set_input_delay 500 -clock clk [get_ports {disp_valid disp_lane_valid[*] disp_uop[*]}]
set_output_delay 500 -clock clk [get_ports {disp_ready_q}]

# scoreboard reads of D1 and of the replay lane
set_output_delay 800 -clock clk [get_ports {source_preg[*] other_preg[*]}]
set_input_delay 650 -clock clk [get_ports {source_ready[*] source_waiting[*] source_spec[*] source_stamp[*]}]
set_input_delay 750 -clock clk [get_ports {other_ready[*] other_waiting[*] other_spec[*] other_stamp[*]}]

# replay queues in the south band
set_input_delay 250 -clock clk [get_ports {rp_valid[*] rp_uop[*] rp_wait_src2[*] rp_stamp[*] rp_passed[*]}]
set_input_delay 250 -clock clk [get_ports {rp_spec[*] rp_urgent[*] dr_taken[*]}]
set_output_delay 300 -clock clk [get_ports {rp_booked[*] rp_rewait[*]}]
set_output_delay 500 -clock clk [get_ports {dr_valid[*] dr_uop[*] dr_wait_src2[*] dr_spec[*]}]

# calendars: the bookings come at the end of the D3 loop, the rows and the
# bypass from its registers, and the lanes must reach the search early
set_input_delay 950 -clock clk [get_ports {lane_booked[*]}]
set_input_delay 400 -clock clk [get_ports {lane_row[*]}]
set_input_delay 250 -clock clk [get_ports {bypass_mask[*] book_valid[*]}]
set_output_delay 600 -clock clk [get_ports {lane_valid[*] lane_pipe[*] lane_reads[*] lane_spec[*] lane_dest[*]}]
set_output_delay 600 -clock clk [get_ports {lane_lat[*] lane_rob[*] lane_mask[*]}]

# booked words to the queues, records to the scoreboard and the clock gate
set_output_delay 500 -clock clk [get_ports {book_uop[*] book_spec[*] stamp_valid[*] stamp_preg[*] stamp_spec[*]}]
set_output_delay 500 -clock clk [get_ports {replay_wait_valid[*] replay_wait_preg[*] d0_valid active}]
set_output_delay 300 -clock clk [get_ports {stamp_value[*]}]
