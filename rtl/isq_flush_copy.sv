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

  always_ff @(posedge clk) begin
    flush_tag <= rob_flush_tag;
  end

endmodule
