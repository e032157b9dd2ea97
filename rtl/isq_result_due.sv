module isq_result_due
  import isq_pkg::*;
#(
  parameter logic [2:0] ALT_CLASS = CLASS_BRANCH
) (
  input  logic clk,
  input  logic rst,
  input  logic flush_valid,
  input  logic [ROB_W-1:0] flush_tag,
  input  logic [LAT_W-1:0] lat_alu,
  input  logic [LAT_W-1:0] lat_alt,

  input  logic d6_pass,
  input  logic [2:0] d6_class,
  input  logic d6_dst_valid,
  input  logic [PREG_W-1:0] d6_dst,
  input  logic [ROB_W-1:0] d6_rob,

  output logic rdy_set_valid,
  output logic [PREG_W-1:0] rdy_set_preg,
  output logic issued_set,
  output logic active
);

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

  // stage s holds an operation that passed d6 s cycles ago
  localparam int STAGES = LAT_MAX - 1;

  logic d6_alt;
  logic [LAT_W-1:0] d6_latency;
  logic d6_due;
  logic d6_set;

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_alt;
  logic [STAGES:1][PREG_W-1:0] stage_preg;
  logic [STAGES:1][ROB_W-1:0] stage_rob;
  logic [STAGES:1] stage_live;
  logic [STAGES:1] stage_set;
  logic [STAGES:1] stage_more;
  logic [STAGES:0] set_sources;
  logic [STAGES:1] next_set;
  logic [PREG_W-1:0] next_preg;

  assign d6_alt = d6_class == ALT_CLASS;
  assign d6_latency = d6_alt ? lat_alt : lat_alu;
  assign d6_due = d6_pass && d6_dst_valid;

  // latency 1 is due at the end of the d6 cycle. the scoreboard takes it a
  // cycle later from issued_set, and the readers of that cycle see it through
  // a bypass, which keeps the sram word out of the scoreboard's state.
  assign d6_set = d6_due && d6_latency == LAT_W'(1);

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    logic [LAT_W-1:0] latency;

    assign latency = stage_alt[s] ? lat_alt : lat_alu;
    assign stage_live[s] = stage_valid[s] && !(flush_valid && younger_than_flush(stage_rob[s], flush_tag));
    assign stage_set[s] = stage_live[s] && latency == LAT_W'(s + 1);
    assign stage_more[s] = stage_live[s] && latency > LAT_W'(s + 1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      issued_set <= 1'b0;
    end else begin
      issued_set <= d6_set;
      stage_valid[1] <= d6_due && !d6_set;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_more[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_alt[1] <= d6_alt;
    stage_preg[1] <= d6_dst;
    stage_rob[1] <= d6_rob;
    for (int s = 2; s <= STAGES; s++) begin
      stage_alt[s] <= stage_alt[s-1];
      stage_preg[s] <= stage_preg[s-1];
      stage_rob[s] <= stage_rob[s-1];
    end
  end

  // readiness event
  // The event of the next cycle is found from the stage before and
  // registered, so that it leaves for the scoreboard from a flip-flop and
  // not from the flush compare. An event due in F+1 is therefore not
  // dropped by the flush: its register is booked again in F+4 at the
  // earliest, and every reader of it is younger than the flush. The calendar
  // gives each write bus one writer per cycle, so at most one stage is set
  // and the selection is a plain and-or.
  always_comb begin
    next_set[1] = d6_due && d6_latency == LAT_W'(2);
    next_preg = next_set[1] ? d6_dst : '0;
    for (int s = 2; s <= STAGES; s++) begin
      next_set[s] = stage_more[s-1] && (stage_alt[s-1] ? lat_alt : lat_alu) == LAT_W'(s + 1);
      next_preg = next_preg | (next_set[s] ? stage_preg[s-1] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rdy_set_valid <= 1'b0;
    end else begin
      rdy_set_valid <= |next_set;
    end
  end

  always_ff @(posedge clk) begin
    rdy_set_preg <= next_preg;
  end

  assign active = |stage_valid;

  assign set_sources = {stage_set, d6_set};

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage_check
    assert property (@(posedge clk) disable iff (rst) !(flush_valid && stage_valid[s] && stage_rob[s] - flush_tag == ROB_W'(256)))
    else $error("result-due: stage tag 256 from the flush tag");
  end

  assert property (@(posedge clk) disable iff (rst) (set_sources & (set_sources - 1'b1)) == '0)
  else $error("result-due: two results of one pipe due in one cycle");

  // the registered event is the stage that is due, unless a flush dropped
  // that stage
  logic [PREG_W-1:0] due_preg;

  always_comb begin
    due_preg = '0;
    for (int s = 1; s <= STAGES; s++) begin
      due_preg = due_preg | (stage_set[s] ? stage_preg[s] : '0);
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    flush_valid || (rdy_set_valid == (|stage_set) && (!rdy_set_valid || rdy_set_preg == due_preg)))
  else $error("result-due: registered event differs from the stage that is due");

endmodule
