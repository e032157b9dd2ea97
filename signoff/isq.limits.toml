# Cataract-ISQ block limits, from the block implementation specification
kind = "block"
kit = "asap7"

# the specification estimates about 50,000 cells. trial synthesis with
# NUM_PREGS at 96, the lowest allowed, gave about 150,000 logic cells, most
# of them state and the gates that hold it, so that is the planned size.
# this ceiling is twice it, since synthesis settings alone move the count by
# half
cells = 300000

[limits]
# 3% per rail at 1.25 times the peak workload's power; static drop is linear
# in current, so the same bar at the workload's own power is 3% / 1.25
ir_drop_pct = 2.4

[routing]
# signals on M1 to M7, grid on M8 and M9
top_layer = "M7"
top_supply_layer = "M9"

# core clock: functional and memory BIST at 900 MHz, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# register port at 200 MHz, asynchronous to the core clock
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# test access port at 50 MHz
[[timing.clock]]
name = "jtag_tck"
modes = ["func", "shift", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

# dispatch, north edge; the ready returns within the same 445 ps outside budget
[[timing.port]]
name = "disp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# issue to both slices, south edge
[[timing.port]]
name = "issue_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.500]

# load completion and flush, west edge
[[timing.port]]
name = "lsu_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "rob_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]

# register port and test access, west edge, 40% of their own periods
[[timing.port]]
name = "cfg_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "jtag_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*", "test_*"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan shift: every other port at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# outside driver and load of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# dispatch to issue for a ready operation without contention
[[goal]]
figure = "bench_dispatch_to_issue_cycles"
max = 7

# peak workload: four operations offered every cycle
[[goal]]
figure = "bench_dispatch_per_100_cycles"
min = 400

# each of the eight SRAMs counts at 2.0 mW or more in the power behind IR
[[goal]]
figure = "macro_power_mw"
min = 16.0

# outline fixed at RTL freeze: 1.2:1 at 50% starting utilization gave a die
# of 236.184 x 197.479 um
[[goal]]
figure = "die_area_um2"
min = 46600
max = 46650

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.19
max = 1.21
