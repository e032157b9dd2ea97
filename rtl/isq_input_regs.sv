module isq_input_regs
  import isq_pkg::*;
#(
  parameter int FLUSH_COPIES = 1
) (
  input  logic clk,
  input  logic rst,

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

  output logic [1:0] lsu_done_valid_q,
  output logic [1:0] lsu_done_miss_q,
  output logic [1:0] lsu_done_discard_q,
  output logic [1:0][PREG_W-1:0] lsu_done_preg_q,
  output logic lsu_fill_valid_q,
  output logic lsu_fill_discard_q,
  output logic [PREG_W-1:0] lsu_fill_preg_q,
  output logic [5:0] lsu_fill_delay_q,
  output logic [FLUSH_COPIES-1:0] flush_valid,
  output logic [FLUSH_COPIES-1:0][ROB_W-1:0] flush_tag,
  output logic input_active
);

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      lsu_done_valid_q <= '0;
      lsu_fill_valid_q <= 1'b0;
    end else begin
      lsu_done_valid_q <= lsu_done_valid;
      lsu_fill_valid_q <= lsu_fill_valid;
    end
  end

  // payload, read only with its valid bit. It loads only with its valid bit
  // too, so that the data on the ports between notices does not reach the
  // scoreboard decoders and the broadcast compares on the free clock, and it
  // is cleared by the reset so that the idle block holds no unknown value.
  always_ff @(posedge clk) begin
    if (rst) begin
      lsu_done_miss_q <= '0;
      lsu_done_discard_q <= '0;
      lsu_done_preg_q <= '0;
      lsu_fill_discard_q <= 1'b0;
      lsu_fill_preg_q <= '0;
      lsu_fill_delay_q <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (lsu_done_valid[k]) begin
          lsu_done_miss_q[k] <= lsu_done_miss[k];
          lsu_done_discard_q[k] <= lsu_done_discard[k];
          lsu_done_preg_q[k] <= lsu_done_preg[k*PREG_W +: PREG_W];
        end
      end
      if (lsu_fill_valid) begin
        lsu_fill_discard_q <= lsu_fill_discard;
        lsu_fill_preg_q <= lsu_fill_preg;
        lsu_fill_delay_q <= lsu_fill_delay;
      end
    end
  end

  // flush registers, one copy beside each group of compares
  // The flush reaches about 500 tag compares across the core in the cycle
  // after it is registered, so each group gets its own copy of the register
  // and the port net carries the fan-out in the cycle before.
  for (genvar k = 0; k < FLUSH_COPIES; k++) begin : g_flush
    isq_flush_copy u_copy (
      .clk,
      .rst,
      .rob_flush_valid,
      .rob_flush_tag,
      .flush_valid(flush_valid[k]),
      .flush_tag(flush_tag[k])
    );
  end

  assign input_active = |lsu_done_valid_q | lsu_fill_valid_q | flush_valid[0];

endmodule
