include = ["signoff/isq.limits.toml", "signoff/isq.bumps.toml"]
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

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n", "jtag_trst_n"]
reason = "reset inputs are asserted asynchronously and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.port_req_q", "u_cfg.ack_level_q"]
reason = "register-port handshake: the request level crosses from cfg_clk into clk and the acknowledge level back"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_req", "u_mbist.start_ack", "u_mbist.mbist_done", "u_mbist.hold"]
reason = "MBIST start handshake from jtag_tck into clk, its acknowledge, the done level and the drain hold back into the TAP and register-port domains"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.port_write_q", "u_cfg.port_addr_q", "u_cfg.port_wdata_q"]
reason = "address, write flag and write data are held stable while the request is open and are taken in clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.read_data_q"]
reason = "read data are held stable from before the acknowledge rises until the request falls, and are taken in cfg_clk after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_fail_map"]
reason = "the fail map is held once MBIST is done and is taken in jtag_tck after the synchronized done level"
