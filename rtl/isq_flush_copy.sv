// kept as its own level so that synthesis does not merge the copies
(* keep_hierarchy *)
module isq_flush_copy
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rob_flush_valid,
  input  logic [ROB_W-1:0] rob_flush_tag,
  output logic flush_valid,
  output logic [ROB_W-1:0] flush_tag
);

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= rob_flush_valid;
    end
  end

  // the tag loads only with a flush, so that the port's data between flushes
  // does not reach the tag compares on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_tag <= '0;
    end else if (rob_flush_valid) begin
      flush_tag <= rob_flush_tag;
    end
  end

endmodule
