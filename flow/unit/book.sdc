# both clock pins of the booking block carry the core clock
create_clock -name clk -period 1111 [get_ports {clk_main clk_free}]
