`timescale 1ns / 1ps

module isq_reset_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real CFG_PERIOD = 5.0;
  localparam real TCK_PERIOD = 20.0;

  // two jtag_tck periods, since the TAP is reset only at rising edges of jtag_tck
  localparam integer HOLD_CYCLES = 40;
  localparam integer CHECK_CYCLES = 72;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg jtag_tck = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg jtag_trst_n = 1'b0;

  wire disp_ready;
  wire [5:0] issue_valid;
  wire [383:0] issue_uop;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire jtag_tdo;
  wire [7:0] scan_out;

  // clocks
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  // every other input idle, the TAP held in Test-Logic-Reset
  isq dut (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(1'b0),
    .disp_lane_valid(4'b0),
    .disp_uop(256'b0),
    .disp_ready(disp_ready),
    .issue_valid(issue_valid),
    .issue_uop(issue_uop),
    .lsu_done_valid(2'b0),
    .lsu_done_miss(2'b0),
    .lsu_done_discard(2'b0),
    .lsu_done_preg(16'b0),
    .lsu_fill_valid(1'b0),
    .lsu_fill_discard(1'b0),
    .lsu_fill_preg(8'b0),
    .lsu_fill_delay(6'b0),
    .rob_flush_valid(1'b0),
    .rob_flush_tag(9'b0),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(4'b0),
    .cfg_wdata(32'b0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  // control outputs, every output but the data buses
  wire [8:0] control = {disp_ready, issue_valid, cfg_ack, jtag_tdo};

  integer cycle;
  integer bad_cycles = 0;
  integer first_bad = -1;
  reg [8:0] unknown_seen = 9'b0;
  integer uop_unknown_cycles = 0;
  integer rdata_unknown_cycles = 0;

  function [8:0] unknown_bits(input [8:0] value);
    integer i;
    for (i = 0; i < 9; i = i + 1)
      unknown_bits[i] = (value[i] !== 1'b0) && (value[i] !== 1'b1);
  endfunction

  task report_name(input integer bit_index);
    case (bit_index)
      8: $write(" disp_ready");
      1: $write(" cfg_ack");
      0: $write(" jtag_tdo");
      default: $write(" issue_valid[%0d]", bit_index - 2);
    endcase
  endtask

  integer i;
  initial begin
    // release
    repeat (HOLD_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    $display("reset: released at %0.3f ns after %0d clk cycles", $realtime, HOLD_CYCLES);

    // sample on the falling edge of clk
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if (^issue_uop === 1'bx)
        uop_unknown_cycles = uop_unknown_cycles + 1;
      if (^cfg_rdata === 1'bx)
        rdata_unknown_cycles = rdata_unknown_cycles + 1;
      if (unknown_bits(control) != 0) begin
        bad_cycles = bad_cycles + 1;
        unknown_seen = unknown_seen | unknown_bits(control);
        if (first_bad < 0)
          first_bad = cycle;
      end
    end

    // summary
    $display("reset: control outputs disp_ready, issue_valid[5:0], cfg_ack, jtag_tdo checked in %0d clk cycles after release",
      CHECK_CYCLES);
    $display("reset: final values disp_ready %b issue_valid %b cfg_ack %b jtag_tdo %b",
      disp_ready, issue_valid, cfg_ack, jtag_tdo);
    $display("reset: data outputs with an unknown bit in %0d cycles (issue_uop) and %0d cycles (cfg_rdata), not checked",
      uop_unknown_cycles, rdata_unknown_cycles);
    if (bad_cycles == 0) begin
      $display("reset: PASS");
    end else begin
      $write("reset: FAIL unknown control output in %0d of %0d cycles from cycle %0d:", bad_cycles, CHECK_CYCLES,
        first_bad);
      for (i = 8; i >= 0; i = i - 1)
        if (unknown_seen[i])
          report_name(i);
      $write("\n");
    end
    $finish;
  end

endmodule
