# Port delays stand for the rest of the block, estimated from the worst
# paths through these ports after global placement of the whole block
# (run rq-1).
create_clock -name clk -period 1111 [get_ports clk]

# flush copy, latencies and reset
set_input_delay 100 -clock clk [get_ports {flush_valid flush_tag[*] lat_alu[*] lat_alt[*]}]
set_input_delay 250 -clock clk [get_ports {rst}]

# d6: the queue word, and the check after it
set_input_delay 350 -clock clk [get_ports {d6_class[*] d6_dst_valid d6_dst[*] d6_rob[*]}]
set_input_delay 650 -clock clk [get_ports {d6_pass}]

# readiness events cross to the scoreboard in the north band, where the
# decode and the update order take about 600 ps with the wire
set_output_delay 600 -clock clk [get_ports {rdy_set_valid rdy_set_preg[*] issued_set}]
set_output_delay 500 -clock clk [get_ports {active}]
