module isq_replay_queue
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [STAMP_W-1:0] now,
  input  logic flush_valid,
  input  logic [ROB_W-1:0] flush_tag,

  input  logic d6_spec,
  input  logic d6_fail,
  input  uop_t d6_fail_uop,
  input  logic d6_fail_src2,

  input  logic dr_valid,
  input  uop_t dr_uop,
  input  logic dr_wait_src2,
  output logic dr_taken,

  output logic [PREG_W-1:0] sbq_preg,
  input  logic sbq_waiting,
  input  logic sbq_ready,
  input  logic sbq_spec,
  input  logic [STAMP_W-1:0] sbq_stamp,

  input  logic [SLICES:0] bc_valid,
  input  logic [SLICES:0][PREG_W-1:0] bc_preg,
  input  logic [SLICES:0][STAMP_W-1:0] bc_stamp,
  input  logic [SLICES:0] bc_spec,

  output logic rp_valid,
  output uop_t rp_uop,
  output logic rp_wait_src2,
  output logic [STAMP_W-1:0] rp_stamp,
  output logic rp_passed,
  output logic rp_spec,
  output logic rp_urgent,
  input  logic rp_booked,
  input  logic rp_rewait,

  output logic [ROW_W:0] rq_used,
  output logic active,

  input  logic bist_sel,
  input  logic bist_wr_en,
  input  logic bist_rd_en,
  input  logic [ROW_W-1:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  output logic bist_fail
);

  localparam int GROUP = 8;
  localparam int GROUPS = ROWS / GROUP;
  localparam int GROUP_W = $clog2(GROUP);
  localparam logic [2:0] AGE_URGENT = 3'd7;

  // only registers below NUM_PREGS occur, so entries keep the low bits
  localparam int PREG_BITS = $clog2(NUM_PREGS);

  // broadcast codes reach NUM_PREGS itself, which marks an idle broadcast
  localparam int CODE_W = $clog2(NUM_PREGS + 1);

  typedef struct packed {
    logic [STAMP_W-1:0] stamp;
    logic spec;
    logic passed;
  } wake_t;

  localparam int WAKE_W = $bits(wake_t);

  // lowest set bit, searched by groups of eight to keep the depth down
  function automatic logic [ROW_W-1:0] first_set(input logic [ROWS-1:0] vector);
    logic [GROUPS-1:0] group_any;
    logic [ROW_W-GROUP_W-1:0] group;
    logic [GROUP-1:0] members;
    logic [GROUP_W-1:0] member;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |vector[GROUP*g +: GROUP];
    end
    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group = (ROW_W - GROUP_W)'(g);
      end
    end
    members = vector[GROUP*group +: GROUP];
    member = '0;
    for (int b = GROUP - 1; b >= 0; b--) begin
      if (members[b]) begin
        member = GROUP_W'(b);
      end
    end
    return {group, member};
  endfunction

  function automatic logic [ROWS-1:0] row_hot(input logic valid, input logic [ROW_W-1:0] row);
    logic [GROUPS-1:0] group_hot;
    logic [GROUP-1:0] member_hot;
    logic [ROWS-1:0] hot;
    group_hot = valid ? GROUPS'(1) << row[ROW_W-1:GROUP_W] : '0;
    member_hot = GROUP'(1) << row[GROUP_W-1:0];
    for (int r = 0; r < ROWS; r++) begin
      hot[r] = group_hot[r / GROUP] & member_hot[r % GROUP];
    end
    return hot;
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

  // broadcasts of one register never meet in a cycle, so an and-or will do
  function automatic wake_t select_wake(input logic [SLICES:0] hit, input wake_t [SLICES:0] wake);
    wake_t picked;
    picked = '0;
    for (int k = 0; k <= SLICES; k++) begin
      picked = picked | ({WAKE_W{hit[k]}} & wake[k]);
    end
    return picked;
  endfunction

  function automatic logic [SLICES:0] match_broadcast(input logic [PREG_BITS-1:0] preg,
                                                      input logic [SLICES:0][CODE_W-1:0] code);
    logic [SLICES:0] hit;
    for (int k = 0; k <= SLICES; k++) begin
      hit[k] = code[k] == CODE_W'(preg);
    end
    return hit;
  endfunction

  logic [ROWS-1:0] entry_valid;
  logic [ROWS-1:0] entry_eligible;
  logic [ROWS-1:0][ROB_W-1:0] entry_rob;
  logic [ROWS-1:0][PREG_BITS-1:0] entry_preg;
  logic [ROWS-1:0] entry_src2;
  wake_t [ROWS-1:0] entry_wake;
  logic [ROWS-1:0][2:0] entry_age;
  logic [ROWS-1:0] entry_alive;
  logic [ROWS-1:0] entry_kill;
  logic [ROWS-1:0] entry_ready;
  logic [ROWS-1:0][SLICES:0] entry_woken;
  logic [ROWS-1:0] entry_urgent;
  logic [ROWS-1:0] entry_senior;

  wake_t [SLICES:0] bc_wake;
  wake_t [SLICES:0] held_wake;
  wake_t [SLICES:0] held_now;
  logic [SLICES:0][CODE_W-1:0] bc_code;

  logic fail_valid;
  uop_t fail_uop;
  logic fail_src2;
  logic [PREG_W-1:0] fail_preg;

  logic write_valid;
  logic [ROW_W-1:0] write_row;
  logic [ROW_W-1:0] free_row;
  logic [ROWS-1:0] write_hot;
  uop_t write_uop;
  logic write_src2;
  logic [PREG_W-1:0] write_preg;
  logic [PREG_W-1:0] dr_preg;
  logic [SLICES:0] write_hit;
  logic write_eligible;
  wake_t write_wake;
  logic write_cancel;
  logic written_valid;
  logic [ROW_W-1:0] written_row;
  logic [ROWS-1:0] written_hot;
  wake_t written_wake;
  logic written_eligible;
  logic written_cancel;
  logic written_passed;

  logic read_valid;
  logic [ROW_W-1:0] read_row;
  logic [ROWS-1:0] read_hot;
  logic lane_valid;
  logic [ROW_W-1:0] lane_row;
  logic [ROWS-1:0] lane_hot;
  uop_t lane_uop;
  uop_t sram_uop;

  logic [ROWS-1:0] candidate;
  logic [ROWS-1:0] urgent_candidate;
  logic [ROWS-1:0] upper_candidate;
  logic [ROWS-1:0] upper_mask;
  logic any_candidate;
  logic any_urgent;
  logic [ROW_W-1:0] pick_row;
  logic [ROW_W-1:0] rotate_start;

  logic read_src2;
  wake_t read_wake;
  logic [SLICES:0] read_woken;
  logic [PREG_BITS-1:0] read_preg;
  logic [SLICES:0] read_hit;
  logic lane_src2;
  logic lane_urgent;
  wake_t lane_wake;

  logic lane_rewait;
  logic [PREG_BITS-1:0] rewait_preg;
  logic [SLICES:0] rewait_hit;
  logic answer_valid;
  logic answer_booked;
  logic [ROW_W-1:0] answer_row;
  logic [ROWS-1:0] answer_hot;
  logic [PREG_BITS-1:0] answer_preg;
  logic [SLICES:0] answer_hit;
  logic read_cancel;

  logic [ROW_W:0] used_base;

  // An idle broadcast carries the all-ones code, which is no register, so
  // the entry compares need no valid term. A broadcast stamp lies at least
  // two cycles ahead (a fill delay of 3 or more, a rebooking at least two
  // rows and one latency ahead of now + 2), so it is never passed yet and
  // the late stamp needs no compare here.
  for (genvar k = 0; k <= SLICES; k++) begin : g_broadcast
    assign bc_wake[k] = '{stamp: bc_stamp[k], spec: bc_spec[k], passed: 1'b0};
    assign bc_code[k] = bc_valid[k] ? CODE_W'(bc_preg[k][PREG_BITS-1:0]) : '1;
    assign held_now[k] = '{stamp: held_wake[k].stamp, spec: held_wake[k].spec,
                           passed: held_wake[k].passed || held_wake[k].stamp == now};
  end

  // The stamp of a rebooking comes late in the cycle, so the entries take a
  // broadcast's wake fields one cycle after its compare. The compare sets
  // the eligible bit at once, and the read stage takes the held fields of
  // an entry woken in the previous cycle.
  always_ff @(posedge clk) begin
    held_wake <= bc_wake;
  end

  // failure register
  // A d6 failure is written one cycle late, so the write slot it takes is
  // known from a register when dr_taken is decided.
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_valid <= 1'b0;
    end else begin
      fail_valid <= d6_fail;
    end
  end

  // only a speculative operation fails, so the word is taken every cycle
  // and no load enable is needed
  always_ff @(posedge clk) begin
    fail_uop <= d6_fail_uop;
    fail_src2 <= d6_fail_src2;
    fail_preg <= d6_fail_src2 ? d6_fail_uop.src2 : d6_fail_uop.src1;
  end

  // write port
  // The write is decided without the flush compare, which would otherwise
  // stand between the flush tag and all 64 entries. An entry written in F+1
  // for an operation younger than the flush is cancelled in the next cycle.
  assign dr_taken = dr_valid && !fail_valid;
  assign write_valid = fail_valid || dr_valid;
  assign write_uop = fail_valid ? fail_uop : dr_uop;
  assign write_cancel = flush_valid && younger_than_flush(write_uop.rob, flush_tag);
  assign write_src2 = fail_valid ? fail_src2 : dr_wait_src2;
  assign dr_preg = dr_wait_src2 ? dr_uop.src2 : dr_uop.src1;
  assign write_preg = fail_valid ? fail_preg : dr_preg;
  assign write_row = free_row;
  assign write_hot = row_hot(write_valid, write_row);

  // The row for the next write is found a cycle ahead among the rows free
  // now and not written now, so the search does not stand in front of the
  // entries. A row freed now is found one cycle later, which the free-entry
  // rule leaves room for.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_row <= '0;
    end else begin
      free_row <= first_set(~entry_valid & ~write_hot);
    end
  end

  // state of the waited register at write time
  assign sbq_preg = write_preg;
  assign write_hit = match_broadcast(write_preg[PREG_BITS-1:0], bc_code);
  assign write_eligible = !sbq_waiting || (|write_hit);
  assign write_wake = (|write_hit) ? select_wake(write_hit, bc_wake) : '{stamp: sbq_stamp, spec: sbq_spec, passed: sbq_ready};

  // the eligible bit and the wake fields of a new entry are staged and enter
  // the entry a cycle later, to keep the query off the fan-out to the
  // entries. the lane selection of that cycle takes the staged eligible bit.
  // nothing reads the wake fields in that cycle, as the entry is neither in
  // the read stage nor on the lane. the passed bit of the staged stamp is
  // found then too, against the counter of both cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_row <= write_row;
    written_wake <= write_wake;
    written_eligible <= write_eligible;
    written_cancel <= write_cancel;
  end

  assign written_hot = row_hot(written_valid, written_row);
  assign written_passed = written_wake.passed || written_wake.stamp == now || written_wake.stamp + STAMP_W'(1) == now;

  // lane answer
  // The booking side answers late in the cycle, so the answer is registered
  // and acts on the entry in the next cycle, in which the entry is not
  // chosen. A rewait whose other source is broadcast in the answer cycle is
  // dropped: the entry stays eligible and the next presentation reads the
  // new stamp from the scoreboard.
  assign lane_rewait = rp_rewait && !rp_booked;
  assign rewait_preg = lane_src2 ? lane_uop.src1[PREG_BITS-1:0] : lane_uop.src2[PREG_BITS-1:0];
  assign rewait_hit = match_broadcast(rewait_preg, bc_code);

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= rp_booked || (lane_rewait && !(|rewait_hit));
    end
  end

  always_ff @(posedge clk) begin
    answer_booked <= rp_booked;
    answer_row <= lane_row;
    answer_preg <= rewait_preg;
  end

  assign answer_hot = row_hot(answer_valid, answer_row);
  assign answer_hit = match_broadcast(answer_preg, bc_code);

  // entries
  // The flush compare of each entry is registered and frees the entry one
  // cycle later, so the compare does not stand in front of the entry
  // updates. The entry in the read stage is compared at once instead.
  for (genvar i = 0; i < ROWS; i++) begin : g_entry
    logic rewait_here;
    logic keep;
    logic [SLICES:0] hit;

    assign rewait_here = answer_hot[i] && !answer_booked;
    assign entry_alive[i] = entry_valid[i] && !entry_kill[i] && !(written_hot[i] && written_cancel);
    assign keep = entry_alive[i] && !(answer_hot[i] && answer_booked);
    assign hit = rewait_here ? answer_hit : match_broadcast(entry_preg[i], bc_code);
    assign entry_ready[i] = entry_eligible[i] || (written_hot[i] && written_eligible);
    assign entry_urgent[i] = entry_age[i] == AGE_URGENT;
    assign entry_senior[i] = entry_age[i][2] && entry_age[i][1];

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
        entry_eligible[i] <= 1'b0;
        entry_kill[i] <= 1'b0;
        entry_woken[i] <= '0;
      end else begin
        entry_valid[i] <= write_hot[i] || keep;
        entry_eligible[i] <= keep && ((entry_ready[i] && !rewait_here) || (|hit));
        entry_kill[i] <= entry_valid[i] && flush_valid && younger_than_flush(entry_rob[i], flush_tag);
        entry_woken[i] <= entry_valid[i] ? hit : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hot[i]) begin
        entry_rob[i] <= write_uop.rob;
        entry_preg[i] <= write_preg[PREG_BITS-1:0];
        entry_src2[i] <= write_src2;
      end else if (rewait_here) begin
        entry_preg[i] <= answer_preg;
        entry_src2[i] <= !entry_src2[i];
      end
    end

    // wake stamp
    always_ff @(posedge clk) begin
      if (|entry_woken[i]) begin
        entry_wake[i] <= select_wake(entry_woken[i], held_now);
      end else if (written_hot[i]) begin
        entry_wake[i] <= '{stamp: written_wake.stamp, spec: written_wake.spec, passed: written_passed};
      end else begin
        entry_wake[i].passed <= entry_wake[i].passed || entry_wake[i].stamp == now;
      end
    end

    // cycles of eligibility, saturating
    always_ff @(posedge clk) begin
      entry_age[i] <= entry_ready[i] ? entry_age[i] + 3'(!entry_urgent[i]) : '0;
    end
  end

  // lane selection
  // Entries in the read, presentation and answer stages are left out, so one
  // entry is never in two stages. Urgent entries go first, in rotation from the
  // last one served. The rest go lowest row first.
  assign read_hot = row_hot(read_valid, read_row);
  assign lane_hot = row_hot(lane_valid, lane_row);
  assign upper_mask = {ROWS{1'b1}} << rotate_start;
  assign candidate = entry_ready & ~read_hot & ~lane_hot & ~answer_hot;
  assign urgent_candidate = candidate & entry_urgent;
  assign upper_candidate = urgent_candidate & upper_mask;
  assign any_candidate = |candidate;
  assign any_urgent = |urgent_candidate;

  always_comb begin
    if (|upper_candidate) begin
      pick_row = first_set(upper_candidate);
    end else if (any_urgent) begin
      pick_row = first_set(urgent_candidate);
    end else begin
      pick_row = first_set(candidate);
    end
  end

  isq_sram_64x64 u_sram (
    .clk(clk),
    .wr_en(write_valid),
    .wr_addr(write_row),
    .wr_data(write_uop),
    .rd_en(any_candidate),
    .rd_addr(pick_row),
    .rd_data(sram_uop),
    .bist_sel(bist_sel),
    .bist_wr_en(bist_wr_en),
    .bist_rd_en(bist_rd_en),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail)
  );

  // read stage
  // The entry in the read stage can only be woken or pass its stamp, so its
  // fields for the next cycle are formed here and the lane reads registers.
  // Its waited register comes from the word just read, which is cheaper than
  // a readout of the per-entry compares.
  assign read_src2 = |(read_hot & entry_src2);
  assign read_preg = read_src2 ? sram_uop.src2[PREG_BITS-1:0] : sram_uop.src1[PREG_BITS-1:0];
  assign read_hit = match_broadcast(read_preg, bc_code);
  assign read_cancel = flush_valid && younger_than_flush(sram_uop.rob, flush_tag);

  always_comb begin
    read_wake = '0;
    read_woken = '0;
    for (int r = 0; r < ROWS; r++) begin
      read_wake = read_wake | ({WAKE_W{read_hot[r]}} & entry_wake[r]);
      read_woken = read_woken | ({(SLICES + 1){read_hot[r]}} & entry_woken[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      lane_valid <= 1'b0;
      rotate_start <= '0;
    end else begin
      read_valid <= any_candidate;
      lane_valid <= |(read_hot & entry_alive) && !read_cancel;
      rotate_start <= any_urgent ? pick_row + ROW_W'(1) : rotate_start;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= pick_row;
    lane_row <= read_row;
    lane_src2 <= read_src2;
    lane_urgent <= |(read_hot & entry_senior);
    if (|read_hit) begin
      lane_wake <= select_wake(read_hit, bc_wake);
    end else if (|read_woken) begin
      lane_wake <= select_wake(read_woken, held_now);
    end else begin
      lane_wake <= '{stamp: read_wake.stamp, spec: read_wake.spec, passed: read_wake.passed || read_wake.stamp == now};
    end
  end

  // the macro holds its output between reads, so the register follows it
  always_ff @(posedge clk) begin
    lane_uop <= sram_uop;
  end

  // replay lane
  assign rp_valid = lane_valid;
  assign rp_uop = lane_uop;
  assign rp_wait_src2 = lane_src2;
  assign rp_stamp = lane_wake.stamp;
  assign rp_passed = lane_wake.passed;
  assign rp_spec = lane_wake.spec;
  assign rp_urgent = lane_urgent;

  // occupancy
  // Frees and cancels are seen one cycle late, which only overstates the
  // count and keeps the late rp_booked out of this path.
  always_comb begin
    logic [ROWS/2-1:0][1:0] sum1;
    logic [ROWS/4-1:0][2:0] sum2;
    logic [ROWS/8-1:0][3:0] sum3;
    logic [ROWS/16-1:0][4:0] sum4;
    logic [ROWS/32-1:0][5:0] sum5;
    for (int n = 0; n < ROWS / 2; n++) begin
      sum1[n] = 2'(entry_valid[2*n]) + 2'(entry_valid[2*n+1]);
    end
    for (int n = 0; n < ROWS / 4; n++) begin
      sum2[n] = 3'(sum1[2*n]) + 3'(sum1[2*n+1]);
    end
    for (int n = 0; n < ROWS / 8; n++) begin
      sum3[n] = 4'(sum2[2*n]) + 4'(sum2[2*n+1]);
    end
    for (int n = 0; n < ROWS / 16; n++) begin
      sum4[n] = 5'(sum3[2*n]) + 5'(sum3[2*n+1]);
    end
    for (int n = 0; n < ROWS / 32; n++) begin
      sum5[n] = 6'(sum4[2*n]) + 6'(sum4[2*n+1]);
    end
    used_base = (ROW_W+1)'(sum5[0]) + (ROW_W+1)'(sum5[1]) + (ROW_W+1)'(fail_valid) + (ROW_W+1)'(dr_taken);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_used <= '0;
    end else begin
      rq_used <= d6_fail ? used_base + (ROW_W+1)'(1) : used_base;
    end
  end

  assign active = (|entry_valid) || fail_valid;

  // checks
  assert property (@(posedge clk) disable iff (rst) !(fail_valid && dr_taken))
  else $error("replay: two writes in one cycle");

  assert property (@(posedge clk) disable iff (rst) !(write_valid && entry_valid[write_row]))
  else $error("replay: write to an occupied row");

  assert property (@(posedge clk) disable iff (rst) !(write_valid && write_preg >= PREG_W'(NUM_PREGS)))
  else $error("replay: write of an entry waiting on a register beyond NUM_PREGS");

  assert property (@(posedge clk) disable iff (rst) !(d6_fail && !d6_spec))
  else $error("replay: failure without a speculative operation in d6");

  assert property (@(posedge clk) disable iff (rst) !(rp_valid && rp_booked && rp_rewait))
  else $error("replay: lane answered both booked and rewait");

  assert property (@(posedge clk) disable iff (rst)
    !lane_valid || (entry_eligible[lane_row] && entry_src2[lane_row] == lane_src2
                    && ((|entry_woken[lane_row]) ? select_wake(entry_woken[lane_row], held_wake) : entry_wake[lane_row]) == lane_wake
                    && entry_urgent[lane_row] == lane_urgent))
  else $error("replay: lane registers differ from the presented entry");

  assert property (@(posedge clk) disable iff (rst)
    !lane_valid || entry_preg[lane_row] == (lane_src2 ? lane_uop.src2[PREG_BITS-1:0] : lane_uop.src1[PREG_BITS-1:0]))
  else $error("replay: waited register differs from the presented word");

  for (genvar i = 0; i < ROWS; i++) begin : g_entry_check
    assert property (@(posedge clk) disable iff (rst) !(flush_valid && entry_valid[i] && entry_rob[i] - flush_tag == ROB_W'(256)))
    else $error("replay: entry tag 256 from the flush tag");
  end

  for (genvar k = 0; k <= SLICES; k++) begin : g_broadcast_check
    assert property (@(posedge clk) disable iff (rst) !(bc_valid[k] && bc_preg[k] >= PREG_W'(NUM_PREGS)))
    else $error("replay: broadcast of a register beyond NUM_PREGS");

    assert property (@(posedge clk) disable iff (rst) !(bc_valid[k] && bc_stamp[k] - now < STAMP_W'(2)))
    else $error("replay: broadcast stamp less than two cycles ahead");
  end

endmodule
