include = "signoff/isq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/isq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/isq/base/6_final.odb"
gds = "build/flow/results/asap7/isq/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/isq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isq_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/isq_mbist.sdc"]

[power]
workload = "test=peak_workload"

# scan is stitched into the placed database
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis; the RTL holds the scan ports with scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_cfg"]
reason = "lockup latch between the clk and cfg_clk flip-flops of the last scan chain"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[31]", "cfg_rdata[30]", "cfg_rdata[29]", "cfg_rdata[28]", "cfg_rdata[27]", "cfg_rdata[26]", "cfg_rdata[25]", "cfg_rdata[24]", "cfg_rdata[23]", "cfg_rdata[22]", "cfg_rdata[21]", "cfg_rdata[20]", "cfg_rdata[19]", "cfg_rdata[18]", "cfg_rdata[17]"]
reason = "reserved register bits read as zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[31]", "cfg_wdata[30]", "cfg_wdata[29]", "cfg_wdata[28]", "cfg_wdata[27]", "cfg_wdata[26]", "cfg_wdata[25]", "cfg_wdata[24]", "cfg_wdata[23]", "cfg_wdata[22]", "cfg_wdata[21]", "cfg_wdata[20]", "cfg_wdata[19]", "cfg_wdata[18]", "cfg_wdata[17]", "cfg_wdata[16]"]
reason = "reserved register bits are ignored on writes"
