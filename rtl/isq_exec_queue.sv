module isq_exec_queue
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [ROW_W-1:0] read_row,
  input  logic flush_valid,
  input  logic [ROB_W-1:0] flush_tag,

  input  logic book_valid,
  input  logic [ROW_W-1:0] book_row,
  input  uop_t book_uop,

  input  logic row_valid,
  input  logic row_spec,
  input  logic [NUM_PREGS-1:0] preg_ready,
  input  logic [PIPES-1:0] issued_ready,
  input  logic [PIPES-1:0][PREG_W-1:0] issued_preg,

  output logic d6_valid,
  output logic d6_spec,
  output uop_t d6_uop,
  output logic d6_pass,
  output logic d6_fail,
  output logic d6_wait_src2,

  output logic issue_valid,
  output logic issue_spec,
  output uop_t issue_uop,

  input  logic bist_sel,
  input  logic bist_wr_en,
  input  logic bist_rd_en,
  input  logic [ROW_W-1:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  output logic bist_fail
);

  // readiness is looked up by groups of 32 registers
  localparam int SPAN_W = 5;
  localparam int SPAN = 2 ** SPAN_W;
  localparam int SPANS = (NUM_PREGS + SPAN - 1) / SPAN;

  function automatic logic ready_of(input logic [SPANS*SPAN-1:0] ready, input logic [PREG_W-1:0] preg);
    logic [SPAN-1:0] member;
    logic found;
    member = SPAN'(1) << preg[SPAN_W-1:0];
    found = 1'b0;
    for (int g = 0; g < SPANS; g++) begin
      found = found | (preg[PREG_W-1:SPAN_W] == (PREG_W - SPAN_W)'(g) && (|(member & ready[SPAN*g +: SPAN])));
    end
    return found;
  endfunction

  // flush compare: a tag is younger when tag - flush_tag - 1 lies below 256,
  // which is the carry out of tag + ~flush_tag; a distance of exactly 256
  // cannot occur with at most 256 operations in the ROB
  function automatic logic younger_than_flush(input logic [ROB_W-1:0] rob, input logic [ROB_W-1:0] flushed);
    logic carry;
    carry = 1'b0;
    for (int b = 0; b < ROB_W - 1; b++) begin
      carry = (rob[b] & ~flushed[b]) | (rob[b] & carry) | (~flushed[b] & carry);
    end
    return ~(rob[ROB_W-1] ^ ~flushed[ROB_W-1] ^ carry);
  endfunction

  logic [SPANS*SPAN-1:0] ready_wide;
  logic src1_issued;
  logic src2_issued;
  logic src1_ready;
  logic src2_ready;
  logic flushed;

  isq_sram_64x64 u_sram (
    .clk(clk),
    .wr_en(book_valid),
    .wr_addr(book_row),
    .wr_data(book_uop),
    .rd_en(row_valid),
    .rd_addr(read_row),
    .rd_data(d6_uop),
    .bist_sel(bist_sel),
    .bist_wr_en(bist_wr_en),
    .bist_rd_en(bist_rd_en),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      d6_valid <= 1'b0;
      d6_spec <= 1'b0;
    end else begin
      d6_valid <= row_valid;
      d6_spec <= row_valid & row_spec;
    end
  end

  // d6 check
  // Each source selects its bit by a one-hot member within a group of 32 and
  // by its group. A register beyond NUM_PREGS matches no group and is never
  // ready, as if the vector were widened with zeros to 256 bits.
  assign ready_wide = (SPANS*SPAN)'(preg_ready);

  // the scoreboard takes the latency 1 results on the issue port only at the
  // end of this cycle, so the sources are compared with them here, beside the
  // lookup and close to the issue registers
  always_comb begin
    src1_issued = 1'b0;
    src2_issued = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      src1_issued = src1_issued | (issued_ready[p] && issued_preg[p] == d6_uop.src1);
      src2_issued = src2_issued | (issued_ready[p] && issued_preg[p] == d6_uop.src2);
    end
  end

  assign src1_ready = !d6_uop.src1_valid || ready_of(ready_wide, d6_uop.src1) || src1_issued;
  assign src2_ready = !d6_uop.src2_valid || ready_of(ready_wide, d6_uop.src2) || src2_issued;
  assign flushed = flush_valid && younger_than_flush(d6_uop.rob, flush_tag);

  assign d6_pass = d6_valid && src1_ready && src2_ready && !flushed;
  assign d6_fail = d6_valid && !(src1_ready && src2_ready) && !flushed;
  assign d6_wait_src2 = src1_ready;

  // issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_spec <= 1'b0;
    end else begin
      issue_valid <= d6_pass;
      issue_spec <= d6_spec;
    end
  end

  always_ff @(posedge clk) begin
    if (d6_valid) begin
      issue_uop <= d6_uop;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst) !(flush_valid && d6_valid && d6_uop.rob - flush_tag == ROB_W'(256)))
  else $error("exec queue: d6 tag 256 from the flush tag");

endmodule
