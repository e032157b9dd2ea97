module isq_issue
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [STAMP_W-1:0] now,
  // flush copies: one per replay queue, then one per slice's pipes
  input  logic [2*SLICES-1:0] flush_valid,
  input  logic [2*SLICES-1:0][ROB_W-1:0] flush_tag,
  input  logic [LAT_W-1:0] lat_alu,
  input  logic [LAT_W-1:0] lat_branch,
  input  logic [LAT_W-1:0] lat_mul,
  input  logic [LAT_W-1:0] lat_load,

  // booked rows
  input  logic [PIPES-1:0] book_valid,
  input  logic [PIPES-1:0][ROW_W-1:0] book_row,
  input  uop_t [PIPES-1:0] book_uop,
  input  logic [PIPES-1:0] row_valid,
  input  logic [PIPES-1:0] row_spec,
  input  logic [NUM_PREGS-1:0] preg_ready,

  // d6 results
  output logic [PIPES-1:0] d6_issue,
  output uop_t [PIPES-1:0] d6_uop,
  output logic [PIPES-1:0] d6_spec_done,
  output logic [SLICES-1:0] d6_fail,
  output uop_t [SLICES-1:0] d6_fail_uop,

  // issue port
  output logic [PIPES-1:0] issue_valid,
  output uop_t [PIPES-1:0] issue_uop,

  // result-due events
  output logic [PIPES-1:0] rdy_set_valid,
  output logic [PIPES-1:0][PREG_W-1:0] rdy_set_preg,

  // d6 results of the operations on the issue port
  output logic [PIPES-1:0] issued_set,
  output logic [PIPES-1:0] issued_settle,
  output logic [PIPES-1:0][PREG_W-1:0] issued_preg,

  // dispatch to replay
  input  logic [SLICES-1:0] dr_valid,
  input  uop_t [SLICES-1:0] dr_uop,
  input  logic [SLICES-1:0] dr_wait_src2,
  output logic [SLICES-1:0] dr_taken,

  // scoreboard query
  output logic [SLICES-1:0][PREG_W-1:0] sbq_preg,
  input  logic [SLICES-1:0] sbq_waiting,
  input  logic [SLICES-1:0] sbq_ready,
  input  logic [SLICES-1:0] sbq_spec,
  input  logic [SLICES-1:0][STAMP_W-1:0] sbq_stamp,

  // wakeup broadcasts: fill, then one rebooking per slice
  input  logic [SLICES:0] bc_valid,
  input  logic [SLICES:0][PREG_W-1:0] bc_preg,
  input  logic [SLICES:0][STAMP_W-1:0] bc_stamp,
  input  logic [SLICES:0] bc_spec,

  // replay lanes
  output logic [SLICES-1:0] rp_valid,
  output uop_t [SLICES-1:0] rp_uop,
  output logic [SLICES-1:0] rp_wait_src2,
  output logic [SLICES-1:0][STAMP_W-1:0] rp_stamp,
  output logic [SLICES-1:0] rp_passed,
  output logic [SLICES-1:0] rp_spec,
  output logic [SLICES-1:0] rp_urgent,
  input  logic [SLICES-1:0] rp_booked,
  input  logic [SLICES-1:0] rp_rewait,
  output logic [SLICES-1:0][ROW_W:0] rq_used,

  output logic busy,
  output logic idle,

  // memory test
  input  logic bist_sel,
  input  logic bist_wr_en,
  input  logic bist_rd_en,
  input  logic [ROW_W-1:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  output logic [PIPES+SLICES-1:0] bist_fail
);

  localparam int DUE_STAGES = LAT_MAX - 1;

  logic [PIPES-1:0] d6_valid;
  logic [PIPES-1:0] d6_spec;
  logic [PIPES-1:0] issue_spec;
  logic [PIPES-1:0] issued_ready;
  logic [PIPES-1:0] d6_pipe_fail;
  logic [PIPES-1:0] d6_wait_src2;
  logic [PIPES-1:0] due_active;
  logic [SLICES-1:0] replay_active;
  logic [SLICES-1:0][DUE_STAGES:1] load_due;
  logic [ROW_W-1:0] read_row;

  // d5 reads the row of cycle now+2
  assign read_row = now[ROW_W-1:0] + ROW_W'(2);

  // execution queues
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    isq_exec_queue u_queue (
      .clk(clk),
      .rst(rst),
      .read_row(read_row),
      .flush_valid(flush_valid[SLICES+p/PIPES_PER_SLICE]),
      .flush_tag(flush_tag[SLICES+p/PIPES_PER_SLICE]),
      .book_valid(book_valid[p]),
      .book_row(book_row[p]),
      .book_uop(book_uop[p]),
      .row_valid(row_valid[p]),
      .row_spec(row_spec[p]),
      .preg_ready(preg_ready),
      .issued_ready(issued_ready),
      .issued_preg(issued_preg),
      .d6_valid(d6_valid[p]),
      .d6_spec(d6_spec[p]),
      .d6_uop(d6_uop[p]),
      .d6_pass(d6_issue[p]),
      .d6_fail(d6_pipe_fail[p]),
      .d6_wait_src2(d6_wait_src2[p]),
      .issue_valid(issue_valid[p]),
      .issue_spec(issue_spec[p]),
      .issue_uop(issue_uop[p]),
      .bist_sel(bist_sel),
      .bist_wr_en(bist_wr_en),
      .bist_rd_en(bist_rd_en),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_check(bist_check),
      .bist_fail(bist_fail[p])
    );

    // d6_spec is already qualified by the d6 valid bit, and every d6
    // operation leaves d6 after one cycle
    assign d6_spec_done[p] = d6_spec[p];

    // a speculative producer that passed, taken from the issue register
    assign issued_settle[p] = issue_valid[p] && issue_spec[p] && issue_uop[p].dst_valid
                              && issue_uop[p].op_class != CLASS_LOAD;
    assign issued_preg[p] = issue_uop[p].dst;

    // a register beyond NUM_PREGS never reads ready
    assign issued_ready[p] = issued_set[p] && issue_uop[p].dst < PREG_W'(NUM_PREGS);
  end

  // result-due pipelines
  for (genvar p = 0; p < PIPES; p++) begin : g_due
    if (p % PIPES_PER_SLICE == 2) begin : g_memory
      assign rdy_set_valid[p] = 1'b0;
      assign rdy_set_preg[p] = '0;
      assign issued_set[p] = 1'b0;
      assign due_active[p] = 1'b0;
    end else begin : g_result
      isq_result_due #(
        .ALT_CLASS(p % PIPES_PER_SLICE == 0 ? CLASS_BRANCH : CLASS_MUL)
      ) u_due (
        .clk(clk),
        .rst(rst),
        .flush_valid(flush_valid[SLICES+p/PIPES_PER_SLICE]),
        .flush_tag(flush_tag[SLICES+p/PIPES_PER_SLICE]),
        .lat_alu(lat_alu),
        .lat_alt(p % PIPES_PER_SLICE == 0 ? lat_branch : lat_mul),
        .d6_pass(d6_issue[p]),
        .d6_class(d6_uop[p].op_class),
        .d6_dst_valid(d6_uop[p].dst_valid),
        .d6_dst(d6_uop[p].dst),
        .d6_rob(d6_uop[p].rob),
        .rdy_set_valid(rdy_set_valid[p]),
        .rdy_set_preg(rdy_set_preg[p]),
        .issued_set(issued_set[p]),
        .active(due_active[p])
      );
    end
  end

  // slices
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int FIRST = s * PIPES_PER_SLICE;
    localparam int MEMORY = FIRST + 2;

    logic [PIPES_PER_SLICE-1:0] spec_pipes;
    logic [PIPES_PER_SLICE-1:0] fail_pipes;
    logic fail_src2;
    uop_t fail_uop;

    assign spec_pipes = d6_spec[FIRST +: PIPES_PER_SLICE];
    assign fail_pipes = d6_pipe_fail[FIRST +: PIPES_PER_SLICE];

    // The slice holds at most one speculative operation per row, and only a
    // speculative one can fail, so the failing word is taken by the
    // registered speculative flag rather than by the late check result.
    always_comb begin
      fail_uop = '0;
      for (int q = 0; q < PIPES_PER_SLICE; q++) begin
        fail_uop = fail_uop | ({UOP_W{spec_pipes[q]}} & d6_uop[FIRST+q]);
      end
    end

    assign fail_src2 = |(spec_pipes & d6_wait_src2[FIRST +: PIPES_PER_SLICE]);
    assign d6_fail[s] = |fail_pipes;
    assign d6_fail_uop[s] = fail_uop;

    isq_replay_queue u_replay (
      .clk(clk),
      .rst(rst),
      .now(now),
      .flush_valid(flush_valid[s]),
      .flush_tag(flush_tag[s]),
      .d6_spec(|spec_pipes),
      .d6_fail(d6_fail[s]),
      .d6_fail_uop(fail_uop),
      .d6_fail_src2(fail_src2),
      .dr_valid(dr_valid[s]),
      .dr_uop(dr_uop[s]),
      .dr_wait_src2(dr_wait_src2[s]),
      .dr_taken(dr_taken[s]),
      .sbq_preg(sbq_preg[s]),
      .sbq_waiting(sbq_waiting[s]),
      .sbq_ready(sbq_ready[s]),
      .sbq_spec(sbq_spec[s]),
      .sbq_stamp(sbq_stamp[s]),
      .bc_valid(bc_valid),
      .bc_preg(bc_preg),
      .bc_stamp(bc_stamp),
      .bc_spec(bc_spec),
      .rp_valid(rp_valid[s]),
      .rp_uop(rp_uop[s]),
      .rp_wait_src2(rp_wait_src2[s]),
      .rp_stamp(rp_stamp[s]),
      .rp_passed(rp_passed[s]),
      .rp_spec(rp_spec[s]),
      .rp_urgent(rp_urgent[s]),
      .rp_booked(rp_booked[s]),
      .rp_rewait(rp_rewait[s]),
      .rq_used(rq_used[s]),
      .active(replay_active[s]),
      .bist_sel(bist_sel),
      .bist_wr_en(bist_wr_en),
      .bist_rd_en(bist_rd_en),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_check(bist_check),
      .bist_fail(bist_fail[PIPES+s])
    );

    // loads set no readiness here, but they hold the clock for their latency
    always_ff @(posedge clk) begin
      if (rst) begin
        load_due[s] <= '0;
      end else begin
        load_due[s][1] <= d6_issue[MEMORY] && d6_uop[MEMORY].op_class == CLASS_LOAD;
        for (int n = 2; n <= DUE_STAGES; n++) begin
          load_due[s][n] <= load_due[s][n-1] && lat_load > LAT_W'(n);
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst) (fail_pipes & (fail_pipes - 1'b1)) == '0)
    else $error("issue: two d6 failures in one slice");

    assert property (@(posedge clk) disable iff (rst) (spec_pipes & (spec_pipes - 1'b1)) == '0)
    else $error("issue: two speculative operations in one slice in d6");
  end

  // clock gate term
  // Booked rows in d4 and d5 are covered by the booking side's own term.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= (|row_valid) || (|d6_valid) || (|due_active) || (|load_due) || (|replay_active) || (|dr_valid);
    end
  end

  // drain term
  assign idle = !((|d6_valid) || (|issue_valid) || (|due_active) || (|load_due) || (|replay_active));

  // checks
  assert property (@(posedge clk) disable iff (rst) (d6_pipe_fail & ~d6_spec) == '0)
  else $error("issue: d6 failure of a non-speculative operation");

  for (genvar j = 0; j < SLICES; j++) begin : g_broadcast_check
    for (genvar k = j + 1; k <= SLICES; k++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst) !(bc_valid[j] && bc_valid[k] && bc_preg[j] == bc_preg[k]))
      else $error("issue: two broadcasts of one register in one cycle");
    end
  end

endmodule
