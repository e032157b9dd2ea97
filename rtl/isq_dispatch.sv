module isq_dispatch
  import isq_pkg::*;
(
  input  logic clk_free,
  input  logic clk_main,
  input  logic rst,
  input  logic [STAMP_W-1:0] now,
  input  logic [STAMP_W-1:0] origin,
  input  logic [ROWS-1:0] upper,
  input  logic flush_valid,
  input  logic [ROB_W-1:0] flush_tag,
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

  // scoreboard ports of D1, two per lane
  output logic [2*LANES-1:0][PREG_W-1:0] source_preg,
  input  logic [2*LANES-1:0] source_ready,
  input  logic [2*LANES-1:0] source_waiting,
  input  logic [2*LANES-1:0] source_spec,
  input  logic [2*LANES-1:0][STAMP_W-1:0] source_stamp,

  // scoreboard ports of the replay lanes
  output logic [SLICES-1:0][PREG_W-1:0] other_preg,
  input  logic [SLICES-1:0] other_ready,
  input  logic [SLICES-1:0] other_waiting,
  input  logic [SLICES-1:0] other_spec,
  input  logic [SLICES-1:0][STAMP_W-1:0] other_stamp,

  // replay queues
  input  logic [SLICES-1:0][6:0] rq_used,
  input  logic [SLICES-1:0] dr_taken,
  input  logic [SLICES-1:0][6:0] spec_held,
  input  logic [SLICES-1:0] rp_valid,
  input  uop_t [SLICES-1:0] rp_uop,
  input  logic [SLICES-1:0] rp_wait_src2,
  input  logic [SLICES-1:0][STAMP_W-1:0] rp_stamp,
  input  logic [SLICES-1:0] rp_passed,
  input  logic [SLICES-1:0] rp_spec,
  input  logic [SLICES-1:0] rp_urgent,
  output logic [SLICES-1:0] rp_booked,
  output logic [SLICES-1:0] rp_rewait,
  output logic [SLICES-1:0] dr_valid,
  output uop_t [SLICES-1:0] dr_uop,
  output logic [SLICES-1:0] dr_wait_src2,
  output logic [SLICES-1:0] dr_spec,

  // booking lanes of the two slices: 0 replay, 1 and 2 dispatch
  output logic [SLICES-1:0][2:0] lane_valid,
  output logic [SLICES-1:0][2:0][PIPES_PER_SLICE-1:0] lane_pipe,
  output logic [SLICES-1:0][2:0][1:0] lane_reads,
  output logic [SLICES-1:0][2:0] lane_spec,
  output logic [SLICES-1:0][2:0] lane_dest,
  output logic [SLICES-1:0][2:0][LAT_W-1:0] lane_lat,
  output logic [SLICES-1:0][2:0][ROB_W-1:0] lane_rob,
  output logic [SLICES-1:0][2:0][ROWS-1:0] lane_mask,
  input  logic [SLICES-1:0][2:0] lane_booked,
  input  logic [SLICES-1:0][2:0][ROW_W-1:0] lane_row,
  input  logic [SLICES-1:0][1:0][ROWS-1:0] bypass_mask,
  input  logic [PIPES-1:0] book_valid,

  // bookings of the previous cycle
  output uop_t [PIPES-1:0] book_uop,
  output logic [PIPES-1:0] book_spec,
  output logic [SLICES*3-1:0] stamp_valid,
  output logic [SLICES*3-1:0][PREG_W-1:0] stamp_preg,
  output logic [SLICES*3-1:0][STAMP_W-1:0] stamp_value,
  output logic [SLICES*3-1:0] stamp_spec,
  output logic [SLICES-1:0] replay_wait_valid,
  output logic [SLICES-1:0][PREG_W-1:0] replay_wait_preg,

  output logic active
);

  // the queue indices wrap by width, so the depth is a power of two
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH);

  // records of the dispatch lanes, numbered 2 * slice + lane - 1
  localparam int RECORDS = 2 * SLICES;

  typedef struct packed {
    logic pending;
    logic waiting;
    logic spec;
    logic passed;
    logic [STAMP_W-1:0] stamp;
  } source_t;

  // rows a source lets its lane book: every row, none, or the rows from a
  // row on, where wrap marks a row below the origin
  typedef struct packed {
    logic all;
    logic none;
    logic wrap;
    logic [ROW_W-1:0] row;
  } bound_t;

  typedef bound_t [1:0] bounds_t;

  // the latency is looked up again from the class when an entry enters a
  // lane, which is safe because the latencies change only on an empty block
  typedef struct packed {
    logic valid;
    logic late;
    logic slice;
    logic [1:0] pipe;
    source_t [1:0] src;
    uop_t uop;
  } entry_t;

  // an entry after this cycle's flush and records. fresh marks the record
  // that resolved a source, whose passed bit then already holds the check
  // of the next cycle. the kept stamps are carried beside, so that their
  // place is found apart from the records
  typedef struct packed {
    entry_t entry;
    logic [1:0][RECORDS-1:0] fresh;
    logic [1:0][STAMP_W-1:0] kept;
    logic [1:0] kept_passed;
  } view_t;

  typedef struct packed {
    logic valid;
    logic to_replay;
    logic dest_valid;
    logic [PREG_W-1:0] dest;
    logic spec;
    logic [LAT_W-1:0] lat;
  } record_t;

  localparam source_t SOURCE_READY = '{pending: 1'b0, waiting: 1'b0, spec: 1'b0, passed: 1'b1, stamp: '0};

  // time
  logic [STAMP_W-1:0] now_plus_2;
  logic [STAMP_W-1:0] now_plus_5;
  logic [STAMP_W-1:0] origin_next;

  assign now_plus_2 = now + STAMP_W'(2);
  assign now_plus_5 = now + STAMP_W'(5);
  assign origin_next = origin + STAMP_W'(1);

  // a stamp kept from the next cycle on still bounds a booking there when
  // it lies 6 to 74 cycles ahead now; otherwise it is marked passed, which
  // also catches a stamp taken in after it had already dropped below.
  // a stamp is checked in full only when it is taken in. once live, it can
  // leave the range only by reaching now + 5, so a kept stamp is compared
  // with now + 5 alone. this relies on the main clock running in every
  // cycle in which the buffer holds anything
  function automatic logic stamp_live(input logic [STAMP_W-1:0] stamp, input logic [STAMP_W-1:0] base);
    logic [STAMP_W-1:0] ahead;
    ahead = stamp - base;
    return (ahead >= STAMP_W'(6)) && (ahead <= STAMP_W'(74));
  endfunction

  // place of a stamp against the next origin: past the window, or below it
  function automatic logic stamp_beyond(input logic [STAMP_W-1:0] stamp, input logic [STAMP_W-1:0] next);
    logic [STAMP_W-1:0] offset;
    offset = stamp - next;
    return offset[STAMP_W-1];
  endfunction

  function automatic logic stamp_wrap(input logic [STAMP_W-1:0] stamp, input logic [STAMP_W-1:0] next);
    return stamp[ROW_W-1:0] < next[ROW_W-1:0];
  endfunction

  function automatic bound_t source_bound(input logic excluded, input logic beyond, input logic wrap,
                                          input logic [ROW_W-1:0] row);
    bound_t result;
    result.all = excluded;
    result.none = ~excluded & beyond;
    result.wrap = wrap;
    result.row = row;
    return result;
  endfunction

  // rows from the bound to the end of the window: the rows at or above the
  // bound row together with those below the origin, or when the bound wraps
  // only the rows in both, which is the majority of the two and ~wrap. The
  // decode of the bound row comes apart from the rows, so that the lanes can
  // select decoded bounds
  typedef struct packed {
    logic [7:0] high_above;
    logic [7:0] high_same;
    logic [7:0] low_at;
    logic open_end;
  } bound_code_t;

  typedef bound_code_t [1:0] codes_t;

  function automatic bound_code_t bound_code(input bound_t bound);
    bound_code_t code;
    for (int h = 0; h < 8; h++) begin
      code.high_above[h] = ((3'(h) > bound.row[5:3]) & ~bound.none) | bound.all;
      code.high_same[h] = (3'(h) == bound.row[5:3]) & ~bound.none & ~bound.all;
      code.low_at[h] = 3'(h) >= bound.row[2:0];
    end
    code.open_end = ~(bound.wrap & ~bound.all) & ~bound.none;
    return code;
  endfunction

  function automatic logic [ROWS-1:0] code_rows(input bound_code_t code, input logic [ROWS-1:0] below_origin);
    logic [ROWS-1:0] result;
    for (int r = 0; r < ROWS; r++) begin
      logic above_row;
      above_row = code.high_above[r/8] | (code.high_same[r/8] & code.low_at[r%8]);
      result[r] = (above_row & below_origin[r]) | (above_row & code.open_end) | (below_origin[r] & code.open_end);
    end
    return result;
  endfunction

  function automatic logic [ROWS-1:0] bound_rows(input bound_t bound, input logic [ROWS-1:0] below_origin);
    return code_rows(bound_code(bound), below_origin);
  endfunction

  function automatic logic [1:0] kind_of(input logic [2:0] op_class);
    logic [1:0] kind;
    case (op_class)
      CLASS_BRANCH: kind = 2'd1;
      CLASS_MUL: kind = 2'd2;
      CLASS_LOAD, CLASS_STORE: kind = 2'd3;
      default: kind = 2'd0;
    endcase
    return kind;
  endfunction

  function automatic logic [LAT_W-1:0] latency_of(input logic [2:0] op_class, input logic [LAT_W-1:0] alu,
                                                  input logic [LAT_W-1:0] branch, input logic [LAT_W-1:0] mul,
                                                  input logic [LAT_W-1:0] load);
    logic [LAT_W-1:0] lat;
    case (op_class)
      CLASS_BRANCH: lat = branch;
      CLASS_MUL: lat = mul;
      CLASS_LOAD, CLASS_STORE: lat = load;
      default: lat = alu;
    endcase
    return lat;
  endfunction

  function automatic logic [PREG_W-1:0] source_reg(input logic [PREG_W-1:0] first, input logic [PREG_W-1:0] second,
                                                   input int j);
    return (j == 0) ? first : second;
  endfunction

  // younger than the flush: later index in the same wrap or earlier index
  // in the other; both tags lie within one ROB of each other
  function automatic logic killed(input logic valid, input logic [ROB_W-1:0] rob, input logic [ROB_W-1:0] flushed);
    logic later;
    logic same;
    later = rob[ROB_W-2:0] > flushed[ROB_W-2:0];
    same = rob[ROB_W-2:0] == flushed[ROB_W-2:0];
    return valid & ((rob[ROB_W-1] == flushed[ROB_W-1]) ? later : (~later & ~same));
  endfunction

  // registered results of last cycle's booking lanes
  record_t [SLICES-1:0][2:0] record;
  logic [SLICES-1:0][2:0][STAMP_W-1:0] record_stamp;
  logic [SLICES-1:0][2:0][STAMP_W-1:0] record_reach;

  always_comb begin
    // the booked row lies 1 to 63 cycles after now + 2, so the issue cycle
    // is the row with the top bit of now + 2, carried when the row wrapped.
    // the stamp then lies reach + 2 cycles after now, so the check it gets
    // in the next cycle needs no stamp arithmetic
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < 3; l++) begin
        logic [STAMP_W-1:0] issue;
        issue = {now_plus_2[STAMP_W-1] ^ (lane_row[s][l] < now_plus_2[ROW_W-1:0]), lane_row[s][l]};
        record_stamp[s][l] = issue + {3'b000, record[s][l].lat};
        record_reach[s][l] = {1'b0, lane_row[s][l] - now_plus_2[ROW_W-1:0]} + {3'b000, record[s][l].lat};
      end
    end
  end

  // dispatch records seen by the buffer, with the place of each stamp and
  // the check it gets in the next cycle
  logic [RECORDS-1:0] rec_valid;
  logic [RECORDS-1:0] rec_dest_valid;
  logic [RECORDS-1:0][PREG_W-1:0] rec_dest;
  logic [RECORDS-1:0] rec_replay;
  logic [RECORDS-1:0] rec_spec;
  logic [RECORDS-1:0][STAMP_W-1:0] rec_stamp;
  logic [RECORDS-1:0] rec_dead;
  logic [RECORDS-1:0] rec_beyond;
  logic [RECORDS-1:0] rec_wrap;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 1; l < 3; l++) begin
        rec_valid[2*s+l-1] = record[s][l].valid;
        rec_dest_valid[2*s+l-1] = record[s][l].dest_valid;
        rec_dest[2*s+l-1] = record[s][l].dest;
        rec_replay[2*s+l-1] = record[s][l].to_replay;
        rec_spec[2*s+l-1] = record[s][l].spec;
        rec_stamp[2*s+l-1] = record_stamp[s][l];
        rec_dead[2*s+l-1] = (record_reach[s][l] < STAMP_W'(5)) || (record_reach[s][l] > STAMP_W'(73));
        rec_beyond[2*s+l-1] = stamp_beyond(record_stamp[s][l], origin_next);
        rec_wrap[2*s+l-1] = stamp_wrap(record_stamp[s][l], origin_next);
      end
    end
  end

  // a pending source learns its producer's booking or replay in the cycle
  // after the producer left its lane
  function automatic view_t view_of(input entry_t e, input logic [1:0][RECORDS-1:0] hits, input logic flush,
                                    input logic [ROB_W-1:0] flushed);
    view_t result;
    result.entry = e;
    for (int j = 0; j < 2; j++) begin
      source_t s;
      logic [STAMP_W-1:0] hit_stamp;
      s = e.src[j];
      result.kept[j] = s.stamp;
      s.passed = s.passed | (s.stamp == now_plus_5);
      result.kept_passed[j] = s.passed;
      hit_stamp = '0;
      for (int k = 0; k < RECORDS; k++) begin
        hit_stamp = hit_stamp | ({STAMP_W{hits[j][k]}} & rec_stamp[k]);
      end
      result.fresh[j] = {RECORDS{s.pending}} & hits[j];
      if (result.fresh[j] != '0) begin
        s.pending = 1'b0;
        s.waiting = (hits[j] & rec_replay) != '0;
        s.spec = (hits[j] & rec_spec) != '0;
        s.stamp = hit_stamp;
        s.passed = (hits[j] & rec_dead) != '0;
      end
      result.entry.src[j] = s;
    end
    result.entry.valid = e.valid & ~killed(flush, e.uop.rob, flushed);
    return result;
  endfunction

  function automatic logic [1:0][RECORDS-1:0] hits_of(input entry_t e);
    logic [1:0][RECORDS-1:0] hits;
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < RECORDS; k++) begin
        hits[j][k] = rec_valid[k] & rec_dest_valid[k] & (rec_dest[k] == source_reg(e.uop.src1, e.uop.src2, j));
      end
    end
    return hits;
  endfunction

  // bounds of a view from the next cycle on. a source still pending takes
  // its rows from the producer's bypass instead. a fresh source takes the
  // place of its record, since a register has one producer in flight and so
  // at most one record names it
  function automatic bounds_t view_bounds(input view_t v);
    bounds_t place;
    for (int j = 0; j < 2; j++) begin
      source_t s;
      s = v.entry.src[j];
      if (v.fresh[j] != '0) begin
        place[j] = source_bound(1'b0, (v.fresh[j] & rec_beyond) != '0, (v.fresh[j] & rec_wrap) != '0,
                                s.stamp[ROW_W-1:0]);
      end else begin
        place[j] = source_bound(s.pending | v.kept_passed[j], stamp_beyond(v.kept[j], origin_next),
                                stamp_wrap(v.kept[j], origin_next), v.kept[j][ROW_W-1:0]);
      end
    end
    return place;
  endfunction

  // D0
  logic [LANES-1:0] d0_lane_valid;
  uop_t [LANES-1:0] d0_uop;
  logic room;
  logic room_next;
  logic accept;
  logic d0_moves;

  assign accept = disp_valid & disp_ready_q;
  assign d0_valid = |d0_lane_valid;
  assign d0_moves = d0_valid & room;

  always_ff @(posedge clk_free) begin
    if (accept) begin
      d0_uop <= disp_uop;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      d0_lane_valid <= '0;
      disp_ready_q <= 1'b0;
    end else begin
      if (accept) begin
        d0_lane_valid <= disp_lane_valid;
      end else if (d0_moves) begin
        d0_lane_valid <= '0;
      end else begin
        for (int i = 0; i < LANES; i++) begin
          d0_lane_valid[i] <= d0_lane_valid[i] & ~killed(flush_valid, d0_uop[i].rob, flush_tag);
        end
      end
      disp_ready_q <= ~hold & (|slice_enable) & room_next;
    end
  end

  // booking buffer: per slice two lanes and a queue behind them. the lanes
  // also keep their bound, their latency and, per source, which of this
  // cycle's records names its register
  typedef struct packed {
    entry_t entry;
    logic [LAT_W-1:0] lat;
    bounds_t bound;
    logic [1:0][RECORDS-1:0] match;
  } lane_t;

  // the fields that the row tests read (valid, pipe, the pending and
  // speculative bits of each source, the register valid bits and the
  // latency) are lane registers, loaded at the end of the cycle from the
  // bookings. The rest of each lane, the bounds, matches and tags among
  // them, is not: the cycle registers the four candidates for the next lanes
  // (lane A staying, lane B staying, the first and the second refill) and
  // which lanes left, and the next cycle selects the rest from them. The
  // bookings thus reach 14 lane-register bits per lane. The selected fields
  // reach the search through the bounds and the flush compare, well ahead
  // of the row tests of last cycle's bookings
  localparam int CAND_A = 0;
  localparam int CAND_B = 1;
  localparam int CAND_R0 = 2;
  localparam int CAND_R1 = 3;
  localparam int MASK_COPIES = 4;

  lane_t [SLICES-1:0][3:0] cand;
  lane_t [SLICES-1:0][3:0] cand_next;
  logic [SLICES-1:0][1:0] left;
  lane_t [SLICES-1:0] early_a;
  lane_t [SLICES-1:0] early_b;
  lane_t [SLICES-1:0] early_a_next;
  lane_t [SLICES-1:0] early_b_next;
  lane_t [SLICES-1:0] sel_a;
  lane_t [SLICES-1:0] sel_b;

  // a lane as the search sees it: its early fields from the lane register,
  // the rest from the selected candidate
  function automatic entry_t lane_entry(input lane_t early, input lane_t selected);
    entry_t result;
    result = selected.entry;
    result.valid = early.entry.valid;
    result.pipe = early.entry.pipe;
    for (int j = 0; j < 2; j++) begin
      result.src[j].pending = early.entry.src[j].pending;
      result.src[j].spec = early.entry.src[j].spec;
    end
    result.uop.src1_valid = early.entry.uop.src1_valid;
    result.uop.src2_valid = early.entry.uop.src2_valid;
    result.uop.dst_valid = early.entry.uop.dst_valid;
    return result;
  endfunction

  entry_t [LANES-1:0] d1;
  entry_t [SLICES-1:0] lane_a;
  entry_t [SLICES-1:0] lane_b;
  logic [SLICES-1:0][LAT_W-1:0] a_lat;
  logic [SLICES-1:0][LAT_W-1:0] b_lat;
  codes_t [SLICES-1:0][3:0] cand_code;
  codes_t [SLICES-1:0] a_code;
  codes_t [SLICES-1:0] b_code;
  logic [SLICES-1:0][1:0][RECORDS-1:0] a_match;
  logic [SLICES-1:0][1:0][RECORDS-1:0] b_match;

  // left is {lane A left, lane B left}: both stay; B left, so A stays and B
  // takes the first refill; A left, so B moves up and the first refill
  // follows; both left, so the two refills
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 2; j++) begin
          cand_code[s][k][j] = bound_code(cand[s][k].bound[j]);
        end
      end
      case (left[s])
        2'b00: begin
          sel_a[s] = cand[s][CAND_A];
          sel_b[s] = cand[s][CAND_B];
          a_code[s] = cand_code[s][CAND_A];
          b_code[s] = cand_code[s][CAND_B];
        end
        2'b01: begin
          sel_a[s] = cand[s][CAND_A];
          sel_b[s] = cand[s][CAND_R0];
          a_code[s] = cand_code[s][CAND_A];
          b_code[s] = cand_code[s][CAND_R0];
        end
        2'b10: begin
          sel_a[s] = cand[s][CAND_B];
          sel_b[s] = cand[s][CAND_R0];
          a_code[s] = cand_code[s][CAND_B];
          b_code[s] = cand_code[s][CAND_R0];
        end
        default: begin
          sel_a[s] = cand[s][CAND_R0];
          sel_b[s] = cand[s][CAND_R1];
          a_code[s] = cand_code[s][CAND_R0];
          b_code[s] = cand_code[s][CAND_R1];
        end
      endcase
      lane_a[s] = lane_entry(early_a[s], sel_a[s]);
      lane_b[s] = lane_entry(early_b[s], sel_b[s]);
      a_lat[s] = early_a[s].lat;
      b_lat[s] = early_b[s].lat;
      a_match[s] = sel_a[s].match;
      b_match[s] = sel_b[s].match;
    end
  end
  entry_t [SLICES-1:0][QUEUE_DEPTH-1:0] queue;
  logic [SLICES-1:0][QUEUE_W-1:0] queue_head;
  logic [SLICES-1:0][QUEUE_W:0] queue_count;
  logic [SLICES-1:0][QUEUE_DEPTH-1:0] queue_live;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        logic [QUEUE_W-1:0] distance;
        distance = QUEUE_W'(q) - queue_head[s];
        queue_live[s][q] = {1'b0, distance} < queue_count[s];
      end
    end
  end

  // D1: scoreboard reads, dependencies and steering
  entry_t [LANES-1:0] d1_next;
  logic [LANES-1:0] d0_kill;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      d0_kill[i] = killed(flush_valid, d0_uop[i].rob, flush_tag);
      for (int j = 0; j < 2; j++) begin
        source_preg[2*i+j] = source_reg(d0_uop[i].src1, d0_uop[i].src2, j);
      end
    end
  end

  // destinations of operations not booked yet. The lanes are compared in
  // their four registered candidates, and the candidates that the lanes
  // hold are picked after the compare, which keeps the select by left and
  // its fan-out off this path.
  logic [SLICES-1:0][3:0] cand_held;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic a_held;
      logic b_held;
      a_held = early_a[s].entry.valid & early_a[s].entry.uop.dst_valid;
      b_held = early_b[s].entry.valid & early_b[s].entry.uop.dst_valid;
      case (left[s])
        2'b00: cand_held[s] = {1'b0, 1'b0, b_held, a_held};
        2'b01: cand_held[s] = {1'b0, b_held, 1'b0, a_held};
        2'b10: cand_held[s] = {1'b0, b_held, a_held, 1'b0};
        default: cand_held[s] = {b_held, a_held, 1'b0, 1'b0};
      endcase
    end
  end

  function automatic logic produced_by_buffer(input logic [PREG_W-1:0] preg, input entry_t [LANES-1:0] stage,
                                              input entry_t [SLICES-1:0][QUEUE_DEPTH-1:0] q,
                                              input logic [SLICES-1:0][QUEUE_DEPTH-1:0] live);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      hit = hit | (stage[i].valid & stage[i].uop.dst_valid & (stage[i].uop.dst == preg));
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 4; k++) begin
        hit = hit | (cand_held[s][k] & (cand[s][k].entry.uop.dst == preg));
      end
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        hit = hit | (live[s][k] & q[s][k].valid & q[s][k].uop.dst_valid & (q[s][k].uop.dst == preg));
      end
    end
    return hit;
  endfunction

  logic [LANES-1:0] d1_late;
  logic [LANES-1:0][1:0] d1_kind;
  logic [LANES-1:0] d1_lane_valid;
  source_t [LANES-1:0][1:0] d1_source;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      d1_lane_valid[i] = d0_lane_valid[i] & ~d0_kill[i];
      d1_kind[i] = kind_of(d0_uop[i].op_class);
      d1_late[i] = 1'b0;
      for (int j = 0; j < 2; j++) begin
        logic [PREG_W-1:0] preg;
        logic in_group;
        logic in_buffer;
        logic recorded;
        logic recorded_replay;
        logic [STAMP_W-1:0] recorded_stamp;
        logic recorded_spec;
        logic taken_dead;
        source_t src;
        preg = source_reg(d0_uop[i].src1, d0_uop[i].src2, j);
        in_group = 1'b0;
        for (int k = 0; k < i; k++) begin
          in_group = in_group | (d0_lane_valid[k] & d0_uop[k].dst_valid & (d0_uop[k].dst == preg));
        end
        in_buffer = produced_by_buffer(preg, d1, queue, queue_live);
        recorded = 1'b0;
        recorded_replay = 1'b0;
        recorded_stamp = '0;
        recorded_spec = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          for (int l = 0; l < 3; l++) begin
            logic hit;
            hit = record[s][l].valid & record[s][l].dest_valid & (record[s][l].dest == preg);
            recorded = recorded | hit;
            recorded_replay = recorded_replay | (hit & record[s][l].to_replay);
            recorded_stamp = recorded_stamp | ({STAMP_W{hit}} & record_stamp[s][l]);
            recorded_spec = recorded_spec | (hit & record[s][l].spec);
          end
        end
        taken_dead = ~stamp_live(recorded ? recorded_stamp : source_stamp[2*i+j], now);
        if (!((j == 0) ? d0_uop[i].src1_valid : d0_uop[i].src2_valid)) begin
          src = SOURCE_READY;
        end else if (in_group || in_buffer) begin
          src = '0;
          src.pending = 1'b1;
        end else if (recorded) begin
          src = '0;
          src.waiting = recorded_replay;
          src.spec = recorded_spec;
          src.stamp = recorded_stamp;
          src.passed = taken_dead;
        end else if (source_ready[2*i+j]) begin
          src = SOURCE_READY;
        end else begin
          src = '0;
          src.waiting = source_waiting[2*i+j];
          src.spec = source_spec[2*i+j];
          src.stamp = source_stamp[2*i+j];
          src.passed = taken_dead;
        end
        d1_source[i][j] = src;
        d1_late[i] = d1_late[i] | (((j == 0) ? d0_uop[i].src1_valid : d0_uop[i].src2_valid) & in_group);
      end
    end
  end

  // steering: the group is split into two pairs, one per slice, choosing the
  // pairing that keeps operations booking in one cycle off each other's
  // pipes and off the pipes of operations still ahead in the slice
  logic toggle;
  logic [SLICES-1:0] carried_one;
  logic [SLICES-1:0] carried_two;
  logic [SLICES-1:0][2:0] carried_pipes;
  logic [SLICES-1:0][2:0] recent_pipes;
  logic [LANES-1:0] d1_slice;
  logic [LANES-1:0][1:0] d1_pipe;

  // operations of a slice still unbooked when the group in D1 first books:
  // the late ones of the group ahead, or what exceeds one cycle of two
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [2:0] late_count;
      logic [QUEUE_W+2:0] ahead;
      logic [2:0] late_pipes;
      logic [2:0] all_pipes;
      late_count = '0;
      ahead = {2'b00, queue_count[s]};
      late_pipes = '0;
      all_pipes = '0;
      for (int i = 0; i < LANES; i++) begin
        logic here;
        here = d1[i].valid & (d1[i].slice == 1'(s));
        ahead = ahead + {{(QUEUE_W+2){1'b0}}, here};
        late_count = late_count + {2'b00, here & d1[i].late};
        for (int p = 0; p < PIPES_PER_SLICE; p++) begin
          all_pipes[p] = all_pipes[p] | (here & (d1[i].pipe == 2'(p)));
          late_pipes[p] = late_pipes[p] | (here & d1[i].late & (d1[i].pipe == 2'(p)));
        end
      end
      carried_one[s] = (ahead >= (QUEUE_W + 3)'(3)) | (late_count != '0);
      carried_two[s] = (ahead >= (QUEUE_W + 3)'(4)) | (late_count >= 3'd2);
      carried_pipes[s] = (ahead >= (QUEUE_W + 3)'(3)) ? all_pipes : late_pipes;
      recent_pipes[s] = all_pipes | ({3{lane_a[s].valid}} & (3'b001 << lane_a[s].pipe))
                      | ({3{lane_b[s].valid}} & (3'b001 << lane_b[s].pipe));
    end
  end

  // a lone ALU operation keeps off the pipe of an operation booking in its
  // cycle, then off the pipes of the operations just ahead in the slice,
  // whose multiply would often take the same write bus, else follows the
  // toggle
  function automatic logic [1:0] alu_default(input logic [1:0] carried, input logic [1:0] recent,
                                             input logic alternate);
    logic [1:0] pipe;
    if (carried[0] != carried[1]) begin
      pipe = {1'b0, carried[0]};
    end else if (recent[0] != recent[1]) begin
      pipe = {1'b0, recent[0]};
    end else begin
      pipe = {1'b0, alternate};
    end
    return pipe;
  endfunction

  // pipe of an operation given its partner in the same slice
  function automatic logic [1:0] pipe_in_pair(input logic [1:0] kind, input logic [1:0] partner_kind,
                                              input logic partner_shares, input logic older,
                                              input logic [1:0] fallback);
    logic [1:0] pipe;
    case (kind)
      2'd1: pipe = 2'd0;
      2'd2: pipe = 2'd1;
      2'd3: pipe = 2'd2;
      default: begin
        if (partner_shares && partner_kind == 2'd1) begin
          pipe = 2'd1;
        end else if (partner_shares && partner_kind == 2'd2) begin
          pipe = 2'd0;
        end else if (partner_shares && partner_kind == 2'd0) begin
          pipe = older ? 2'd0 : 2'd1;
        end else begin
          pipe = fallback;
        end
      end
    endcase
    return pipe;
  endfunction

  // options: pairings 01|23, 02|13 and 03|12, the pair with lane 0 going to
  // slice 0 or 1; an option is good when no two operations of a booking cycle
  // need one pipe, a slice gets no more than it books in a cycle, and a late
  // operation has two operations ahead of it in its slice
  always_comb begin
    logic [5:0][LANES-1:0] option_slice;
    logic [5:0][LANES-1:0][1:0] option_pipe;
    logic [5:0] good;
    logic [5:0] fair;
    logic [5:0] pick;
    logic [11:0] wanted;

    for (int c = 0; c < 6; c++) begin
      logic [LANES-1:0][1:0] partner;
      logic conflict;
      logic crowded;
      case (c / 2)
        0: partner = {2'd2, 2'd3, 2'd0, 2'd1};
        1: partner = {2'd1, 2'd0, 2'd3, 2'd2};
        default: partner = {2'd0, 2'd1, 2'd2, 2'd3};
      endcase
      for (int i = 0; i < LANES; i++) begin
        option_slice[c][i] = ((i == 0) || (partner[i] == 2'd0)) ? 1'(c % 2) : ~1'(c % 2);
      end
      conflict = 1'b0;
      crowded = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        logic [1:0] j;
        logic sl;
        logic shares;
        logic partner_older;
        logic [1:0] fallback;
        j = partner[i];
        sl = option_slice[c][i];
        shares = d1_lane_valid[j] & (d1_late[j] == d1_late[i]);
        partner_older = d1_lane_valid[j] & (int'(j) < i);
        fallback = d1_late[i] ? {1'b0, toggle} : alu_default(carried_pipes[sl][1:0], recent_pipes[sl][1:0], toggle);
        option_pipe[c][i] = pipe_in_pair(d1_kind[i], d1_kind[j], shares, int'(j) > i, fallback);
        conflict = conflict | (d1_lane_valid[i] & shares & (d1_kind[i] == d1_kind[j]) & (d1_kind[i] != 2'd0));
        if (d1_lane_valid[i] && !d1_late[i]) begin
          crowded = crowded | carried_two[sl] | (carried_one[sl] & d1_lane_valid[j] & ~d1_late[j])
                  | carried_pipes[sl][option_pipe[c][i]];
        end
        if (d1_lane_valid[i] && d1_late[i]) begin
          crowded = crowded | ~(carried_two[sl] | (carried_one[sl] & partner_older));
        end
      end
      good[c] = ~conflict & ~crowded;
      fair[c] = ~conflict;
    end

    // first good option, then first fair one, the orientation of toggle first
    for (int k = 0; k < 12; k++) begin
      logic [2:0] c;
      c = 3'(2 * (k % 3)) + ((k % 6 < 3) ? {2'b00, toggle} : {2'b00, ~toggle});
      wanted[k] = (k < 6) ? good[c] : fair[c];
    end
    pick = '0;
    for (int k = 0; k < 12; k++) begin
      logic [2:0] c;
      logic [11:0] ahead;
      c = 3'(2 * (k % 3)) + ((k % 6 < 3) ? {2'b00, toggle} : {2'b00, ~toggle});
      ahead = wanted & ((12'd1 << k) - 12'd1);
      pick[c] = pick[c] | (wanted[k] & (ahead == '0));
    end
    if (wanted == '0) begin
      pick[{2'b00, toggle}] = 1'b1;
    end

    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] older_alu;
      older_alu = '0;
      for (int k = 0; k < i; k++) begin
        older_alu[k] = d1_lane_valid[k] & (d1_kind[k] == 2'd0);
      end
      if (slice_enable == 2'b11) begin
        d1_slice[i] = 1'b0;
        d1_pipe[i] = '0;
        for (int c = 0; c < 6; c++) begin
          d1_slice[i] = d1_slice[i] | (pick[c] & option_slice[c][i]);
          d1_pipe[i] = d1_pipe[i] | ({2{pick[c]}} & option_pipe[c][i]);
        end
      end else begin
        // one slice: pipes by class, the ALU operations of a group alternate
        d1_slice[i] = ~slice_enable[0];
        d1_pipe[i] = pipe_in_pair(d1_kind[i], 2'd3, 1'b0, 1'b1, {1'b0, ^older_alu});
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      d1_next[i].valid = d1_lane_valid[i] & d0_moves;
      d1_next[i].late = d1_late[i];
      d1_next[i].slice = d1_slice[i];
      d1_next[i].pipe = d1_pipe[i];
      d1_next[i].src = d1_source[i];
      d1_next[i].uop = d0_uop[i];
    end
  end

  // D2: D1 results wait here when the buffer is full and keep snooping
  view_t [LANES-1:0] d2_view;
  logic [SLICES-1:0][LANES-1:0] arriving;
  logic [LANES-1:0][1:0] arriving_rank;
  logic [SLICES-1:0][2:0] arriving_count;

  // ranks are counted before the flush compare, so a cancelled operation
  // arrives as a hole
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      d2_view[i] = view_of(d1[i], hits_of(d1[i]), flush_valid, flush_tag);
    end
    arriving_rank = '0;
    for (int s = 0; s < SLICES; s++) begin
      arriving_count[s] = '0;
      for (int i = 0; i < LANES; i++) begin
        arriving[s][i] = d1[i].valid & (d1[i].slice == 1'(s));
        if (arriving[s][i]) begin
          arriving_rank[i] = arriving_count[s][1:0];
        end
        arriving_count[s] = arriving_count[s] + {2'b00, arriving[s][i]};
      end
    end
  end

  // D3: lanes, replay hold and booking decisions
  view_t [SLICES-1:0] a_view;
  view_t [SLICES-1:0] b_view;
  view_t [SLICES-1:0][QUEUE_DEPTH-1:0] queue_view;
  view_t [SLICES-1:0] refill_0;
  view_t [SLICES-1:0] refill_1;
  logic [SLICES-1:0][QUEUE_W:0] available;
  logic [SLICES-1:0][QUEUE_DEPTH-1:0][LANES-1:0] queue_write;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      a_view[s] = view_of(lane_a[s], a_match[s] & {2{rec_valid}}, flush_valid, flush_tag);
      b_view[s] = view_of(lane_b[s], b_match[s] & {2{rec_valid}}, flush_valid, flush_tag);
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        queue_view[s][q] = view_of(queue[s][q], hits_of(queue[s][q]), flush_valid, flush_tag);
      end
      available[s] = queue_count[s] + (room ? arriving_count[s] : '0);

      // arrivals behind the live entries
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        for (int i = 0; i < LANES; i++) begin
          queue_write[s][q][i] = room & arriving[s][i]
                               & (queue_head[s] + queue_count[s][QUEUE_W-1:0] + arriving_rank[i] == QUEUE_W'(q));
        end
      end

      // refills from the queue head, then from the arrivals
      refill_0[s] = '0;
      refill_1[s] = '0;
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (queue_count[s] != '0 && queue_head[s] == QUEUE_W'(q)) begin
          refill_0[s] = refill_0[s] | queue_view[s][q];
        end
        if (queue_count[s] > (QUEUE_W + 1)'(1) && queue_head[s] + QUEUE_W'(1) == QUEUE_W'(q)) begin
          refill_1[s] = refill_1[s] | queue_view[s][q];
        end
      end
      for (int i = 0; i < LANES; i++) begin
        if (room && arriving[s][i]) begin
          if (queue_count[s] == '0 && arriving_rank[i] == 2'd0) begin
            refill_0[s] = refill_0[s] | d2_view[i];
          end
          if ((queue_count[s] == '0 && arriving_rank[i] == 2'd1)
              || (queue_count[s] == (QUEUE_W + 1)'(1) && arriving_rank[i] == 2'd0)) begin
            refill_1[s] = refill_1[s] | d2_view[i];
          end
        end
      end
    end
  end

  // next lane candidates
  bounds_t [SLICES-1:0] a_stay_bound;
  bounds_t [SLICES-1:0] b_stay_bound;
  bounds_t [SLICES-1:0] refill_0_bound;
  bounds_t [SLICES-1:0] refill_1_bound;
  logic [SLICES-1:0][1:0][RECORDS-1:0] a_stay_match;
  logic [SLICES-1:0][1:0][RECORDS-1:0] b_stay_match;
  logic [SLICES-1:0][1:0][RECORDS-1:0] refill_0_match;
  logic [SLICES-1:0][1:0][RECORDS-1:0] refill_1_match;
  logic [SLICES-1:0][LAT_W-1:0] refill_0_lat;
  logic [SLICES-1:0][LAT_W-1:0] refill_1_lat;

  // next cycle's records are this cycle's lanes
  function automatic logic [1:0][RECORDS-1:0] next_match(input uop_t uop);
    logic [1:0][RECORDS-1:0] match;
    for (int j = 0; j < 2; j++) begin
      for (int s = 0; s < SLICES; s++) begin
        match[j][2*s] = lane_a[s].uop.dst_valid & (lane_a[s].uop.dst == source_reg(uop.src1, uop.src2, j));
        match[j][2*s+1] = lane_b[s].uop.dst_valid & (lane_b[s].uop.dst == source_reg(uop.src1, uop.src2, j));
      end
    end
    return match;
  endfunction

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      a_stay_bound[s] = view_bounds(a_view[s]);
      b_stay_bound[s] = view_bounds(b_view[s]);
      refill_0_bound[s] = view_bounds(refill_0[s]);
      refill_1_bound[s] = view_bounds(refill_1[s]);
      a_stay_match[s] = next_match(lane_a[s].uop);
      b_stay_match[s] = next_match(lane_b[s].uop);
      refill_0_match[s] = next_match(refill_0[s].entry.uop);
      refill_1_match[s] = next_match(refill_1[s].entry.uop);
      refill_0_lat[s] = latency_of(refill_0[s].entry.uop.op_class, lat_alu, lat_branch, lat_mul, lat_load);
      refill_1_lat[s] = latency_of(refill_1[s].entry.uop.op_class, lat_alu, lat_branch, lat_mul, lat_load);
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      cand_next[s][CAND_A] = '{entry: a_view[s].entry, lat: a_lat[s], bound: a_stay_bound[s], match: a_stay_match[s]};
      cand_next[s][CAND_B] = '{entry: b_view[s].entry, lat: b_lat[s], bound: b_stay_bound[s], match: b_stay_match[s]};
      cand_next[s][CAND_R0] = '{entry: refill_0[s].entry, lat: refill_0_lat[s], bound: refill_0_bound[s],
                                match: refill_0_match[s]};
      cand_next[s][CAND_R1] = '{entry: refill_1[s].entry, lat: refill_1_lat[s], bound: refill_1_bound[s],
                                match: refill_1_match[s]};
    end
  end

  // replay hold: the replay lane takes an eligible entry, reads its other
  // source and books it from this register
  typedef struct packed {
    logic valid;
    logic urgent;
    logic [2:0] age;
    logic [1:0] pipe;
    logic spec;
    logic [LAT_W-1:0] lat;
    logic [1:0] passed;
    logic [1:0][STAMP_W-1:0] stamp;
    bounds_t bound;
    uop_t uop;
  } replay_t;

  replay_t [SLICES-1:0] replay;
  replay_t [SLICES-1:0] replay_next;
  logic [SLICES-1:0] replay_take;
  logic [SLICES-1:0][1:0] replay_passed;
  bounds_t [SLICES-1:0] replay_bound;

  function automatic bounds_t pair_bounds(input logic [1:0] passed, input logic [1:0][STAMP_W-1:0] stamp);
    bounds_t place;
    for (int j = 0; j < 2; j++) begin
      place[j] = source_bound(passed[j], stamp_beyond(stamp[j], origin_next), stamp_wrap(stamp[j], origin_next),
                              stamp[j][ROW_W-1:0]);
    end
    return place;
  endfunction

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      other_preg[s] = rp_wait_src2[s] ? rp_uop[s].src1 : rp_uop[s].src2;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic other_used;
      logic take;
      logic woken_passed;
      logic other_passed;
      logic [STAMP_W-1:0] other_value;
      logic other_is_spec;
      other_used = rp_wait_src2[s] ? rp_uop[s].src1_valid : rp_uop[s].src2_valid;
      take = rp_valid[s] & ~replay[s].valid & ~killed(flush_valid, rp_uop[s].rob, flush_tag);
      rp_rewait[s] = take & other_used & ~other_ready[s] & other_waiting[s];
      rp_booked[s] = take & ~rp_rewait[s];
      replay_take[s] = rp_booked[s];

      woken_passed = rp_passed[s] | ~stamp_live(rp_stamp[s], now);
      if (!other_used || other_ready[s]) begin
        other_is_spec = 1'b0;
        other_value = '0;
        other_passed = 1'b1;
      end else begin
        other_is_spec = other_spec[s];
        other_value = other_stamp[s];
        other_passed = ~stamp_live(other_stamp[s], now);
      end
      replay_next[s] = '0;
      replay_next[s].valid = 1'b1;
      replay_next[s].urgent = rp_urgent[s];
      case (kind_of(rp_uop[s].op_class))
        2'd1: replay_next[s].pipe = 2'd0;
        2'd2: replay_next[s].pipe = 2'd1;
        2'd3: replay_next[s].pipe = 2'd2;
        default: replay_next[s].pipe = {1'b0, toggle};
      endcase
      replay_next[s].spec = rp_spec[s] | other_is_spec;
      replay_next[s].lat = latency_of(rp_uop[s].op_class, lat_alu, lat_branch, lat_mul, lat_load);
      replay_next[s].passed = rp_wait_src2[s] ? {woken_passed, other_passed} : {other_passed, woken_passed};
      replay_next[s].stamp = rp_wait_src2[s] ? {rp_stamp[s], other_value} : {other_value, rp_stamp[s]};
      replay_next[s].bound = pair_bounds(replay_next[s].passed, replay_next[s].stamp);
      replay_next[s].uop = rp_uop[s];

      // held entry
      for (int j = 0; j < 2; j++) begin
        replay_passed[s][j] = replay[s].passed[j] | (replay[s].stamp[j] == now_plus_5);
      end
      replay_bound[s] = pair_bounds(replay_passed[s], replay[s].stamp);
    end
  end

  // booking lanes; the free replay entries are counted a cycle ahead, less
  // this cycle's grants, which can only underestimate them; a speculative
  // operation in the replay hold keeps the entry it came from, so taking
  // it and booking it need no grant and cannot be starved by dispatch
  logic [SLICES-1:0][7:0] slack_q;
  logic [SLICES-1:0][1:0] granted;
  logic [SLICES-1:0][7:0] slack_next;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [1:0] recent;
      recent = {1'b0, book_valid[s*PIPES_PER_SLICE] & book_spec[s*PIPES_PER_SLICE]}
             + {1'b0, book_valid[s*PIPES_PER_SLICE+1] & book_spec[s*PIPES_PER_SLICE+1]}
             + {1'b0, book_valid[s*PIPES_PER_SLICE+2] & book_spec[s*PIPES_PER_SLICE+2]};
      slack_next[s] = 8'd64 - ({1'b0, rq_used[s]} + {1'b0, spec_held[s]} + {7'd0, dr_valid[s]}
                               + {7'd0, replay[s].valid & replay[s].spec} + {6'd0, recent})
                    - {6'd0, granted[s]};
    end
  end

  // booking lanes
  logic [SLICES-1:0] a_search;
  logic [SLICES-1:0] b_search;
  logic [SLICES-1:0] r_search;
  logic [SLICES-1:0] a_replay;
  logic [SLICES-1:0] b_replay;
  logic [SLICES-1:0] a_spec;
  logic [SLICES-1:0] b_spec;
  logic [SLICES-1:0][2:0] a_pipe_hot;
  logic [SLICES-1:0][2:0] b_pipe_hot;
  logic [SLICES-1:0][2:0] r_pipe_hot;
  logic [SLICES-1:0] r_blocked;
  logic [SLICES-1:0] r_kill;

  // rows of a dispatch lane: a source that was pending and whose producer
  // booked last cycle takes the producer's rows from its write cycle on.
  // the bypass rows are applied per record and not per source. this is
  // exact because a lane that searches has each pending source named by
  // exactly one record, and a lane that does not search has no rows that
  // matter
  function automatic logic [ROWS-1:0] lane_rows(input entry_t lane, input codes_t code,
                                                input logic [1:0][RECORDS-1:0] match,
                                                input logic [SLICES-1:0][1:0][ROWS-1:0] bypass,
                                                input logic [ROWS-1:0] below_origin);
    logic [RECORDS-1:0] needed;
    logic [ROWS-1:0] result;
    needed = (({RECORDS{lane.src[0].pending}} & match[0]) | ({RECORDS{lane.src[1].pending}} & match[1])) & rec_valid;
    result = code_rows(code[0], below_origin) & code_rows(code[1], below_origin);
    for (int k = 0; k < RECORDS; k++) begin
      result = result & ~({ROWS{needed[k]}} & ~bypass[k/2][k%2]);
    end
    return result;
  endfunction

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      entry_t a;
      entry_t b;
      logic a_alive;
      logic b_alive;
      logic a_ready;
      logic b_ready;
      logic a_waits;
      logic b_waits;
      logic [2:0] claimed;
      logic r_urgent;
      logic r_alive;
      logic [7:0] slack;
      logic a_uses;
      logic b_uses;
      logic a_grant;
      logic b_grant;
      logic dr_free;

      a = a_view[s].entry;
      b = b_view[s].entry;
      a_alive = a.valid;
      b_alive = b.valid;
      a_ready = ~a.src[0].pending & ~a.src[1].pending;
      b_ready = ~b.src[0].pending & ~b.src[1].pending;
      a_waits = a.src[0].waiting | a.src[1].waiting;
      b_waits = b.src[0].waiting | b.src[1].waiting;
      a_spec[s] = a.src[0].spec | a.src[1].spec;
      b_spec[s] = b.src[0].spec | b.src[1].spec;

      // pipe claims, the replay lane first only when urgent
      a_pipe_hot[s] = 3'b001 << a.pipe;
      b_pipe_hot[s] = 3'b001 << b.pipe;
      // the replay lane keeps off the pipes the dispatch lanes hold, whether
      // or not they book this cycle, so that its pipe is known early
      claimed = ({3{lane_a[s].valid}} & a_pipe_hot[s]) | ({3{lane_b[s].valid}} & b_pipe_hot[s]);
      r_kill[s] = killed(flush_valid, replay[s].uop.rob, flush_tag);
      r_alive = replay[s].valid & ~r_kill[s];
      r_urgent = replay[s].urgent | (&replay[s].age);
      r_pipe_hot[s] = 3'b001 << replay[s].pipe;
      r_blocked[s] = (r_pipe_hot[s] & claimed) != '0;

      // speculative bookings and replay requests share the free replay entries
      slack = slack_q[s];
      // counted before the flush compare, which can only overstate them
      a_uses = lane_a[s].valid & a_ready & (a_waits | a_spec[s]);
      b_uses = lane_b[s].valid & b_ready & (b_waits | b_spec[s]);
      a_grant = ~slack[7] & (slack >= 8'd1);
      b_grant = ~slack[7] & (slack >= 8'd1 + {7'd0, a_uses});
      granted[s] = {1'b0, a_uses & a_grant} + {1'b0, b_uses & b_grant};

      // an urgent entry claims its pipe ahead of the dispatch lanes
      r_search[s] = r_alive & (r_urgent | ~r_blocked[s]);
      a_search[s] = a_alive & a_ready & ~a_waits & (~a_spec[s] | a_grant)
                  & ~(r_search[s] & ((r_pipe_hot[s] & a_pipe_hot[s]) != '0));
      b_search[s] = b_alive & b_ready & ~b_waits & (~b_spec[s] | b_grant)
                  & ~(a_alive & a_ready & ~a_waits & (a.pipe == b.pipe))
                  & ~(r_search[s] & ((r_pipe_hot[s] & b_pipe_hot[s]) != '0));
      dr_free = ~dr_valid[s] | dr_taken[s];
      a_replay[s] = a_alive & a_ready & a_waits & dr_free & a_grant;
      b_replay[s] = b_alive & b_ready & b_waits & dr_free & b_grant & ~(a_alive & a_ready & a_waits);

      lane_valid[s] = {b_search[s], a_search[s], r_search[s]};
      lane_pipe[s][0] = r_pipe_hot[s];
      lane_pipe[s][1] = a_pipe_hot[s];
      lane_pipe[s][2] = b_pipe_hot[s];
      lane_reads[s][0] = {1'b0, replay[s].uop.src1_valid} + {1'b0, replay[s].uop.src2_valid};
      lane_reads[s][1] = {1'b0, a.uop.src1_valid} + {1'b0, a.uop.src2_valid};
      lane_reads[s][2] = {1'b0, b.uop.src1_valid} + {1'b0, b.uop.src2_valid};
      lane_spec[s] = {b_spec[s], a_spec[s], replay[s].spec};
      lane_dest[s] = {b.uop.dst_valid, a.uop.dst_valid, replay[s].uop.dst_valid};
      lane_lat[s] = {b_lat[s], a_lat[s], replay[s].lat};
      lane_rob[s] = {b.uop.rob, a.uop.rob, replay[s].uop.rob};
    end
  end

  // lane masks of every candidate a lane can hold, selected by copies of
  // left at the end. Selected first, the fields would put left and its
  // fan-out in front of the row tests
  logic [SLICES-1:0][3:0][ROWS-1:0] a_masks;
  logic [SLICES-1:0][3:0][ROWS-1:0] b_masks;
  logic [SLICES-1:0][MASK_COPIES-1:0][1:0] left_copy;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 4; k++) begin
        a_masks[s][k] = lane_rows(lane_entry(early_a[s], cand[s][k]), cand_code[s][k], cand[s][k].match,
                                  bypass_mask, ~upper);
        b_masks[s][k] = lane_rows(lane_entry(early_b[s], cand[s][k]), cand_code[s][k], cand[s][k].match,
                                  bypass_mask, ~upper);
      end
      lane_mask[s][0] = bound_rows(replay[s].bound[0], ~upper) & bound_rows(replay[s].bound[1], ~upper);
      for (int r = 0; r < ROWS; r++) begin
        case (left_copy[s][r / (ROWS / MASK_COPIES)])
          2'b00: begin
            lane_mask[s][1][r] = a_masks[s][CAND_A][r];
            lane_mask[s][2][r] = b_masks[s][CAND_B][r];
          end
          2'b01: begin
            lane_mask[s][1][r] = a_masks[s][CAND_A][r];
            lane_mask[s][2][r] = b_masks[s][CAND_R0][r];
          end
          2'b10: begin
            lane_mask[s][1][r] = a_masks[s][CAND_B][r];
            lane_mask[s][2][r] = b_masks[s][CAND_R0][r];
          end
          default: begin
            lane_mask[s][1][r] = a_masks[s][CAND_R0][r];
            lane_mask[s][2][r] = b_masks[s][CAND_R1][r];
          end
        endcase
      end
    end
  end

  // lanes after booking. the queue pointers are prepared for none, one or
  // two lanes leaving, so that the bookings only select among them
  logic [SLICES-1:0] a_leaves;
  logic [SLICES-1:0] b_leaves;
  logic [SLICES-1:0][2:0][QUEUE_W-1:0] head_after;
  logic [SLICES-1:0][2:0][QUEUE_W:0] count_after;
  logic [SLICES-1:0][QUEUE_W-1:0] head_next;
  logic [SLICES-1:0][QUEUE_W:0] count_next;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < 3; c++) begin
        logic [QUEUE_W:0] taken;
        taken = ((QUEUE_W + 1)'(c) > available[s]) ? available[s] : (QUEUE_W + 1)'(c);
        head_after[s][c] = queue_head[s] + taken[QUEUE_W-1:0];
        count_after[s][c] = available[s] - taken;
      end
      a_leaves[s] = ~a_view[s].entry.valid | lane_booked[s][1] | a_replay[s];
      b_leaves[s] = ~b_view[s].entry.valid | lane_booked[s][2] | b_replay[s];
      case ({a_leaves[s], b_leaves[s]})
        2'b00: begin
          head_next[s] = head_after[s][0];
          count_next[s] = count_after[s][0];
        end
        2'b11: begin
          head_next[s] = head_after[s][2];
          count_next[s] = count_after[s][2];
        end
        default: begin
          head_next[s] = head_after[s][1];
          count_next[s] = count_after[s][1];
        end
      endcase
    end
  end

  // early lane fields for the next cycle, selected as the candidates will be
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      case ({a_leaves[s], b_leaves[s]})
        2'b00: begin
          early_a_next[s] = cand_next[s][CAND_A];
          early_b_next[s] = cand_next[s][CAND_B];
        end
        2'b01: begin
          early_a_next[s] = cand_next[s][CAND_A];
          early_b_next[s] = cand_next[s][CAND_R0];
        end
        2'b10: begin
          early_a_next[s] = cand_next[s][CAND_B];
          early_b_next[s] = cand_next[s][CAND_R0];
        end
        default: begin
          early_a_next[s] = cand_next[s][CAND_R0];
          early_b_next[s] = cand_next[s][CAND_R1];
        end
      endcase
    end
  end

  // room for the group in D1 once it reaches D2: a group puts at most two
  // operations in each slice when both are enabled; lane B's booking is
  // left out of the count because it settles at the end of the loop
  logic [2:0] d0_count;
  logic [SLICES-1:0][2:0] d0_share;

  always_comb begin
    d0_count = '0;
    for (int i = 0; i < LANES; i++) begin
      d0_count = d0_count + {2'b00, d0_lane_valid[i]};
    end
    for (int s = 0; s < SLICES; s++) begin
      if (slice_enable == 2'b11) begin
        d0_share[s] = (d0_count > 3'd2) ? 3'd2 : d0_count;
      end else begin
        d0_share[s] = slice_enable[s] ? d0_count : 3'd0;
      end
    end
  end

  always_comb begin
    room_next = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      logic [QUEUE_W+2:0] incoming;
      logic [2:0] fits;
      incoming = room ? {{(QUEUE_W){1'b0}}, d0_share[s]} : {{(QUEUE_W){1'b0}}, arriving_count[s]};
      for (int c = 0; c < 3; c++) begin
        logic [QUEUE_W+2:0] after;
        after = ({2'b00, available[s]} > (QUEUE_W + 3)'(c)) ? {2'b00, available[s]} - (QUEUE_W + 3)'(c) : '0;
        fits[c] = after + incoming <= (QUEUE_W + 3)'(QUEUE_DEPTH);
      end
      case ({a_leaves[s], ~b_view[s].entry.valid | b_replay[s]})
        2'b00: room_next = room_next & fits[0];
        2'b11: room_next = room_next & fits[2];
        default: room_next = room_next & fits[1];
      endcase
    end
  end

  // copies of left for the mask selects; keep stops synthesis from merging
  // them
  (* keep *) always_ff @(posedge clk_main) begin
    if (rst) begin
      left_copy <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < MASK_COPIES; c++) begin
          left_copy[s][c] <= {a_leaves[s], b_leaves[s]};
        end
      end
    end
  end

  // state
  always_ff @(posedge clk_main) begin
    if (rst) begin
      d1 <= '0;
      cand <= '0;
      left <= '0;
      early_a <= '0;
      early_b <= '0;
      queue_head <= '0;
      queue_count <= '0;
      replay <= '0;
      dr_valid <= '0;
      record <= '0;
      room <= 1'b1;
      toggle <= 1'b0;
      slack_q <= '0;
    end else begin
      room <= room_next;
      slack_q <= slack_next;
      if (room && d0_valid) begin
        toggle <= ~toggle;
      end
      for (int i = 0; i < LANES; i++) begin
        d1[i] <= room ? d1_next[i] : d2_view[i].entry;
      end

      for (int s = 0; s < SLICES; s++) begin
        cand[s] <= cand_next[s];
        left[s] <= {a_leaves[s], b_leaves[s]};
        early_a[s] <= early_a_next[s];
        early_b[s] <= early_b_next[s];
        queue_head[s] <= head_next[s];
        queue_count[s] <= count_next[s];
        for (int q = 0; q < QUEUE_DEPTH; q++) begin
          entry_t written;
          written = '0;
          for (int i = 0; i < LANES; i++) begin
            written = written | ({$bits(entry_t){queue_write[s][q][i]}} & d2_view[i].entry);
          end
          queue[s][q] <= (queue_write[s][q] != '0) ? written : queue_view[s][q].entry;
        end

        // replay hold
        // An empty hold takes the presented entry's fields in every cycle,
        // and a full one updates them whether or not it books, so that only
        // the valid bit waits for the late booking answers of the replay
        // queue and of the calendar.
        if (!replay[s].valid) begin
          replay[s] <= replay_next[s];
          replay[s].valid <= replay_take[s];
        end else begin
          replay[s].valid <= !lane_booked[s][0] && !r_kill[s];
          replay[s].passed <= replay_passed[s];
          replay[s].bound <= replay_bound[s];
          // an ALU operation whose pipe a dispatch lane holds tries the other
          if (r_blocked[s] && kind_of(replay[s].uop.op_class) == 2'd0) begin
            replay[s].pipe[0] <= ~replay[s].pipe[0];
          end
          if (replay[s].age != 3'd7) begin
            replay[s].age <= replay[s].age + 3'd1;
          end
        end

        // dispatch to replay
        if (a_replay[s] || b_replay[s]) begin
          dr_valid[s] <= 1'b1;
        end else if (dr_taken[s] || killed(flush_valid, dr_uop[s].rob, flush_tag)) begin
          dr_valid[s] <= 1'b0;
        end

        // results of this cycle's lanes
        record[s][0].valid <= lane_booked[s][0];
        record[s][0].to_replay <= 1'b0;
        record[s][0].dest_valid <= replay[s].uop.dst_valid;
        record[s][0].dest <= replay[s].uop.dst;
        record[s][0].spec <= replay[s].spec | (replay[s].uop.op_class == CLASS_LOAD);
        record[s][0].lat <= replay[s].lat;
        record[s][1].valid <= lane_booked[s][1] | a_replay[s];
        record[s][1].to_replay <= a_replay[s];
        record[s][1].dest_valid <= lane_a[s].uop.dst_valid;
        record[s][1].dest <= lane_a[s].uop.dst;
        record[s][1].spec <= a_spec[s] | (lane_a[s].uop.op_class == CLASS_LOAD);
        record[s][1].lat <= a_lat[s];
        record[s][2].valid <= lane_booked[s][2] | b_replay[s];
        record[s][2].to_replay <= b_replay[s];
        record[s][2].dest_valid <= lane_b[s].uop.dst_valid;
        record[s][2].dest <= lane_b[s].uop.dst;
        record[s][2].spec <= b_spec[s] | (lane_b[s].uop.op_class == CLASS_LOAD);
        record[s][2].lat <= b_lat[s];
      end
    end
  end
  // booked rows
  // The words of the three lanes are registered whole, and the pipe's word
  // is chosen after the register by a registered select, so the late
  // booking decision drives 12 select bits and not 384 data bits.
  uop_t [SLICES-1:0][2:0] booked_uop;
  logic [SLICES-1:0][PIPES_PER_SLICE-1:0][1:0] book_from;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PIPES_PER_SLICE; p++) begin
        case (book_from[s][p])
          2'd1: book_uop[s*PIPES_PER_SLICE+p] = booked_uop[s][1];
          2'd2: book_uop[s*PIPES_PER_SLICE+p] = booked_uop[s][2];
          default: book_uop[s*PIPES_PER_SLICE+p] = booked_uop[s][0];
        endcase
      end
    end
  end

  // data of the dispatch-to-replay request and of the booked rows
  always_ff @(posedge clk_main) begin
    for (int s = 0; s < SLICES; s++) begin
      if (a_replay[s] || b_replay[s]) begin
        dr_uop[s] <= a_replay[s] ? a_view[s].entry.uop : b_view[s].entry.uop;
        dr_wait_src2[s] <= a_replay[s] ? ~a_view[s].entry.src[0].waiting : ~b_view[s].entry.src[0].waiting;
        dr_spec[s] <= a_replay[s] ? (a_view[s].entry.src[0].spec & ~a_view[s].entry.src[0].waiting)
                                    | (a_view[s].entry.src[1].spec & ~a_view[s].entry.src[1].waiting)
                                  : (b_view[s].entry.src[0].spec & ~b_view[s].entry.src[0].waiting)
                                    | (b_view[s].entry.src[1].spec & ~b_view[s].entry.src[1].waiting);
      end
      booked_uop[s][0] <= replay[s].uop;
      booked_uop[s][1] <= a_view[s].entry.uop;
      booked_uop[s][2] <= b_view[s].entry.uop;
      for (int p = 0; p < PIPES_PER_SLICE; p++) begin
        if (a_pipe_hot[s][p] && a_search[s]) begin
          book_from[s][p] <= 2'd1;
          book_spec[s*PIPES_PER_SLICE+p] <= a_spec[s];
        end else if (b_pipe_hot[s][p] && b_search[s]) begin
          book_from[s][p] <= 2'd2;
          book_spec[s*PIPES_PER_SLICE+p] <= b_spec[s];
        end else begin
          book_from[s][p] <= 2'd0;
          book_spec[s*PIPES_PER_SLICE+p] <= replay[s].spec;
        end
      end
    end
  end

  // scoreboard updates of last cycle's results
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < 3; l++) begin
        stamp_valid[3*s+l] = record[s][l].valid & ~record[s][l].to_replay & record[s][l].dest_valid;
        stamp_preg[3*s+l] = record[s][l].dest;
        stamp_value[3*s+l] = record_stamp[s][l];
        stamp_spec[3*s+l] = record[s][l].spec;
      end
      replay_wait_valid[s] = (record[s][1].valid & record[s][1].to_replay & record[s][1].dest_valid)
                           | (record[s][2].valid & record[s][2].to_replay & record[s][2].dest_valid);
      replay_wait_preg[s] = record[s][1].to_replay ? record[s][1].dest : record[s][2].dest;
    end
  end

  always_comb begin
    active = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      active = active | d1[i].valid;
    end
    for (int s = 0; s < SLICES; s++) begin
      active = active | lane_a[s].valid | lane_b[s].valid | (queue_count[s] != '0) | replay[s].valid | dr_valid[s];
      for (int l = 0; l < 3; l++) begin
        active = active | record[s][l].valid;
      end
    end
  end

  // masks selected by the copies against the selected lanes' own masks
  for (genvar s = 0; s < SLICES; s++) begin : g_mask_check
    assert property (@(posedge clk_main) disable iff (rst)
                     left_copy[s] == {MASK_COPIES{left[s]}}
                     && lane_mask[s][1] == lane_rows(lane_a[s], a_code[s], a_match[s], bypass_mask, ~upper)
                     && lane_mask[s][2] == lane_rows(lane_b[s], b_code[s], b_match[s], bypass_mask, ~upper))
      else $error("lane mask differs from the mask of the selected candidate");
  end

endmodule
