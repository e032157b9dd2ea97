module isq_book
  import isq_pkg::*;
(
  input  logic clk_free,
  input  logic clk_main,
  input  logic rst,
  output logic [STAMP_W-1:0] now,

  // control
  // flush copies: dispatch, then one per pipe of each calendar
  input  logic [SLICES*PIPES_PER_SLICE:0] flush_valid,
  input  logic [SLICES*PIPES_PER_SLICE:0][ROB_W-1:0] flush_tag,
  input  logic [LAT_W-1:0] lat_alu,
  input  logic [LAT_W-1:0] lat_branch,
  input  logic [LAT_W-1:0] lat_mul,
  input  logic [LAT_W-1:0] lat_load,
  input  logic [SLICES-1:0] slice_enable,
  input  logic hold,

  // dispatch port
  input  logic disp_valid,
  input  logic [LANES-1:0] disp_lane_valid,
  input  uop_t [LANES-1:0] disp_uop,
  output logic disp_ready_q,
  output logic d0_valid,

  // load completion, registered
  input  logic [1:0] lsu_done_valid_q,
  input  logic [1:0] lsu_done_miss_q,
  input  logic [1:0] lsu_done_discard_q,
  input  logic [1:0][PREG_W-1:0] lsu_done_preg_q,
  input  logic lsu_fill_valid_q,
  input  logic lsu_fill_discard_q,
  input  logic [PREG_W-1:0] lsu_fill_preg_q,
  input  logic [5:0] lsu_fill_delay_q,

  // bookings towards the execution queues
  output logic [PIPES-1:0] book_valid,
  output logic [PIPES-1:0][ROW_W-1:0] book_row,
  output uop_t [PIPES-1:0] book_uop,
  output logic [PIPES-1:0] book_spec,
  output logic [PIPES-1:0] row_valid,
  output logic [PIPES-1:0] row_spec,

  // readiness, queries and wakeups
  output logic [NUM_PREGS-1:0] preg_ready,
  input  logic [SLICES-1:0][PREG_W-1:0] sbq_preg,
  output logic [SLICES-1:0] sbq_waiting,
  output logic [SLICES-1:0] sbq_ready,
  output logic [SLICES-1:0] sbq_spec,
  output logic [SLICES-1:0][STAMP_W-1:0] sbq_stamp,
  output logic [2:0] bc_valid,
  output logic [2:0][PREG_W-1:0] bc_preg,
  output logic [2:0][STAMP_W-1:0] bc_stamp,
  output logic [2:0] bc_spec,

  // D6 events
  input  logic [PIPES-1:0] d6_issue,
  input  uop_t [PIPES-1:0] d6_uop,
  input  logic [SLICES-1:0] d6_fail,
  input  uop_t [SLICES-1:0] d6_fail_uop,
  input  logic [PIPES-1:0] d6_spec_done,
  input  logic [PIPES-1:0] rdy_set_valid,
  input  logic [PIPES-1:0][PREG_W-1:0] rdy_set_preg,
  input  logic [PIPES-1:0] issued_set,
  input  logic [PIPES-1:0] issued_settle,
  input  logic [PIPES-1:0][PREG_W-1:0] issued_preg,

  // replay queues
  input  logic [SLICES-1:0][6:0] rq_used,
  input  logic [SLICES-1:0] dr_taken,
  output logic [SLICES-1:0] dr_valid,
  output uop_t [SLICES-1:0] dr_uop,
  output logic [SLICES-1:0] dr_wait_src2,
  output logic [SLICES-1:0] dr_spec,
  input  logic [SLICES-1:0] rp_valid,
  input  uop_t [SLICES-1:0] rp_uop,
  input  logic [SLICES-1:0] rp_wait_src2,
  input  logic [SLICES-1:0][STAMP_W-1:0] rp_stamp,
  input  logic [SLICES-1:0] rp_passed,
  input  logic [SLICES-1:0] rp_spec,
  input  logic [SLICES-1:0] rp_urgent,
  output logic [SLICES-1:0] rp_booked,
  output logic [SLICES-1:0] rp_rewait,

  output logic busy,
  output logic idle
);

  // time base
  logic [STAMP_W-1:0] origin;

  isq_cycle_counter u_counter (
    .clk(clk_free),
    .rst,
    .now,
    .origin
  );

  // the row vectors: one copy serves the booking buffer (0) and one each
  // calendar (1 + slice), since each bit reaches about twenty gates per
  // calendar
  logic [SLICES:0][ROWS-1:0] copy_read_hot;
  logic [SLICES:0][ROWS-1:0] copy_upper;
  logic [SLICES:0][2:1][ROWS-1:0] copy_near;

  for (genvar k = 0; k <= SLICES; k++) begin : g_rows
    isq_row_copy u_copy (
      .clk(clk_free),
      .rst,
      .read_hot(copy_read_hot[k]),
      .upper(copy_upper[k]),
      .near(copy_near[k])
    );
  end

  // scoreboard ports: 0..7 dispatch, 8..9 replay lanes, 10..11 queries
  localparam int READS = 2 * LANES + 2 * SLICES;

  logic [READS-1:0][PREG_W-1:0] read_preg;
  logic [READS-1:0] read_ready;
  logic [READS-1:0] read_waiting;
  logic [READS-1:0] read_spec;
  logic [READS-1:0][STAMP_W-1:0] read_stamp;
  logic [2*LANES-1:0][PREG_W-1:0] source_preg;
  logic [SLICES-1:0][PREG_W-1:0] other_preg;
  logic [SLICES-1:0] fail_wait_q;
  logic [SLICES-1:0][PREG_W-1:0] fail_preg_q;

  assign read_preg = {sbq_preg, other_preg, source_preg};

  // a failure registered in the previous cycle is waiting already for the
  // replay queue's query, ahead of the scoreboard taking it
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic failed;
      failed = 1'b0;
      for (int k = 0; k < SLICES; k++) begin
        failed = failed | (fail_wait_q[k] & (fail_preg_q[k] == sbq_preg[s]));
      end
      sbq_ready[s] = read_ready[2*LANES+SLICES+s] & ~failed;
      sbq_waiting[s] = read_waiting[2*LANES+SLICES+s] | failed;
      sbq_spec[s] = read_spec[2*LANES+SLICES+s] & ~failed;
      sbq_stamp[s] = read_stamp[2*LANES+SLICES+s];
    end
  end

  // booking results of the previous cycle
  logic [3*SLICES-1:0] stamp_valid;
  logic [3*SLICES-1:0][PREG_W-1:0] stamp_preg;
  logic [3*SLICES-1:0][STAMP_W-1:0] stamp_value;
  logic [3*SLICES-1:0] stamp_spec;
  logic [SLICES-1:0] replay_wait_valid;
  logic [SLICES-1:0][PREG_W-1:0] replay_wait_preg;

  // fill notice: written in cycle fill + delay, where the fill reached the
  // port one cycle before its register
  logic fill_valid;
  logic [STAMP_W-1:0] fill_stamp;

  assign fill_valid = lsu_fill_valid_q & ~lsu_fill_discard_q;
  assign fill_stamp = now - STAMP_W'(1) + STAMP_W'(lsu_fill_delay_q);

  // scoreboard events
  logic [3*SLICES-1:0] wait_valid;
  logic [3*SLICES-1:0][PREG_W-1:0] wait_preg;
  logic [PIPES-1:0] ready_valid;
  logic [PIPES-1:0][PREG_W-1:0] ready_preg;
  logic [1:0] hit_valid;
  logic [1:0][PREG_W-1:0] hit_preg;
  logic pending_any;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      wait_valid[k] = lsu_done_valid_q[k] & lsu_done_miss_q[k] & ~lsu_done_discard_q[k];
      wait_preg[k] = lsu_done_preg_q[k];
      hit_valid[k] = lsu_done_valid_q[k] & ~lsu_done_miss_q[k] & ~lsu_done_discard_q[k];
      hit_preg[k] = lsu_done_preg_q[k];
    end
    for (int s = 0; s < SLICES; s++) begin
      wait_valid[2+s] = fail_wait_q[s];
      wait_preg[2+s] = fail_preg_q[s];
      wait_valid[4+s] = replay_wait_valid[s];
      wait_preg[4+s] = replay_wait_preg[s];
    end
    for (int p = 0; p < PIPES; p++) begin
      ready_valid[p] = rdy_set_valid[p];
      ready_preg[p] = rdy_set_preg[p];
    end
  end

  // a D6 failure reaches the scoreboard from a register, in the cycle after
  // the check, when the failing operation enters replay. The SRAM word comes
  // about 240 ps into D6, and the check, the register decode and the
  // scoreboard's event order do not fit behind it in one cycle. A booking
  // that reads the register in between sees it speculative, books on the old
  // stamp and fails its own check, which is allowed. The replay queue's query
  // compares the registered failures directly. The register always gets its
  // clock edge, since the D6 valid bits of the check's cycle hold the busy
  // terms.
  always_ff @(posedge clk_main) begin
    if (rst) begin
      fail_wait_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        fail_wait_q[s] <= d6_fail[s] & d6_fail_uop[s].dst_valid;
      end
    end
  end

  always_ff @(posedge clk_main) begin
    for (int s = 0; s < SLICES; s++) begin
      fail_preg_q[s] <= d6_fail_uop[s].dst;
    end
  end

  isq_scoreboard #(
    .READS(READS),
    .BOOKS(3 * SLICES),
    .WAITS(3 * SLICES),
    .READIES(PIPES),
    .HITS(2),
    .ISSUES(PIPES)
  ) u_scoreboard (
    .clk(clk_main),
    .rst,
    .now,
    .read_preg,
    .read_ready,
    .read_waiting,
    .read_spec,
    .read_stamp,
    .book_valid(stamp_valid),
    .book_preg(stamp_preg),
    .book_stamp(stamp_value),
    .book_spec(stamp_spec),
    .wait_valid,
    .wait_preg,
    .ready_valid,
    .ready_preg,
    .hit_valid,
    .hit_preg,
    .issued_set,
    .issued_settle,
    .issued_preg,
    .fill_valid,
    .fill_preg(lsu_fill_preg_q),
    .fill_stamp,
    .preg_ready,
    .pending_any
  );

  // wakeups: the fill, then the rebookings of the two replay lanes
  always_comb begin
    bc_valid[0] = fill_valid;
    bc_preg[0] = lsu_fill_preg_q;
    bc_stamp[0] = fill_stamp;
    bc_spec[0] = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      bc_valid[1+s] = stamp_valid[3*s];
      bc_preg[1+s] = stamp_preg[3*s];
      bc_stamp[1+s] = stamp_value[3*s];
      bc_spec[1+s] = stamp_spec[3*s];
    end
  end

  // booking buffer and lanes
  logic [SLICES-1:0][6:0] spec_held;
  logic [SLICES-1:0][2:0] lane_valid;
  logic [SLICES-1:0][2:0][PIPES_PER_SLICE-1:0] lane_pipe;
  logic [SLICES-1:0][2:0][1:0] lane_reads;
  logic [SLICES-1:0][2:0] lane_spec;
  logic [SLICES-1:0][2:0] lane_dest;
  logic [SLICES-1:0][2:0][LAT_W-1:0] lane_lat;
  logic [SLICES-1:0][2:0][ROB_W-1:0] lane_rob;
  logic [SLICES-1:0][2:0][ROWS-1:0] lane_mask;
  logic [SLICES-1:0][2:0] lane_booked;
  logic [SLICES-1:0][2:0][ROW_W-1:0] lane_row;
  logic [SLICES-1:0][1:0][ROWS-1:0] bypass_mask;
  logic dispatch_active;

  isq_dispatch u_dispatch (
    .clk_free,
    .clk_main,
    .rst,
    .now,
    .origin,
    .upper(copy_upper[0]),
    .flush_valid(flush_valid[0]),
    .flush_tag(flush_tag[0]),
    .lat_alu,
    .lat_branch,
    .lat_mul,
    .lat_load,
    .slice_enable,
    .hold,
    .disp_valid,
    .disp_lane_valid,
    .disp_uop,
    .disp_ready_q,
    .d0_valid,
    .source_preg,
    .source_ready(read_ready[2*LANES-1:0]),
    .source_waiting(read_waiting[2*LANES-1:0]),
    .source_spec(read_spec[2*LANES-1:0]),
    .source_stamp(read_stamp[2*LANES-1:0]),
    .other_preg,
    .other_ready(read_ready[2*LANES+:SLICES]),
    .other_waiting(read_waiting[2*LANES+:SLICES]),
    .other_spec(read_spec[2*LANES+:SLICES]),
    .other_stamp(read_stamp[2*LANES+:SLICES]),
    .rq_used,
    .dr_taken,
    .spec_held,
    .rp_valid,
    .rp_uop,
    .rp_wait_src2,
    .rp_stamp,
    .rp_passed,
    .rp_spec,
    .rp_urgent,
    .rp_booked,
    .rp_rewait,
    .dr_valid,
    .dr_uop,
    .dr_wait_src2,
    .dr_spec,
    .lane_valid,
    .lane_pipe,
    .lane_reads,
    .lane_spec,
    .lane_dest,
    .lane_lat,
    .lane_rob,
    .lane_mask,
    .lane_booked,
    .lane_row,
    .bypass_mask,
    .book_valid,
    .book_uop,
    .book_spec,
    .stamp_valid,
    .stamp_preg,
    .stamp_value,
    .stamp_spec,
    .replay_wait_valid,
    .replay_wait_preg,
    .active(dispatch_active)
  );

  // calendars
  logic [SLICES-1:0] slice_active;
  logic [SLICES-1:0][ROW_W:0] spec_killed;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    isq_slice u_slice (
      .clk(clk_main),
      .rst,
      .read_hot(copy_read_hot[1+s]),
      .upper(copy_upper[1+s]),
      .near(copy_near[1+s]),
      .flush_valid(flush_valid[1+PIPES_PER_SLICE*s+:PIPES_PER_SLICE]),
      .flush_tag(flush_tag[1+PIPES_PER_SLICE*s+:PIPES_PER_SLICE]),
      .lane_valid(lane_valid[s]),
      .lane_pipe(lane_pipe[s]),
      .lane_reads(lane_reads[s]),
      .lane_spec(lane_spec[s]),
      .lane_dest(lane_dest[s]),
      .lane_lat(lane_lat[s]),
      .lane_rob(lane_rob[s]),
      .lane_mask(lane_mask[s]),
      .lane_booked(lane_booked[s]),
      .book_valid(book_valid[s*PIPES_PER_SLICE+:PIPES_PER_SLICE]),
      .book_row(book_row[s*PIPES_PER_SLICE+:PIPES_PER_SLICE]),
      .lane_row(lane_row[s]),
      .bypass_mask(bypass_mask[s]),
      .row_valid(row_valid[s*PIPES_PER_SLICE+:PIPES_PER_SLICE]),
      .row_spec(row_spec[s*PIPES_PER_SLICE+:PIPES_PER_SLICE]),
      .spec_killed(spec_killed[s]),
      .active(slice_active[s])
    );
  end

  // speculative operations booked, in D5 or in D6 per slice; bookings count
  // from the cycle after D3, when they show on book_valid, and cancelled
  // ones leave at the flush compare
  always_ff @(posedge clk_main) begin
    if (rst) begin
      spec_held <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        logic [6:0] held;
        held = spec_held[s] - spec_killed[s];
        for (int p = s * PIPES_PER_SLICE; p < (s + 1) * PIPES_PER_SLICE; p++) begin
          held = held + {6'd0, book_valid[p] & book_spec[p]} - {6'd0, d6_spec_done[p]};
        end
        spec_held[s] <= held;
      end
    end
  end

  // loads issued minus outcomes, misses reported minus fills; discarded
  // notices count here and nowhere else
  logic [4:0] loads_out;
  logic [8:0] misses_out;

  always_ff @(posedge clk_main) begin
    if (rst) begin
      loads_out <= '0;
      misses_out <= '0;
    end else begin
      logic [4:0] loads;
      logic [8:0] misses;
      loads = loads_out;
      for (int p = 0; p < PIPES; p++) begin
        loads = loads + {4'd0, d6_issue[p] & (d6_uop[p].op_class == CLASS_LOAD)};
      end
      misses = misses_out - {8'd0, lsu_fill_valid_q};
      for (int k = 0; k < 2; k++) begin
        loads = loads - {4'd0, lsu_done_valid_q[k]};
        misses = misses + {8'd0, lsu_done_valid_q[k] & lsu_done_miss_q[k]};
      end
      loads_out <= loads;
      misses_out <= misses;
    end
  end

  // clock gating and drain
  logic holds_state;

  assign holds_state = dispatch_active | (|slice_active) | (spec_held != '0) | (loads_out != '0)
                     | (misses_out != '0) | pending_any;
  assign idle = ~d0_valid & ~holds_state;

  always_ff @(posedge clk_main) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= holds_state | d0_valid | (|lsu_done_valid_q) | lsu_fill_valid_q | (|rp_valid) | (|d6_issue);
    end
  end

  // checks
  always_ff @(posedge clk_main) begin
    if (!rst) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (!(rq_used[s] > 7'd64 - spec_held[s]))
          else $error("replay entries and speculative bookings exceed the replay queue");
      end
      assert (!(loads_out == '0 && lsu_done_valid_q != '0))
        else $error("load outcome without an issued load");
      assert (!(misses_out == '0 && lsu_fill_valid_q))
        else $error("fill without a reported miss");
    end
  end

endmodule
