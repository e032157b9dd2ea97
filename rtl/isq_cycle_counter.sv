module isq_cycle_counter
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  output logic [STAMP_W-1:0] now,
  output logic [STAMP_W-1:0] origin
);

  // origin is now + 3, a flop beside the count; the row vectors of the
  // calendars are kept in isq_row_copy, one copy per consumer
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      origin <= STAMP_W'(3);
    end else begin
      now <= now + 1'b1;
      origin <= origin + 1'b1;
    end
  end

endmodule
