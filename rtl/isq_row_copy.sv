// a copy of the cycle counter's row vectors beside one calendar, kept as its
// own level so that synthesis does not merge the copies; each copy is reset
// and clocked with the counter and so holds the same value in every cycle.
// read_hot marks row now + 2, the row that D5 reads, upper the rows at or
// above the origin (now + 3), and near[k] the rows whose next 2^k rows reach
// the origin, which are read_hot itself for k = 0
(* keep_hierarchy *)
module isq_row_copy
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  output logic [ROWS-1:0] read_hot,
  output logic [ROWS-1:0] upper,
  output logic [2:1][ROWS-1:0] near
);

  logic [ROWS-1:0] read_next;

  assign read_next = rst ? ROWS'(1) << 2 : {read_hot[ROWS-2:0], read_hot[ROWS-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      upper <= '1 << 3;
    end else begin
      upper <= read_hot[ROWS-2] ? '1 : {upper[ROWS-2:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    read_hot <= read_next;
    for (int r = 0; r < ROWS; r++) begin
      near[1][r] <= read_next[r] | read_next[(r + 1) % ROWS];
      near[2][r] <= read_next[r] | read_next[(r + 1) % ROWS] | read_next[(r + 2) % ROWS] | read_next[(r + 3) % ROWS];
    end
  end

endmodule
