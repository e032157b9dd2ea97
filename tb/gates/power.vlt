`verilator_config

// activity dump
// only the netlist and its cells are traced. Tracing the testbench's forked
// register writes beside the full netlist stops this version of the
// simulator (5.046) with an internal error in V3Localize.
tracing_off -scope "*"
tracing_on -scope "isq_tb.dut.u_netlist*"
tracing_off -file "*/fakeregfile_64x64.sv"
