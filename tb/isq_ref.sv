`timescale 1ns/1ps

package isq_ref_pkg;

  import isq_pkg::*;

  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_RANDOM,
    TRAFFIC_PEAK,
    TRAFFIC_DIRECTED
  } traffic_t;

  // flush tag choices other than an age in cycles
  localparam int FLUSH_RANDOM = -1;
  localparam int FLUSH_ALL = -2;
  localparam int FLUSH_NONE = -3;
  localparam int FLUSH_TAG = -4;

  localparam int ARCH_REGS = 32;
  localparam int ROB_LIMIT = 192;
  localparam int HANG_CYCLES = 4000;

  // cycles that a rebooking from replay is expected to take under full
  // dispatch traffic, where an entry yields its pipe until it is urgent
  localparam int REPLAY_GUESS = 12;

  // a March C- pass writes or reads every row in each of its six elements,
  // so no implementation finishes in fewer than 6 x 64 cycles
  localparam int MARCH_CYCLES = 6 * ROWS;

  // a cancelled operation that passed its issue check, or a load whose hit
  // was reported, may still mark its destination ready in its write cycle,
  // so rename keeps that register past the longest latency; a load whose
  // notices are still to come is covered by the discard bits instead
  localparam int SQUASH_HOLD = LAT_MAX + 2;

  // a planned fill gap that waits for the test to release the fill
  localparam int FILL_HELD = 1000000;

  class isq_op;

    // program order
    logic [2:0] op_class;
    int arch_dst;
    int arch_src[2];
    bit group_end;

    // after rename
    logic [ROB_W-1:0] tag;
    bit dst_valid;
    int dst;
    int old_dst;
    isq_op old_producer;
    bit src_valid[2];
    int src[2];
    isq_op producer[2];
    logic [UOP_W-1:0] uop;
    bit reads_released;
    bit early_free;
    longint ready_guess;
    longint guess_cycle;

    // life in the block
    bit accepted;
    bit withdrawn;
    bit issued;
    bit cancelled;
    bit retired;
    longint accept_cycle;
    longint issue_cycle;
    longint cancel_cycle;
    int pipe;
    int latency;
    bit [1:0] slices;

    // load completion
    longint outcome_earliest;
    longint outcome_deadline;
    bit outcome_sent;
    bit outcome_discarded;
    bit miss;
    longint fill_earliest;
    int fill_delay;
    bit fill_sent;
    longint fill_write;

    // load behaviour chosen by a directed test
    int want_dst;
    bit plan;
    bit plan_miss;
    int plan_outcome;
    int plan_fill_gap;
    int plan_fill_delay;

    function new(logic [2:0] op_class = CLASS_ALU, int arch_dst = 0, int src1 = 0, int src2 = 0);
      this.op_class = op_class;
      this.arch_dst = arch_dst;
      arch_src[0] = src1;
      arch_src[1] = src2;
      accept_cycle = -1;
      issue_cycle = -1;
      guess_cycle = -1;
      cancel_cycle = -1;
      pipe = -1;
      want_dst = -1;
      plan_outcome = -1;
    endfunction

    // outcome is the cycle after issue in which the LSU reports, 0 for any
    function void set_plan(bit miss, int outcome = 0, int fill_gap = 0, int fill_delay = 3);
      plan = 1;
      plan_miss = miss;
      plan_outcome = outcome;
      plan_fill_gap = fill_gap;
      plan_fill_delay = fill_delay;
    endfunction

    function string describe();
      return $sformatf("tag 0x%03h class %0d accepted %0d issued %0d", tag, op_class, accept_cycle, issue_cycle);
    endfunction

  endclass

  class isq_ref;

    longint cycle;
    bit armed;
    bit failed;
    bit in_reset;

    longint unsigned rng_state;

    // register state as written through the register port
    int lat[5];
    bit [1:0] enables;

    // deferred write or memory test between request and acknowledge
    bit hold_active;
    bit hold_mbist;
    int hold_lat[5];
    bit [1:0] hold_enables;
    bit hold_drained;
    int hold_accepts;
    longint hold_drain_cycle;
    longint mbist_quiet_until;

    // rename
    int map[ARCH_REGS];
    int free_list[$];
    isq_op free_wait[$];
    int held_preg[$];
    longint held_until[$];
    isq_op preg_producer[256];
    int readers[256];
    logic [ROB_W-1:0] next_tag;

    // operations
    isq_op rob[$];
    isq_op group[$];
    isq_op directed[$];
    isq_op waiting[512];
    isq_op cancelled_q[$];
    isq_op recent[512];
    int outstanding;

    // load completion
    isq_op outcome_q[$];
    isq_op fill_q[$];
    longint next_forced_miss;

    // flush
    bit flush_now;
    bit flush_requested;
    int flush_request_age;
    logic [ROB_W-1:0] flush_request_tag;

    // write bus of each pipe, by write cycle modulo 128
    longint bus_cycle[PIPES][128];

    // traffic
    traffic_t mode;
    int offer_pct;
    int size_min;
    int size_max;
    int class_weight[5];
    int slack;
    int chain_pct;
    int zero_src_pct;
    int miss_pct;
    int miss_period;
    int early_outcome_pct;
    int fill_gap_min;
    int fill_gap_max;
    int fill_delay_min;
    int fill_delay_max;
    int flush_per_mille;
    int flush_stall_pct;
    bit garbage;
    bit free_at_rename;
    bit dataflow_guess;

    // drive values for the current cycle
    bit disp_valid;
    logic [LANES-1:0] disp_lane_valid;
    logic [LANES*UOP_W-1:0] disp_uop;
    logic [1:0] done_valid;
    logic [1:0] done_miss;
    logic [1:0] done_discard;
    logic [2*PREG_W-1:0] done_preg;
    logic fill_valid;
    logic fill_discard;
    logic [PREG_W-1:0] fill_preg;
    logic [5:0] fill_delay;
    logic flush_valid;
    logic [ROB_W-1:0] flush_tag;

    // statistics
    longint accepted_ops;
    longint accepted_groups;
    longint issued_ops;
    longint squashed_issues;
    longint cancelled_ops;
    longint flushes;
    longint stall_flushes;
    longint misses;
    longint discards;
    longint last_progress;
    longint rename_stalls;
    longint register_stalls;
    longint rob_stalls;
    longint offer_stalls;
    longint pipe_issues[PIPES];
    longint late_issues;
    longint bound_issues;
    longint renamed_sources;
    longint inflight_sources;
    longint group_sources;
    longint load_sources;
    int max_outstanding;

    function new(longint unsigned seed);
      rng_state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
      if (rng_state == 0)
        rng_state = 1;
      cycle = 0;
      mode = TRAFFIC_OFF;
      set_random_profile();
      garbage = 1;
      core_reset();
    endfunction

    // random numbers

    function int unsigned rand32();
      rng_state ^= rng_state >> 12;
      rng_state ^= rng_state << 25;
      rng_state ^= rng_state >> 27;
      return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // failure

    function void fail(string message);
      if (failed)
        return;
      failed = 1;
      $display("ERROR cycle %0d: %s", cycle, message);
      $display("BENCH FAIL %s", message);
      $error("%s", message);
      $finish;
    endfunction

    // settings

    function void set_random_profile();
      offer_pct = 70;
      size_min = 1;
      size_max = 4;
      class_weight = '{35, 15, 15, 20, 15};
      slack = 12;
      chain_pct = 30;
      zero_src_pct = 10;
      miss_pct = 10;
      miss_period = 0;
      early_outcome_pct = 40;
      fill_gap_min = 0;
      fill_gap_max = 12;
      fill_delay_min = 3;
      fill_delay_max = 63;
      flush_per_mille = 0;
      flush_stall_pct = 0;
      free_at_rename = 0;
      dataflow_guess = 0;
    endfunction

    function void set_peak_profile();
      set_random_profile();
      slack = 2;
      miss_pct = 0;
      miss_period = 16;
      early_outcome_pct = 30;
      fill_gap_min = 1;
      fill_gap_max = 4;
      fill_delay_min = 8;
      fill_delay_max = 16;
      free_at_rename = 1;
      dataflow_guess = 1;
      next_forced_miss = cycle + miss_period;
    endfunction

    function logic [31:0] latency_word();
      return {16'h0, 4'(lat[CLASS_LOAD]), 4'(lat[CLASS_MUL]), 4'(lat[CLASS_BRANCH]), 4'(lat[CLASS_ALU])};
    endfunction

    function void core_reset();
      lat[CLASS_ALU] = LAT_ALU_RESET;
      lat[CLASS_BRANCH] = LAT_BRANCH_RESET;
      lat[CLASS_MUL] = LAT_MUL_RESET;
      lat[CLASS_LOAD] = LAT_LOAD_RESET;
      lat[CLASS_STORE] = LAT_LOAD_RESET;
      enables = 2'b11;
      hold_active = 0;
      hold_drained = 0;
      mbist_quiet_until = 0;

      for (int a = 0; a < ARCH_REGS; a++)
        map[a] = a;
      free_list.delete();
      for (int p = ARCH_REGS; p < NUM_PREGS; p++)
        free_list.push_back(p);
      free_list.push_back(0);
      free_wait.delete();
      held_preg.delete();
      held_until.delete();
      for (int p = 0; p < 256; p++) begin
        preg_producer[p] = null;
        readers[p] = 0;
      end
      next_tag = '0;

      rob.delete();
      for (int i = 0; i < group.size(); i++)
        group[i].withdrawn = 1;
      group.delete();
      for (int i = 0; i < directed.size(); i++)
        directed[i].withdrawn = 1;
      directed.delete();
      cancelled_q.delete();
      for (int t = 0; t < 512; t++) begin
        waiting[t] = null;
        recent[t] = null;
      end
      outstanding = 0;
      outcome_q.delete();
      fill_q.delete();
      next_forced_miss = cycle + miss_period;
      flush_now = 0;
      flush_requested = 0;
      for (int p = 0; p < PIPES; p++)
        for (int r = 0; r < 128; r++)
          bus_cycle[p][r] = -1;
      clear_drive();
      last_progress = cycle;
    endfunction

    function void clear_drive();
      disp_valid = 0;
      disp_lane_valid = '0;
      disp_uop = '0;
      done_valid = '0;
      done_miss = '0;
      done_discard = '0;
      done_preg = '0;
      fill_valid = 0;
      fill_discard = 0;
      fill_preg = '0;
      fill_delay = '0;
      flush_valid = 0;
      flush_tag = '0;
    endfunction

    // deferred register writes and the memory test

    function void begin_hold(bit mbist, int new_lat[5], bit [1:0] new_enables);
      if (hold_active)
        fail("bench: a drain request was made while another was open");
      hold_active = 1;
      hold_mbist = mbist;
      hold_lat = new_lat;
      hold_enables = new_enables;
      hold_drained = 0;
      hold_accepts = 0;
    endfunction

    function void apply_hold();
      lat = hold_lat;
      enables = hold_enables;
    endfunction

    function void end_hold(bit acknowledged);
      if (!hold_active)
        return;
      if (acknowledged && !hold_drained) begin
        if (hold_mbist)
          fail("the memory test finished although disp_ready never fell with the block drained");
        else if (hold_accepts > 0)
          fail($sformatf("a deferred write was acknowledged although the block was never seen drained after the request (%0d operations waiting, oldest %s)",
                         outstanding, rob.size() > 0 ? rob[0].describe() : "none"));
        else
          apply_hold();
      end
      hold_active = 0;
    endfunction

    function bit drained();
      if (outstanding != 0)
        return 0;
      if (outcome_q.size() != 0 || fill_q.size() != 0)
        return 0;
      for (int i = 0; i < cancelled_q.size(); i++)
        if (cancelled_q[i].cancel_cycle + 1 > cycle)
          return 0;
      return 1;
    endfunction

    function bit quiet();
      return drained() && group.size() == 0 && directed.size() == 0 && !flush_requested;
    endfunction

    // rename

    function longint issued_ready(isq_op producer);
      if (producer.op_class == CLASS_LOAD && producer.outcome_sent && producer.miss)
        return producer.fill_sent ? producer.fill_write : producer.issue_cycle + 64;
      return producer.issue_cycle + producer.latency;
    endfunction

    // expected value cycles along the dataflow, oldest first, so that an
    // operation still waiting for its own sources or in replay does not look
    // ready 7 cycles after its acceptance
    function void refresh_guesses();
      isq_op op;
      isq_op producer;
      longint issue;
      longint source;
      for (int i = 0; i < rob.size(); i++) begin
        op = rob[i];
        if (op.issued) begin
          op.ready_guess = issued_ready(op);
        end else begin
          issue = op.accept_cycle + 7;
          if (issue <= cycle)
            issue = cycle + REPLAY_GUESS;
          for (int s = 0; s < 2; s++) begin
            producer = op.producer[s];
            if (producer == null || producer.cancelled)
              continue;
            if (!producer.issued)
              source = (producer.guess_cycle == cycle) ? producer.ready_guess : cycle + 64;
            else if (producer.op_class == CLASS_LOAD && producer.outcome_sent && producer.miss)
              source = issued_ready(producer) + REPLAY_GUESS;
            else
              source = issued_ready(producer);
            if (source > issue)
              issue = source;
          end
          op.ready_guess = issue + op.latency;
        end
        op.guess_cycle = cycle;
      end
    endfunction

    function longint estimate_ready(int arch);
      isq_op producer;
      longint base;
      producer = preg_producer[map[arch]];
      if (producer == null || producer.cancelled)
        return 0;
      if (dataflow_guess && producer.issued)
        return issued_ready(producer);
      if (dataflow_guess && producer.guess_cycle == cycle)
        return producer.ready_guess;
      if (producer.issued)
        base = producer.issue_cycle;
      else if (producer.accepted)
        base = producer.accept_cycle + 7;
      else
        base = cycle + 8;
      if (producer.op_class == CLASS_LOAD && producer.outcome_sent && producer.miss)
        return producer.fill_sent ? producer.fill_write : base + 64;
      return base + lat[producer.op_class];
    endfunction

    function int pick_source();
      int arch;
      if (chance(zero_src_pct))
        return 0;
      for (int attempt = 0; attempt < 6; attempt++) begin
        arch = range(1, ARCH_REGS - 1);
        if (estimate_ready(arch) <= cycle + 7 + slack)
          return arch;
      end
      return 0;
    endfunction

    function void rename_op(isq_op op);
      uop_t u;
      // no operation names one register twice, so every valid source takes
      // its own read port whatever the block does with a repeated register
      if (op.arch_src[1] == op.arch_src[0])
        op.arch_src[1] = 0;
      for (int s = 0; s < 2; s++) begin
        if (op.arch_src[s] != 0) begin
          op.src_valid[s] = 1;
          op.src[s] = map[op.arch_src[s]];
          op.producer[s] = preg_producer[op.src[s]];
          readers[op.src[s]]++;
          renamed_sources++;
          if (op.producer[s] != null && !written(op.producer[s])) begin
            inflight_sources++;
            group_sources += !op.producer[s].accepted;
            load_sources += op.producer[s].op_class == CLASS_LOAD;
          end
        end else begin
          op.src_valid[s] = 0;
          op.src[s] = garbage ? range(0, 255) : 0;
          op.producer[s] = null;
        end
      end
      if (op.arch_dst != 0 && op.op_class != CLASS_STORE) begin
        op.dst_valid = 1;
        if (op.want_dst >= 0)
          op.dst = op.want_dst;
        else
          op.dst = free_list.pop_front();
        op.old_dst = map[op.arch_dst];
        op.old_producer = preg_producer[op.old_dst];
        map[op.arch_dst] = op.dst;
        preg_producer[op.dst] = op;
        if (free_at_rename) begin
          op.early_free = 1;
          free_wait.push_back(op);
        end
      end else begin
        op.dst_valid = 0;
        op.dst = garbage ? range(0, 255) : 0;
      end
      op.tag = next_tag;
      next_tag = next_tag + 1'b1;

      u.op_class = op.op_class;
      u.func = 5'(rand32());
      u.rob = op.tag;
      u.dst_valid = op.dst_valid;
      u.dst = 8'(op.dst);
      u.src1_valid = op.src_valid[0];
      u.src1 = 8'(op.src[0]);
      u.src2_valid = op.src_valid[1];
      u.src2 = 8'(op.src[1]);
      u.imm = 20'(rand32());
      op.uop = u;
    endfunction

    // a directed case takes a register off the free list for an operation's
    // want_dst, which rename then gives it
    function bit take_register(int preg);
      for (int i = 0; i < free_list.size(); i++)
        if (free_list[i] == preg) begin
          free_list.delete(i);
          return 1;
        end
      return 0;
    endfunction

    function bit rename_group(isq_op ops[$]);
      int need;
      need = 0;
      for (int i = 0; i < ops.size(); i++)
        if (ops[i].arch_dst != 0 && ops[i].op_class != CLASS_STORE && ops[i].want_dst < 0)
          need++;
      if (free_list.size() < need) begin
        register_stalls++;
        return 0;
      end
      if (rob.size() + ops.size() > ROB_LIMIT) begin
        rob_stalls++;
        return 0;
      end
      for (int i = 0; i < ops.size(); i++)
        rename_op(ops[i]);
      return 1;
    endfunction

    function void release_reads(isq_op op);
      if (op.reads_released)
        return;
      op.reads_released = 1;
      for (int s = 0; s < 2; s++)
        if (op.src_valid[s])
          readers[op.src[s]]--;
    endfunction

    function void rollback(isq_op op, bit reached_block);
      if (!op.issued)
        release_reads(op);
      if (!op.dst_valid)
        return;
      map[op.arch_dst] = op.old_dst;
      if (!reached_block || (op.op_class == CLASS_LOAD && !(op.outcome_sent && !op.outcome_discarded && !op.miss))) begin
        free_list.push_front(op.dst);
      end else begin
        held_preg.push_back(op.dst);
        held_until.push_back(cycle + SQUASH_HOLD);
      end
    endfunction

    // write cycle of a producer as far as it is known, -1 while unknown
    function longint write_cycle(isq_op producer);
      if (!producer.issued)
        return -1;
      if (producer.op_class != CLASS_LOAD)
        return producer.issue_cycle + producer.latency;
      if (!producer.outcome_sent)
        return -1;
      if (!producer.miss)
        return producer.issue_cycle + producer.latency;
      if (!producer.fill_sent)
        return -1;
      return producer.fill_write;
    endfunction

    function bit written(isq_op producer);
      longint when;
      if (producer == null)
        return 1;
      when = write_cycle(producer);
      return when >= 0 && cycle >= when;
    endfunction

    // traffic generation

    function logic [2:0] pick_class();
      int total;
      int roll;
      total = 0;
      for (int c = 0; c < 5; c++)
        total += class_weight[c];
      roll = range(0, total - 1);
      for (int c = 0; c < 5; c++) begin
        if (roll < class_weight[c])
          return 3'(c);
        roll -= class_weight[c];
      end
      return CLASS_ALU;
    endfunction

    function isq_op make_op(logic [2:0] op_class, int arch_dst, int src1, int src2);
      isq_op op;
      op = new(op_class, arch_dst, src1, src2);
      return op;
    endfunction

    function isq_op random_op(logic [2:0] op_class);
      isq_op op;
      int dst;
      dst = range(1, ARCH_REGS - 1);
      case (op_class)
        CLASS_ALU: op = new(op_class, dst, pick_source(), chance(50) ? pick_source() : 0);
        CLASS_BRANCH: op = new(op_class, chance(10) ? dst : 0, pick_source(), chance(70) ? pick_source() : 0);
        CLASS_MUL: op = new(op_class, dst, pick_source(), pick_source());
        CLASS_LOAD: op = new(op_class, dst, pick_source(), 0);
        default: op = new(CLASS_STORE, 0, pick_source(), pick_source());
      endcase
      return op;
    endfunction

    function void generate_random();
      isq_op ops[$];
      isq_op op;
      int count;
      count = range(size_min, size_max);
      for (int k = 0; k < count; k++) begin
        op = random_op(pick_class());
        if (k > 0 && ops[k-1].arch_dst != 0 && chance(chain_pct))
          op.arch_src[0] = ops[k-1].arch_dst;
        ops.push_back(op);
      end
      if (rename_group(ops))
        group = ops;
    endfunction

    // four operations every cycle: two ALU operations where the second reads
    // the first, one load or store, and a multiply, branch or ALU operation
    function void generate_peak();
      isq_op ops[$];
      isq_op first;
      int dst[3];
      int pick;
      if (dataflow_guess)
        refresh_guesses();
      dst[0] = range(1, ARCH_REGS - 1);
      dst[1] = 1 + (dst[0] + range(0, 9)) % (ARCH_REGS - 1);
      dst[2] = 1 + (dst[1] + range(0, 9)) % (ARCH_REGS - 1);
      first = new(CLASS_ALU, dst[0], pick_source(), chance(50) ? pick_source() : 0);
      ops.push_back(first);
      ops.push_back(make_op(CLASS_ALU, dst[1], dst[0], chance(40) ? pick_source() : 0));
      if (chance(60))
        ops.push_back(make_op(CLASS_LOAD, dst[2], pick_source(), 0));
      else
        ops.push_back(make_op(CLASS_STORE, 0, pick_source(), pick_source()));
      pick = range(0, 9);
      if (pick < 4)
        ops.push_back(make_op(CLASS_MUL, range(1, ARCH_REGS - 1), pick_source(), pick_source()));
      else if (pick < 7)
        ops.push_back(make_op(CLASS_BRANCH, 0, dst[0], pick_source()));
      else
        ops.push_back(make_op(CLASS_ALU, range(1, ARCH_REGS - 1), pick_source(), 0));
      if (rename_group(ops))
        group = ops;
    endfunction

    function void take_directed();
      isq_op ops[$];
      int count;
      count = 0;
      while (count < directed.size() && count < LANES) begin
        ops.push_back(directed[count]);
        count++;
        if (directed[count-1].group_end)
          break;
      end
      if (count == 0)
        return;
      if (!rename_group(ops))
        return;
      for (int i = 0; i < count; i++)
        void'(directed.pop_front());
      group = ops;
    endfunction

    function void queue_group(isq_op ops[$]);
      if (ops.size() == 0 || ops.size() > LANES)
        fail("bench: a directed group needs one to four operations");
      for (int i = 0; i < ops.size(); i++) begin
        ops[i].group_end = (i == ops.size() - 1);
        directed.push_back(ops[i]);
      end
    endfunction

    // flush

    function void request_flush(int age);
      flush_requested = 1;
      flush_request_age = age;
    endfunction

    function void request_flush_tag(logic [ROB_W-1:0] tag);
      flush_requested = 1;
      flush_request_age = FLUSH_TAG;
      flush_request_tag = tag;
    endfunction

    function bit pick_flush_tag(int age, output logic [ROB_W-1:0] tag);
      tag = flush_request_tag;
      for (int i = 0; i < rob.size(); i++)
        if (rob[i].early_free) begin
          fail("bench: a flush was asked for while operations renamed without commit are in flight");
          return 0;
        end
      if (age == FLUSH_TAG)
        return 1;
      if (rob.size() == 0)
        return 0;
      if (age == FLUSH_ALL) begin
        tag = rob[0].tag - 1'b1;
      end else if (age == FLUSH_NONE) begin
        tag = rob[rob.size()-1].tag;
      end else if (age >= 0) begin
        tag = rob[0].tag;
        for (int i = rob.size() - 1; i >= 0; i--) begin
          if (rob[i].accept_cycle <= cycle - age) begin
            tag = rob[i].tag;
            break;
          end
        end
      end else begin
        tag = rob[range(0, rob.size() - 1)].tag;
      end
      return 1;
    endfunction

    function void apply_flush(logic [ROB_W-1:0] tag);
      isq_op op;
      for (int i = group.size() - 1; i >= 0; i--) begin
        rollback(group[i], 0);
        group[i].withdrawn = 1;
      end
      group.delete();
      while (rob.size() > 0 && rob_younger(rob[rob.size()-1].tag, tag)) begin
        op = rob.pop_back();
        op.cancelled = 1;
        op.cancel_cycle = cycle;
        cancelled_ops++;
        if (!op.issued) begin
          waiting[op.tag] = null;
          outstanding--;
          cancelled_q.push_back(op);
        end
        rollback(op, 1);
      end
      next_tag = tag + 1'b1;
      flushes++;
    endfunction

    // issue port

    function bit pipe_takes(int pipe, logic [2:0] op_class);
      case (pipe % PIPES_PER_SLICE)
        0: return op_class == CLASS_ALU || op_class == CLASS_BRANCH;
        1: return op_class == CLASS_ALU || op_class == CLASS_MUL;
        default: return op_class == CLASS_LOAD || op_class == CLASS_STORE;
      endcase
    endfunction

    function isq_op find_issued(int pipe, logic [UOP_W-1:0] u);
      logic [ROB_W-1:0] tag;
      isq_op op;
      tag = u[UOP_ROB_LSB +: ROB_W];
      for (int i = 0; i < cancelled_q.size(); i++) begin
        if (cancelled_q[i].tag == tag && cancelled_q[i].uop == u) begin
          op = cancelled_q[i];
          if (cycle > op.cancel_cycle + 1) begin
            fail($sformatf("pipe %0d issued %s in cycle F+%0d of the flush in cycle %0d, which cancelled it",
                           pipe, op.describe(), cycle - op.cancel_cycle, op.cancel_cycle));
            return null;
          end
          cancelled_q.delete(i);
          squashed_issues++;
          return op;
        end
      end
      op = waiting[tag];
      if (op != null && op.uop == u) begin
        waiting[tag] = null;
        outstanding--;
        return op;
      end
      op = recent[tag];
      if (op != null && op.uop == u && op.issued)
        fail($sformatf("pipe %0d issued %s a second time", pipe, op.describe()));
      else if (op != null && op.uop == u && op.cancelled)
        fail($sformatf("pipe %0d issued %s after the flush in cycle %0d cancelled it", pipe, op.describe(), op.cancel_cycle));
      else if (op != null && op.uop[UOP_ROB_LSB-1:0] == u[UOP_ROB_LSB-1:0])
        fail($sformatf("pipe %0d issued tag 0x%03h with micro-op %016h, dispatched as %016h", pipe, tag, u, op.uop));
      else
        fail($sformatf("pipe %0d issued micro-op %016h (tag 0x%03h), which is not waiting to issue", pipe, u, tag));
      return null;
    endfunction

    function void check_sources(isq_op op);
      isq_op producer;
      longint when;
      for (int s = 0; s < 2; s++) begin
        if (!op.src_valid[s] || op.producer[s] == null)
          continue;
        producer = op.producer[s];
        if (producer.cancelled)
          continue;
        when = write_cycle(producer);
        if (when < 0)
          fail($sformatf("pipe %0d issued %s before source p%0d has a write cycle (producer %s, outcome %0d, miss %0d, fill %0d)",
                         op.pipe, op.describe(), op.src[s], producer.describe(), producer.outcome_sent, producer.miss,
                         producer.fill_sent));
        else if (cycle < when)
          fail($sformatf("pipe %0d issued %s before the write cycle %0d of source p%0d (producer %s)",
                         op.pipe, op.describe(), when, op.src[s], producer.describe()));
      end
    endfunction

    // issues per pipe, and issues later than 4 cycles after the bound that
    // acceptance and the sources' write cycles give
    function void count_issue(isq_op op);
      longint bound;
      longint when;
      if (mode != TRAFFIC_PEAK)
        return;
      bound = op.accept_cycle + 7;
      for (int s = 0; s < 2; s++) begin
        if (!op.src_valid[s] || op.producer[s] == null || op.producer[s].cancelled)
          continue;
        when = write_cycle(op.producer[s]);
        if (when > bound)
          bound = when;
      end
      pipe_issues[op.pipe]++;
      bound_issues++;
      if (cycle > bound + 4)
        late_issues++;
    endfunction

    function void observe_issue(logic [PIPES-1:0] valid, logic [PIPES*UOP_W-1:0] uops, int reset_edges);
      isq_op op;
      int reads[SLICES];
      longint when;
      int row;
      if (!armed)
        return;
      if (reset_edges > 0) begin
        if (valid != '0)
          fail($sformatf("issue_valid is %b during the core reset", valid));
        return;
      end
      reads[0] = 0;
      reads[1] = 0;
      for (int p = 0; p < PIPES; p++) begin
        if (!valid[p])
          continue;
        op = find_issued(p, uops[p*UOP_W +: UOP_W]);
        if (op == null)
          return;
        op.pipe = p;
        op.issue_cycle = cycle;
        if (!pipe_takes(p, op.op_class))
          fail($sformatf("pipe %0d cannot take class %0d but issued %s", p, op.op_class, op.describe()));
        if (!op.slices[p / PIPES_PER_SLICE])
          fail($sformatf("pipe %0d issued %s, accepted while slice %0d was disabled", p, op.describe(), p / PIPES_PER_SLICE));
        if (!op.cancelled) begin
          check_sources(op);
          count_issue(op);
        end
        reads[p / PIPES_PER_SLICE] += int'(op.src_valid[0]) + int'(op.src_valid[1]);
        if (op.dst_valid) begin
          when = cycle + op.latency;
          row = int'(when % 128);
          if (bus_cycle[p][row] == when)
            fail($sformatf("two operations of pipe %0d write in cycle %0d, the second %s", p, when, op.describe()));
          bus_cycle[p][row] = when;
        end
        op.issued = 1;
        release_reads(op);
        op.producer[0] = null;
        op.producer[1] = null;
        if (op.op_class == CLASS_LOAD) begin
          op.outcome_earliest = cycle + 1;
          op.outcome_deadline = cycle + op.latency - 3;
          if (op.plan && op.plan_outcome > 0) begin
            op.outcome_earliest = cycle + ((op.plan_outcome < op.latency - 3) ? op.plan_outcome : op.latency - 3);
            op.outcome_deadline = op.outcome_earliest;
          end
          outcome_q.push_back(op);
        end
        issued_ops++;
        last_progress = cycle;
      end
      for (int s = 0; s < SLICES; s++)
        if (reads[s] > READ_PORTS)
          fail($sformatf("slice %0d issued %0d source reads in one cycle, more than its %0d read ports", s, reads[s], READ_PORTS));
    endfunction

    // an operation completes in its write cycle, a store the cycle after issue
    function bit completed(isq_op op);
      if (!op.issued)
        return 0;
      if (op.op_class == CLASS_LOAD)
        return written(op);
      if (op.op_class == CLASS_STORE)
        return cycle > op.issue_cycle;
      return cycle >= op.issue_cycle + op.latency;
    endfunction

    // commit in order once complete, and free the register an operation
    // replaced once the old value is written and read by every reader and the
    // operation can no longer be cancelled (no flushes with free_at_rename)
    function void retire();
      isq_op op;
      while (rob.size() > 0 && completed(rob[0])) begin
        op = rob.pop_front();
        op.retired = 1;
        if (op.dst_valid && !op.early_free)
          free_wait.push_back(op);
      end
      for (int i = free_wait.size() - 1; i >= 0; i--) begin
        if (written(free_wait[i].old_producer) && readers[free_wait[i].old_dst] == 0) begin
          free_list.push_back(free_wait[i].old_dst);
          free_wait[i].old_producer = null;
          free_wait.delete(i);
        end
      end
      for (int i = held_preg.size() - 1; i >= 0; i--) begin
        if (held_until[i] <= cycle) begin
          free_list.push_front(held_preg[i]);
          held_preg.delete(i);
          held_until.delete(i);
        end
      end
    endfunction

    // load-store unit

    function bit doomed(isq_op op);
      return op.cancelled || (flush_now && !op.retired && rob_younger(op.tag, flush_tag));
    endfunction

    function void send_outcome(isq_op op, int port);
      bit miss;
      bit discard;
      discard = doomed(op);
      if (op.plan)
        miss = op.plan_miss;
      else if (!discard && miss_period > 0 && cycle >= next_forced_miss) begin
        miss = 1;
        next_forced_miss += miss_period;
        if (next_forced_miss <= cycle)
          next_forced_miss = cycle + miss_period;
      end else
        miss = chance(miss_pct);
      op.outcome_sent = 1;
      op.outcome_discarded = discard;
      op.miss = miss;
      done_valid[port] = 1;
      done_miss[port] = miss;
      done_discard[port] = discard;
      done_preg[port*PREG_W +: PREG_W] = PREG_W'(op.dst);
      if (discard)
        discards++;
      if (miss) begin
        misses++;
        op.fill_earliest = cycle + 1 + (op.plan ? op.plan_fill_gap : range(fill_gap_min, fill_gap_max));
        op.fill_delay = op.plan ? op.plan_fill_delay : range(fill_delay_min, fill_delay_max);
        if (op.fill_delay < 3)
          op.fill_delay = 3;
        if (op.fill_delay > 63)
          op.fill_delay = 63;
        fill_q.push_back(op);
      end
    endfunction

    // a held fill is sent from this cycle on, with its write cycle delay cycles after the notice
    function void release_fill(isq_op op, int delay);
      if (!op.miss || op.fill_sent)
        fail($sformatf("bench: %s has no held fill to release", op.describe()));
      op.fill_earliest = cycle;
      op.fill_delay = delay;
    endfunction

    function void plan_lsu();
      int port;
      int best;
      isq_op op;
      port = 0;
      for (int i = 0; i < outcome_q.size(); ) begin
        if (outcome_q[i].outcome_deadline <= cycle) begin
          if (port == 2) begin
            fail("bench: more than two load outcomes are due in one cycle");
            return;
          end
          send_outcome(outcome_q[i], port);
          port++;
          outcome_q.delete(i);
        end else
          i++;
      end
      for (int i = 0; i < outcome_q.size() && port < 2; ) begin
        if (outcome_q[i].outcome_earliest <= cycle && !(outcome_q[i].plan && outcome_q[i].plan_outcome > 0) &&
            chance(early_outcome_pct)) begin
          send_outcome(outcome_q[i], port);
          port++;
          outcome_q.delete(i);
        end else
          i++;
      end
      if (garbage)
        for (int k = port; k < 2; k++) begin
          done_miss[k] = 1'(rand32());
          done_discard[k] = 1'(rand32());
          done_preg[k*PREG_W +: PREG_W] = PREG_W'(rand32());
        end

      best = -1;
      for (int i = 0; i < fill_q.size(); i++)
        if (fill_q[i].fill_earliest <= cycle && (best < 0 || fill_q[i].fill_earliest < fill_q[best].fill_earliest))
          best = i;
      if (best >= 0) begin
        op = fill_q[best];
        fill_q.delete(best);
        fill_valid = 1;
        fill_discard = doomed(op);
        fill_preg = PREG_W'(op.dst);
        fill_delay = 6'(op.fill_delay);
        op.fill_sent = 1;
        op.fill_write = cycle + op.fill_delay;
      end else if (garbage) begin
        fill_discard = 1'(rand32());
        fill_preg = PREG_W'(rand32());
        fill_delay = 6'(rand32());
      end
    endfunction

    // one cycle: issue port, retire, then the inputs of the cycle

    function void begin_cycle(longint now);
      cycle = now;
      for (int i = cancelled_q.size() - 1; i >= 0; i--)
        if (cancelled_q[i].cancel_cycle + 64 < cycle)
          cancelled_q.delete(i);
      if (outstanding == 0)
        last_progress = cycle;
      if (armed && !in_reset && cycle - last_progress > HANG_CYCLES)
        fail($sformatf("no operation issued for %0d cycles while %0d wait, oldest %s", HANG_CYCLES, outstanding,
                       rob.size() > 0 ? rob[0].describe() : "none"));
    endfunction

    function void plan_cycle(bit ready_now);
      logic [ROB_W-1:0] tag;
      bit picked;
      clear_drive();
      if (!armed || in_reset)
        return;

      picked = 0;
      if (flush_requested) begin
        picked = pick_flush_tag(flush_request_age, tag);
        flush_requested = 0;
      end else if (mode == TRAFFIC_RANDOM && flush_per_mille > 0 && range(0, 999) < flush_per_mille) begin
        picked = pick_flush_tag(FLUSH_RANDOM, tag);
      end else if (flush_stall_pct > 0 && group.size() > 0 && !ready_now && chance(flush_stall_pct)) begin
        picked = pick_flush_tag(FLUSH_RANDOM, tag);
        stall_flushes += picked;
      end
      if (picked) begin
        flush_valid = 1;
        flush_tag = tag;
        flush_now = 1;
      end else if (garbage) begin
        flush_tag = ROB_W'(rand32());
      end

      // a notice in the flush cycle of a load that this flush cancels
      // already carries the discard bit
      plan_lsu();

      if (group.size() == 0) begin
        case (mode)
          TRAFFIC_RANDOM: if (hold_active || chance(offer_pct)) generate_random();
          TRAFFIC_PEAK: generate_peak();
          TRAFFIC_DIRECTED: take_directed();
          default: ;
        endcase
        if (group.size() == 0 && mode == TRAFFIC_PEAK)
          rename_stalls++;
      end
      disp_valid = group.size() > 0;
      if (garbage) begin
        for (int k = 0; k < LANES * 2; k++)
          disp_uop[k*32 +: 32] = rand32();
        if (!disp_valid)
          disp_lane_valid = LANES'(rand32());
      end
      for (int k = 0; k < group.size(); k++) begin
        disp_lane_valid[k] = 1'b1;
        disp_uop[k*UOP_W +: UOP_W] = group[k].uop;
      end
    endfunction

    function void end_cycle(bit ready);
      isq_op op;
      if (!armed)
        return;
      if (in_reset) begin
        if (ready)
          fail("disp_ready is high while rst_n is low");
        flush_now = 0;
        return;
      end

      if (ready && cycle < mbist_quiet_until)
        fail($sformatf("disp_ready rose %0d cycles after the block drained for the memory test",
                       cycle - hold_drain_cycle));
      if (ready && !hold_active && enables == 2'b00)
        fail("disp_ready is high while no slice is enabled");

      if (disp_valid && !ready && mode == TRAFFIC_PEAK)
        offer_stalls++;
      if (disp_valid && ready) begin
        if (enables == 2'b00)
          fail("a group was accepted while no slice is enabled");
        for (int i = 0; i < group.size(); i++) begin
          op = group[i];
          op.accepted = 1;
          op.accept_cycle = cycle;
          op.latency = lat[op.op_class];
          op.slices = enables;
          rob.push_back(op);
          waiting[op.tag] = op;
          recent[op.tag] = op;
          outstanding++;
          accepted_ops++;
        end
        accepted_groups++;
        group.delete();
        if (hold_active)
          hold_accepts++;
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
      end

      if (hold_active && !hold_drained && !ready && drained()) begin
        hold_drained = 1;
        hold_drain_cycle = cycle;
        if (hold_mbist)
          mbist_quiet_until = cycle + MARCH_CYCLES;
        else
          apply_hold();
      end

      if (flush_now) begin
        apply_flush(flush_tag);
        flush_now = 0;
      end
    endfunction

    function void report();
      $display("model: run ended in cycle %0d", cycle);
      $display("model: %0d groups and %0d operations accepted, %0d issued, %0d cancelled by %0d flushes (%0d while stalled), %0d squashed issues",
               accepted_groups, accepted_ops, issued_ops, cancelled_ops, flushes, stall_flushes, squashed_issues);
      $display("model: %0d load misses, %0d discarded notices, at most %0d operations waiting",
               misses, discards, max_outstanding);
    endfunction

  endclass

endpackage
