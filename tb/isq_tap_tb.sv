module isq_tap_tb;

  localparam realtime TCK_PERIOD = 20.0;
  localparam realtime CLK_PERIOD = 1.111;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int OFFSETS = 11;
  localparam int LATENCY_LIMIT = 7;
  localparam int EDGE_ERRORS_SHOWN = 10;

  logic tck = 1'b0;
  logic rst = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic clk_free = 1'b0;
  logic core_rst = 1'b1;
  logic core_rst_n = 1'b0;
  logic mbist_start_req;
  logic mbist_start_ack = 1'b0;
  logic mbist_busy = 1'b0;
  logic mbist_done = 1'b0;
  logic [7:0] mbist_fail_map = 8'h00;

  isq_tap dut (.*);

  // core clock
  realtime last_clk_rise = 0.0;

  always begin
    #0.555 clk_free = 1'b1;
    last_clk_rise = $realtime;
    #0.556 clk_free = 1'b0;
  end

  function automatic realtime next_clk_rise(input realtime lead);
    return last_clk_rise + CLK_PERIOD * $ceil(($realtime + lead - last_clk_rise) / CLK_PERIOD);
  endfunction

  // states the controller held, oldest first, with the count of tck rising
  // edges before each began
  logic [10:0] held[$];
  int held_edge[$];
  int shown;
  int captured;

  int edges;
  int errors;
  int edge_errors;
  int capture_errors;
  int captures;
  int trials;
  int latency_max;
  string place;

  function automatic logic [10:0] encode(input logic busy, input logic done, input logic [7:0] map);
    return {done ? map : 8'h00, done && map != 8'h00, done, busy};
  endfunction

  function automatic string describe(input logic [10:0] value);
    return $sformatf("busy %b done %b fail %b map %02h", value[0], value[1], value[2], value[10:3]);
  endfunction

  function automatic void error(input string message);
    errors++;
    $display("tap: FAIL %s", message);
  endfunction

  // the monitor reports the first edge of a trial only, and stops after a few
  bit edge_reported;

  function automatic void edge_error(input string message);
    edge_errors++;
    if (!edge_reported && edge_errors <= EDGE_ERRORS_SHOWN)
      error(message);
    else
      errors++;
    edge_reported = 1;
  endfunction

  function automatic void hold_state(input logic [10:0] value);
    held.push_back(value);
    held_edge.push_back(edges);
  endfunction

  // a value must be a state at or after the one read last, -1 otherwise
  function automatic int held_since(input logic [10:0] value, input int index);
    for (int i = index; i < held.size(); i++) begin
      if (held[i] === value)
        return i;
    end
    return -1;
  endfunction

  function automatic string fault(input logic [10:0] value);
    if (value[0] && value[1])
      return "busy and done both high";
    if (!value[0] && !value[1])
      return "busy and done both low after a start";
    if (!value[0])
      return $sformatf("busy low without the result, the test ended with %s", describe(held[held.size() - 1]));
    return "a state the controller never held";
  endfunction

  // the status a capture at the coming edge takes
  function automatic void observe();
    logic [10:0] value;
    int index;
    value = dut.status;
    index = held_since(value, shown);
    if (index < 0) begin
      edge_error($sformatf("tck edge %0d (%s) shows %s: %s", edges + 1, place, describe(value), fault(value)));
    end else if (index > shown) begin
      shown = index;
      latency_max = edges + 1 - held_edge[shown] > latency_max ? edges + 1 - held_edge[shown] : latency_max;
    end
    if (shown + 1 < held.size() && edges + 1 - held_edge[shown + 1] > LATENCY_LIMIT)
      edge_error($sformatf("tck edge %0d (%s) still shows %s, %0d edges after the controller changed to %s",
                      edges + 1, place, describe(value), edges + 1 - held_edge[shown + 1],
                      describe(held[shown + 1])));
  endfunction

  // the copy must have been held for a tck period, since its last load with
  // a toggle of the request and since its last change, when the TAP takes
  // it. zero-delay RTL cannot show a take of a changing copy at the take.
  realtime copy_loaded = 0.0;
  realtime hold_min = 1.0e9;
  int early_takes;

  initial forever begin
    @(dut.status_req_q or dut.status_busy_q or dut.status_done_q or dut.status_map_q);
    copy_loaded = $realtime;
  end

  function automatic void check_take();
    realtime hold;
    if (dut.status_clear || dut.status_req_sync == dut.status_ack_q)
      return;
    hold = $realtime - copy_loaded;
    hold_min = hold < hold_min ? hold : hold_min;
    if (hold < TCK_PERIOD) begin
      early_takes++;
      if (early_takes <= EDGE_ERRORS_SHOWN)
        error($sformatf("tck edge %0d (%s) takes a copy loaded %.3f ns before", edges + 1, place, hold));
      else
        errors++;
    end
  endfunction

  // tap port
  realtime next_rise = TCK_PERIOD / 2;

  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    realtime rise;
    tms = tms_value;
    tdi = tdi_value;
    rise = next_rise;
    #(rise - $realtime);
    tdo_value = tdo;
    observe();
    check_take();
    tck = 1'b1;
    edges++;
    #(TCK_PERIOD / 2) tck = 1'b0;
    next_rise = rise + TCK_PERIOD;
  endtask

  task automatic idle(input int cycles);
    bit unused;
    repeat (cycles)
      step(0, 0, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5)
      step(1, 0, unused);
    step(0, 0, unused);
  endtask

  task automatic load_ir(input logic [3:0] ir);
    bit unused;
    step(1, 0, unused);
    step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    for (int i = 0; i < 4; i++)
      step(i == 3, ir[i], unused);
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // the capture is at the third edge from Run-Test/Idle
  task automatic capture(output logic [10:0] value);
    bit bit_out;
    logic [10:0] expected;
    step(1, 0, bit_out);
    step(0, 0, bit_out);
    expected = dut.status;
    step(0, 0, bit_out);
    for (int i = 0; i < 11; i++) begin
      step(i == 10, 0, bit_out);
      value[i] = bit_out;
    end
    step(1, 0, bit_out);
    step(0, 0, bit_out);
    captures++;
    if (value !== expected) begin
      capture_errors++;
      error($sformatf("capture (%s) shifted out %s, the status was %s", place, describe(value), describe(expected)));
    end else if (held_since(value, captured) < 0) begin
      capture_errors++;
      error($sformatf("capture (%s) reads %s: %s", place, describe(value), fault(value)));
    end else begin
      captured = held_since(value, captured);
    end
  endtask

  task automatic expect_capture(input logic [10:0] expected);
    logic [10:0] value;
    capture(value);
    if (value !== expected)
      error($sformatf("capture (%s) reads %s, expected %s", place, describe(value), describe(expected)));
  endtask

  // controller
  // one clk edge changes the state, and busy, done and the map arrive after
  // their own delays
  task automatic change(input logic busy, input logic done, input logic [7:0] map, input realtime at,
                        input realtime busy_delay, input realtime done_delay, input realtime map_delay);
    #(at - $realtime);
    hold_state(encode(busy, done, map));
    fork
      #(busy_delay) mbist_busy = busy;
      #(done_delay) mbist_done = done;
      #(map_delay) mbist_fail_map = map;
    join
  endtask

  // one change, with the capture offset edges after the tck edge that lies
  // edge_delay after the change's clk edge
  task automatic trial(input logic busy, input logic done, input logic [7:0] map,
                       input realtime busy_delay, input realtime done_delay, input realtime map_delay,
                       input realtime edge_delay, input int offset);
    realtime at;
    logic [10:0] value;
    at = next_clk_rise(60.0);
    edge_reported = 0;
    next_rise = at + edge_delay - 2 * TCK_PERIOD;
    fork
      change(busy, done, map, at, busy_delay, done_delay, map_delay);
      begin
        idle(offset);
        capture(value);
      end
    join
    trials++;
  endtask

  task automatic tap_reset_pulse();
    place = "TAP reset";
    hold_state(11'h000);
    rst = 1'b1;
    idle(3);
    rst = 1'b0;
    hold_state(encode(mbist_busy, mbist_done, mbist_fail_map));
    tap_reset();
    load_ir(IR_MBIST_STATUS);
    expect_capture(encode(mbist_busy, mbist_done, mbist_fail_map));
  endtask

  // the core reset is asserted at once and released at the second clk edge,
  // as by its synchronizer, and the controller clears at the next clk edge
  task automatic core_reset_pulse(input realtime delay);
    place = $sformatf("core reset %.2f ns after a tck fall", delay);
    fork
      begin
        #(delay);
        core_rst_n = 1'b0;
        core_rst = 1'b1;
        hold_state(11'h000);
        @(posedge clk_free);
        #0.08;
        mbist_busy = 1'b0;
        mbist_done = 1'b0;
        repeat (8)
          @(posedge clk_free);
        #0.3;
        core_rst_n = 1'b1;
        repeat (2)
          @(posedge clk_free);
        #0.05;
        core_rst = 1'b0;
      end
      idle(3);
    join
    expect_capture(11'h000);
  endtask

  function automatic string direction(input bit start);
    if (start)
      return "start";
    return "end";
  endfunction

  function automatic string arrival(input int order, input bit start, input realtime skew);
    string changed;
    string together;
    changed = start ? "done" : "done and map";
    together = $sformatf("busy and done %.1f ns before tck edge 0, map %.1f ns after", skew, skew);
    case (order)
      0: return $sformatf("busy %.1f ns before tck edge 0, %s %.1f ns after", skew, changed, skew);
      1: return $sformatf("%s %.1f ns before tck edge 0, busy %.1f ns after", changed, skew, skew);
      default: begin
        if (start)
          return "busy and done together";
        return together;
      end
    endcase
  endfunction

  // runs
  localparam int MAPS = 8;
  logic [7:0] maps[MAPS] = '{8'h08, 8'h00, 8'h81, 8'h7e, 8'hff, 8'h01, 8'h20, 8'ha5};

  initial begin
    realtime skew;
    realtime first;
    realtime second;
    realtime edge_delay;
    logic [7:0] map;
    int count;

    place = "reset";
    hold_state(11'h000);
    repeat (3)
      @(posedge clk_free);
    core_rst_n = 1'b1;
    repeat (2)
      @(posedge clk_free);
    core_rst = 1'b0;
    idle(3);
    rst = 1'b0;
    tap_reset();
    load_ir(IR_MBIST_STATUS);
    place = "before any test";
    expect_capture(11'h000);
    place = "first start";
    trial(1, 0, 8'h00, 0.3, 0.3, 0.3, 0.55, 3);

    // busy and done on either side of one tck edge, at the end of a test
    // and at the next start, for every capture offset
    count = 0;
    for (int order = 0; order < 3; order++) begin
      for (int s = 1; s <= 2; s++) begin
        skew = 0.1 * s;
        first = 0.55 - skew;
        second = 0.55 + skew;
        for (int offset = 0; offset < OFFSETS; offset++) begin
          map = maps[count % MAPS];
          count++;
          for (int start = 0; start < 2; start++) begin
            place = $sformatf("%s, %s, capture at edge %0d", direction(start == 1),
                              arrival(order, start == 1, skew), offset);
            trial(start == 1, start == 0, map, order == 1 ? second : first, order == 0 ? second : first,
                  order == 1 ? first : second, 0.55, offset);
          end
        end
      end
    end

    // arrivals swept over a tck period in steps of 0.5 ns, busy and done
    // 0.15 ns apart in either order
    for (int phase = 0; phase < 40; phase++) begin
      edge_delay = 0.375 - 0.5 * phase + (phase < 20 ? 0.0 : 20.0);
      map = maps[phase % MAPS];
      first = phase % 2 != 0 ? 0.45 : 0.3;
      second = phase % 2 != 0 ? 0.3 : 0.45;
      place = $sformatf("end, tck edge 0 at %.3f ns from the clk edge, capture at edge %0d",
                        edge_delay, phase % OFFSETS);
      trial(0, 1, map, first, second, second, edge_delay, phase % OFFSETS);
      place = $sformatf("start, tck edge 0 at %.3f ns from the clk edge, capture at edge %0d",
                        edge_delay, phase % OFFSETS);
      trial(1, 0, map, second, first, first, edge_delay, phase % OFFSETS);
    end

    // resets while a test runs and after one
    tap_reset_pulse();
    place = "end before a core reset";
    trial(0, 1, 8'h44, 0.3, 0.4, 0.4, 0.55, 4);
    core_reset_pulse(3.3);
    place = "start after a core reset";
    trial(1, 0, 8'h44, 0.4, 0.3, 0.3, 0.55, 4);
    core_reset_pulse(9.7);
    place = "start after a core reset";
    trial(1, 0, 8'h44, 0.4, 0.3, 0.3, 0.55, 4);
    tap_reset_pulse();
    place = "end after a TAP reset";
    trial(0, 1, 8'h12, 0.3, 0.4, 0.4, 0.55, 2);
    tap_reset_pulse();

    $display("tap: %0d changes, %0d captures, status shown at most %0d tck edges after a change",
             trials, captures, latency_max);
    $display("tap: %0d captures and %0d tck edges read a state the controller did not hold",
             capture_errors, edge_errors);
    $display("tap: %0d takes of a copy loaded within a tck period, every copy held at least %.3f ns",
             early_takes, hold_min);
    if (errors == 0)
      $display("TAP PASS");
    else
      $display("TAP FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("TAP FAIL watchdog");
    $finish;
  end

endmodule
