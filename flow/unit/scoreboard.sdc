# Port delays stand for the rest of the block, estimated from the worst
# paths through these ports after global placement of the whole block
# (run rq-1).
create_clock -name clk -period 1111 [get_ports clk]

# registers of the booking band, the load completion inputs and the counter
set_input_delay 150 -clock clk [get_ports {now[*] book_valid[*] book_preg[*] book_spec[*] wait_valid[*] wait_preg[*]}]
set_input_delay 150 -clock clk [get_ports {hit_valid[*] hit_preg[*] fill_valid fill_preg[*]}]
set_input_delay 250 -clock clk [get_ports {rst}]
set_input_delay 300 -clock clk [get_ports {fill_stamp[*]}]

# booking stamps: the sum of the booked row and the latency
set_input_delay 800 -clock clk [get_ports {book_stamp[*]}]

# issue side on the south edge: the issue registers and the registered
# readiness events of the result-due pipelines
set_input_delay 300 -clock clk [get_ports {issued_set[*] issued_settle[*] issued_preg[*]}]
set_input_delay 300 -clock clk [get_ports {ready_valid[*] ready_preg[*]}]

# read ports: D0 registers for dispatch (bits 0 to 63), the replay lane
# words and the replay queue queries (bits 64 to 95)
set_input_delay 150 -clock clk [get_ports {read_preg[*]}]
for {set bit 64} {$bit < 96} {incr bit} {
  set_input_delay 350 -clock clk [get_ports "read_preg\[$bit\]"]
}
set_output_delay 400 -clock clk [get_ports {read_ready[*] read_waiting[*] read_spec[*] read_stamp[*]}]

# readiness to the D6 checks, which read it after the queue word
set_output_delay 700 -clock clk [get_ports {preg_ready[*]}]
set_output_delay 500 -clock clk [get_ports {pending_any}]
