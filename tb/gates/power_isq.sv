`timescale 1ns / 1ps

module isq
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic disp_valid,
  input  logic [LANES-1:0] disp_lane_valid,
  input  logic [LANES*UOP_W-1:0] disp_uop,
  output logic disp_ready,
  output logic [PIPES-1:0] issue_valid,
  output logic [PIPES*UOP_W-1:0] issue_uop,
  input  logic [1:0] lsu_done_valid,
  input  logic [1:0] lsu_done_miss,
  input  logic [1:0] lsu_done_discard,
  input  logic [2*PREG_W-1:0] lsu_done_preg,
  input  logic lsu_fill_valid,
  input  logic lsu_fill_discard,
  input  logic [PREG_W-1:0] lsu_fill_preg,
  input  logic [5:0] lsu_fill_delay,
  input  logic rob_flush_valid,
  input  logic [ROB_W-1:0] rob_flush_tag,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [3:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic jtag_tck,
  input  logic jtag_trst_n,
  input  logic jtag_tms,
  input  logic jtag_tdi,
  output logic jtag_tdo,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic gates_open = 1'b0;

  isq_netlist u_netlist (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_lane_valid(disp_lane_valid),
    .disp_uop(disp_uop),
    .disp_ready(disp_ready),
    .issue_valid(issue_valid),
    .issue_uop(issue_uop),
    .lsu_done_valid(lsu_done_valid),
    .lsu_done_miss(lsu_done_miss),
    .lsu_done_discard(lsu_done_discard),
    .lsu_done_preg(lsu_done_preg),
    .lsu_fill_valid(lsu_fill_valid),
    .lsu_fill_discard(lsu_fill_discard),
    .lsu_fill_preg(lsu_fill_preg),
    .lsu_fill_delay(lsu_fill_delay),
    .rob_flush_valid(rob_flush_valid),
    .rob_flush_tag(rob_flush_tag),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .test_mode(test_mode | gates_open),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // activity window
  // the simulation ends with the window, because Verilator ignores $dumpoff
  // and its SAIF output always counts from time 0.
  // +gates_open holds test_mode high through the window, which forces both
  // root clock gates open.
  initial begin
    string dump_file;
    real start_ns;
    real end_ns;
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns))
        $fatal(1, "power window: +dump_file needs +dump_start_ns and +dump_end_ns");
      #(start_ns);
      gates_open = $test$plusargs("gates_open");
      $dumpfile(dump_file);
      $dumpvars(1, u_netlist);
      #(end_ns - start_ns);
      $display("power window: %0.3f ns to %0.3f ns in %s", start_ns, end_ns, dump_file);
      $finish;
    end
  end

endmodule
