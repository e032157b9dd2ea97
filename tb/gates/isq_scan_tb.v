`timescale 1ns / 1ps

module isq_scan_tb;

  localparam real SHIFT_PERIOD = 10.0;

  reg clk = 1'b0;
  reg [7:0] scan_in = 8'b0;
  integer cycles;
  integer random_cycles;
  integer seed = 1;
  integer stream;
  integer i;

  wire disp_ready;
  wire [5:0] issue_valid;
  wire [383:0] issue_uop;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire jtag_tdo;
  wire [7:0] scan_out;

  // clk and cfg_clk share one waveform, so the lockup latch adds no cycle
  always #(SHIFT_PERIOD / 2) clk = ~clk;

  isq dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .cfg_clk(clk),
    .cfg_rst_n(1'b1),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(4'b0),
    .cfg_wdata(32'b0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .jtag_tck(1'b0),
    .jtag_trst_n(1'b1),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a burst of random bits, then zeros that keep the logic behind the chains quiet
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2000;
    if (!$value$plusargs("random=%d", random_cycles))
      random_cycles = 100;
    stream = $fopen("scan_stream.txt", "w");
    for (i = 0; i < cycles; i = i + 1) begin
      scan_in = i < random_cycles ? $random(seed) : 8'b0;
      @(negedge clk);
      $fwrite(stream, "%b %b\n", scan_in, scan_out);
    end
    $fclose(stream);
    $display("scan: %0d shift cycles at %0.1f ns", cycles, SHIFT_PERIOD);
    $finish;
  end

endmodule
