`timescale 1ns/1ps

module isq_tb;

  import isq_pkg::*;
  import isq_ref_pkg::*;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam int LATENCY_LIMIT = 7;
  localparam int PROMPT_ACK_CYCLES = 12;
  localparam int MBIST_CYCLES = 961;
  localparam int MBIST_LOW_CYCLES = 965;
  // MBIST_STATUS shows a change of the controller's status from the 4th tck
  // edge after it, and by the 9th when the synchronizers are slow
  localparam int STATUS_EDGE_FIRST = 4;
  localparam int STATUS_EDGE_LAST = 9;
  localparam real TCK_PERIOD_NS = 20.0;
  // an operation that fails its check at its first free row is rebooked
  // from replay within this many cycles of its bound in light traffic
  localparam int REBOOK_LIMIT = 12;

  // clocks and resets

  real period_ns;
  real clk_high_ns;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk_high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    #0.25;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(period_ns - clk_high_ns);
    end
  end

  initial begin
    #1.3;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  initial begin
    #3.7;
    forever #(TCK_PERIOD_NS / 2) jtag_tck = ~jtag_tck;
  end

  // block

  logic disp_valid = 1'b0;
  logic [LANES-1:0] disp_lane_valid = '0;
  logic [LANES*UOP_W-1:0] disp_uop = '0;
  logic disp_ready;
  logic [PIPES-1:0] issue_valid;
  logic [PIPES*UOP_W-1:0] issue_uop;
  logic [1:0] lsu_done_valid = '0;
  logic [1:0] lsu_done_miss = '0;
  logic [1:0] lsu_done_discard = '0;
  logic [2*PREG_W-1:0] lsu_done_preg = '0;
  logic lsu_fill_valid = 1'b0;
  logic lsu_fill_discard = 1'b0;
  logic [PREG_W-1:0] lsu_fill_preg = '0;
  logic [5:0] lsu_fill_delay = '0;
  logic rob_flush_valid = 1'b0;
  logic [ROB_W-1:0] rob_flush_tag = '0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  isq dut (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_lane_valid(disp_lane_valid),
    .disp_uop(disp_uop),
    .disp_ready(disp_ready),
    .issue_valid(issue_valid),
    .issue_uop(issue_uop),
    .lsu_done_valid(lsu_done_valid),
    .lsu_done_miss(lsu_done_miss),
    .lsu_done_discard(lsu_done_discard),
    .lsu_done_preg(lsu_done_preg),
    .lsu_fill_valid(lsu_fill_valid),
    .lsu_fill_discard(lsu_fill_discard),
    .lsu_fill_preg(lsu_fill_preg),
    .lsu_fill_delay(lsu_fill_delay),
    .rob_flush_valid(rob_flush_valid),
    .rob_flush_tag(rob_flush_tag),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int seed;
  isq_ref model;
  longint cycle = 0;
  longint counter_start = 0;
  int reset_edges = 0;
  bit offer_in_reset = 0;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // one core cycle: outputs are read just after the edge, the inputs of the
  // cycle are driven, and disp_ready is read again just before the next edge
  // because an asynchronous reset can pull it low within the cycle

  task automatic drive_inputs();
    if (!rst_n && offer_in_reset) begin
      disp_valid = 1'b1;
      disp_lane_valid = LANES'(model.rand32());
      for (int k = 0; k < LANES * 2; k++)
        disp_uop[k*32 +: 32] = model.rand32();
    end else begin
      disp_valid = model.disp_valid;
      disp_lane_valid = model.disp_lane_valid;
      disp_uop = model.disp_uop;
    end
    lsu_done_valid = model.done_valid;
    lsu_done_miss = model.done_miss;
    lsu_done_discard = model.done_discard;
    lsu_done_preg = model.done_preg;
    lsu_fill_valid = model.fill_valid;
    lsu_fill_discard = model.fill_discard;
    lsu_fill_preg = model.fill_preg;
    lsu_fill_delay = model.fill_delay;
    rob_flush_valid = model.flush_valid;
    rob_flush_tag = model.flush_tag;
  endtask

  initial begin
    cycle = 0;
    reset_edges = 0;
    forever begin
      @(posedge clk);
      reset_edges = rst_n ? 0 : reset_edges + 1;
      #0.05;
      cycle++;
      model.begin_cycle(cycle);
      model.observe_issue(issue_valid, issue_uop, reset_edges);
      model.retire();
      model.plan_cycle(disp_ready);
      drive_inputs();
      #(period_ns - 0.15);
      model.end_cycle(disp_ready);
    end
  end


  // core clock tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (disp_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("disp_ready stayed low for %0d cycles", limit));
    end
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!model.quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("not drained after %0d cycles: %0d waiting, %0d outcomes and %0d fills due, %0d queued, oldest %s",
                       limit, model.outstanding, model.outcome_q.size(), model.fill_q.size(),
                       model.directed.size() + model.group.size(),
                       model.rob.size() > 0 ? model.rob[0].describe() : "none"));
    end
  endtask

  task automatic wait_issued(isq_op op, int limit = 3000);
    int waited;
    waited = 0;
    while (!op.issued && !op.cancelled && !op.withdrawn) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s did not issue within %0d cycles", op.describe(), limit));
    end
  endtask

  task automatic wait_accepted(isq_op op, int limit = 3000);
    int waited;
    waited = 0;
    while (!op.accepted && !op.withdrawn) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s was not accepted within %0d cycles", op.describe(), limit));
    end
  endtask

  task automatic wait_outcome(isq_op op, int limit = 500);
    int waited;
    waited = 0;
    while (!op.outcome_sent) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s got no outcome within %0d cycles", op.describe(), limit));
    end
  endtask

  task automatic wait_until(longint when);
    while (cycle < when)
      @(posedge clk);
  endtask

  function automatic isq_op make(logic [2:0] op_class, int dst, int src1 = 0, int src2 = 0);
    isq_op op;
    op = new(op_class, dst, src1, src2);
    return op;
  endfunction

  task automatic send(isq_op first, isq_op second = null, isq_op third = null, isq_op fourth = null);
    isq_op ops[$];
    ops.push_back(first);
    if (second != null)
      ops.push_back(second);
    if (third != null)
      ops.push_back(third);
    if (fourth != null)
      ops.push_back(fourth);
    model.queue_group(ops);
  endtask

  function automatic longint max_cycle(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic int delay_of(isq_op op);
    return int'(op.issue_cycle - op.accept_cycle);
  endfunction

  function automatic void expect_prompt(isq_op op, string what);
    if (!op.issued)
      fail($sformatf("%s: %s never issued", what, op.describe()));
    else if (delay_of(op) > LATENCY_LIMIT)
      fail($sformatf("%s: ready %s issued %0d cycles after acceptance", what, op.describe(), delay_of(op)));
  endfunction

  function automatic void expect_back_to_back(isq_op producer, isq_op consumer, string what);
    if (consumer.issue_cycle != producer.issue_cycle + producer.latency)
      fail($sformatf("%s: %s issued in cycle %0d, not in the write cycle %0d of %s", what, consumer.describe(),
                     consumer.issue_cycle, producer.issue_cycle + producer.latency, producer.describe()));
  endfunction

  // a slice books at most one speculative operation per row
  function automatic void expect_apart(isq_op ops[$], string what);
    for (int i = 0; i < ops.size(); i++)
      for (int j = i + 1; j < ops.size(); j++)
        if (ops[i].issued && ops[j].issued && ops[i].issue_cycle == ops[j].issue_cycle
            && ops[i].pipe / PIPES_PER_SLICE == ops[j].pipe / PIPES_PER_SLICE)
          fail($sformatf("%s: speculative %s and %s issued in one cycle of slice %0d", what, ops[i].describe(),
                         ops[j].describe(), ops[i].pipe / PIPES_PER_SLICE));
  endfunction

  function automatic int fields_latency(logic [31:0] word, logic [2:0] op_class);
    case (op_class)
      CLASS_ALU: return int'(word[3:0]);
      CLASS_BRANCH: return int'(word[7:4]);
      CLASS_MUL: return int'(word[11:8]);
      default: return int'(word[15:12]);
    endcase
  endfunction

  function automatic bit latency_legal(logic [31:0] word);
    for (int c = CLASS_ALU; c <= CLASS_MUL; c++)
      if (fields_latency(word, 3'(c)) < 1 || fields_latency(word, 3'(c)) > LAT_MAX)
        return 0;
    return fields_latency(word, CLASS_LOAD) >= 4 && fields_latency(word, CLASS_LOAD) <= LAT_MAX;
  endfunction

  // register port, requester side in the cfg_clk domain

  int cfg_wait = 0;
  bit cfg_monitor_on = 0;
  logic cfg_ack_seen = 1'b0;
  logic [31:0] cfg_rdata_seen = '0;
  int cfg_reset_edges = 0;
  int core_reset_cfg_edges = 0;

  always @(negedge cfg_clk) begin
    if (cfg_monitor_on) begin
      cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
      core_reset_cfg_edges = rst_n ? 0 : core_reset_cfg_edges + 1;
      if (cfg_ack === 1'b1 && cfg_ack_seen !== 1'b1) begin
        if (!cfg_req)
          fail("cfg_ack rose while cfg_req is low");
        if (!cfg_rst_n)
          fail("cfg_ack rose while cfg_rst_n is low");
        if (!rst_n)
          fail("cfg_ack rose while rst_n is low");
      end
      if (cfg_ack === 1'b1 && cfg_reset_edges >= 2)
        fail("cfg_ack is still high two cfg_clk edges into the register-port reset");
      if (cfg_ack === 1'b1 && core_reset_cfg_edges >= 2)
        fail("cfg_ack is still high two cfg_clk edges into the core reset");
      if (cfg_ack === 1'b1 && cfg_ack_seen === 1'b1 && !cfg_write && cfg_rdata !== cfg_rdata_seen)
        fail("cfg_rdata changed while cfg_ack is high");
      cfg_ack_seen = cfg_ack;
      cfg_rdata_seen = cfg_rdata;
    end
  end

  task automatic cfg_access(input bit write, input logic [3:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit completed, input int limit = 4000);
    bit deferred;
    int new_lat[5];
    bit [1:0] new_enables;
    completed = 0;
    rdata = '0;
    deferred = write && ((addr == CFG_LATENCY && latency_legal(data)) || addr == CFG_SLICE_ENABLE);
    new_lat = model.lat;
    new_enables = model.enables;
    if (addr == CFG_LATENCY) begin
      for (int c = CLASS_ALU; c <= CLASS_LOAD; c++)
        new_lat[c] = fields_latency(data, 3'(c));
      new_lat[CLASS_STORE] = new_lat[CLASS_LOAD];
    end else begin
      new_enables = data[1:0];
    end

    @(posedge cfg_clk);
    #0.4;
    if (!cfg_rst_n)
      return;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    if (deferred)
      model.begin_hold(0, new_lat, new_enables);

    cfg_wait = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req = 1'b0;
        if (deferred)
          model.end_hold(0);
        return;
      end
      if (cfg_ack === 1'b1)
        break;
      cfg_wait++;
      if (cfg_wait > limit) begin
        fail($sformatf("no cfg_ack %0d cfg_clk cycles after a %s of address 0x%0h", limit, write ? "write" : "read", addr));
        return;
      end
    end
    rdata = cfg_rdata;
    if (deferred)
      model.end_hold(1);

    @(posedge cfg_clk);
    #0.4;
    cfg_req = 1'b0;
    for (int waited = 0; cfg_ack === 1'b1; waited++) begin
      @(negedge cfg_clk);
      if (!cfg_rst_n)
        return;
      if (waited > limit) begin
        fail("cfg_ack did not fall after cfg_req fell");
        return;
      end
    end
    completed = 1;
  endtask

  task automatic cfg_read(input logic [3:0] addr, output logic [31:0] data);
    bit completed;
    cfg_access(0, addr, '0, data, completed);
  endtask

  task automatic cfg_write_reg(input logic [3:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    cfg_access(1, addr, data, unused, completed);
  endtask

  task automatic cfg_expect(input logic [3:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    cfg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%0h reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
  endtask

  // expected contents outside a memory test, with STATUS bit 0 left out
  function automatic logic [31:0] register_value(logic [3:0] addr);
    case (addr)
      CFG_LATENCY: return model.latency_word();
      CFG_SLICE_ENABLE: return {30'h0, model.enables};
      CFG_VERSION: return VERSION;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(logic [3:0] addr);
    return (addr == CFG_STATUS) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
  endfunction

  task automatic cfg_expect_all(input bit drained, input bit check_drained);
    for (int a = 0; a < 16; a++)
      if (a == CFG_STATUS)
        cfg_expect(CFG_STATUS, {31'h0, drained}, check_drained ? 32'hFFFF_FFFF : 32'hFFFF_FFFE);
      else
        cfg_expect(4'(a), register_value(4'(a)));
  endtask

  // an access that must not wait for a drain
  task automatic cfg_prompt(input bit write, input logic [3:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    bit completed;
    cfg_access(write, addr, data, rdata, completed);
    if (cfg_wait > PROMPT_ACK_CYCLES)
      fail($sformatf("%s of address 0x%0h waited %0d cfg_clk cycles for cfg_ack", write ? "write" : "read", addr, cfg_wait));
  endtask

  // test access port, driven on the falling edge of TCK and read just before the rising one

  longint tck_edges = 0;
  realtime tck_rise_ns = 0;
  longint tap_capture_edge = 0;

  always @(posedge jtag_tck) begin
    tck_edges++;
    tck_rise_ns = $realtime;
  end

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    #1;
    jtag_tms = tms;
    jtag_tdi = tdi;
    #8;
    tdo = jtag_tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] ir, output logic [3:0] captured);
    bit bit_out;
    tap_step(1, 0, bit_out);
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, ir[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] din, output logic [63:0] dout);
    bit bit_out;
    dout = '0;
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_capture_edge = tck_edges + 1;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, din[i], bit_out);
      dout[i] = bit_out;
    end
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
  endtask

  task automatic tap_load(input logic [3:0] ir);
    logic [3:0] captured;
    tap_ir(ir, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("the instruction register captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_expect_idcode();
    logic [63:0] data;
    tap_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE)
      fail($sformatf("IDCODE reads 0x%08h, expected 0x%08h", data[31:0], IDCODE));
  endtask

  // a queued start joins the drain that is already open
  task automatic mbist_request(input bit expected, input bit queued = 0);
    bit unused;
    logic [3:0] captured;
    tap_ir(IR_MBIST_START, captured);
    if (expected && captured !== IR_CAPTURE)
      fail($sformatf("the instruction register captured %b, expected %b", captured, IR_CAPTURE));
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 1, unused);
    tap_step(1, 0, unused);
    // the data register updates on the next falling edge of TCK
    if (expected && !queued)
      model.begin_hold(1, model.lat, model.enables);
    tap_step(0, 0, unused);
  endtask

  task automatic mbist_start();
    mbist_request(1);
  endtask

  task automatic mbist_wait(output logic [10:0] status);
    logic [63:0] data;
    int polls;
    tap_load(IR_MBIST_STATUS);
    polls = 0;
    forever begin
      tap_dr(11, 64'h0, data);
      status = data[10:0];
      if (status[1])
        break;
      polls++;
      if (polls > 400)
        fail($sformatf("MBIST_STATUS still 0x%03h after %0d polls", status, polls));
    end
    model.end_hold(1);
  endtask

  // a second start sent gap cycles after the first is queued behind it, so
  // disp_ready must stay low through both tests
  task automatic mbist_queued(int gap);
    longint fell;
    longint rose;
    logic [10:0] status;

    mbist_start();
    fork
      begin
        for (int waited = 0; disp_ready !== 1'b0; waited++) begin
          if (waited > 100)
            fail("disp_ready did not fall after an MBIST start");
          @(posedge clk);
        end
        fell = cycle;
        wait_ready(4 * MBIST_CYCLES);
        rose = cycle;
      end
      begin
        wait_cycles(gap);
        mbist_request(1, 1);
      end
    join
    if (rose - fell < 2 * MBIST_CYCLES)
      fail($sformatf("disp_ready rose %0d cycles after an MBIST start with a second start queued %0d cycles later",
                     rose - fell, gap));

    mbist_wait(status);
    if (status !== 11'b000_0000_0010)
      fail($sformatf("a queued MBIST ended with status 0x%03h", status));
  endtask

  // the controller ends a test one clk edge before disp_ready rises. a tck
  // edge at that clk edge counts as after it.
  realtime ready_fell_ns = 0;
  longint test_end_edges = 0;

  always @(negedge disp_ready)
    ready_fell_ns = $realtime;

  always @(posedge disp_ready)
    test_end_edges = tck_edges - ((tck_rise_ns >= $realtime - period_ns) ? 1 : 0);

  // short captures of MBIST_STATUS, 0 to 2 idle cycles apart. After a start
  // busy and done are never both low or both high, so the first capture with
  // busy low carries the result. The first capture of a test
  // is placed by the test's predicted end: at the third tck edge after it in
  // every second test, where busy must still show, and from the fourth to
  // the ninth edge in the others, where the status changes.
  task automatic mbist_poll(int tests);
    logic [63:0] data;
    bit unused;
    int polls;
    longint end_edge;
    int first_capture;
    longint edge_after;
    longint capture_edges[$];
    logic [1:0] captures[$];
    longint done_earliest;
    longint busy_latest;

    done_earliest = 1000;
    busy_latest = -1000;
    for (int test = 0; test < tests; test++) begin
      mbist_start();
      tap_load(IR_MBIST_STATUS);

      // a data scan started after a step captures at the fourth tck edge
      end_edge = tck_edges + longint'($floor((ready_fell_ns + (MBIST_LOW_CYCLES - 1) * period_ns - tck_rise_ns)
                                             / TCK_PERIOD_NS));
      first_capture = (test % 2 == 0) ? STATUS_EDGE_FIRST - 1
                                      : STATUS_EDGE_FIRST + (test / 2) % (STATUS_EDGE_LAST - STATUS_EDGE_FIRST + 1);
      while (tck_edges + 4 < end_edge + first_capture)
        tap_step(0, 0, unused);

      polls = 0;
      capture_edges.delete();
      captures.delete();
      forever begin
        tap_dr(2, 64'h0, data);
        capture_edges.push_back(tap_capture_edge);
        captures.push_back(data[1:0]);
        if (data[1:0] == 2'b11 || data[1:0] == 2'b00)
          fail($sformatf("MBIST_STATUS reads busy %b and done %b in test %0d, capture %0d",
                         data[0], data[1], test, polls));
        if (!data[0])
          break;
        repeat (test % 3)
          tap_step(0, 0, unused);
        polls++;
        if (polls > 400)
          fail($sformatf("MBIST_STATUS still busy after %0d polls in test %0d", polls, test));
      end
      model.end_hold(1);

      // latency of the end in MBIST_STATUS
      for (int i = 0; i < capture_edges.size(); i++) begin
        edge_after = capture_edges[i] - test_end_edges;
        if (edge_after < 1)
          continue;
        if (captures[i] == 2'b10 && edge_after < done_earliest)
          done_earliest = edge_after;
        if (captures[i] == 2'b01 && edge_after > busy_latest)
          busy_latest = edge_after;
        if (edge_after < STATUS_EDGE_FIRST && captures[i] != 2'b01)
          fail($sformatf("MBIST_STATUS reads busy %b and done %b at tck edge %0d after the end of test %0d, where busy must show up to edge %0d",
                         captures[i][0], captures[i][1], edge_after, test, STATUS_EDGE_FIRST - 1));
        if (edge_after >= STATUS_EDGE_LAST && captures[i] != 2'b10)
          fail($sformatf("MBIST_STATUS reads busy %b and done %b at tck edge %0d after the end of test %0d, where done must show from edge %0d",
                         captures[i][0], captures[i][1], edge_after, test, STATUS_EDGE_LAST));
      end
    end
    $display("mbist: over %0d tests, done read at tck edge %0d after the end at the earliest, busy at edge %0d at the latest",
             tests, done_earliest, busy_latest);
  endtask

  // resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    model.in_reset = 1;
    model.core_reset();
    #0.001;
    if (disp_ready !== 1'b0)
      fail("disp_ready did not fall with the asynchronous assertion of rst_n");
  endtask

  // the cycle counter leaves reset two edges after the release, through the
  // core reset synchronizer, and counts from 0 in that cycle
  task automatic core_reset_release();
    rst_n = 1'b1;
    model.in_reset = 0;
    counter_start = cycle + 2;
  endtask

  task automatic core_reset_pulse(int length);
    @(posedge clk);
    #0.37;
    core_reset_assert();
    wait_cycles(length);
    #0.29;
    core_reset_release();
  endtask

  task automatic start_run();
    model.in_reset = 1;
    wait_cycles(3);
    model.armed = 1;
    cfg_monitor_on = 1;
    wait_cycles(5);
    #0.31;
    core_reset_release();
    #2.17;
    cfg_rst_n = 1'b1;
    @(posedge jtag_tck);
    #4.1;
    jtag_trst_n = 1'b1;
    wait_ready(100);
  endtask

  task automatic finish_run();
    model.mode = TRAFFIC_OFF;
    wait_quiet(20000);
    wait_cycles(64);
    cfg_expect(CFG_STATUS, 32'h1, 32'h1);
    model.report();
    if (!model.failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // ready operations from an idle block: an intra-group dependency, then
  // every class alone, then four independent operations

  task automatic trial_dependent_group(input int idle, inout int worst, input string what);
    isq_op a;
    isq_op b;
    isq_op c;
    isq_op d;
    wait_cycles(idle);
    a = make(CLASS_ALU, 1, 2, 3);
    b = make(CLASS_ALU, 4, 1, 5);
    c = make(CLASS_LOAD, 6, 7);
    d = make(CLASS_ALU, 8, 9, 10);
    c.set_plan(0);
    send(a, b, c, d);
    wait_issued(b);
    wait_issued(c);
    wait_issued(d);
    expect_prompt(a, what);
    expect_prompt(c, what);
    expect_prompt(d, what);
    expect_back_to_back(a, b, what);
    if (delay_of(a) > worst) worst = delay_of(a);
    if (delay_of(c) > worst) worst = delay_of(c);
    if (delay_of(d) > worst) worst = delay_of(d);
    wait_quiet(500);
  endtask

  task automatic test_latency();
    int worst;
    int idles[8] = '{400, 1, 2, 3, 6, 20, 70, 150};
    isq_op ops[4];
    isq_op mul;
    isq_op user;
    model.mode = TRAFFIC_DIRECTED;
    model.miss_pct = 0;
    worst = 0;

    foreach (idles[i])
      trial_dependent_group(idles[i], worst, "latency");

    for (int c = CLASS_ALU; c <= CLASS_STORE; c++) begin
      wait_cycles(200);
      ops[0] = make(3'(c), (c == CLASS_STORE || c == CLASS_BRANCH) ? 0 : 11, 12, (c == CLASS_LOAD) ? 0 : 13);
      send(ops[0]);
      wait_issued(ops[0]);
      expect_prompt(ops[0], "latency");
      if (delay_of(ops[0]) > worst)
        worst = delay_of(ops[0]);
      wait_quiet(500);
    end

    wait_cycles(120);
    ops[0] = make(CLASS_ALU, 14, 15);
    ops[1] = make(CLASS_MUL, 17, 18, 19);
    ops[2] = make(CLASS_LOAD, 20, 21);
    ops[3] = make(CLASS_STORE, 0, 22, 23);
    send(ops[0], ops[1], ops[2], ops[3]);
    foreach (ops[i]) begin
      wait_issued(ops[i]);
      expect_prompt(ops[i], "latency");
      if (delay_of(ops[i]) > worst)
        worst = delay_of(ops[i]);
    end
    wait_quiet(500);

    wait_cycles(60);
    foreach (ops[i])
      ops[i] = make(CLASS_ALU, 24 + i, 2, 3);
    send(ops[0], ops[1], ops[2], ops[3]);
    foreach (ops[i]) begin
      wait_issued(ops[i]);
      expect_prompt(ops[i], "latency");
      if (delay_of(ops[i]) > worst)
        worst = delay_of(ops[i]);
    end
    wait_quiet(500);

    // a multiply and its consumer in one group
    wait_cycles(90);
    mul = make(CLASS_MUL, 28, 2, 3);
    user = make(CLASS_ALU, 29, 28, 4);
    send(mul, user);
    wait_issued(user);
    expect_prompt(mul, "latency");
    expect_back_to_back(mul, user, "latency");
    if (delay_of(mul) > worst)
      worst = delay_of(mul);

    $display("FIGURE dispatch_to_issue_cycles %0d", worst);
  endtask

  // four operations offered every cycle, a load miss every 16 cycles

  task automatic test_peak();
    longint start_cycle;
    longint start_ops;
    real start_ns;
    real end_ns;
    longint window;
    longint count;
    longint start_stalls;
    longint start_register_stalls;
    longint start_rob_stalls;
    longint start_offer_stalls;
    longint start_pipes[PIPES];
    longint start_late;
    longint start_bound;
    longint start_sources;
    longint start_inflight;
    longint start_group;
    longint start_loads;
    longint issues;
    model.garbage = 0;
    model.set_peak_profile();
    model.mode = TRAFFIC_PEAK;
    wait_cycles(300);
    start_cycle = cycle;
    start_ops = model.accepted_ops;
    start_ns = $realtime;
    start_stalls = model.rename_stalls;
    start_register_stalls = model.register_stalls;
    start_rob_stalls = model.rob_stalls;
    start_offer_stalls = model.offer_stalls;
    start_pipes = model.pipe_issues;
    start_late = model.late_issues;
    start_bound = model.bound_issues;
    start_sources = model.renamed_sources;
    start_inflight = model.inflight_sources;
    start_group = model.group_sources;
    start_loads = model.load_sources;
    wait_cycles(2500);
    window = cycle - start_cycle;
    count = model.accepted_ops - start_ops;
    end_ns = $realtime;
    model.mode = TRAFFIC_OFF;
    $display("peak window: %0d operations accepted in %0d cycles, %0d load misses in the run", count, window, model.misses);
    $display("peak window: rename had no group to offer in %0d cycles (%0d short of registers, %0d of ROB entries)",
             model.rename_stalls - start_stalls, model.register_stalls - start_register_stalls,
             model.rob_stalls - start_rob_stalls);
    $display("peak window: a group waited on disp_ready low in %0d cycles", model.offer_stalls - start_offer_stalls);
    $display("peak window: %0d sources renamed, %0d on values not yet written, %0d of them inside the group, %0d on loads",
             model.renamed_sources - start_sources, model.inflight_sources - start_inflight,
             model.group_sources - start_group, model.load_sources - start_loads);
    $display("peak window: %0d of %0d operations issued more than 4 cycles after their bound",
             model.late_issues - start_late, model.bound_issues - start_bound);
    for (int p = 0; p < PIPES; p++) begin
      issues = model.pipe_issues[p] - start_pipes[p];
      $display("peak window: pipe %0d issued %0d operations", p, issues);
      if (issues == 0)
        fail($sformatf("the peak workload left pipe %0d unused", p));
    end
    $display("FIGURE dispatch_per_100_cycles %0d", (count * 100) / window);
    $display("FIGURE peak_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE peak_end_ns %0d", $rtoi(end_ns));
  endtask

  // random traffic with register accesses in the background

  bit register_traffic_done = 0;

  task automatic register_traffic(longint last_cycle);
    logic [31:0] data;
    int choice;
    int fields[4];
    register_traffic_done = 0;
    while (cycle < last_cycle) begin
      wait_cycles(model.range(80, 400));
      choice = model.range(0, 9);
      if (choice <= 2) begin
        data = 32'(model.range(0, 15));
        cfg_expect(4'(data), register_value(4'(data)), register_mask(4'(data)));
      end else if (choice <= 5) begin
        fields[0] = model.range(1, 8);
        fields[1] = model.range(1, 8);
        fields[2] = model.range(1, 8);
        fields[3] = model.range(4, 8);
        data = {model.chance(30) ? 16'(model.rand32()) : 16'h0, 4'(fields[3]), 4'(fields[2]), 4'(fields[1]), 4'(fields[0])};
        cfg_write_reg(CFG_LATENCY, data);
      end else if (choice == 6) begin
        data = model.latency_word();
        data[4 * model.range(0, 3) +: 4] = model.chance(50) ? 4'd0 : 4'd9 + 4'(model.range(0, 6));
        cfg_write_reg(CFG_LATENCY, data);
        cfg_expect(CFG_LATENCY, model.latency_word());
      end else if (choice == 7) begin
        cfg_write_reg(CFG_SLICE_ENABLE, 32'(model.range(1, 3)));
      end else if (choice == 8) begin
        cfg_write_reg(CFG_SLICE_ENABLE, 32'h0);
        wait_cycles(model.range(10, 60));
        cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
      end else begin
        cfg_write_reg(4'(model.range(2, 15)), model.rand32());
      end
    end
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
    register_traffic_done = 1;
  endtask

  task automatic random_profile();
    model.set_random_profile();
    model.offer_pct = model.range(20, 100);
    model.size_min = model.range(1, 4);
    model.size_max = model.range(model.size_min, 4);
    for (int c = 0; c < 5; c++)
      model.class_weight[c] = model.range(0, 10);
    model.class_weight[CLASS_ALU] += 1;
    model.slack = model.range(0, 40);
    model.chain_pct = model.range(0, 70);
    model.zero_src_pct = model.range(0, 30);
    model.miss_pct = model.range(0, 40);
    model.early_outcome_pct = model.range(0, 100);
    model.fill_gap_min = model.range(0, 4);
    model.fill_gap_max = model.range(model.fill_gap_min, 40);
    model.fill_delay_min = model.range(3, 20);
    model.fill_delay_max = model.range(model.fill_delay_min, 63);
    model.flush_per_mille = model.range(0, 20);
    model.flush_stall_pct = model.range(0, 10);
  endtask

  task automatic test_random();
    model.mode = TRAFFIC_RANDOM;
    fork
      register_traffic(cycle + 4000);
    join_none
    for (int phase = 0; phase < 8; phase++) begin
      random_profile();
      wait_cycles(500);
    end
    while (!register_traffic_done)
      wait_cycles(1);
  endtask

  // flushes at many points

  // a flush whose tag is that of a booked operation, with nothing younger in
  // the block, in the cycle before D5 reads its row. The tag is always odd,
  // so that it differs from the tag just below it in bit 0 alone, and the
  // rounds go on until every pipe and row of the slice has been met
  task automatic flush_own_tag(int slice);
    logic [2:0] kinds[PIPES_PER_SLICE] = '{CLASS_BRANCH, CLASS_MUL, CLASS_STORE};
    bit [PIPES_PER_SLICE-1:0][ROWS-1:0] seen;
    isq_op targets[$];
    isq_op target;
    int kind;
    cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
    wait_quiet(500);
    seen = '0;
    for (int round = 0; round < 2 * PIPES_PER_SLICE * ROWS; round++) begin
      kind = round % PIPES_PER_SLICE;
      target = make(kinds[kind], kind == 1 ? 9 : 0);
      targets.push_back(target);
      if (model.next_tag[0])
        send(target);
      else
        send(make(kind == 2 ? CLASS_BRANCH : CLASS_STORE, 0), target);
      wait_accepted(target);
      wait_cycles(3);
      model.request_flush_tag(target.tag);
      wait_cycles(1);
      if (targets.size() > 3 && !targets[targets.size() - 4].issued)
        fail($sformatf("%s, at the tag of the flush that followed it, did not issue",
                       targets[targets.size() - 4].describe()));
    end
    wait_quiet(500);
    foreach (targets[k])
      if (!targets[k].tag[0] || targets[k].cancelled || !targets[k].issued)
        fail($sformatf("%s, at the tag of the flush that followed it, did not issue", targets[k].describe()));
      else if (delay_of(targets[k]) <= LATENCY_LIMIT + 1)
        seen[targets[k].pipe % PIPES_PER_SLICE][int'(targets[k].issue_cycle % ROWS)] = 1'b1;
    if (!(&seen))
      fail($sformatf("bench: the own-tag flushes did not meet every pipe and row of slice %0d", slice));
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
  endtask

  // first tag from the next one plus ahead whose lowest set bit is at the
  // given place. With wide set, place 0 takes a tag of 255 mod 256, so that
  // the flush tag just below it has bits 1 to 7 set
  function automatic logic [ROB_W-1:0] aligned_tag(int place, int ahead = 2, bit wide = 1);
    logic [ROB_W-1:0] tag;
    logic [ROB_W-1:0] mask;
    tag = model.next_tag + ROB_W'(ahead);
    mask = (ROB_W'(1) << (place + 1)) - ROB_W'(1);
    while (place == 0 && wide ? tag[7:0] != 8'hFF : (tag & mask) != (ROB_W'(1) << place))
      tag++;
    return tag;
  endfunction

  // groups of independent operations that bring the next tag to the given
  // one; called with nothing queued
  task automatic pad_to_tag(logic [ROB_W-1:0] tag);
    int count;
    count = int'(ROB_W'(tag - model.next_tag));
    while (count >= 4) begin
      send(make(CLASS_BRANCH, 0), make(CLASS_STORE, 0), make(CLASS_BRANCH, 0), make(CLASS_STORE, 0));
      count -= 4;
    end
    case (count)
      1: send(make(CLASS_STORE, 0));
      2: send(make(CLASS_BRANCH, 0), make(CLASS_STORE, 0));
      3: send(make(CLASS_BRANCH, 0), make(CLASS_STORE, 0), make(CLASS_BRANCH, 0));
      default: ;
    endcase
  endtask

  // a flush whose tag is one below an operation on its way into the replay
  // queue, from dispatch or from a failed check. The younger operation's tag
  // has its lowest set bit at each place in turn, and the flush is swept
  // over the cycles around the queue write
  task automatic flush_replay_tags(int slice);
    isq_op load;
    isq_op user;
    logic [ROB_W-1:0] tag;
    cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
    for (int place = 0; place < 8; place++)
      for (int offset = 1; offset <= 3; offset++) begin
        wait_quiet(500);
        tag = aligned_tag(place);
        pad_to_tag(tag - ROB_W'(1));
        load = make(CLASS_LOAD, 5, 1);
        load.set_plan(1, 1, FILL_HELD, 3);
        send(load);
        wait_outcome(load);
        wait_cycles(3);
        user = make(CLASS_STORE, 0, 5, 2);
        send(user);
        wait_accepted(user);
        if (user.tag != tag)
          fail($sformatf("bench: %s did not get tag 0x%03h", user.describe(), tag));
        wait_cycles(offset);
        model.request_flush_tag(load.tag);
        wait_cycles(2);
        model.release_fill(load, 3);
        wait_quiet(500);
        if (!user.cancelled)
          fail($sformatf("bench: %s was not cancelled by the flush at tag 0x%03h", user.describe(), load.tag));
      end

    // a speculative user that fails its check in the flush cycle
    for (int offset = -1; offset <= 1; offset++) begin
      wait_quiet(500);
      tag = aligned_tag(0);
      pad_to_tag(tag - ROB_W'(1));
      load = make(CLASS_LOAD, 5, 1);
      load.set_plan(1, 1, 2, 3);
      user = make(CLASS_ALU, 6, 5, 2);
      send(load, user);
      wait_issued(load);
      wait_until(load.issue_cycle + load.latency - 2 + offset);
      model.request_flush_tag(load.tag);
      wait_quiet(500);
      if (user.tag != tag || !user.cancelled)
        fail($sformatf("bench: %s was not cancelled by the flush at tag 0x%03h", user.describe(), load.tag));
    end
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
  endtask

  // a flush whose tag is one below a replay entry in the given row of the
  // slice, with stores waiting on the same held fill in the rows below. The
  // entry's tag has its lowest set bit at place row / 8
  task automatic flush_entry_row(int row);
    isq_op hold;
    isq_op entry;
    logic [ROB_W-1:0] tag;
    wait_quiet(500);
    tag = aligned_tag(row / 8, row + 2, 0);
    pad_to_tag(tag - ROB_W'(row + 1));
    hold = make(CLASS_LOAD, 5, 1);
    hold.set_plan(1, 1, FILL_HELD, 3);
    send(hold);
    wait_outcome(hold);
    wait_cycles(3);
    for (int k = 0; k < row; k++)
      send(make(CLASS_STORE, 0, 5, 2));
    entry = make(CLASS_STORE, 0, 2, 5);
    send(entry);
    wait_accepted(entry);
    if (entry.tag != tag)
      fail($sformatf("bench: %s did not get tag 0x%03h", entry.describe(), tag));
    wait_cycles(6);
    model.request_flush_tag(tag - ROB_W'(1));
    wait_cycles(2);
    model.release_fill(hold, 3);
    wait_quiet(1500);
    if (!entry.cancelled)
      fail($sformatf("bench: %s was not cancelled by the flush at tag 0x%03h", entry.describe(), tag - ROB_W'(1)));
  endtask

  task automatic test_flush();
    longint squashed;
    model.mode = TRAFFIC_RANDOM;
    model.miss_pct = 20;
    model.flush_per_mille = 40;
    wait_cycles(600);

    model.flush_per_mille = 0;
    model.offer_pct = 90;
    for (int age = 0; age < 16; age++) begin
      wait_cycles(model.range(4, 12));
      model.request_flush(age);
    end

    // back-to-back flushes and flushes one cycle apart
    for (int gap = 1; gap <= 2; gap++)
      for (int round = 0; round < 6; round++) begin
        wait_cycles(model.range(8, 20));
        for (int k = 0; k < 3; k++) begin
          model.request_flush(model.range(0, 6));
          wait_cycles(gap);
        end
      end

    for (int round = 0; round < 8; round++) begin
      wait_cycles(model.range(10, 30));
      model.request_flush(round % 2 ? FLUSH_ALL : FLUSH_NONE);
    end

    // a younger group offered while disp_ready is low is withdrawn by F+1
    model.class_weight = '{10, 0, 0, 45, 45};
    model.size_min = 4;
    model.offer_pct = 100;
    model.flush_stall_pct = 25;
    wait_cycles(600);
    if (model.stall_flushes == 0)
      fail("no flush met a group waiting on disp_ready low");

    // flushes among loads waiting for fills and operations in replay
    model.set_random_profile();
    model.miss_pct = 50;
    model.fill_gap_max = 40;
    model.chain_pct = 60;
    model.slack = 30;
    model.flush_per_mille = 25;
    wait_cycles(800);
    squashed = model.squashed_issues;
    $display("flush: %0d flushes, %0d cancelled operations left the issue port in F or F+1", model.flushes, squashed);
    if (squashed == 0)
      fail("no cancelled operation left the issue port in F or F+1");

    model.mode = TRAFFIC_DIRECTED;
    model.flush_per_mille = 0;
    model.flush_stall_pct = 0;
    model.miss_pct = 0;
    wait_quiet(3000);
    for (int slice = 0; slice < SLICES; slice++) begin
      flush_own_tag(slice);
      flush_replay_tags(slice);
      cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
      for (int row = 0; row < ROWS; row++)
        flush_entry_row(row);
      cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
    end
  endtask

  // replay

  task automatic replay_full_queue();
    isq_op load;
    isq_op last;
    load = make(CLASS_LOAD, 5, 1);
    load.set_plan(1, 1, 120, 30);
    send(load);
    send(make(CLASS_ALU, 6, 5, 2), make(CLASS_STORE, 0, 1, 6));
    for (int i = 0; i < 40; i++) begin
      last = make(CLASS_BRANCH, 0, 5, 3);
      send(make(CLASS_STORE, 0, 1, 5), make(CLASS_BRANCH, 0, 5, 2), make(CLASS_STORE, 0, 2, 6), last);
    end
    wait_issued(last, 2000);
    if (last.issue_cycle < load.fill_write)
      fail("a dependent of the long miss issued before its fill");
    wait_quiet(2000);
  endtask

  task automatic replay_fill_before_failure(int load_latency);
    isq_op load;
    isq_op user;
    for (int offset = 0; offset < 7; offset++) begin
      load = make(CLASS_LOAD, 5, 1);
      load.set_plan(1, 1, 0, load_latency + 2 + offset % 3);
      user = make(CLASS_ALU, 6, 5, 2);
      if (offset == 0) begin
        send(load, user, make(CLASS_STORE, 0, 1, 6));
      end else begin
        send(load);
        for (int k = 1; k < offset; k++)
          send(make(CLASS_ALU, 7, 2, 3));
        send(user, make(CLASS_STORE, 0, 1, 6));
      end
      wait_quiet(1000);
    end
  endtask

  task automatic replay_after_rebooking(int gap);
    isq_op load;
    isq_op producer;
    load = make(CLASS_LOAD, 5, 1);
    load.set_plan(1, 1, gap, 3);
    producer = make(CLASS_ALU, 6, 5, 2);
    send(load);
    send(producer);
    wait_issued(load);
    wait_cycles(3);
    for (int k = 0; k < 20; k++)
      send(make(CLASS_STORE, 0, 1, 6));
    wait_quiet(1000);
  endtask

  task automatic replay_other_source_booked(int gap, int chain = 4);
    isq_op load;
    isq_op user;
    load = make(CLASS_LOAD, 5, 1);
    load.set_plan(1, 1, gap, 3);
    send(load);
    send(make(CLASS_MUL, 7, 8, 9));
    for (int k = 0; k < chain; k++)
      send(make(CLASS_MUL, 7, 7, 9));
    wait_issued(load);
    wait_cycles(2);
    user = make(CLASS_ALU, 10, 5, 7);
    send(user, make(CLASS_STORE, 0, 1, 10));
    wait_quiet(1000);
  endtask

  // the replayed user's other source is written by a multiply chain into
  // a chosen register, so every register is met as the other source
  task automatic replay_other_source_register(int preg, int gap);
    bit claimed;
    isq_op load;
    isq_op last;
    isq_op user;
    wait_quiet(500);
    claim_register(preg, claimed);
    if (!claimed)
      return;
    load = make(CLASS_LOAD, 5, 1);
    load.set_plan(1, 1, gap, 3);
    send(load);
    send(make(CLASS_MUL, 7, 8, 9));
    for (int k = 0; k < 2; k++)
      send(make(CLASS_MUL, 7, 7, 9));
    last = make(CLASS_MUL, 7, 7, 9);
    last.want_dst = preg;
    send(last);
    wait_issued(load);
    wait_cycles(2);
    user = make(CLASS_ALU, 10, 5, 7);
    send(user, make(CLASS_STORE, 0, 1, 10));
    wait_quiet(1000);
    if (user.issue_cycle < last.issue_cycle + last.latency)
      fail($sformatf("%s issued before its source p%0d was written", user.describe(), preg));
  endtask

  // the same with a longer chain, so that the other source's stamp is still
  // ahead when the users rebook, and with one user in each slice. Rounds 16
  // cycles apart give the stamp both values of bit 4
  task automatic replay_other_source_live(int preg, int phase);
    bit claimed;
    isq_op load;
    isq_op last;
    isq_op users[2];
    wait_quiet(500);
    claim_register(preg, claimed);
    if (!claimed)
      return;
    wait_cycles(int'((16 * phase - cycle % 32 + 64) % 32));
    load = make(CLASS_LOAD, 5, 1);
    load.set_plan(1, 1, 3, 3);
    send(load);
    send(make(CLASS_MUL, 7, 8, 9));
    for (int k = 0; k < 5; k++)
      send(make(CLASS_MUL, 7, 7, 9));
    last = make(CLASS_MUL, 7, 7, 9);
    last.want_dst = preg;
    send(last);
    wait_issued(load);
    wait_cycles(2);
    users[0] = make(CLASS_ALU, 10, 5, 7);
    users[1] = make(CLASS_ALU, 12, 5, 7);
    send(users[0], make(CLASS_STORE, 0, 1, 2), users[1], make(CLASS_STORE, 0, 2, 1));
    wait_quiet(1000);
    foreach (users[k])
      if (users[k].issue_cycle < last.issue_cycle + last.latency)
        fail($sformatf("%s issued before its source p%0d was written", users[k].describe(), preg));
  endtask

  task automatic replay_shortest_fill();
    isq_op load;
    load = make(CLASS_LOAD, 5, 1);
    load.set_plan(1, 1, 0, 3);
    send(load, make(CLASS_ALU, 6, 5, 2), make(CLASS_STORE, 0, 1, 5));
    send(make(CLASS_ALU, 7, 6, 5));
    wait_quiet(1000);
    load = make(CLASS_LOAD, 5, 1);
    load.set_plan(1, 1, 30, 3);
    send(load);
    for (int k = 0; k < 12; k++)
      send(make(CLASS_ALU, 6, 5, 6));
    wait_quiet(1000);
  endtask

  // the register of a flushed load is handed out again at once while the
  // load's outcome or fill is still on its way with the discard bit; the new
  // owner waits on a multiply chain, so a notice taken for it would let its
  // consumers issue early
  task automatic replay_discarded_load(bit old_miss, int outcome, bit new_miss);
    isq_op older;
    isq_op load;
    isq_op reuse;
    send(make(CLASS_MUL, 20, 21, 22));
    for (int k = 0; k < 4; k++)
      send(make(CLASS_MUL, 20, 20, 22));
    older = make(CLASS_MUL, 20, 20, 22);
    load = make(CLASS_LOAD, 5, 1);
    load.set_plan(old_miss, outcome, 20, 3);
    send(older, load);
    wait_issued(load);
    if (older.issued)
      fail("bench: the operation older than the flushed load issued too early");
    model.request_flush_tag(older.tag);
    wait_cycles(1);
    reuse = make(CLASS_LOAD, 5, 20);
    reuse.set_plan(new_miss, 1, 40, 12);
    send(reuse);
    wait_accepted(reuse);
    if (reuse.dst != load.dst)
      fail("bench: the flushed load's register was not handed out again");
    for (int k = 0; k < 40; k++) begin
      if (k % 4 == 0)
        send(make(CLASS_ALU, 6, 5, 2));
      else
        send(make(CLASS_ALU, 7, 2, 3));
    end
    wait_quiet(1500);
    if (!load.cancelled || !load.outcome_sent)
      fail("bench: the flushed load was not cancelled after issue");
  endtask

  // a register given to a new producer in the cycle after its old producer,
  // a multiply, issued. The new producer books far ahead behind a multiply
  // chain, or waits in replay on a held fill, before the old result is due.
  // A reader accepted after that must not issue before the new write cycle
  task automatic replay_reused_register(int preg, bit waiting);
    bit claimed;
    isq_op load;
    isq_op chain[3];
    isq_op first;
    isq_op producer;
    isq_op reader;
    wait_quiet(1000);
    claim_register(preg, claimed);
    if (!claimed) begin
      fail($sformatf("bench: p%0d could not be taken for the reused register", preg));
      return;
    end
    if (waiting) begin
      load = make(CLASS_LOAD, 5, 1);
      load.set_plan(1, 1, FILL_HELD, 3);
      send(load);
      wait_outcome(load);
      wait_cycles(3);
    end else begin
      chain[0] = make(CLASS_MUL, 5, 1);
      chain[1] = make(CLASS_MUL, 5, 5);
      chain[2] = make(CLASS_MUL, 5, 5);
      send(chain[0], chain[1], chain[2]);
    end
    first = make(CLASS_MUL, 7);
    first.want_dst = preg;
    send(first);
    wait_issued(first);

    // the register goes straight from the old producer to the new one, so
    // the new one frees nothing when it retires
    producer = make(CLASS_ALU, 7, 5);
    producer.want_dst = preg;
    producer.early_free = 1;
    send(producer);
    wait_until(first.issue_cycle + first.latency - 1);
    reader = make(CLASS_ALU, 8, 7);
    send(reader);
    if (waiting) begin
      wait_cycles(30);
      model.release_fill(load, 3);
    end
    wait_quiet(1000);

    if (producer.accept_cycle != first.issue_cycle + 1 || reader.accept_cycle < first.issue_cycle + first.latency - 2)
      fail($sformatf("bench: %s and %s were not accepted around the result of %s", producer.describe(),
                     reader.describe(), first.describe()));
    if (!reader.issued || !producer.issued || reader.issue_cycle < producer.issue_cycle + producer.latency)
      fail($sformatf("reader %s of p%0d came before the write cycle %0d of its producer %s (old producer %s)",
                     reader.describe(), preg, producer.issue_cycle + producer.latency, producer.describe(),
                     first.describe()));
  endtask

  task automatic replay_unresolved_source(int offset);
    isq_op first;
    isq_op second;
    first = make(CLASS_LOAD, 5, 1);
    first.set_plan(1, 1, 6, 3);
    second = make(CLASS_LOAD, 11, 2);
    second.set_plan(1, 5, 15, 12);
    send(first);
    wait_issued(first);
    wait_cycles(offset);
    send(second);
    send(make(CLASS_ALU, 6, 5, 11));
    send(make(CLASS_ALU, 12, 6, 3));
    send(make(CLASS_STORE, 0, 1, 12));
    wait_quiet(1000);
  endtask

  // counterexample C4, a full queue whose entries all need a speculative
  // rebooking, in one slice. Both fills are held until the queue is full.
  // The reload rebooks first and stays speculative until its late outcome,
  // so the user rebooks as speculative with no free entry, and every store
  // wakes speculative from the user's broadcast
  task automatic replay_full_speculative(int store_count);
    isq_op load;
    isq_op far;
    isq_op reload;
    isq_op user;
    isq_op stores[$];
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h1);
    load = make(CLASS_LOAD, 5, 1);
    load.set_plan(1, 1, FILL_HELD, 3);
    far = make(CLASS_LOAD, 11, 2);
    far.set_plan(1, 1, FILL_HELD, 3);
    send(load, far);
    wait_outcome(load);
    wait_outcome(far);
    wait_cycles(3);
    reload = make(CLASS_LOAD, 12, 11);
    reload.set_plan(0, LAT_MAX);
    user = make(CLASS_ALU, 6, 5, 12);
    send(reload);
    send(user);
    for (int k = 0; k < store_count; k++) begin
      stores.push_back(make(CLASS_STORE, 0, 6, 2));
      send(stores[k]);
    end
    wait_cycles(store_count + 40);
    if (user.issued || reload.issued)
      fail("bench: an operation waiting on a held fill issued");
    model.release_fill(far, 3);
    wait_cycles(2);
    model.release_fill(load, 3);
    foreach (stores[k])
      wait_issued(stores[k], 1000);
    wait_quiet(1000);
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
  endtask

  // counterexample C5, an eligible entry against a dispatch operation that
  // cannot book, in one slice. 63 stores and the early branch fill the
  // queue, and the early branch reads a load whose outcome comes late, so it
  // rebooks as speculative and keeps its entry in the hold. The blocker
  // needs an entry too and holds pipe 0 in the oldest dispatch lane
  task automatic replay_urgent_entry(bit speculative);
    isq_op load;
    isq_op other;
    isq_op late;
    isq_op early;
    isq_op guess;
    isq_op blocker;
    longint notice;
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h1);
    load = make(CLASS_LOAD, 5, 1);
    load.set_plan(1, 1, FILL_HELD, 3);
    other = make(CLASS_LOAD, 11, 2);
    other.set_plan(1, 1, FILL_HELD, 3);
    send(load, other);
    wait_outcome(load);
    wait_outcome(other);
    wait_cycles(3);
    for (int k = 0; k < ROWS - 1; k++)
      send(make(CLASS_STORE, 0, 5, 2));
    wait_cycles(ROWS + 20);
    late = make(CLASS_LOAD, 12, 4);
    late.set_plan(0, LAT_MAX);
    early = make(CLASS_BRANCH, 0, 11, 12);
    send(late, early);
    if (speculative) begin
      guess = make(CLASS_LOAD, 13, 4);
      guess.set_plan(0, LAT_MAX);
      blocker = make(CLASS_BRANCH, 0, 13, 3);
      send(guess, blocker);
    end else begin
      blocker = make(CLASS_BRANCH, 0, 5, 3);
      send(blocker);
    end
    wait_accepted(early);
    model.release_fill(other, 3);
    while (!other.fill_sent)
      wait_cycles(1);
    notice = other.fill_write - other.fill_delay;
    wait_issued(early, 300);
    // in the queue six cycles after acceptance, eligible two cycles after
    // the notice, urgent eight cycles later, presented two cycles after
    // selection, issued four cycles after booking, and four of margin
    if (early.issue_cycle > max_cycle(notice + 2, early.accept_cycle + 6) + 8 + 2 + 4 + 4)
      fail($sformatf("C5: the woken entry %s issued %0d cycles after its fill notice, later than ageing allows",
                     early.describe(), early.issue_cycle - notice));
    model.release_fill(load, 3);
    wait_quiet(1500);
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
  endtask

  // counterexample C6 at load latency 8. The second load fails its check
  // when the first misses, and its hit after the rebooking comes five cycles
  // before its new write cycle. Its users stay booked on its old stamp,
  // spread over the rows by the speculative slot, and those checked after
  // the hit must still fail
  task automatic replay_hit_before_write(int delay);
    isq_op first;
    isq_op second;
    isq_op users[$];
    first = make(CLASS_LOAD, 5, 1);
    first.set_plan(1, 1, 0, delay);
    second = make(CLASS_LOAD, 11, 5);
    second.set_plan(0, 1);
    send(first, second);
    for (int k = 0; k < 12; k++)
      users.push_back(make(CLASS_ALU, 12 + k % 4, 11, 2));
    for (int k = 0; k < 12; k += 4)
      send(users[k], users[k+1], users[k+2], users[k+3]);
    wait_quiet(1000);
    if (second.issue_cycle < 0)
      fail("C6: the dependent load never issued");
  endtask

  // an operation with both sources on held fills lands in the given row of
  // the enabled slice's queue, behind stores on a third. The fill of its
  // first source wakes it, and it must wait again on the second. The stores
  // drain in between, so the last word read by the lane belongs to another
  // entry, whose other source is ready
  task automatic replay_rewait_row(int row);
    isq_op load;
    isq_op first;
    isq_op second;
    isq_op user;
    isq_op stores[$];
    load = make(CLASS_LOAD, 5, 1);
    load.set_plan(1, 1, FILL_HELD, 3);
    first = make(CLASS_LOAD, 11, 2);
    first.set_plan(1, 1, FILL_HELD, 3);
    second = make(CLASS_LOAD, 12, 2);
    second.set_plan(1, 1, FILL_HELD, 3);
    send(load, first, second);
    wait_outcome(load);
    wait_outcome(first);
    wait_outcome(second);
    wait_cycles(3);
    for (int k = 0; k < row; k++) begin
      stores.push_back(make(CLASS_STORE, 0, 5, 2));
      send(stores[k]);
    end
    user = make(CLASS_ALU, 13, 11, 12);
    send(user);

    // row 0 has no stores below it, so one goes above
    if (row == 0) begin
      stores.push_back(make(CLASS_STORE, 0, 5, 2));
      send(stores[0]);
    end
    wait_accepted(user);
    wait_cycles(12);
    model.release_fill(first, 3);
    wait_cycles(20);
    model.release_fill(load, 3);
    foreach (stores[k])
      wait_issued(stores[k], 300);
    wait_cycles(4);
    if (user.issued)
      fail($sformatf("%s in replay row %0d issued before the fill of its second source", user.describe(), row));
    model.release_fill(second, 3);
    wait_issued(user, 300);
    if (!user.issued)
      fail($sformatf("%s in replay row %0d did not issue after the fill of its second source", user.describe(), row));
    wait_quiet(1500);
  endtask

  // a flush among the users of a missed load, swept over the cycles in
  // which they fail their check, go straight to the replay queues and wait
  // there
  // users of one multiply wait in both replay queues behind its held miss,
  // in the rows above 34 stores that wait on a second held miss. The users
  // wait long enough for any stamp they were written with to have passed.
  // The multiply is rebooked well after its fill notice, and the users,
  // which are then the lowest eligible rows, are presented before its result
  // is written, so each user's entry must take the stamp of the rebooking
  // broadcast. shift adds a group ahead, which steers the multiply to the
  // other slice
  task automatic replay_wake_far(bit shift, output int slice);
    isq_op hold;
    isq_op other;
    isq_op producer;
    isq_op users[$];
    wait_quiet(500);
    if (shift)
      send(make(CLASS_STORE, 0));
    hold = make(CLASS_LOAD, 5, 1);
    hold.set_plan(1, 1, FILL_HELD, 3);
    other = make(CLASS_LOAD, 11, 2);
    other.set_plan(1, 1, FILL_HELD, 3);
    send(hold, other);
    wait_outcome(hold);
    wait_outcome(other);
    wait_cycles(3);
    producer = make(CLASS_MUL, 6, 5, 2);
    send(producer);
    wait_accepted(producer);
    wait_cycles(8);
    for (int k = 0; k < 68; k += 4)
      send(make(CLASS_STORE, 0, 11, 2), make(CLASS_STORE, 0, 11, 2), make(CLASS_STORE, 0, 11, 2),
           make(CLASS_STORE, 0, 11, 2));
    for (int k = 0; k < 12; k++)
      users.push_back(make(CLASS_ALU, 0, 6));
    for (int k = 0; k < 12; k += 4)
      send(users[k], users[k+1], users[k+2], users[k+3]);
    wait_accepted(users[11]);
    wait_cycles(140);
    if (producer.issued)
      fail("bench: a multiply waiting on a held fill issued");
    model.release_fill(hold, 40);
    foreach (users[k]) begin
      wait_issued(users[k], 1000);
      if (users[k].issue_cycle < producer.issue_cycle + producer.latency)
        fail($sformatf("%s issued before its multiply's result", users[k].describe()));
    end
    slice = producer.pipe / PIPES_PER_SLICE;
    model.release_fill(other, 3);
    wait_quiet(1000);
  endtask

  // a row of stores woken by one fill is presented one entry per cycle, all
  // younger than a flush whose tag has bit 3 clear and lies within eight of
  // theirs. The flush is swept over the cycles of the presentation, so that
  // it meets an entry in the queue's read stage
  task automatic replay_flush_presented(int offset);
    isq_op hold;
    isq_op users[$];
    logic [ROB_W-1:0] tag;
    wait_quiet(500);
    tag = model.next_tag + ROB_W'(2);
    while (tag[3:0] != 4'h0)
      tag++;
    pad_to_tag(tag);
    hold = make(CLASS_LOAD, 5, 1);
    hold.set_plan(1, 1, FILL_HELD, 3);
    send(hold);
    wait_outcome(hold);
    wait_cycles(3);
    for (int k = 0; k < 8; k++)
      users.push_back(make(CLASS_STORE, 0, 5, 2));
    send(users[0], users[1], users[2], users[3]);
    send(users[4], users[5], users[6], users[7]);
    wait_accepted(users[7]);
    wait_cycles(12);
    if (hold.tag != tag || users[7].tag != tag + ROB_W'(8))
      fail($sformatf("bench: the held load and its stores did not get tags 0x%03h to 0x%03h", tag, tag + ROB_W'(8)));
    model.release_fill(hold, 3);
    wait_cycles(offset);
    model.request_flush_tag(tag);
    wait_quiet(1000);
    foreach (users[k])
      if (!users[k].cancelled && !users[k].issued)
        fail($sformatf("bench: %s neither issued nor was cancelled by the flush at tag 0x%03h", users[k].describe(),
                       tag));
  endtask

  task automatic replay_flush_sweep(int offset, bit after_outcome = 0);
    isq_op load;
    isq_op users[$];
    int youngest;
    load = make(CLASS_LOAD, 5, 1);
    load.set_plan(1, 2, 30, 3);
    send(load);
    if (after_outcome) begin
      wait_outcome(load);
      wait_cycles(2);
    end
    for (int k = 0; k < 6; k++) begin
      users.push_back(make(CLASS_ALU, 6, 5, 2));
      users.push_back(make(CLASS_BRANCH, 0, 5, 3));
      users.push_back(make(CLASS_STORE, 0, 1, 5));
      users.push_back(make(CLASS_ALU, 7, 5, 3));
      send(users[4*k], users[4*k+1], users[4*k+2], users[4*k+3]);
    end
    wait_accepted(after_outcome ? users[0] : load);
    wait_cycles(offset);
    youngest = -1;
    foreach (users[k])
      if (users[k].accepted)
        youngest = k;
    if (youngest < 2)
      model.request_flush_tag(load.tag);
    else
      model.request_flush_tag(users[youngest - 2].tag);
    wait_quiet(1500);
  endtask

  task automatic test_replay_stress();
    int far_slice[2];
    model.mode = TRAFFIC_DIRECTED;
    model.miss_pct = 0;
    replay_full_queue();
    replay_fill_before_failure(5);
    cfg_write_reg(CFG_LATENCY, 32'h8311);
    replay_fill_before_failure(8);
    for (int delay = 5; delay <= 12; delay++)
      replay_hit_before_write(delay);
    replay_full_speculative(ROWS + 6);
    replay_urgent_entry(0);
    replay_urgent_entry(1);
    for (int slice = 0; slice < SLICES; slice++) begin
      cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
      for (int row = 0; row < ROWS; row++)
        replay_rewait_row(row);
      cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
    end
    for (int offset = 0; offset <= 8; offset += 2)
      replay_unresolved_source(offset);
    cfg_write_reg(CFG_LATENCY, 32'h5311);
    replay_after_rebooking(4);
    replay_after_rebooking(10);
    replay_wake_far(0, far_slice[0]);
    replay_wake_far(1, far_slice[1]);
    if (far_slice[0] == far_slice[1])
      fail($sformatf("bench: the far multiply took slice %0d in both runs", far_slice[0]));
    for (int gap = 0; gap <= 12; gap += 4)
      replay_other_source_booked(gap);
    for (int gap = 0; gap < 24; gap++)
      replay_other_source_booked(gap, 8);
    for (int preg = 1; preg < NUM_PREGS; preg++)
      replay_other_source_register(preg, preg % 8);
    for (int preg = 1; preg < NUM_PREGS; preg++)
      for (int phase = 0; phase < 2; phase++)
        replay_other_source_live(preg, phase);
    for (int offset = 0; offset < 24; offset++)
      replay_flush_sweep(offset);
    for (int offset = 0; offset < 12; offset++)
      replay_flush_sweep(offset, 1);
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h1);
    for (int offset = 0; offset < 16; offset++)
      replay_flush_presented(offset);
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
    replay_shortest_fill();
    replay_discarded_load(1, 2, 1);
    replay_discarded_load(0, 2, 1);
    replay_discarded_load(1, 1, 0);
    replay_discarded_load(0, 1, 0);
    cfg_write_reg(CFG_LATENCY, 32'h8311);
    replay_discarded_load(1, 5, 1);
    replay_discarded_load(0, 5, 0);
    replay_discarded_load(0, 3, 1);
    cfg_write_reg(CFG_LATENCY, 32'h5811);
    replay_reused_register(40, 0);
    replay_reused_register(41, 1);
    cfg_write_reg(CFG_LATENCY, 32'h5311);

    model.mode = TRAFFIC_RANDOM;
    model.miss_pct = 40;
    model.chain_pct = 60;
    model.slack = 30;
    model.fill_gap_max = 30;
    model.flush_per_mille = 8;
    wait_cycles(1500);
  endtask

  // register port

  task automatic long_miss(int gap);
    isq_op load;
    load = make(CLASS_LOAD, 30, 1);
    load.set_plan(1, 1, gap, 20);
    send(load);
    wait_issued(load);
    wait_cycles(3);
  endtask

  task automatic test_cfg();
    logic [31:0] data;
    logic [31:0] original;
    logic [31:0] bad_latency[6] = '{32'h0000_5310, 32'h0000_5301, 32'h0000_5011, 32'h0000_0311, 32'h0000_9311,
                                    32'h0000_3311};
    model.mode = TRAFFIC_DIRECTED;
    cfg_expect_all(1, 1);

    // prompt acknowledges while a fill keeps the block from draining; each
    // access takes about 30 core cycles, so the fill is held back for long
    long_miss(3000);
    cfg_expect(CFG_STATUS, 32'h0, 32'h1);
    original = model.latency_word();
    foreach (bad_latency[i]) begin
      cfg_prompt(1, CFG_LATENCY, bad_latency[i], data);
      cfg_prompt(0, CFG_LATENCY, 0, data);
      if (data !== original)
        fail($sformatf("an illegal LATENCY write of 0x%08h changed it to 0x%08h", bad_latency[i], data));
    end
    cfg_prompt(1, CFG_STATUS, 32'hFFFF_FFFF, data);
    cfg_prompt(1, CFG_VERSION, 32'h1234_5678, data);
    for (int a = 4; a < 16; a++)
      cfg_prompt(1, 4'(a), 32'hA5A5_0000 | a, data);
    for (int a = 0; a < 16; a++) begin
      cfg_prompt(0, 4'(a), 0, data);
      if ((data & register_mask(4'(a))) !== register_value(4'(a)))
        fail($sformatf("register 0x%0h reads 0x%08h", a, data));
    end
    cfg_expect_all(0, 1);
    wait_quiet(4000);

    // latency write under the peak workload
    model.set_peak_profile();
    model.mode = TRAFFIC_PEAK;
    wait_cycles(200);
    cfg_write_reg(CFG_LATENCY, 32'h0000_6432);
    cfg_expect(CFG_LATENCY, 32'h0000_6432);
    wait_cycles(300);
    cfg_write_reg(CFG_LATENCY, 32'hABCD_5311);
    cfg_expect(CFG_LATENCY, 32'h0000_5311);
    wait_cycles(100);

    // a slice disabled while its replay queue holds entries
    model.mode = TRAFFIC_RANDOM;
    model.set_random_profile();
    model.miss_pct = 40;
    model.chain_pct = 60;
    model.slack = 30;
    model.fill_gap_min = 20;
    model.fill_gap_max = 40;
    wait_cycles(200);
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h1);
    cfg_expect(CFG_SLICE_ENABLE, 32'h1);
    wait_cycles(300);
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h2);
    wait_cycles(300);
    cfg_write_reg(CFG_SLICE_ENABLE, 32'hFFFF_FFFF);
    cfg_expect(CFG_SLICE_ENABLE, 32'h3);
    wait_cycles(100);

    // register-port reset while a deferred write waits for the drain
    model.mode = TRAFFIC_DIRECTED;
    wait_quiet(2000);
    long_miss(150);
    fork
      cfg_write_reg(CFG_LATENCY, 32'h0000_7777);
    join_none
    wait_cycles(30);
    #0.43;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #1.9;
    cfg_rst_n = 1'b1;
    cfg_expect(CFG_LATENCY, 32'h0000_5311);
    wait_quiet(1000);

    // both slices disabled, then enabled again
    model.mode = TRAFFIC_RANDOM;
    model.set_random_profile();
    wait_cycles(100);
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h0);
    wait_cycles(200);
    cfg_expect(CFG_STATUS, 32'h1, 32'h1);
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
    wait_cycles(200);
    model.mode = TRAFFIC_OFF;
    wait_quiet(2000);
    cfg_expect_all(1, 1);
  endtask

  // resets, each alone in mid-traffic

  task automatic test_resets();
    logic [31:0] data;
    logic [63:0] shifted;
    logic [3:0] captured;
    bit completed;
    bit bit_out;
    isq_op first[4];

    // core reset
    model.mode = TRAFFIC_RANDOM;
    model.miss_pct = 20;
    model.flush_per_mille = 5;
    wait_cycles(300);
    @(posedge clk);
    #0.37;
    core_reset_assert();
    offer_in_reset = 1;
    fork
      cfg_access(0, CFG_VERSION, '0, data, completed);
    join_none
    wait_cycles(24);
    model.mode = TRAFFIC_DIRECTED;
    first[0] = make(CLASS_ALU, 1, 2, 3);
    first[1] = make(CLASS_ALU, 4, 1, 5);
    first[2] = make(CLASS_LOAD, 6, 7);
    first[3] = make(CLASS_STORE, 0, 8, 9);
    first[2].set_plan(0);
    #0.29;
    core_reset_release();
    offer_in_reset = 0;
    send(first[0], first[1], first[2], first[3]);
    wait_issued(first[3]);
    wait_issued(first[1]);
    expect_prompt(first[0], "first group after the core reset");
    expect_prompt(first[2], "first group after the core reset");
    expect_prompt(first[3], "first group after the core reset");
    wait (completed);
    if (data !== VERSION)
      fail($sformatf("VERSION read across the core reset returned 0x%08h", data));
    cfg_expect_all(0, 0);

    // a core reset while the acknowledge of an access is on its way back
    model.mode = TRAFFIC_OFF;
    for (int k = 0; k < 12; k++) begin
      completed = 0;
      fork
        cfg_access(0, CFG_VERSION, '0, data, completed);
      join_none
      @(posedge cfg_req);
      wait_cycles(k);
      #0.37;
      core_reset_assert();
      wait_cycles(12);
      #0.29;
      core_reset_release();
      wait (completed);
      if (data !== VERSION)
        fail($sformatf("VERSION read cut by a core reset returned 0x%08h", data));
    end

    // register-port reset
    model.mode = TRAFFIC_RANDOM;
    wait_cycles(100);
    fork
      begin
        logic [3:0] addr;
        logic [31:0] value;
        bit done;
        while (cfg_rst_n) begin
          addr = 4'(model.range(0, 15));
          cfg_access(0, addr, '0, value, done);
          if (done && (value & register_mask(addr)) !== register_value(addr))
            fail($sformatf("register 0x%0h read 0x%08h during traffic", addr, value));
        end
      end
    join_none
    wait_cycles(150);
    #0.53;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (5) @(posedge cfg_clk);
    #0.7;
    cfg_rst_n = 1'b1;
    cfg_expect(CFG_SLICE_ENABLE, 32'h3);
    cfg_expect(CFG_VERSION, VERSION);

    // TAP reset in the middle of an IDCODE read; while it is low the TAP is
    // walked through an MBIST start and a BYPASS load, which must not act
    tap_reset();
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    for (int i = 0; i < 12; i++)
      tap_step(0, 0, bit_out);
    #3.3;
    jtag_trst_n = 1'b0;
    for (int i = 0; i < 8; i++)
      tap_step(0, 0, bit_out);
    tap_reset();
    mbist_request(0);
    tap_ir(IR_BYPASS, captured);
    @(negedge jtag_tck);
    #2.9;
    jtag_trst_n = 1'b1;
    // the TAP leaves its reset through a synchronizer, and extra steps with
    // TMS low end in Run-Test/Idle either way
    repeat (4)
      tap_step(0, 0, bit_out);
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    shifted = '0;
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 0, bit_out);
      shifted[i] = bit_out;
    end
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    if (shifted[31:0] !== IDCODE)
      fail($sformatf("after the TAP reset the data register read 0x%08h, not IDCODE", shifted[31:0]));
    cfg_expect(CFG_STATUS, 32'h0, 32'hFFFF_FFFE);

    // an idle block keeps nothing across a core reset
    model.mode = TRAFFIC_OFF;
    wait_quiet(2000);
    cfg_write_reg(CFG_LATENCY, 32'h0000_8888);
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h1);
    cfg_expect(CFG_LATENCY, 32'h0000_8888);
    wait_cycles(300);
    core_reset_pulse(4);
    cfg_expect_all(1, 1);
    model.mode = TRAFFIC_DIRECTED;
    first[0] = make(CLASS_ALU, 1, 2, 3);
    first[1] = make(CLASS_MUL, 4, 1, 5);
    send(first[0], first[1]);
    wait_issued(first[1]);
    expect_prompt(first[0], "first group after an idle core reset");
    expect_back_to_back(first[0], first[1], "first group after an idle core reset");
  endtask

  // memory test through the TAP

  task automatic test_mbist();
    logic [63:0] data;
    logic [10:0] status;

    tap_reset();
    tap_expect_idcode();
    tap_load(IR_IDCODE);
    tap_expect_idcode();
    tap_load(IR_BYPASS);
    tap_dr(9, 64'h0B6, data);
    if (data[8:0] !== {8'hB6, 1'b0})
      fail($sformatf("BYPASS shifted out %b", data[8:0]));
    tap_load(4'b0011);
    tap_dr(9, 64'h14D, data);
    if (data[8:0] !== {8'h4D, 1'b0})
      fail($sformatf("an unused instruction shifted out %b, expected BYPASS", data[8:0]));
    tap_load(IR_MBIST_STATUS);
    tap_dr(11, 64'h0, data);
    if (data[10:0] !== 11'h0)
      fail($sformatf("MBIST_STATUS reads 0x%03h before any run", data[10:0]));

    // started from an idle block with its clock gated
    wait_cycles(300);
    mbist_start();
    mbist_wait(status);
    if (status !== 11'b000_0000_0010)
      fail($sformatf("MBIST from an idle block ended with status 0x%03h", status));
    cfg_expect(CFG_STATUS, 32'h4, 32'hFFFF_FFFE);

    // started under traffic, so the block drains first
    model.mode = TRAFFIC_RANDOM;
    model.miss_pct = 30;
    model.slack = 30;
    wait_cycles(300);
    mbist_start();
    mbist_wait(status);
    if (status !== 11'b000_0000_0010)
      fail($sformatf("MBIST under traffic ended with status 0x%03h", status));
    wait_cycles(300);
    model.mode = TRAFFIC_OFF;
    wait_quiet(2000);
    // the last fill notice may name a write cycle up to 63 cycles ahead, and
    // the block is not drained before it
    wait_cycles(ROWS);
    cfg_expect(CFG_STATUS, 32'h5, 32'hFFFF_FFFF);

    // a start queued behind a running test
    mbist_queued(50);
    mbist_queued(400);

    // status polled over many tests
    mbist_poll(21);
    cfg_expect(CFG_STATUS, 32'h5, 32'hFFFF_FFFF);

    // a core reset clears the result
    core_reset_pulse(3);
    wait_ready(100);
    tap_load(IR_MBIST_STATUS);
    tap_dr(11, 64'h0, data);
    if (data[10:0] !== 11'h0)
      fail($sformatf("MBIST_STATUS reads 0x%03h after a core reset", data[10:0]));
    cfg_expect(CFG_STATUS, 32'h1, 32'hFFFF_FFFF);
    tap_load(IR_IDCODE);
    tap_expect_idcode();
  endtask

  // memory test on faulty macros, from an idle block
  // the macro models take their faults from their own plusargs, and
  // +mbist_fail_map gives the macros that must fail, so a fault that is not
  // planted fails the run as well as one that is not found
  task automatic test_mbist_fault();
    logic [7:0] expected;
    logic [10:0] status;

    if (!$value$plusargs("mbist_fail_map=%h", expected))
      expected = 8'h0;
    if (expected == 8'h0)
      fail("run mbist_fault needs +mbist_fail_map with at least one macro");

    tap_reset();
    tap_expect_idcode();
    wait_cycles(300);
    mbist_start();
    mbist_wait(status);
    $display("mbist: status 0x%03h, fail map %08b, expected %08b", status, status[10:3], expected);
    if (status !== {expected, 3'b110})
      fail($sformatf("MBIST on faulty macros ended with busy %b, done %b, fail %b and fail map %08b, missed %08b, extra %08b",
                     status[0], status[1], status[2], status[10:3], expected & ~status[10:3], status[10:3] & ~expected));
    cfg_expect(CFG_STATUS, {16'h0, expected, 8'h0C}, 32'hFFFF_FFFE);
  endtask

  // idle window after a flush

  // a latency write requested while a multiply chain is booked. The drain
  // must wait for the last result, because results still due count their
  // stages against the latency register
  task automatic idle_result_due();
    isq_op first;
    isq_op last;
    isq_op users[$];
    cfg_write_reg(CFG_LATENCY, 32'h5811);
    wait_quiet(500);
    first = make(CLASS_MUL, 20, 30, 31);
    send(first);
    send(make(CLASS_MUL, 20, 20, 31));
    last = make(CLASS_MUL, 21, 20, 31);
    send(last);
    wait_accepted(last);
    cfg_write_reg(CFG_LATENCY, 32'h5111);
    if (!last.issued)
      fail("bench: the latency write was acknowledged before the last multiply issued");
    for (int k = 0; k < 12; k++) begin
      users.push_back(make(CLASS_ALU, 22, 21, 30));
      send(users[k]);
      wait_issued(users[k], 500);
      expect_prompt(users[k], "user of a multiply whose result was due at the latency write");
      wait_cycles(23);
    end
    wait_quiet(500);
    cfg_write_reg(CFG_LATENCY, 32'h5311);
  endtask

  // a deferred write behind a chain of three multiplies and a last operation.
  // The block is drained from the cycle after the last issue and, behind a
  // multiply, from the cycle before its write cycle, once its readiness is
  // set. disp_ready must return the same number of cycles after that point
  // whichever of the two ends the drain
  task automatic idle_drain_point(bit due, output int after);
    isq_op last;
    longint drained_from;
    longint fell;
    longint rose;
    wait_quiet(500);
    send(make(CLASS_MUL, 20, 30, 31));
    for (int k = 0; k < 2; k++)
      send(make(CLASS_MUL, 20, 20, 31));
    last = due ? make(CLASS_MUL, 21, 20, 31) : make(CLASS_ALU, 21, 20, 31);
    send(last);
    wait_accepted(last);
    fell = -1;
    rose = -1;
    fork
      cfg_write_reg(CFG_LATENCY, 32'h5811);
      for (int waited = 0; rose < 0 && waited < 500; waited++) begin
        @(posedge clk);
        #0.2;
        if (!disp_ready && fell < 0)
          fell = cycle;
        else if (disp_ready && fell >= 0)
          rose = cycle;
      end
    join
    drained_from = max_cycle(last.issue_cycle + 1, last.issue_cycle + last.latency - 1);
    if (fell < 0 || rose < 0 || fell + 8 > drained_from)
      fail($sformatf("bench: disp_ready did not fall 8 cycles before the drain in cycle %0d behind %s (fell %0d, rose %0d)",
                     drained_from, last.describe(), fell, rose));
    after = int'(rose - drained_from);
  endtask

  task automatic test_idle();
    real start_ns;
    real end_ns;
    int worst;
    int after_issue;
    int after_result;
    model.mode = TRAFFIC_RANDOM;
    model.miss_pct = 20;
    model.slack = 30;
    model.chain_pct = 50;
    wait_cycles(600);
    model.mode = TRAFFIC_PEAK;
    model.miss_pct = 0;
    wait_cycles(40);
    model.mode = TRAFFIC_OFF;
    model.request_flush(FLUSH_ALL);
    wait_quiet(2000);
    cfg_expect(CFG_STATUS, 32'h1, 32'hFFFF_FFFF);
    wait_cycles(32);

    start_ns = $realtime;
    wait_cycles(2000);
    end_ns = $realtime;
    $display("FIGURE idle_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE idle_end_ns %0d", $rtoi(end_ns));

    model.mode = TRAFFIC_DIRECTED;
    worst = 0;
    trial_dependent_group(0, worst, "first group after the idle window");
    trial_dependent_group(100, worst, "group after a short idle window");
    $display("idle: worst dispatch to issue after idle %0d cycles", worst);
    idle_result_due();
    cfg_write_reg(CFG_LATENCY, 32'h5811);
    idle_drain_point(0, after_issue);
    idle_drain_point(1, after_result);
    $display("idle: disp_ready back %0d cycles after the drain behind an issue, %0d behind a result", after_issue,
             after_result);
    if (after_result != after_issue)
      fail($sformatf("disp_ready returned %0d cycles after the drain behind a multiply's result, against %0d behind an ALU operation's issue",
                     after_result, after_issue));
    cfg_write_reg(CFG_LATENCY, 32'h5311);
  endtask

  // booking and clock-gate corner cases

  task automatic review_three_lanes(int gap);
    isq_op load;
    load = make(CLASS_LOAD, 23, 1);
    load.set_plan(1, 1, gap, 3);
    send(make(CLASS_MUL, 20, 21, 22));
    send(make(CLASS_MUL, 20, 20, 22));
    send(make(CLASS_MUL, 20, 20, 22));
    send(load);
    wait_issued(load);
    wait_cycles(2);
    for (int k = 0; k < 4; k++)
      send(make(CLASS_ALU, 24, 23, 20), make(CLASS_STORE, 0, 20, 23));
    for (int k = 0; k < 6; k++)
      send(make(CLASS_ALU, 25, 20, 26), make(CLASS_ALU, 26, 20, 27), make(CLASS_STORE, 0, 20, 27),
           make(CLASS_ALU, 27, 20, 25));
    wait_quiet(1500);
  endtask

  task automatic review_gate_before_fill(int after);
    isq_op load;
    isq_op early;
    isq_op late;
    load = make(CLASS_LOAD, 5, 1);
    load.set_plan(1, 1, 0, 63);
    send(load);
    wait_issued(load);
    while (!load.fill_sent)
      wait_cycles(1);
    if (after < 0) begin
      wait_until(load.fill_write + after);
      early = make(CLASS_ALU, 6, 5, 2);
      send(early);
      wait_issued(early);
    end else begin
      wait_until(load.fill_write + after);
      late = make(CLASS_ALU, 6, 5, 2);
      send(late);
      wait_issued(late);
      expect_prompt(late, "consumer of a fill whose write cycle passed while idle");
    end
    wait_quiet(500);
  endtask

  task automatic review_cancelled_bus();
    isq_op older;
    isq_op far;
    send(make(CLASS_MUL, 20, 21, 22));
    for (int k = 0; k < 5; k++)
      send(make(CLASS_MUL, 20, 20, 22));
    older = make(CLASS_ALU, 3, 2);
    far = make(CLASS_MUL, 28, 20, 22);
    send(older, far, make(CLASS_LOAD, 29, 20), make(CLASS_ALU, 19, 20, 2));
    wait_accepted(far);
    wait_cycles(6);
    if (far.issued)
      fail("bench: the far booking issued before the flush");
    model.request_flush_tag(older.tag);
    wait_quiet(500);
    wait_cycles(150);
  endtask

  task automatic review_prompt_sweep();
    isq_op probe[$];
    for (int k = 0; k < 70; k++) begin
      case (k % 3)
        0: probe.push_back(make(CLASS_MUL, 10, 2, 3));
        1: probe.push_back(make(CLASS_LOAD, 11, 4));
        default: probe.push_back(make(CLASS_ALU, 12, 5, 6));
      endcase
      send(probe[k]);
    end
    wait_quiet(500);
    foreach (probe[k])
      expect_prompt(probe[k], "single operation after a cancelled far booking");
  endtask

  // groups that take one cycle each and leave the rows of a case alone
  task automatic pad_groups(int count);
    for (int k = 0; k < count; k++)
      send(make(CLASS_BRANCH, 0, 30, 31));
  endtask

  // a flush tag and a far booking's tag that differ only in bit 0
  task automatic review_flush_bit0(bit odd);
    isq_op marker;
    isq_op far;
    isq_op gone;
    logic [ROB_W-1:0] next;
    wait_quiet(500);
    send(make(CLASS_MUL, 20, 30, 31));
    for (int k = 0; k < 4; k++)
      send(make(CLASS_MUL, 20, 20, 31));
    next = model.next_tag + ROB_W'(5);
    if (next[0])
      pad_groups(1);
    if (odd) begin
      far = make(CLASS_ALU, 24, 20, 31);
      marker = make(CLASS_ALU, 25, 30);
      gone = make(CLASS_ALU, 26, 20, 31);
      send(far, marker, gone);
    end else begin
      marker = make(CLASS_ALU, 25, 30);
      far = make(CLASS_ALU, 24, 20, 31);
      send(marker, far);
    end
    wait_accepted(far);
    wait_cycles(5);
    if (far.issued)
      fail("bench: the far booking issued before the flush");
    if ((far.tag ^ marker.tag) != ROB_W'(1))
      fail($sformatf("bench: tags 0x%03h and 0x%03h differ in more than bit 0", far.tag, marker.tag));
    model.request_flush_tag(marker.tag);
    wait_quiet(500);
    if (odd && (far.cancelled || !far.issued))
      fail($sformatf("%s, one older than the flush tag 0x%03h, did not issue", far.describe(), marker.tag));
    if (!odd && !far.cancelled)
      fail($sformatf("bench: %s, one younger than the flush tag, was not cancelled", far.describe()));
  endtask

  // a speculative multiply and a plain operation in D6 in one cycle. Once
  // the multiply has passed, and before its register is ready, its user
  // books as plain into a row whose speculative slots the blockers took in
  // both slices
  task automatic review_mixed_issue(bit miss, int preg = -1);
    bit claimed;
    isq_op load;
    isq_op product;
    isq_op guess;
    isq_op plain;
    isq_op slow;
    isq_op user;
    isq_op blockers[4];
    wait_quiet(500);
    if (preg >= 0) begin
      claim_register(preg, claimed);
      if (!claimed)
        return;
    end
    load = make(CLASS_LOAD, 5, 30);
    load.set_plan(miss, 2, 0, 6);
    product = make(CLASS_MUL, 6, 30, 31);
    send(load, product);
    guess = make(CLASS_MUL, 7, 5, 31);
    guess.want_dst = preg;
    plain = make(CLASS_ALU, 8, 6, 31);
    send(guess, plain);
    pad_groups(4);
    slow = make(CLASS_LOAD, 27, 30);
    slow.set_plan(0, 2);
    send(slow);
    foreach (blockers[k])
      blockers[k] = make(CLASS_ALU, 0, 27, 31);
    send(blockers[0], blockers[1], blockers[2], blockers[3]);
    pad_groups(3);
    user = make(CLASS_STORE, 0, 7, 31);
    send(user);
    wait_quiet(800);
    if (preg >= 0 && guess.dst != preg)
      fail($sformatf("bench: %s got p%0d, not p%0d", guess.describe(), guess.dst, preg));
    expect_back_to_back(product, plain, "plain beside speculative");
    if (!miss) begin
      if (guess.issue_cycle != plain.issue_cycle)
        fail($sformatf("bench: %s and %s did not meet in one issue cycle", guess.describe(), plain.describe()));
      if (delay_of(user) != LATENCY_LIMIT)
        fail($sformatf("consumer %s of a speculative operation that passed its check issued %0d cycles after acceptance, not %0d",
                       user.describe(), delay_of(user), LATENCY_LIMIT));
    end
  endtask

  // a register one middle bit away from the load's settles while the load's
  // outcome is still due, so the user of the load must still book as
  // speculative and keep off the rows whose speculative slots the blockers
  // took
  task automatic review_settle_neighbour(int bit_index);
    isq_op speculative[$];
    isq_op early;
    isq_op guess;
    isq_op load;
    isq_op user;
    isq_op blockers[4];
    int first;
    int second;
    wait_quiet(800);
    first = -1;
    for (int r = ARCH_REGS; r < NUM_PREGS && first < 0; r++)
      if ((r ^ (1 << bit_index)) < NUM_PREGS && model.free_list.size() > 0) begin
        bit found_first;
        bit found_second;
        found_first = 0;
        found_second = 0;
        foreach (model.free_list[i]) begin
          found_first |= model.free_list[i] == r;
          found_second |= model.free_list[i] == (r ^ (1 << bit_index));
        end
        if (found_first && found_second)
          first = r;
      end
    if (first < 0) begin
      fail($sformatf("bench: no two free registers differ only in bit %0d", bit_index));
      return;
    end
    second = first ^ (1 << bit_index);
    void'(model.take_register(first));
    void'(model.take_register(second));
    early = make(CLASS_LOAD, 26, 30);
    early.set_plan(0, 1);
    send(early);
    guess = make(CLASS_ALU, 24, 26, 31);
    guess.want_dst = second;
    send(guess);
    pad_groups(2);
    load = make(CLASS_LOAD, 25, 30);
    load.want_dst = first;
    load.set_plan(0, LAT_MAX - 3);
    send(load);
    pad_groups(8);
    foreach (blockers[k])
      blockers[k] = make(CLASS_ALU, 0, 25, 31);
    send(blockers[0], blockers[1], blockers[2], blockers[3]);
    user = make(CLASS_STORE, 0, 25, 30);
    send(user);
    wait_quiet(800);
    if (guess.issue_cycle >= load.issue_cycle + 5)
      fail($sformatf("bench: %s passed its check after the outcome of %s", guess.describe(), load.describe()));
    if (delay_of(user) <= LATENCY_LIMIT)
      fail($sformatf("consumer %s of p%0d booked as plain after p%0d settled, issued %0d cycles after acceptance",
                     user.describe(), first, second, delay_of(user)));
    speculative = {blockers[0], blockers[1], blockers[2], blockers[3], user};
    expect_apart(speculative, "users of a load whose outcome is due");
  endtask

  // a plain booking on lane B beside a speculative one on lane A. Its user
  // through the scoreboard books as plain into a row whose speculative slot
  // is taken
  task automatic review_third_lane(int slice);
    isq_op slow;
    isq_op guess;
    isq_op plain;
    isq_op other;
    isq_op near;
    isq_op user;
    cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
    slow = make(CLASS_LOAD, 27, 30);
    slow.set_plan(0, 2);
    send(slow);
    guess = make(CLASS_ALU, 0, 27, 31);
    plain = make(CLASS_ALU, 23, 30);
    send(guess, plain);
    other = make(CLASS_ALU, 0, 27, 31);
    near = make(CLASS_STORE, 0, 23, 31);
    send(other, near);
    pad_groups(2);
    user = make(CLASS_STORE, 0, 23, 31);
    send(user);
    wait_quiet(800);
    if (guess.issue_cycle < 0 || plain.issue_cycle != plain.accept_cycle + LATENCY_LIMIT)
      fail($sformatf("bench: %s did not book on its slice's second dispatch lane at once", plain.describe()));
    expect_back_to_back(plain, near, "consumer through the booking record");
    if (delay_of(user) != LATENCY_LIMIT)
      fail($sformatf("consumer %s of the plain %s issued %0d cycles after acceptance, not %0d",
                     user.describe(), plain.describe(), delay_of(user), LATENCY_LIMIT));
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
  endtask

  // entries woken under steady branches on their pipe in both slices. An
  // entry behind another of its slice waits in the queue and is urgent
  // when it reaches the hold. With many entries the exact order is left to
  // the urgent rotation, and every entry must still book ahead of the last
  // steady branch of its slice
  task automatic review_urgent_steady(int count);
    isq_op load;
    isq_op entries[$];
    isq_op steady[$];
    longint notice;
    longint last_steady[SLICES];
    wait_quiet(500);
    load = make(CLASS_LOAD, 5, 30);
    load.set_plan(1, 1, FILL_HELD, 3);
    send(load);
    wait_outcome(load);
    wait_cycles(3);
    for (int k = 0; k < count; k++) begin
      entries.push_back(make(CLASS_BRANCH, 0, 5, 31));
      send(entries[k]);
    end
    wait_accepted(entries[count - 1]);
    wait_cycles(12);
    for (int k = 0; k < 40 + 2 * count; k++) begin
      for (int j = 0; j < 4; j++)
        steady.push_back(j % 2 ? make(CLASS_BRANCH, 0, 31, 30) : make(CLASS_BRANCH, 0, 30, 31));
      send(steady[4*k], steady[4*k+1], steady[4*k+2], steady[4*k+3]);
    end
    wait_cycles(6);
    model.release_fill(load, 3);
    while (!load.fill_sent)
      wait_cycles(1);
    notice = load.fill_write - load.fill_delay;
    // eligible two cycles after the notice, urgent eight cycles later,
    // presented two cycles after selection, issued four cycles after
    // booking, three cycles more for each entry ahead in the slice, and two
    // of margin
    foreach (entries[k]) begin
      int ahead;
      wait_issued(entries[k], 1000);
      ahead = 0;
      for (int j = 0; j < k; j++)
        ahead += entries[j].pipe / PIPES_PER_SLICE == entries[k].pipe / PIPES_PER_SLICE;
      if (count <= 4 && entries[k].issue_cycle > notice + 2 + 8 + 2 + 4 + 3 * ahead + 2)
        fail($sformatf("the woken entry %s issued %0d cycles after its fill notice under steady dispatch on its pipe",
                       entries[k].describe(), entries[k].issue_cycle - notice));
    end
    wait_quiet(2000);
    last_steady = '{default: -1};
    foreach (steady[k])
      if (steady[k].issue_cycle > last_steady[steady[k].pipe / PIPES_PER_SLICE])
        last_steady[steady[k].pipe / PIPES_PER_SLICE] = steady[k].issue_cycle;
    if (count > 4)
      foreach (entries[k])
        if (entries[k].issue_cycle > last_steady[entries[k].pipe / PIPES_PER_SLICE])
          fail($sformatf("the woken entry %s issued after the steady branches on its pipe, the last in cycle %0d",
                         entries[k].describe(), last_steady[entries[k].pipe / PIPES_PER_SLICE]));
  endtask

  // two entries of one slice woken by one fill under steady branches on
  // their pipe, the second in the given row. Stores waiting on a held fill
  // take the rows below. The second waits in the queue while the first
  // ages in the replay lane, and must be urgent by the time it is taken
  task automatic review_urgent_row(int row);
    isq_op hold;
    isq_op load;
    isq_op first;
    isq_op second;
    isq_op last;
    longint notice;
    wait_quiet(500);
    hold = make(CLASS_LOAD, 5, 30);
    hold.set_plan(1, 1, FILL_HELD, 3);
    send(hold);
    wait_outcome(hold);
    wait_cycles(3);
    for (int k = 0; k < row - 1; k++)
      send(make(CLASS_STORE, 0, 5, 31));
    load = make(CLASS_LOAD, 11, 30);
    load.set_plan(1, 1, FILL_HELD, 3);
    send(load);
    wait_outcome(load);
    wait_cycles(3);
    first = make(CLASS_BRANCH, 0, 11, 31);
    second = make(CLASS_BRANCH, 0, 11, 30);
    send(first);
    send(second);
    wait_accepted(second);
    wait_cycles(12);
    for (int k = 0; k < 36; k++) begin
      last = make(CLASS_BRANCH, 0, 30, 31);
      send(last);
    end
    wait_cycles(6);
    model.release_fill(load, 3);
    while (!load.fill_sent)
      wait_cycles(1);
    notice = load.fill_write - load.fill_delay;
    wait_issued(first, 300);
    wait_issued(second, 300);
    // as in review_urgent_steady, with one entry ahead for the second
    if (first.issue_cycle > notice + 2 + 8 + 2 + 4 + 2 || second.issue_cycle > notice + 2 + 8 + 2 + 4 + 3 + 2)
      fail($sformatf("woken entries %s and %s, the second in row %0d, issued %0d and %0d cycles after their fill notice",
                     first.describe(), second.describe(), row, first.issue_cycle - notice, second.issue_cycle - notice));
    wait_issued(last, 300);
    if (second.issue_cycle > last.issue_cycle)
      fail($sformatf("the woken entry %s in row %0d issued after the steady branches", second.describe(), row));
    model.release_fill(hold, 3);
    wait_quiet(1500);
  endtask

  // a row with three reads taken must still admit a one-read multiply that
  // books a cycle later, and not a two-read one
  task automatic review_read_count(bit fits, int slice = 0);
    isq_op producer;
    isq_op branch;
    isq_op load;
    isq_op user;
    cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
    producer = make(CLASS_MUL, 20, 30);
    send(producer);
    branch = make(CLASS_BRANCH, 0, 20, 31);
    load = make(CLASS_LOAD, 21, 20);
    load.set_plan(0);
    user = fits ? make(CLASS_MUL, 22, 20) : make(CLASS_MUL, 22, 20, 31);
    send(branch, load, user);
    wait_quiet(500);
    expect_back_to_back(producer, branch, "three reads in a row");
    expect_back_to_back(producer, load, "three reads in a row");
    if (fits)
      expect_back_to_back(producer, user, "one-read operation into a row with three reads");
    else if (user.issue_cycle == load.issue_cycle)
      fail($sformatf("%s took a fifth read in a row", user.describe()));
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
  endtask

  // four far bookings in one slice around a flush tag of either parity. The
  // one at the flush tag and the one older must issue, the two younger are
  // cancelled
  task automatic review_flush_slice(int slice, bit odd);
    isq_op older;
    isq_op marker;
    isq_op younger;
    isq_op second;
    logic [ROB_W-1:0] next;
    cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
    wait_quiet(500);
    send(make(CLASS_MUL, 20, 30, 31));
    for (int k = 0; k < 4; k++)
      send(make(CLASS_MUL, 20, 20, 31));
    next = model.next_tag + ROB_W'(6);
    if (next[0] != odd)
      pad_groups(1);
    older = make(CLASS_ALU, 24, 20, 31);
    marker = make(CLASS_ALU, 25, 20, 31);
    younger = make(CLASS_ALU, 26, 20, 31);
    second = make(CLASS_ALU, 27, 20, 31);
    send(older, marker, younger, second);
    wait_accepted(second);
    wait_cycles(4);
    if (marker.issued)
      fail("bench: the far booking at the flush tag issued before the flush");
    if (marker.tag[0] != odd)
      fail($sformatf("bench: flush tag 0x%03h has the wrong parity", marker.tag));
    model.request_flush_tag(marker.tag);
    wait_quiet(500);
    if (older.cancelled || !older.issued || marker.cancelled || !marker.issued)
      fail($sformatf("%s or %s, not younger than the flush tag, did not issue", older.describe(), marker.describe()));
    if (!younger.cancelled || !second.cancelled)
      fail($sformatf("bench: %s or %s, younger than the flush tag, was not cancelled", younger.describe(), second.describe()));
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
  endtask

  // a lone ALU operation right behind a lone operation of its slice takes
  // the other ALU pipe. Steering applies with both slices enabled only, and
  // the slice of each operation is left to it
  task automatic review_lone_alu();
    isq_op ahead;
    isq_op alu;
    int met;
    met = 0;
    for (int round = 0; round < 24; round++) begin
      wait_quiet(500);
      wait_cycles(round % 4);
      ahead = (round % 2) ? make(CLASS_MUL, 20, 30, 31) : make(CLASS_BRANCH, 0, 30, 31);
      alu = make(CLASS_ALU, 21, 31, 30);
      send(ahead);
      send(alu);
      wait_quiet(500);
      if (alu.pipe / PIPES_PER_SLICE != ahead.pipe / PIPES_PER_SLICE)
        continue;
      met++;
      if (alu.pipe == ahead.pipe)
        fail($sformatf("lone ALU operation %s took pipe %0d, the pipe of %s just ahead", alu.describe(), alu.pipe,
                       ahead.describe()));
    end
    $display("review: %0d lone ALU operations followed an operation of their slice", met);
  endtask

  // two speculative operations of one slice, one on each pipe kind, are
  // offered for one row until every row of the calendar has been met
  task automatic review_speculative_rows(int slice);
    isq_op slow;
    isq_op branch;
    isq_op store;
    bit [ROWS-1:0] seen;
    cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
    seen = '0;
    for (int round = 0; round < 2 * ROWS && !(&seen); round++) begin
      wait_quiet(500);
      wait_cycles(int'((round - cycle % ROWS + 2 * ROWS) % ROWS));
      slow = make(CLASS_LOAD, 27, 30);
      slow.set_plan(0, 2);
      send(slow);
      branch = make(CLASS_BRANCH, 0, 27, 31);
      store = make(CLASS_STORE, 0, 27, 31);
      send(branch);
      wait_accepted(branch);
      wait_cycles(1);
      send(store);
      wait_quiet(500);
      seen[branch.issue_cycle % ROWS] = 1'b1;
      if (branch.issue_cycle == store.issue_cycle)
        fail($sformatf("speculative %s and %s issued in one cycle", branch.describe(), store.describe()));
    end
    if (!(&seen))
      fail("bench: the speculative pair did not meet every row");
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
  endtask

  // take a register for a directed case, first freeing it by a write of
  // the architectural register that rename maps to it
  task automatic claim_register(int preg, output bit claimed);
    claimed = 1;
    for (int round = 0; round < 3; round++) begin
      if (model.take_register(preg))
        return;
      for (int arch = 1; arch < ARCH_REGS; arch++)
        if (model.map[arch] == preg) begin
          send(make(CLASS_ALU, arch, 29, 28));
          wait_quiet(500);
        end
      wait_cycles(16);
    end
    claimed = 0;
    $display("bench: p%0d could not be freed, its case is skipped", preg);
  endtask

  // a load of slice 0 writing a register with the same low five bits passes
  // through its pipe while a load's register is still speculative
  task automatic review_load_beside_speculative(int first, int second);
    isq_op speculative[$];
    bit claimed;
    isq_op early;
    isq_op probe;
    isq_op load;
    isq_op user;
    isq_op blockers[4];
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h1);
    wait_quiet(800);
    claim_register(first, claimed);
    if (claimed)
      claim_register(second, claimed);
    if (!claimed) begin
      cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
      return;
    end
    early = make(CLASS_LOAD, 26, 30);
    early.set_plan(0, 1);
    send(early);
    probe = make(CLASS_LOAD, 24, 26);
    probe.want_dst = second;
    probe.set_plan(0, 1);
    send(probe);
    pad_groups(2);
    load = make(CLASS_LOAD, 25, 30);
    load.want_dst = first;
    load.set_plan(0, LAT_MAX - 3);
    send(load);
    pad_groups(8);
    foreach (blockers[k])
      blockers[k] = make(CLASS_ALU, 0, 25, 31);
    send(blockers[0], blockers[1], blockers[2], blockers[3]);
    user = make(CLASS_STORE, 0, 25, 30);
    send(user);
    wait_quiet(800);
    if (probe.issue_cycle >= load.issue_cycle + 5)
      fail($sformatf("bench: %s issued after the outcome of %s", probe.describe(), load.describe()));
    if (delay_of(user) <= LATENCY_LIMIT)
      fail($sformatf("consumer %s of p%0d booked as plain after a load of p%0d, issued %0d cycles after acceptance",
                     user.describe(), first, second, delay_of(user)));
    speculative = {blockers[0], blockers[1], blockers[2], blockers[3], user};
    expect_apart(speculative, "users of a load whose outcome is due");
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
  endtask

  // the exact fit of review_read_count, swept until the shared row has been
  // every calendar row of the slice
  task automatic review_read_rows(int slice);
    isq_op producer;
    isq_op branch;
    isq_op load;
    isq_op user;
    bit [ROWS-1:0] seen;
    longint sent;
    int offset;
    int delay;
    cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
    seen = '0;
    offset = 12;
    for (int round = 0; round < 3 * ROWS && !(&seen); round++) begin
      wait_quiet(500);
      delay = 0;
      while (delay < ROWS && seen[int'((cycle + delay + offset) % ROWS)])
        delay++;
      wait_cycles(delay);
      sent = cycle;
      producer = make(CLASS_MUL, 20, 30);
      send(producer);
      branch = make(CLASS_BRANCH, 0, 20, 31);
      load = make(CLASS_LOAD, 21, 20);
      load.set_plan(0);
      user = make(CLASS_MUL, 22, 20);
      send(branch, load, user);
      wait_quiet(500);
      expect_back_to_back(producer, branch, "three reads in a row");
      expect_back_to_back(producer, load, "three reads in a row");
      expect_back_to_back(producer, user, "one-read operation into a row with three reads");
      offset = int'(producer.issue_cycle + producer.latency - sent);
      seen[int'((producer.issue_cycle + producer.latency) % ROWS)] = 1'b1;
    end
    if (!(&seen))
      fail($sformatf("bench: the shared row of slice %0d did not meet every calendar row", slice));
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
  endtask

  // a lone ALU operation two groups behind an operation of its slice, with a
  // group for the other slice between them. The shapes put the ALU operation
  // in lanes 0 to 2 beside operations of the load and store pipe. A round
  // takes three groups, so a shape run twice starts in both slices
  task automatic review_lone_alu_behind(int shape, inout int met);
    isq_op ahead;
    isq_op alu;
    wait_quiet(500);
    ahead = make(CLASS_BRANCH, 0, 30, 31);
    alu = make(CLASS_ALU, 21, 31, 30);
    send(ahead);
    send(make(CLASS_STORE, 0, 30, 31));
    case (shape)
      0: send(alu);
      1: send(make(CLASS_STORE, 0, 30, 31), alu);
      2: send(alu, make(CLASS_BRANCH, 0, 30, 31), make(CLASS_STORE, 0, 30, 31), make(CLASS_STORE, 0, 31, 30));
      default: send(make(CLASS_STORE, 0, 30, 31), make(CLASS_STORE, 0, 31, 30), alu, make(CLASS_BRANCH, 0, 31, 30));
    endcase
    wait_quiet(500);
    if (alu.pipe / PIPES_PER_SLICE != ahead.pipe / PIPES_PER_SLICE)
      return;
    met++;
    if (alu.pipe == ahead.pipe)
      fail($sformatf("lone ALU operation %s took pipe %0d, the pipe of %s two groups ahead in its slice", alu.describe(),
                     alu.pipe, ahead.describe()));
  endtask

  // two speculative users of a far load in one slice's dispatch lanes. A
  // chain of multiplies holds the load at the far end of the window, so the
  // users book in the cycle after it, with the load's write cycle as the
  // first candidate of both. An ALU user has that row alone, a store has
  // that row and the next. Both lanes want the speculative slot of the row,
  // so lane 2 takes its second candidate, or waits a cycle when it has none.
  // Two operations without sources follow, and the later one shows by its
  // issue cycle whether lane 2 booked. The shared row is moved onto the
  // given calendar row from the offset of the last round
  task automatic review_lane_clash(bit pair, int row, inout int offset);
    isq_op load;
    isq_op first;
    isq_op second;
    isq_op follower;
    isq_op last;
    longint sent;
    longint shared;
    bit met;
    met = 0;
    for (int round = 0; round < 4 && !met; round++) begin
      wait_quiet(500);
      wait_cycles(int'(((row - (cycle + offset - counter_start) % ROWS) % ROWS + ROWS) % ROWS));
      sent = cycle;
      send(make(CLASS_MUL, 20, 30, 31));
      for (int k = 0; k < 9; k++)
        send(make(CLASS_MUL, 20, 20, 31));
      load = make(CLASS_LOAD, 25, 20);
      load.set_plan(0);
      send(load);
      if (pair) begin
        first = make(CLASS_ALU, 26, 25, 31);
        second = make(CLASS_STORE, 0, 25, 31);
      end else begin
        first = make(CLASS_STORE, 0, 25, 31);
        second = make(CLASS_ALU, 26, 25, 31);
      end
      send(first, second);
      follower = make(CLASS_BRANCH, 0);
      last = make(CLASS_STORE, 0);
      send(follower, last);
      wait_quiet(800);

      shared = load.issue_cycle + load.latency;
      offset = int'(shared - sent);
      met = (shared - counter_start) % ROWS == row;
      if (first.issue_cycle != shared)
        fail($sformatf("bench: lane 1's %s did not issue in the write cycle %0d of the far load", first.describe(),
                       shared));
      if (second.issue_cycle != shared + 1)
        fail($sformatf("lane 2's %s issued in cycle %0d, not in the row after lane 1's, calendar row %0d",
                       second.describe(), second.issue_cycle, (shared + 1 - counter_start) % ROWS));
      // the lanes book 65 cycles before the shared row, and the followers
      // one cycle later, or two when lane 2 waits
      if (last.issue_cycle != shared - (ROWS + 1) + (pair ? 5 : 6))
        fail($sformatf("%s behind lane 2's %s with %s candidate row %0d issued in cycle %0d, not %0d",
                       last.describe(), second.describe(), pair ? "first" : "only", (shared - counter_start) % ROWS,
                       last.issue_cycle, shared - (ROWS + 1) + (pair ? 5 : 6)));
    end
    if (!met)
      fail($sformatf("bench: the shared row of the lane clash did not meet calendar row %0d", row));
  endtask

  // two speculative users of a load in one slice's dispatch lanes, accepted
  // five cycles after it, so that the load's write cycle is the first row of
  // their window and the origin lies just below it. Both want the row's
  // speculative slot, and lane 2 must take the next row. The shared row is
  // moved onto the given calendar row from the offset of the last round
  task automatic review_near_clash(int row, inout int offset);
    isq_op load;
    isq_op first;
    isq_op second;
    longint sent;
    longint shared;
    bit met;
    met = 0;
    for (int round = 0; round < 4 && !met; round++) begin
      wait_quiet(500);
      wait_cycles(int'(((row - (cycle + offset - counter_start) % ROWS) % ROWS + ROWS) % ROWS));
      sent = cycle;
      load = make(CLASS_LOAD, 25, 31);
      load.set_plan(0, 2);
      send(load);
      wait_accepted(load);
      wait_cycles(4);
      first = make(CLASS_ALU, 26, 25, 31);
      second = make(CLASS_STORE, 0, 25, 31);
      send(first, second);
      wait_quiet(500);

      shared = load.issue_cycle + load.latency;
      offset = int'(shared - sent);
      met = (shared - counter_start) % ROWS == row;
      if (first.accept_cycle != load.accept_cycle + 5 || delay_of(load) != LATENCY_LIMIT)
        fail($sformatf("bench: the users of %s were accepted in cycle %0d, not five cycles after a prompt load",
                       load.describe(), first.accept_cycle));
      if (first.issue_cycle != shared)
        fail($sformatf("lane 1's %s did not issue in the write cycle %0d of %s", first.describe(), shared,
                       load.describe()));
      if (second.issue_cycle != shared + 1)
        fail($sformatf("lane 2's %s did not issue in the row after lane 1's, the first row %0d of their window",
                       second.describe(), (shared - counter_start) % ROWS));
    end
    if (!met)
      fail($sformatf("bench: the shared first row of the lane clash did not meet calendar row %0d", row));
  endtask

  // two groups of a multiply and an ALU operation book in consecutive
  // cycles of one slice, at ALU latency 6 and multiply latency 5. Lane A's
  // multiply of the second group then writes in the cycle of the first
  // group's ALU operation, and lane B's ALU operation one cycle after it,
  // each on the other write bus, so all four must issue 7 cycles after
  // acceptance
  task automatic review_fresh_bus();
    isq_op first[2];
    isq_op second[2];
    isq_op ops[$];
    wait_quiet(500);
    first[0] = make(CLASS_MUL, 20, 30);
    first[1] = make(CLASS_ALU, 21, 31);
    second[0] = make(CLASS_MUL, 22, 31);
    second[1] = make(CLASS_ALU, 23, 30);
    send(first[0], first[1]);
    send(second[0], second[1]);
    wait_quiet(500);
    if (second[0].accept_cycle != first[0].accept_cycle + 1)
      fail($sformatf("bench: %s and %s were not accepted in consecutive cycles", first[0].describe(),
                     second[0].describe()));
    ops = {first[0], first[1], second[0], second[1]};
    foreach (ops[k]) begin
      if (ops[k].pipe % PIPES_PER_SLICE != ((k % 2) ? 0 : 1))
        fail($sformatf("bench: %s took pipe %0d", ops[k].describe(), ops[k].pipe));
      if (delay_of(ops[k]) != LATENCY_LIMIT)
        fail($sformatf("%s on pipe %0d, booked beside last cycle's bookings on the other write bus, issued %0d cycles after acceptance, not %0d",
                       ops[k].describe(), ops[k].pipe, delay_of(ops[k]), LATENCY_LIMIT));
    end
  endtask

  // a booking whose row is held by a dependency, in the cycle after an ALU
  // operation of its slice booked on pipe 0, at ALU latency 3 and multiply
  // latency 5. On lane A a multiply books two rows before the ALU operation
  // and writes in its write cycle on the other bus. On lane B an ALU
  // operation books four rows after it. Both must issue in the write cycle
  // of their producer
  task automatic review_fresh_offset(bit lane_b);
    isq_op load;
    isq_op early;
    isq_op alu;
    isq_op store;
    isq_op user;
    wait_quiet(500);
    load = make(CLASS_LOAD, 5, 30);
    load.set_plan(0);
    if (lane_b) begin
      send(load);
      alu = make(CLASS_ALU, 21, 30);
      send(alu);
      store = make(CLASS_STORE, 0, 30, 31);
      user = make(CLASS_ALU, 23, 5);
      send(store, user);
    end else begin
      early = make(CLASS_ALU, 6, 30);
      send(load, early);
      alu = make(CLASS_ALU, 21, 5);
      send(alu);
      user = make(CLASS_MUL, 22, 6);
      send(user);
    end
    wait_quiet(500);
    if (alu.accept_cycle != load.accept_cycle + 1 || user.accept_cycle != alu.accept_cycle + 1)
      fail($sformatf("bench: %s, %s and %s were not accepted in consecutive cycles", load.describe(), alu.describe(),
                     user.describe()));
    if (alu.pipe % PIPES_PER_SLICE != 0 || user.pipe % PIPES_PER_SLICE != (lane_b ? 0 : 1))
      fail($sformatf("bench: %s took pipe %0d and %s pipe %0d", alu.describe(), alu.pipe, user.describe(), user.pipe));
    if (lane_b) begin
      expect_prompt(alu, "ALU operation ahead of a lane B booking");
      expect_back_to_back(load, user, "lane B booking four rows after last cycle's ALU booking");
    end else begin
      expect_back_to_back(load, alu, "ALU operation held by a load");
      expect_back_to_back(early, user, "lane A booking two rows before last cycle's ALU booking");
    end
  endtask

  // a branch and a store read p31 after its speculative producer has passed
  // its check and before its latency 8 result is ready. Both book as plain,
  // so they share the row of the write cycle or of their own earliest
  // cycle, which two speculative operations of one slice cannot. The gap
  // moves their scoreboard read through the cycles before the result
  task automatic review_settled_pair(bit on_alu, int gap);
    bit claimed;
    isq_op load;
    isq_op producer;
    isq_op branch;
    isq_op store;
    longint expected;
    wait_quiet(500);
    claim_register(31, claimed);
    if (!claimed) begin
      fail("bench: p31 could not be taken for the settled pair");
      return;
    end
    load = make(CLASS_LOAD, 5, 30);
    load.set_plan(0, 2);
    send(load);
    producer = on_alu ? make(CLASS_ALU, 7, 5, 30) : make(CLASS_MUL, 7, 5, 30);
    producer.want_dst = 31;
    send(producer);
    wait_issued(producer);
    wait_cycles(gap);
    branch = make(CLASS_BRANCH, 0, 7);
    store = make(CLASS_STORE, 0, 7, 30);
    send(branch, store);
    wait_quiet(500);
    if (producer.dst != 31 || producer.pipe % PIPES_PER_SLICE != (on_alu ? 0 : 1))
      fail($sformatf("bench: %s got p%0d on pipe %0d", producer.describe(), producer.dst, producer.pipe));
    expected = max_cycle(branch.accept_cycle + LATENCY_LIMIT, producer.issue_cycle + producer.latency);
    if (branch.issue_cycle != expected || store.issue_cycle != expected)
      fail($sformatf("users %s and %s of p31 from %s on pipe %0d, which passed its check, issued in cycles %0d and %0d, not both in %0d",
                     branch.describe(), store.describe(), producer.describe(), producer.pipe, branch.issue_cycle,
                     store.issue_cycle, expected));
  endtask

  // operations of one slice that do not depend on each other, checked in
  // the order of acceptance against the booking rule: each takes the first
  // cycle from 7 cycles after its acceptance in which its pipe is free and,
  // if it writes a register, its pipe's write bus in its write cycle
  function automatic void expect_first_free(isq_op ops[$], string what);
    bit slot[longint];
    bit bus[longint];
    foreach (ops[k]) begin
      int pipe;
      longint when;
      pipe = ops[k].pipe % PIPES_PER_SLICE;
      when = ops[k].accept_cycle + LATENCY_LIMIT;
      while (slot.exists(when * PIPES_PER_SLICE + pipe)
             || (ops[k].dst_valid && bus.exists((when + ops[k].latency) * PIPES_PER_SLICE + pipe)))
        when++;
      slot[when * PIPES_PER_SLICE + pipe] = 1;
      if (ops[k].dst_valid)
        bus[(when + ops[k].latency) * PIPES_PER_SLICE + pipe] = 1;
      if (!ops[k].issued || ops[k].issue_cycle != when) begin
        fail($sformatf("%s: %s on pipe %0d with latency %0d issued in cycle %0d, not in %0d, its first cycle with the pipe and the write bus free",
                       what, ops[k].describe(), ops[k].pipe, ops[k].latency, ops[k].issue_cycle, when));
        return;
      end
    end
  endfunction

  // a multiply and, in the next group, an ALU operation one cycle shorter
  // book on pipe 1 of one slice in consecutive cycles, so the ALU
  // operation's earliest cycle writes in the multiply's write cycle and it
  // must take a later one. The multiply's write row reaches the next
  // cycle's bus test only through last cycle's bookings. With one slice
  // enabled the second ALU operation of a group takes pipe 1, behind one
  // without a destination on pipe 0, and a store ahead of the multiply puts
  // it in lane B. Rounds three cycles apart move the multiply's row over
  // every calendar row in each lane. Rounds two cycles apart push it past
  // rows taken by the rounds before, 32 of them so that every booking stays
  // within 36 cycles of its search
  task automatic review_moved_bus(int slice);
    isq_op ops[$];
    int pipes[$];
    for (int round = 0; round < 2 * ROWS + 32; round++) begin
      isq_op mul;
      isq_op alu;
      isq_op ahead;
      isq_op store;
      bit lane_b;
      lane_b = (round < 2 * ROWS) ? round >= ROWS : round % 2 == 1;
      mul = make(CLASS_MUL, 20);
      alu = make(CLASS_ALU, 21);
      ahead = make(CLASS_ALU, 0);
      if (lane_b) begin
        store = make(CLASS_STORE, 0);
        send(store, mul);
        ops.push_back(store);
        pipes.push_back(2);
      end else begin
        send(mul);
      end
      send(ahead, alu);
      ops = {ops, mul, ahead, alu};
      pipes = {pipes, 1, 0, 1};
      wait_cycles(round < 2 * ROWS ? 3 : 2);
    end
    wait_quiet(500);
    foreach (ops[k]) begin
      if (ops[k].pipe != slice * PIPES_PER_SLICE + pipes[k]) begin
        fail($sformatf("bench: %s took pipe %0d, not %0d", ops[k].describe(), ops[k].pipe,
                       slice * PIPES_PER_SLICE + pipes[k]));
        return;
      end
    end
    expect_first_free(ops, "booking after last cycle's multiply on its write bus");
  endtask

  // a missed load heads a chain of two loads and an ALU operation, which
  // all fail their checks and are rebooked from replay. A branch reading the
  // ALU operation's result is accepted at the given offset from the head, so
  // that over the offsets it books in the cycle in which its slice's replay
  // lane rebooks the second load, both speculatively. The branch must take
  // its first row with free resources, or its rebooking from replay after
  // the ALU operation's write cycle
  task automatic review_beside_rebooking(int offset, inout int worst);
    isq_op head;
    isq_op second;
    isq_op third;
    isq_op alu;
    isq_op branch;
    longint start;
    longint bound;
    wait_quiet(800);
    head = make(CLASS_LOAD, 11, 30);
    head.set_plan(1, 2, 0, 6);
    send(head);
    wait_accepted(head);
    start = head.accept_cycle;
    wait_until(start + 4);
    second = make(CLASS_LOAD, 12, 11);
    send(second, make(CLASS_STORE, 0, 11, 30), make(CLASS_BRANCH, 0, 11), make(CLASS_ALU, 13, 11));
    wait_until(start + 8);
    third = make(CLASS_LOAD, 14, 12);
    send(third);
    wait_until(start + 14);
    alu = make(CLASS_ALU, 15, 14);
    send(alu);
    wait_until(start + longint'(offset) - 1);
    branch = make(CLASS_BRANCH, 0, 15);
    send(branch);
    wait_quiet(800);
    bound = max_cycle(branch.accept_cycle + LATENCY_LIMIT, alu.issue_cycle + alu.latency);
    if (branch.issue_cycle - bound > worst)
      worst = int'(branch.issue_cycle - bound);
    $display("review: rebooking offset %0d, head accepted %0d, branch accepted %0d, issued %0d, bound %0d",
             offset, start, branch.accept_cycle, branch.issue_cycle, bound);
    if (branch.issue_cycle > bound + REBOOK_LIMIT)
      fail($sformatf("%s reading the result of the rebooked %s issued %0d cycles after its bound %0d",
                     branch.describe(), alu.describe(), branch.issue_cycle - bound, bound));
  endtask

  // a branch reading a missed load, whose fill is held, and a second load
  // that hits. The branch goes to replay at once and rebooks as speculative
  // on the second load, whose hit clears that state only at the end of its
  // write cycle minus 2. The fill notice follows the second load's
  // acceptance by two cycles, and the branch reaches the replay lane nine
  // cycles after that acceptance
  task automatic start_rebooking(int row, int offset, int fill_delay, output isq_op missed, output isq_op guess,
                                 output isq_op branch, output longint sent);
    wait_quiet(800);
    missed = make(CLASS_LOAD, 5, 30);
    missed.set_plan(1, 1, FILL_HELD, 3);
    send(missed);
    wait_outcome(missed);
    wait_cycles(3);
    wait_cycles(int'(((row - (cycle + offset - counter_start) % ROWS) % ROWS + ROWS) % ROWS));
    sent = cycle;
    guess = make(CLASS_LOAD, 12, 30);
    guess.set_plan(0, 2);
    branch = make(CLASS_BRANCH, 0, 5, 12);
    send(guess);
    send(branch);
    wait_accepted(guess);
    wait_cycles(1);
    model.release_fill(missed, fill_delay);
  endtask

  // the rebooked branch meets a store, accepted six cycles after the second
  // load and reading it, which books in the same cycle. Both want the first
  // row of the window and its speculative slot. The store is alone in lane
  // A, or in lane B beside a multiply in lane A whose operand is written two
  // rows later. The branch, the older, takes the row and the store must take
  // the next one. The store's first row is moved onto the given calendar row
  // from the offset of the last round
  task automatic review_store_after_rebooking(int row, bit lane_b, inout int offset);
    isq_op missed;
    isq_op guess;
    isq_op branch;
    isq_op producer;
    isq_op mul;
    isq_op store;
    longint sent;
    longint shared;
    bit met;
    met = 0;
    for (int round = 0; round < 4 && !met; round++) begin
      start_rebooking(row, offset, 3, missed, guess, branch, sent);
      wait_cycles(3);
      producer = make(CLASS_MUL, 13, 30);
      send(producer);
      wait_cycles(1);
      mul = make(CLASS_MUL, 14, 13);
      store = make(CLASS_STORE, 0, 12, 31);
      if (lane_b)
        send(mul, store);
      else
        send(store);
      wait_quiet(800);

      shared = store.accept_cycle + LATENCY_LIMIT;
      offset = int'(shared - sent);
      met = (shared - counter_start) % ROWS == row;
      if (branch.accept_cycle != guess.accept_cycle + 1 || store.accept_cycle != guess.accept_cycle + 6
          || delay_of(guess) != LATENCY_LIMIT)
        fail($sformatf("bench: %s and %s were not accepted one and six cycles after the prompt %s",
                       branch.describe(), store.describe(), guess.describe()));
      if (branch.issue_cycle != shared || store.issue_cycle != shared + 1)
        fail($sformatf("rebooked %s and lane %s's %s issued in cycles %0d and %0d, not in the store's first cycle %0d and the next",
                       branch.describe(), lane_b ? "B" : "A", store.describe(), branch.issue_cycle, store.issue_cycle,
                       shared));
      expect_apart('{branch, store}, lane_b ? "rebooking beside lane B" : "rebooking beside lane A");
    end
    if (!met)
      fail($sformatf("bench: the store's row did not meet calendar row %0d", row));
  endtask

  // the rebooked branch books beside a store alone in lane A, which reads
  // the second load and takes the first row of the window. The branch's own
  // first row is the fill's write cycle, 16 cycles after the notice and
  // clear of the store's, so it books at once. Another branch on its pipe
  // reads the filled register and books a cycle later, and must take the
  // next row. The store's row is moved onto the given calendar row
  task automatic review_rebook_keeps_row(int row, inout int offset);
    isq_op missed;
    isq_op guess;
    isq_op branch;
    isq_op store;
    isq_op later;
    longint sent;
    longint shared;
    bit met;
    met = 0;
    for (int round = 0; round < 4 && !met; round++) begin
      start_rebooking(row, offset, 16, missed, guess, branch, sent);
      wait_cycles(4);
      store = make(CLASS_STORE, 0, 12, 31);
      send(store);
      wait_cycles(1);
      later = make(CLASS_BRANCH, 0, 5, 31);
      send(later);
      wait_quiet(800);

      shared = store.accept_cycle + LATENCY_LIMIT;
      offset = int'(shared - sent);
      met = (shared - counter_start) % ROWS == row;
      if (branch.accept_cycle != guess.accept_cycle + 1 || store.accept_cycle != guess.accept_cycle + 6
          || later.accept_cycle != guess.accept_cycle + 7 || delay_of(guess) != LATENCY_LIMIT)
        fail($sformatf("bench: %s, %s and %s were not accepted one, six and seven cycles after the prompt %s",
                       branch.describe(), store.describe(), later.describe(), guess.describe()));
      if (branch.issue_cycle != missed.fill_write || later.issue_cycle != missed.fill_write + 1)
        fail($sformatf("rebooked %s and the later %s on its pipe issued in cycles %0d and %0d, not in the fill's write cycle %0d and the next",
                       branch.describe(), later.describe(), branch.issue_cycle, later.issue_cycle, missed.fill_write));
    end
    if (!met)
      fail($sformatf("bench: the store's row did not meet calendar row %0d", row));
  endtask

  task automatic test_review();
    int lone_met;
    int clash_offset;
    int near_offset;
    int rebook_worst;
    int rebook_offset;
    model.mode = TRAFFIC_DIRECTED;
    model.miss_pct = 0;
    for (int gap = 0; gap <= 10; gap += 2)
      review_three_lanes(gap);
    review_gate_before_fill(-20);
    review_gate_before_fill(1);
    review_gate_before_fill(30);
    review_gate_before_fill(70);
    review_gate_before_fill(140);
    review_cancelled_bus();
    review_prompt_sweep();
    for (int round = 0; round < 4; round++)
      review_flush_bit0(round % 2);
    review_urgent_steady(1);
    review_urgent_steady(2);
    review_urgent_steady(4);
    review_urgent_steady(70);
    for (int slice = 0; slice < SLICES; slice++) begin
      cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
      for (int row = 1; row < ROWS; row++)
        review_urgent_row(row);
      cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
    end
    review_read_count(1);
    review_read_count(0);
    review_read_count(1, 1);
    review_read_count(0, 1);
    review_third_lane(0);
    review_third_lane(1);
    for (int round = 0; round < 4; round++) begin
      review_flush_slice(0, round % 2);
      review_flush_slice(1, round % 2);
    end
    review_lone_alu();
    lone_met = 0;
    for (int shape = 0; shape < 4; shape++)
      for (int round = 0; round < 2; round++)
        review_lone_alu_behind(shape, lone_met);
    $display("review: %0d of 8 lone ALU operations two groups behind met an operation of their slice", lone_met);
    if (lone_met == 0)
      fail("bench: no lone ALU operation met an operation of its slice two groups ahead");
    review_read_rows(0);
    review_read_rows(1);
    review_speculative_rows(0);
    review_speculative_rows(1);
    rebook_worst = 0;
    for (int offset = 18; offset <= 28; offset++)
      review_beside_rebooking(offset, rebook_worst);
    $display("review: a branch beside a replay rebooking issued at most %0d cycles after its bound", rebook_worst);
    for (int slice = 0; slice < SLICES; slice++) begin
      cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
      rebook_offset = 0;
      for (int row = 0; row < ROWS; row++)
        review_store_after_rebooking(row, 1, rebook_offset);
      for (int row = 0; row < ROWS; row++)
        review_store_after_rebooking(row, 0, rebook_offset);
      for (int row = 0; row < ROWS; row++)
        review_rebook_keeps_row(row, rebook_offset);
    end
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
    cfg_write_reg(CFG_LATENCY, 32'h5811);
    clash_offset = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
      for (int row = ROWS - 3; row <= ROWS; row++)
        for (int pair = 0; pair < 2; pair++)
          review_lane_clash(pair, row % ROWS, clash_offset);
      cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
    end
    near_offset = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
      for (int row = 0; row < ROWS; row++)
        review_near_clash(row, near_offset);
      cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
    end
    cfg_write_reg(CFG_LATENCY, 32'h5511);
    review_mixed_issue(0);
    review_mixed_issue(1);
    review_mixed_issue(0, 31);
    review_mixed_issue(0, 71);
    review_mixed_issue(0, 82);
    cfg_write_reg(CFG_LATENCY, 32'h8311);
    for (int bit_index = 1; bit_index <= 4; bit_index++)
      review_settle_neighbour(bit_index);
    review_load_beside_speculative(82, 50);
    review_load_beside_speculative(82, 18);
    cfg_write_reg(CFG_LATENCY, 32'h5516);
    for (int slice = 0; slice < SLICES; slice++) begin
      cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
      for (int round = 0; round < 3; round++)
        review_fresh_bus();
    end
    cfg_write_reg(CFG_LATENCY, 32'h5513);
    for (int slice = 0; slice < SLICES; slice++) begin
      cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
      for (int round = 0; round < 4; round++)
        review_fresh_offset(round % 2);
    end
    for (int latency = 1; latency < LAT_MAX; latency++) begin
      cfg_write_reg(CFG_LATENCY, 32'h5010 | 32'((latency + 1) << 8) | 32'(latency));
      for (int slice = 0; slice < SLICES; slice++) begin
        cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
        review_moved_bus(slice);
      end
    end
    cfg_write_reg(CFG_LATENCY, 32'h5888);
    for (int slice = 0; slice < SLICES; slice++) begin
      cfg_write_reg(CFG_SLICE_ENABLE, 32'(1 << slice));
      for (int on_alu = 0; on_alu < 2; on_alu++)
        for (int gap = 0; gap < 4; gap++)
          review_settled_pair(on_alu, gap);
    end
    cfg_write_reg(CFG_SLICE_ENABLE, 32'h3);
    cfg_write_reg(CFG_LATENCY, 32'h5311);

    model.mode = TRAFFIC_RANDOM;
    model.class_weight = '{30, 0, 20, 10, 40};
    model.size_min = 3;
    model.offer_pct = 100;
    model.zero_src_pct = 0;
    model.slack = 20;
    model.miss_pct = 25;
    model.fill_gap_max = 6;
    model.fill_delay_max = 12;
    wait_cycles(800);
  endtask

  // run selection

  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model = new(longint'(seed) * 1000 + longint'(test_name.len()));
    watchdog_ns = (test_name == "mbist" || test_name == "resets") ? 400000.0 : 100000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0d ns", test_name, $rtoi(watchdog_ns)));
      end
    join_none

    start_run();
    case (test_name)
      "latency": test_latency();
      "peak_workload": test_peak();
      "random": test_random();
      "flush": test_flush();
      "replay_stress": test_replay_stress();
      "cfg": test_cfg();
      "resets": test_resets();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "idle": test_idle();
      "review": test_review();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
