module flush_copy_equiv
  import isq_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic rob_flush_valid,
  input logic [ROB_W-1:0] rob_flush_tag
);

  logic valid_design;
  logic valid_mutant;
  logic [ROB_W-1:0] tag_design;
  logic [ROB_W-1:0] tag_mutant;

  isq_flush_copy u_design (
    .clk,
    .rst,
    .rob_flush_valid,
    .rob_flush_tag,
    .flush_valid(valid_design),
    .flush_tag(tag_design)
  );

  isq_flush_copy_mutant u_mutant (
    .clk,
    .rst,
    .rob_flush_valid,
    .rob_flush_tag,
    .flush_valid(valid_mutant),
    .flush_tag(tag_mutant)
  );

  // every reader of a flush copy takes the tag only with its valid bit
  always_comb begin
    assert (valid_design == valid_mutant && (!valid_design || tag_design == tag_mutant));
  end

endmodule
