# Port delays stand for the rest of the block. They are estimates taken
# from the worst paths through these ports after global placement of the
# whole block (run rq-1), so a path that ends at a port or starts at one
# reads as the block would time it, without the wire inside the unit.
create_clock -name clk -period 1111 [get_ports clk]

# flush copy, cycle counter, reset, memory test and d6 registers
set_input_delay 100 -clock clk [get_ports {flush_valid flush_tag[*] d6_spec bist_*}]
set_input_delay 150 -clock clk [get_ports {now[*]}]
set_input_delay 250 -clock clk [get_ports {rst}]

# d6 check, after the word of the execution queue
set_input_delay 350 -clock clk [get_ports {d6_fail_uop[*]}]
set_input_delay 650 -clock clk [get_ports {d6_fail d6_fail_src2}]

# dispatch-to-replay request, registers in the booking band
set_input_delay 200 -clock clk [get_ports {dr_valid dr_uop[*] dr_wait_src2}]

# broadcasts: the register and the speculative flag come from the booking
# records, the stamp from the sum of the booked row and the latency
set_input_delay 250 -clock clk [get_ports {bc_valid[*] bc_preg[*] bc_spec[*]}]
set_input_delay 800 -clock clk [get_ports {bc_stamp[*]}]

# answers of the scoreboard query and of the booking side, each after a
# scoreboard read of a register that this queue sends out
set_input_delay 900 -clock clk [get_ports {sbq_waiting sbq_ready sbq_spec sbq_stamp[*]}]
set_input_delay 800 -clock clk [get_ports {rp_booked rp_rewait}]
set_output_delay 650 -clock clk [get_ports {sbq_preg[*]}]
set_output_delay 800 -clock clk [get_ports {rp_valid rp_uop[*] rp_wait_src2 rp_stamp[*] rp_passed rp_spec rp_urgent}]

# to the booking side and the clock gate
set_output_delay 600 -clock clk [get_ports {dr_taken}]
set_output_delay 500 -clock clk [get_ports {rq_used[*] active}]
set_output_delay 300 -clock clk [get_ports {bist_fail}]
