module isq_slice
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [ROWS-1:0] read_hot,
  input  logic [ROWS-1:0] upper,
  input  logic [2:1][ROWS-1:0] near,
  input  logic [PIPES_PER_SLICE-1:0] flush_valid,
  input  logic [PIPES_PER_SLICE-1:0][ROB_W-1:0] flush_tag,

  // booking lanes: 0 replay, 1 older dispatch, 2 younger dispatch
  input  logic [2:0] lane_valid,
  input  logic [2:0][PIPES_PER_SLICE-1:0] lane_pipe,
  input  logic [2:0][1:0] lane_reads,
  input  logic [2:0] lane_spec,
  input  logic [2:0] lane_dest,
  input  logic [2:0][LAT_W-1:0] lane_lat,
  input  logic [2:0][ROB_W-1:0] lane_rob,
  input  logic [2:0][ROWS-1:0] lane_mask,
  output logic [2:0] lane_booked,

  // bookings of the previous cycle
  output logic [PIPES_PER_SLICE-1:0] book_valid,
  output logic [PIPES_PER_SLICE-1:0][ROW_W-1:0] book_row,
  output logic [2:0][ROW_W-1:0] lane_row,
  output logic [1:0][ROWS-1:0] bypass_mask,

  // row read by D5
  output logic [PIPES_PER_SLICE-1:0] row_valid,
  output logic [PIPES_PER_SLICE-1:0] row_spec,
  output logic [ROW_W:0] spec_killed,
  output logic active
);

  localparam int P = PIPES_PER_SLICE;
  localparam int GROUP = 8;
  localparam int GROUPS = ROWS / GROUP;

  // the load and store pipe needs no write bus: every load has the same
  // latency and the pipe takes one booking per row, and stores write nothing
  localparam int BUS_PIPES = 2;

  function automatic logic [ROWS-1:0] rotate_up(input logic [ROWS-1:0] x, input int amount);
    return (x << amount) | (x >> (ROWS - amount));
  endfunction

  // a move by a latency of 1 to 8 is one fixed step and three binary steps
  function automatic logic [2:0] extra_steps(input logic [LAT_W-1:0] lat);
    logic [LAT_W-1:0] less;
    less = lat - 1'b1;
    return less[2:0];
  endfunction

  function automatic logic [ROWS-1:0] move_up(input logic [ROWS-1:0] x, input logic [2:0] steps);
    logic [ROWS-1:0] result;
    result = rotate_up(x, 1);
    for (int k = 0; k < 3; k++) begin
      result = steps[k] ? rotate_up(result, 1 << k) : result;
    end
    return result;
  endfunction

  // calendar and booked-row arrays; they are stored inverted because the
  // kit's flip-flops have an inverted output only, which saves the inverter
  // in the hold path of every bit
  logic [P-1:0][ROWS-1:0] booked_n;
  logic [P-1:0][ROWS-1:0] spec_flag_n;
  logic [P-1:0][ROWS-1:0][1:0] reads_n;
  logic [P-1:0][ROWS-1:0][ROB_W-1:0] tag_n;
  logic [BUS_PIPES-1:0][ROWS-1:0] write_bus_n;

  logic [P-1:0][ROWS-1:0] booked;
  logic [P-1:0][ROWS-1:0] spec_flag;
  logic [P-1:0][ROWS-1:0][1:0] reads;
  logic [P-1:0][ROWS-1:0][ROB_W-1:0] tag;
  logic [BUS_PIPES-1:0][ROWS-1:0] write_bus;

  assign booked = ~booked_n;
  assign spec_flag = ~spec_flag_n;
  assign reads = ~reads_n;
  assign tag = ~tag_n;
  assign write_bus = ~write_bus_n;

  // bookings of the previous cycle per dispatch lane, as a prefix from the
  // chosen row
  logic [2:1][ROWS-1:0] last_prefix;
  logic [2:0][ROWS-1:0] last_hot;
  logic [2:0] last_booked;
  logic [2:0][P-1:0] last_pipe;
  logic [2:0][2:0] last_steps;
  logic [2:0] last_dest;

  // the origin row, now + 3, is the one cycle that no booking may take
  logic [ROWS-1:0] origin_hot;

  assign origin_hot = rotate_up(read_hot, 1);

  // rows whose next one, two or four rows reach the origin; the row vector
  // copy registers them, and the next row of the origin is the read row
  logic [2:0][ROWS-1:0] near_origin;

  assign near_origin = {near, read_hot};

  // origin outside rows a..b
  function automatic logic origin_outside(input logic [ROWS-1:0] above, input int a, input int b);
    return a == 0 ? ~above[b] : ~above[b] | above[a-1];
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

  // a booking enters the calendar arrays one cycle late, from the registered
  // rows and fields of each lane, so that the loop ends at the lanes' first
  // rows and not at 64 rows of slot fields in every pipe. The search and the
  // flush compare see last cycle's bookings through these registers.
  logic [2:0][ROB_W-1:0] last_rob;
  logic [P-1:0][ROWS-1:0] last_set;
  logic [P-1:0][ROB_W-1:0] last_set_rob;
  logic [P-1:0] last_kill;
  logic [P-1:0][ROWS-1:0] kill;

  // the pipes and read fields of last cycle's bookings are held once per
  // group of eight rows. A single register bit would drive every row of its
  // pipe through a buffer tree at the start of the loop
  logic [GROUPS-1:0][2:0][P-1:0] group_pipe;
  logic [GROUPS-1:0][P-1:0][1:0] group_reads;
  logic [GROUPS-1:0][P-1:0] group_spec;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      last_set_rob[p] = '0;
      for (int l = 0; l < 3; l++) begin
        last_set_rob[p] = last_set_rob[p] | ({ROB_W{last_pipe[l][p]}} & last_rob[l]);
      end
      for (int r = 0; r < ROWS; r++) begin
        last_set[p][r] = 1'b0;
        for (int l = 0; l < 3; l++) begin
          last_set[p][r] = last_set[p][r] | (group_pipe[r / GROUP][l][p] & last_hot[l][r]);
        end
      end
      last_kill[p] = flush_valid[p] & younger_than_flush(last_set_rob[p], flush_tag[p]);
      for (int r = 0; r < ROWS; r++) begin
        kill[p][r] = last_set[p][r] ? last_kill[p] : flush_valid[p] & younger_than_flush(tag[p][r], flush_tag[p]);
      end
    end
  end

  // write buses of last cycle's bookings, registered per pipe with each row
  // already moved by its latency, so that the move is not in series with
  // the row tests
  logic [BUS_PIPES-1:0][ROWS-1:0] last_bus;
  logic [BUS_PIPES-1:0][ROWS-1:0] bus_seen;

  assign bus_seen = write_bus | last_bus;

  // row state seen by the search; the row read by D5 this cycle is free for
  // the far end of the window
  logic [P-1:0][ROWS-1:0] taken;
  logic [P-1:0][ROWS-1:0] spec_now;
  logic [P-1:0][ROWS-1:0][1:0] reads_now;
  logic [P-1:0][ROWS-1:0][ROB_W-1:0] tag_now;
  logic [ROWS-1:0] spec_used;
  logic [4:1][ROWS-1:0] ports_left;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      taken[p] = (booked[p] | last_set[p]) & ~read_hot;
      for (int r = 0; r < ROWS; r++) begin
        spec_now[p][r] = spec_flag[p][r] | (last_set[p][r] & group_spec[r / GROUP][p]);
        reads_now[p][r] = reads[p][r] | ({2{last_set[p][r]}} & group_reads[r / GROUP][p]);
        tag_now[p][r] = tag[p][r] | ({ROB_W{last_set[p][r]}} & last_set_rob[p]);
      end
    end
    // reads per booking are 0, 1 or 2, so a row's count follows from how
    // many of its bookings read two and how many read one; a free slot holds
    // no reads and no speculative flag
    for (int r = 0; r < ROWS; r++) begin
      logic [P-1:0] two;
      logic [P-1:0] one;
      logic any_two;
      logic any_one;
      logic many_two;
      logic many_one;
      for (int p = 0; p < P; p++) begin
        two[p] = reads_now[p][r][1];
        one[p] = reads_now[p][r][0];
      end
      any_two = |two;
      any_one = |one;
      many_two = (two[0] & two[1]) | (two[0] & two[2]) | (two[1] & two[2]);
      many_one = (one[0] & one[1]) | (one[0] & one[2]) | (one[1] & one[2]);
      ports_left[1][r] = read_hot[r] | (~many_two & ~(any_two & many_one));
      ports_left[2][r] = read_hot[r] | (~many_two & ~(any_two & any_one) & ~(&one));
      ports_left[3][r] = read_hot[r] | (~any_two & ~many_one);
      ports_left[4][r] = read_hot[r] | (~any_two & ~any_one);
      spec_used[r] = ~read_hot[r] & (spec_now[0][r] | spec_now[1][r] | spec_now[2][r]);
    end
  end

  // rows with room for the given reads
  function automatic logic [ROWS-1:0] ports_free(input logic [4:1][ROWS-1:0] left, input logic [2:0] need);
    logic [ROWS-1:0] result;
    result = {ROWS{need == 3'd0}};
    for (int k = 1; k <= READ_PORTS; k++) begin
      result = result | ({ROWS{need == 3'(k)}} & left[k]);
    end
    return result;
  endfunction

  // row tests known before the lane's bound; a write cycle beyond the window
  // end counts as a taken write bus
  logic [2:0][P-1:0] pipe;
  logic [2:0][ROWS-1:0] room;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      logic [2:0] steps;
      logic [2:0] steps_dest;
      logic [BUS_PIPES-1:0] bus_pipe;
      logic [ROWS-1:0] bus_block;
      logic [ROWS-1:0] slot_taken;
      pipe[l] = lane_valid[l] ? lane_pipe[l] : '0;
      steps = extra_steps(lane_lat[l]);
      steps_dest = steps & {3{lane_dest[l]}};
      bus_pipe = lane_pipe[l][BUS_PIPES-1:0] & {BUS_PIPES{lane_dest[l]}};
      for (int r = 0; r < ROWS; r++) begin
        bus_block[r] = (bus_pipe[0] & bus_seen[0][(r + 1) % ROWS])
                     | (bus_pipe[1] & bus_seen[1][(r + 1) % ROWS])
                     | (lane_dest[l] & near_origin[0][r]);
      end
      for (int k = 0; k < 3; k++) begin
        logic [ROWS-1:0] moved;
        for (int r = 0; r < ROWS; r++) begin
          moved[r] = (steps[k] & bus_block[(r + (1 << k)) % ROWS])
                   | (steps_dest[k] & near_origin[k][r])
                   | (~steps[k] & bus_block[r]);
        end
        bus_block = moved;
      end
      slot_taken = '0;
      for (int p = 0; p < P; p++) begin
        slot_taken = slot_taken | ({ROWS{lane_pipe[l][p]}} & taken[p]);
      end
      room[l] = ~origin_hot
               & ~slot_taken
               & ports_free(ports_left, {1'b0, lane_reads[l]})
               & ~({ROWS{lane_spec[l]}} & spec_used)
               & ~bus_block;
    end
  end

  // rows that hold two or three lanes together
  logic [ROWS-1:0] share_01;
  logic [ROWS-1:0] share_02;
  logic [ROWS-1:0] share_12;
  logic [ROWS-1:0] share_012;
  logic spec_01;
  logic spec_02;
  logic spec_12;

  assign spec_01 = lane_spec[0] & lane_spec[1];
  assign spec_02 = lane_spec[0] & lane_spec[2];
  assign spec_12 = lane_spec[1] & lane_spec[2];
  assign share_01 = ports_free(ports_left, {1'b0, lane_reads[0]} + {1'b0, lane_reads[1]}) & ~{ROWS{spec_01}};
  assign share_02 = ports_free(ports_left, {1'b0, lane_reads[0]} + {1'b0, lane_reads[2]}) & ~{ROWS{spec_02}};
  assign share_12 = ports_free(ports_left, {1'b0, lane_reads[1]} + {1'b0, lane_reads[2]}) & ~{ROWS{spec_12}};
  assign share_012 = ports_free(ports_left, {1'b0, lane_reads[0]} + {1'b0, lane_reads[1]} + {1'b0, lane_reads[2]})
                   & ~{ROWS{spec_01 | spec_02 | spec_12}};

  // candidate rows of each lane
  logic [ROWS-1:0] fit_0;
  logic [ROWS-1:0] open_1;
  logic [ROWS-1:0] open_2;

  assign fit_0 = lane_mask[0] & room[0] & {ROWS{lane_valid[0]}};
  assign open_1 = lane_mask[1] & room[1];
  assign open_2 = lane_mask[2] & room[2];

  // search from the origin in groups of eight rows: a prefix inside each
  // group, a prefix over the groups, then one merge per row. Each prefix
  // restarts at the origin, and the rows below the origin add the rows above
  // it. The field one marks the rows from the first candidate to the window
  // end, and two the rows from the second
  typedef struct packed {
    logic [GROUPS-1:0] incoming_two;
    logic [GROUPS-1:0] incoming;
    logic [ROWS-1:0] local_two;
    logic [ROWS-1:0] local_one;
    logic [ROWS-1:0] two;
    logic [ROWS-1:0] one;
  } reach_t;

  function automatic reach_t reach_from_origin(input logic [ROWS-1:0] x, input logic [ROWS-1:0] above,
                                               input logic count_two);
    logic [ROWS-1:0] one;
    logic [ROWS-1:0] two;
    logic [GROUPS-1:0] group_one;
    logic [GROUPS-1:0] group_two;
    logic top_one;
    logic top_two;
    reach_t result;

    // inside each group
    one = x;
    two = '0;
    for (int k = 0; k < 3; k++) begin
      logic [ROWS-1:0] next_one;
      logic [ROWS-1:0] next_two;
      next_one = one;
      next_two = two;
      for (int i = 0; i < ROWS; i++) begin
        if ((i >> k) % 2 == 1) begin
          int low;
          logic pass;
          low = ((i >> k) << k) - 1;
          pass = origin_outside(above, low + 1, i);
          next_one[i] = one[i] | (pass & one[low]);
          if (count_two) begin
            next_two[i] = two[i] | (pass & (two[low] | (one[i] & one[low])));
          end
        end
      end
      one = next_one;
      two = next_two;
    end

    // over the groups
    for (int g = 0; g < GROUPS; g++) begin
      group_one[g] = one[GROUP * g + GROUP - 1];
      group_two[g] = two[GROUP * g + GROUP - 1];
    end
    for (int k = 0; k < 3; k++) begin
      logic [GROUPS-1:0] next_one;
      logic [GROUPS-1:0] next_two;
      next_one = group_one;
      next_two = group_two;
      for (int g = 0; g < GROUPS; g++) begin
        if ((g >> k) % 2 == 1) begin
          int low;
          logic pass;
          low = ((g >> k) << k) - 1;
          pass = origin_outside(above, GROUP * (low + 1), GROUP * g + GROUP - 1);
          next_one[g] = group_one[g] | (pass & group_one[low]);
          if (count_two) begin
            next_two[g] = group_two[g] | (pass & (group_two[low] | (group_one[g] & group_one[low])));
          end
        end
      end
      group_one = next_one;
      group_two = next_two;
    end

    // merge: a group below the origin also takes the rows from the origin up
    top_one = group_one[GROUPS-1];
    top_two = group_two[GROUPS-1];
    result.one = one;
    result.two = two;
    result.local_one = one;
    result.local_two = two;
    for (int g = 0; g < GROUPS; g++) begin
      logic in_one;
      logic in_two;
      logic wraps;
      if (g == 0) begin
        in_one = 1'b0;
        in_two = 1'b0;
      end else begin
        in_one = group_one[g-1];
        in_two = group_two[g-1];
      end
      wraps = ~above[GROUP * g];
      if (count_two) begin
        in_two = in_two | (wraps & (top_two | (top_one & in_one)));
      end
      in_one = in_one | (wraps & top_one);
      result.incoming[g] = in_one;
      result.incoming_two[g] = in_two;
      for (int i = GROUP * g; i < GROUP * g + GROUP; i++) begin
        logic pass;
        pass = origin_outside(above, GROUP * g, i);
        result.one[i] = one[i] | (pass & in_one);
        if (count_two) begin
          result.two[i] = two[i] | (pass & (in_two | (one[i] & in_one)));
        end
      end
    end
    return result;
  endfunction

  // lane 2 takes its second candidate when lane 1 takes the row of its
  // first and the two do not fit together there
  reach_t reach_0;
  reach_t reach_1;
  reach_t reach_2;
  logic [ROWS-1:0] first_0;
  logic [ROWS-1:0] first_1;
  logic [ROWS-1:0] first_2;
  logic [ROWS-1:0] second_2;
  logic [2:0] found;
  logic found_second_2;
  logic [ROWS-1:0] choice_2;

  assign reach_0 = reach_from_origin(fit_0, upper, 1'b0);
  assign reach_1 = reach_from_origin(open_1, upper, 1'b0);
  assign reach_2 = reach_from_origin(open_2, upper, 1'b1);

  // the origin row is never a candidate, so its wrapped neighbour does no harm
  assign first_0 = fit_0 & ~rotate_up(reach_0.one, 1);
  assign first_1 = open_1 & ~rotate_up(reach_1.one, 1);
  assign first_2 = open_2 & ~rotate_up(reach_2.one, 1);
  assign second_2 = open_2 & rotate_up(reach_2.one & ~reach_2.two, 1);

  assign found[0] = |fit_0;
  assign found[1] = |open_1;
  assign found[2] = |open_2;

  // a second candidate exists when lane 2 has two rows or more, whatever
  // their order, so a count tree finds it beside the search
  always_comb begin
    logic [ROWS-1:0] any;
    logic [ROWS-1:0] two;
    any = open_2;
    two = '0;
    for (int width = ROWS / 2; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        two[k] = two[2*k] | two[2*k+1] | (any[2*k] & any[2*k+1]);
        any[k] = any[2*k] | any[2*k+1];
      end
    end
    found_second_2 = two[0];
  end

  // a row that is candidate number x_before + 1 of lane x, the first of
  // lane y and the first of lane z (x_before is 0 or 1). A candidate's
  // number is the count before it in its group from the origin on plus the
  // count carried into the group, so the test is made per row from the
  // in-group prefixes, one term for each split of the count, and only the
  // carries wait for the search over the groups
  localparam reach_t NO_LANE = '0;

  function automatic logic meet(input logic [ROWS-1:0] rows, input logic [ROWS-1:0] above,
                                input reach_t x, input int x_before, input reach_t y, input reach_t z);
    logic [GROUPS-1:0] settled;
    logic [1:0][GROUPS-1:0] carried;
    logic result;
    settled = '0;
    carried = '0;
    for (int i = 0; i < ROWS; i++) begin
      int previous;
      int group;
      logic settles;
      logic [1:0] x_local;
      logic row;
      previous = (i + ROWS - 1) % ROWS;
      group = previous / GROUP;
      settles = ~origin_outside(above, GROUP * group, previous);
      x_local = {x.local_one[previous] & ~x.local_two[previous], ~x.local_one[previous]};
      row = rows[i] & ~y.local_one[previous] & ~z.local_one[previous];
      settled[group] = settled[group] | (row & settles & x_local[x_before]);
      for (int carry = 0; carry < 2; carry++) begin
        if (carry <= x_before) begin
          carried[carry][group] = carried[carry][group] | (row & ~settles & x_local[x_before - carry]);
        end
      end
    end
    result = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [1:0] x_in;
      x_in = {x.incoming[g] & ~x.incoming_two[g], ~x.incoming[g]};
      result = result | settled[g];
      for (int carry = 0; carry < 2; carry++) begin
        result = result | (carried[carry][g] & x_in[carry] & ~y.incoming[g] & ~z.incoming[g]);
      end
    end
    return result;
  endfunction

  // lanes in age order, lane 0 first. Lane 1 waits when lane 0 books its
  // first row without room for both. Lane 2 takes the first of its two
  // candidates that no booking older lane blocks, or waits. The blocks are
  // tested for both rows of lane 2 beside the search, and the wait of
  // lane 1 is the last input
  logic [ROWS-1:0] rows_01;
  logic [ROWS-1:0] rows_02;
  logic [ROWS-1:0] rows_12;
  logic [ROWS-1:0] rows_012;
  logic wait_1;
  logic [1:0] blocks_0;
  logic [1:0] blocks_1;
  logic move_2;
  logic wait_2;

  assign rows_01 = fit_0 & open_1 & ~share_01;
  assign rows_02 = fit_0 & open_2 & ~share_02;
  assign rows_12 = open_1 & open_2 & ~share_12;
  assign rows_012 = fit_0 & open_1 & open_2 & ~share_012;

  // with lane 1 in place, lane 2's second candidate cannot be the row of
  // both older lanes, since one of them blocks its first
  assign wait_1 = meet(rows_01, upper, reach_0, 0, reach_1, NO_LANE);
  assign blocks_0[0] = meet(rows_02, upper, reach_2, 0, reach_0, NO_LANE);
  assign blocks_0[1] = meet(rows_02, upper, reach_2, 1, reach_0, NO_LANE);
  assign blocks_1[0] = lane_valid[1] & (meet(rows_12, upper, reach_2, 0, reach_1, NO_LANE)
                                        | meet(rows_012, upper, reach_2, 0, reach_0, reach_1));
  assign blocks_1[1] = lane_valid[1] & meet(rows_12, upper, reach_2, 1, reach_1, NO_LANE);
  assign move_2 = blocks_0[0] | (blocks_1[0] & ~wait_1);
  assign wait_2 = move_2 & (blocks_0[1] | (blocks_1[1] & ~wait_1));

  assign choice_2 = move_2 ? second_2 : first_2;

  // booked rows moved to their write rows for the next cycle's bus test.
  // A candidate is a lane's first when no candidate lies before it in its
  // group from the origin on and none is carried into the group. The rows
  // and the carry test are moved first and the group carries are applied
  // to the moved rows, so that the carries stay the last inputs, as in the
  // search. Lane 2's second candidate has exactly one candidate before it.
  // The row before a moved row's source lies in one of two groups, chosen
  // by the steps, and the carry test needs only that group and the place
  // of the row in it
  function automatic logic [ROWS-1:0] move_hot(input logic [ROWS-1:0] x, input logic [7:0] shift);
    logic [ROWS-1:0] result;
    for (int w = 0; w < ROWS; w++) begin
      result[w] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        result[w] = result[w] | (shift[k] & x[(w + ROWS - 1 - k) % ROWS]);
      end
    end
    return result;
  endfunction

  function automatic logic [ROWS-1:0] moved_group(input logic [GROUPS-1:0] group, input logic [2:0] steps);
    logic [ROWS-1:0] result;
    for (int w = 0; w < ROWS; w++) begin
      int prior;
      logic close;
      prior = (w + ROWS - 2) % ROWS;
      close = steps <= 3'(prior % GROUP);
      result[w] = (close & group[prior / GROUP]) | (~close & group[((prior + ROWS - GROUP) % ROWS) / GROUP]);
    end
    return result;
  endfunction

  // origin group and the places in a group at or above the origin's
  logic [GROUPS-1:0] origin_group;
  logic [GROUP-1:0] origin_place;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      origin_group[g] = upper[GROUP * g + GROUP - 1] & ~(g > 0 && upper[(GROUP * g + ROWS - 1) % ROWS]);
    end
    for (int q = 0; q < GROUP; q++) begin
      origin_place[q] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        origin_place[q] = origin_place[q] | (origin_group[g] & upper[GROUP * g + q]);
      end
    end
  end

  logic [2:0][2:0] steps_next;
  logic [2:0][7:0] shift;
  logic [2:0][ROWS-1:0] moved_outside;
  logic [2:0][ROWS-1:0] moved_clear;
  logic [2:0][ROWS-1:0] carry_one;
  logic [ROWS-1:0] moved_once_2;
  logic [ROWS-1:0] carry_two_2;
  logic [2:0][ROWS-1:0] moved_first;
  logic [ROWS-1:0] moved_second_2;
  logic [BUS_PIPES-1:0][ROWS-1:0] bus_next;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      logic [ROWS-1:0] in_group;
      logic [GROUP-1:0] at_origin;
      steps_next[l] = extra_steps(lane_lat[l]);
      shift[l] = 8'b1 << steps_next[l];
      in_group = moved_group(origin_group, steps_next[l]);
      for (int k = 0; k < GROUP; k++) begin
        at_origin[k] = 1'b0;
        for (int t = 0; t < 8; t++) begin
          at_origin[k] = at_origin[k] | (shift[l][t] & origin_place[(k + GROUP - t) % GROUP]);
        end
      end
      for (int w = 0; w < ROWS; w++) begin
        moved_outside[l][w] = ~(in_group[w] & at_origin[(w + ROWS - 2) % GROUP]);
      end
    end
    moved_clear[0] = move_hot(fit_0 & ~rotate_up(reach_0.local_one, 1), shift[0]);
    moved_clear[1] = move_hot(open_1 & ~rotate_up(reach_1.local_one, 1), shift[1]);
    moved_clear[2] = move_hot(open_2 & ~rotate_up(reach_2.local_one, 1), shift[2]);
    moved_once_2 = move_hot(open_2 & rotate_up(reach_2.local_one & ~reach_2.local_two, 1), shift[2]);
    carry_one[0] = moved_group(reach_0.incoming, steps_next[0]);
    carry_one[1] = moved_group(reach_1.incoming, steps_next[1]);
    carry_one[2] = moved_group(reach_2.incoming, steps_next[2]);
    carry_two_2 = moved_group(reach_2.incoming_two, steps_next[2]);
    for (int l = 0; l < 3; l++) begin
      moved_first[l] = moved_clear[l] & ~(moved_outside[l] & carry_one[l]);
    end
    moved_second_2 = (moved_once_2 & ~(moved_outside[2] & (carry_one[2] | carry_two_2)))
                   | (moved_clear[2] & moved_outside[2] & carry_one[2] & ~carry_two_2);
    // lane 2's choice comes last, so both of its rows are merged into the
    // buses ahead of it
    for (int p = 0; p < BUS_PIPES; p++) begin
      logic lane_0;
      logic lane_1;
      logic lane_2;
      lane_0 = lane_pipe[0][p] & lane_dest[0];
      lane_1 = lane_pipe[1][p] & lane_dest[1] & lane_valid[1] & ~wait_1;
      lane_2 = lane_pipe[2][p] & lane_dest[2] & lane_valid[2] & ~wait_2;
      bus_next[p] = ({ROWS{lane_0}} & moved_first[0])
                  | ({ROWS{lane_1}} & moved_first[1])
                  | ({ROWS{lane_2}} & (move_2 ? moved_second_2 : moved_first[2]));
    end
  end

  // lane_valid settles last, so lanes 1 and 2 apply it after the search

  assign lane_booked[0] = found[0];
  assign lane_booked[1] = found[1] & lane_valid[1] & ~wait_1;
  assign lane_booked[2] = (move_2 ? found_second_2 : found[2]) & lane_valid[2] & ~wait_2;

  // slots booked this cycle, per pipe, for the checks
  logic [P-1:0][ROWS-1:0] set;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      set[p] = ({ROWS{lane_pipe[0][p]}} & first_0)
             | ({ROWS{pipe[1][p] & ~wait_1}} & first_1)
             | ({ROWS{pipe[2][p] & ~wait_2}} & choice_2);
    end
  end

  // a slot's fields are held or cleared with the slot. The fields have no
  // reset and are clear from the second edge of the reset on
  logic [P-1:0][ROWS-1:0] keep;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      keep[p] = taken[p] & ~kill[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < P; p++) begin
      for (int r = 0; r < ROWS; r++) begin
        spec_flag_n[p][r] <= ~(spec_now[p][r] & keep[p][r]);
        reads_n[p][r] <= ~(reads_now[p][r] & {2{keep[p][r]}});
        tag_n[p][r] <= ~(tag_now[p][r] & {ROB_W{keep[p][r]}});
      end
    end
  end

  // the lanes are clear from the first edge of a reset, so the registered
  // write buses are clear from the second and need no reset of their own
  always_ff @(posedge clk) begin
    last_bus <= bus_next;
  end

  // write buses are entered from the registered bookings one cycle later,
  // and the row tests of that cycle look at them through last_bus
  always_ff @(posedge clk) begin
    if (rst) begin
      booked_n <= '1;
      write_bus_n <= '1;
      last_prefix <= '0;
      last_hot <= '0;
      last_rob <= '0;
      last_booked <= '0;
      last_pipe <= '0;
      last_steps <= '0;
      last_dest <= '0;
    end else begin
      for (int p = 0; p < P; p++) begin
        booked_n[p] <= ~keep[p];
      end
      for (int p = 0; p < BUS_PIPES; p++) begin
        write_bus_n[p] <= ~(bus_seen[p] & ~origin_hot);
      end
      last_dest <= lane_dest;
      last_rob <= lane_rob;
      last_prefix[1] <= reach_1.one & {ROWS{lane_valid[1] & ~wait_1}};
      last_prefix[2] <= (move_2 ? reach_2.two : reach_2.one) & {ROWS{lane_valid[2] & ~wait_2}};
      last_hot[0] <= first_0;
      last_hot[1] <= first_1 & {ROWS{lane_valid[1]}};
      last_hot[2] <= choice_2 & {ROWS{lane_valid[2]}};
      last_booked <= lane_booked;
      // a waiting lane is dropped through its pipes and not its row, so the
      // late wait drives 3 bits instead of 64
      last_pipe <= {pipe[2] & {P{~wait_2}}, pipe[1] & {P{~wait_1}}, pipe[0]};
      for (int l = 0; l < 3; l++) begin
        last_steps[l] <= extra_steps(lane_lat[l]);
      end
    end
  end

  // group copies of the bookings' pipes and read fields. keep stops
  // synthesis from merging the copies
  logic [P-1:0][1:0] set_reads;
  logic [P-1:0] set_spec;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      set_reads[p] = '0;
      set_spec[p] = 1'b0;
      for (int l = 0; l < 3; l++) begin
        set_reads[p] = set_reads[p] | ({2{pipe[l][p]}} & lane_reads[l]);
        set_spec[p] = set_spec[p] | (pipe[l][p] & lane_spec[l]);
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      group_pipe <= '0;
      group_reads <= '0;
      group_spec <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_pipe[g] <= {pipe[2] & {P{~wait_2}}, pipe[1] & {P{~wait_1}}, pipe[0]};
        group_reads[g] <= set_reads;
        group_spec[g] <= set_spec;
      end
    end
  end

  // previous bookings towards D4 and the scoreboard
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      lane_row[l] = '0;
      for (int r = 0; r < ROWS; r++) begin
        lane_row[l] = lane_row[l] | ({ROW_W{last_hot[l][r]}} & ROW_W'(r));
      end
    end
    for (int p = 0; p < P; p++) begin
      book_valid[p] = 1'b0;
      book_row[p] = '0;
      for (int l = 0; l < 3; l++) begin
        book_valid[p] = book_valid[p] | (last_pipe[l][p] & last_booked[l]);
        book_row[p] = book_row[p] | ({ROW_W{last_pipe[l][p]}} & lane_row[l]);
      end
    end
  end

  // a dependent of last cycle's dispatch booking may use rows from the write
  // cycle on; rows that the move carries past the far end are dropped
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [2:0] steps;
      logic [ROWS-1:0] rows;
      steps = last_steps[k+1];
      rows = rotate_up(last_prefix[k+1], 1) & ~origin_hot;
      for (int s = 0; s < 3; s++) begin
        logic [ROWS-1:0] moved;
        for (int r = 0; r < ROWS; r++) begin
          moved[r] = steps[s] ? rows[(r + ROWS - (1 << s)) % ROWS] & ~near_origin[s][(r + ROWS - (1 << s)) % ROWS] : rows[r];
        end
        rows = moved;
      end
      bypass_mask[k] = rows;
    end
  end

  // row read by D5
  always_comb begin
    for (int p = 0; p < P; p++) begin
      row_valid[p] = |(booked[p] & ~kill[p] & read_hot);
      row_spec[p] = |(spec_flag[p] & read_hot);
    end
  end

  // speculative bookings cancelled by the flush, at most one per row. They
  // are counted from a register in the next cycle, which keeps the count off
  // the flush compare; the held count then stays one cycle too high, which
  // only holds back grants
  logic [ROWS-1:0] spec_cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_cancel <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        spec_cancel[r] <= (spec_now[0][r] & kill[0][r]) | (spec_now[1][r] & kill[1][r])
                        | (spec_now[2][r] & kill[2][r]);
      end
    end
  end

  always_comb begin
    logic [ROWS/2-1:0][1:0] sum_2;
    logic [ROWS/4-1:0][2:0] sum_4;
    logic [ROWS/8-1:0][3:0] sum_8;
    logic [ROWS/16-1:0][4:0] sum_16;
    logic [ROWS/32-1:0][5:0] sum_32;
    for (int i = 0; i < ROWS / 2; i++) begin
      sum_2[i] = {1'b0, spec_cancel[2*i]} + {1'b0, spec_cancel[2*i+1]};
    end
    for (int i = 0; i < ROWS / 4; i++) begin
      sum_4[i] = {1'b0, sum_2[2*i]} + {1'b0, sum_2[2*i+1]};
    end
    for (int i = 0; i < ROWS / 8; i++) begin
      sum_8[i] = {1'b0, sum_4[2*i]} + {1'b0, sum_4[2*i+1]};
    end
    for (int i = 0; i < ROWS / 16; i++) begin
      sum_16[i] = {1'b0, sum_8[2*i]} + {1'b0, sum_8[2*i+1]};
    end
    for (int i = 0; i < ROWS / 32; i++) begin
      sum_32[i] = {1'b0, sum_16[2*i]} + {1'b0, sum_16[2*i+1]};
    end
    spec_killed = {1'b0, sum_32[0]} + {1'b0, sum_32[1]};
  end

  assign active = (|booked) | (|write_bus) | (|last_booked);

  // checks
  logic [ROWS-1:0] port_overflow;
  logic [ROWS-1:0] spec_overflow;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [3:0] reads_in_row;
      logic [1:0] spec_in_row;
      reads_in_row = '0;
      spec_in_row = '0;
      for (int p = 0; p < P; p++) begin
        reads_in_row = reads_in_row + ({2'b00, reads_now[p][r]} & {4{booked[p][r] | last_set[p][r]}});
        spec_in_row = spec_in_row + {1'b0, spec_now[p][r] & (booked[p][r] | last_set[p][r])};
      end
      port_overflow[r] = reads_in_row > 4'(READ_PORTS);
      spec_overflow[r] = spec_in_row > 2'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst) port_overflow == '0)
    else $error("more than four register reads booked in one calendar row");

  assert property (@(posedge clk) disable iff (rst) spec_overflow == '0)
    else $error("more than one speculative operation booked in one calendar row");

  for (genvar p = 0; p < P; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) (set[p] & (set[p] - 1'b1)) == '0)
      else $error("more than one booking for one pipe in a cycle");
    assert property (@(posedge clk) disable iff (rst) (set[p] & taken[p]) == '0)
      else $error("pipe slot booked twice");
    assert property (@(posedge clk) disable iff (rst) (set[p] & origin_hot) == '0)
      else $error("booking outside the window");
  end

  logic [P-1:0][ROWS-1:0] stale;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      for (int r = 0; r < ROWS; r++) begin
        stale[p][r] = ~booked[p][r] & (spec_flag[p][r] | (reads[p][r] != '0) | (tag[p][r] != '0));
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) stale == '0)
    else $error("fields set in a free calendar slot");

  // the fast tests against their definitions, and each dispatch lane's row
  // against the first row of the window left to it by the older lanes
  logic [ROWS-1:0] held_1;
  logic [ROWS-1:0] earliest_1;
  logic [ROWS-1:0] earliest_2;

  function automatic logic [ROWS-1:0] first_in_window(input logic [ROWS-1:0] x, input logic [ROWS-1:0] origin);
    logic [ROWS-1:0] result;
    logic seen;
    int start;
    start = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (origin[r]) begin
        start = r;
      end
    end
    result = '0;
    seen = 1'b0;
    for (int k = 1; k < ROWS; k++) begin
      if (x[(start + k) % ROWS] && !seen) begin
        result[(start + k) % ROWS] = 1'b1;
        seen = 1'b1;
      end
    end
    return result;
  endfunction

  logic [ROWS-1:0] blocked_2;

  assign held_1 = first_1 & {ROWS{lane_valid[1] & ~wait_1}};
  assign blocked_2 = (first_0 & ~share_02) | (held_1 & ~share_12) | (first_0 & held_1 & ~share_012);
  assign earliest_1 = first_in_window(open_1, origin_hot);
  assign earliest_2 = first_in_window(open_2 & ~blocked_2, origin_hot);

  assert property (@(posedge clk) disable iff (rst) wait_1 == (|(first_0 & first_1 & ~share_01)))
    else $error("lane 1's wait differs from the first rows of lanes 0 and 1");

  assert property (@(posedge clk) disable iff (rst)
                   move_2 == (|(first_2 & blocked_2)) && wait_2 == (move_2 && (|(second_2 & blocked_2))))
    else $error("lane 2's move or wait differs from the rows of the older lanes");

  assert property (@(posedge clk) disable iff (rst) found_second_2 == (|second_2))
    else $error("second-candidate test differs from the search");

  assert property (@(posedge clk) disable iff (rst)
                   (!lane_valid[1] || first_1 == earliest_1) && (!lane_valid[2] || wait_2 || choice_2 == earliest_2))
    else $error("dispatch lane's row is not the first one left to it in the window");

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_check
    assert property (@(posedge clk) disable iff (rst) group_pipe[g] == last_pipe)
      else $error("group copy of the booked pipes differs from last_pipe");
  end

  // last_bus holds every lane's write row of the previous cycle
  logic [BUS_PIPES-1:0][ROWS-1:0] bus_expected;
  logic [BUS_PIPES-1:0][ROWS-1:0] bus_overlap;

  always_comb begin
    for (int p = 0; p < BUS_PIPES; p++) begin
      logic [2:0][ROWS-1:0] lane_bus;
      for (int l = 0; l < 3; l++) begin
        lane_bus[l] = {ROWS{last_pipe[l][p] & last_dest[l]}} & move_up(last_hot[l], last_steps[l]);
      end
      bus_expected[p] = lane_bus[0] | lane_bus[1] | lane_bus[2];
      bus_overlap[p] = (lane_bus[0] & lane_bus[1]) | (lane_bus[0] & lane_bus[2]) | (lane_bus[1] & lane_bus[2]);
    end
  end

  assert property (@(posedge clk) disable iff (rst) last_bus == bus_expected)
    else $error("registered write buses differ from the booked rows moved by their latencies");

  for (genvar p = 0; p < BUS_PIPES; p++) begin : g_bus_check
    assert property (@(posedge clk) disable iff (rst) ((last_bus[p] & write_bus[p]) | bus_overlap[p]) == '0)
      else $error("write bus booked twice");
  end

  assert property (@(posedge clk) disable iff (rst)
                   (pipe[0] & pipe[1]) == '0 && (pipe[0] & pipe[2]) == '0 && (pipe[1] & pipe[2]) == '0)
    else $error("two booking lanes of a slice on one pipe");

  for (genvar l = 0; l < 3; l++) begin : g_lat_check
    assert property (@(posedge clk) disable iff (rst)
                     !lane_valid[l] || (lane_lat[l] >= LAT_W'(1) && lane_lat[l] <= LAT_W'(LAT_MAX)))
      else $error("booking lane latency outside 1 to 8");
  end

endmodule
