module isq_tap
  import isq_pkg::*;
(
  input  logic tck,
  input  logic rst,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // memory test, core clock domain
  input  logic clk_free,
  input  logic core_rst,
  input  logic core_rst_n,
  output logic mbist_start_req,
  input  logic mbist_start_ack,
  input  logic mbist_busy,
  input  logic mbist_done,
  input  logic [7:0] mbist_fail_map
);

  // tap states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  logic [3:0] state_q;
  logic [3:0] state_next;
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;
  logic [31:0] dr_q;
  logic tdo_q;

  logic select_idcode;
  logic select_start;
  logic select_status;

  logic start_ack_sync;

  logic status_ack_sync;
  logic status_req_q;
  logic status_busy_q;
  logic status_done_q;
  logic [7:0] status_map_q;

  logic core_rst_tck;
  logic status_clear;
  logic status_req_sync;
  logic status_ack_q;
  logic busy_q;
  logic done_q;
  logic [7:0] fail_map_q;
  logic [10:0] status;

  // state machine
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck) begin
    if (rst) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (rst || state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // bypass (4'b1111) and every unknown code select the 1-bit bypass register
  assign select_idcode = ir_q == IR_IDCODE;
  assign select_start = ir_q == IR_MBIST_START;
  assign select_status = ir_q == IR_MBIST_STATUS;

  // one shift register serves every data register, its length set by the instruction
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_q <= IDCODE;
      end else if (select_status) begin
        dr_q[10:0] <= status;
      end else begin
        dr_q[0] <= 1'b0;
      end
    end else if (state_q == SHIFT_DR) begin
      if (select_idcode) begin
        dr_q <= {tdi, dr_q[31:1]};
      end else if (select_status) begin
        dr_q[10:0] <= {tdi, dr_q[10:1]};
      end else begin
        dr_q[0] <= tdi;
      end
    end
  end

  // output on the falling edge of tck
  always_ff @(negedge tck) begin
    if (rst) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // memory test start, four-phase with the core clock
  isq_sync u_start_ack_sync (
    .clk(tck),
    .rst(rst),
    .d(mbist_start_ack),
    .q(start_ack_sync)
  );

  // the request clears on reset without a clock edge, because tck can be
  // stopped while the core leaves reset and would take a power-up value
  always_ff @(posedge tck or posedge rst) begin
    if (rst) begin
      mbist_start_req <= 1'b0;
    end else if (state_q == UPDATE_DR && select_start && dr_q[0]) begin
      mbist_start_req <= 1'b1;
    end else if (start_ack_sync) begin
      mbist_start_req <= 1'b0;
    end
  end

  // memory test status, clk side
  // busy, done and the map cross as one held copy under a toggle request.
  // the copy is loaded only when the TAP has acknowledged the previous one,
  // so it is stable whenever the TAP may take it.
  isq_sync u_status_ack_sync (
    .clk(clk_free),
    .rst(core_rst),
    .d(status_ack_q),
    .q(status_ack_sync)
  );

  always_ff @(posedge clk_free) begin
    if (core_rst) begin
      status_req_q <= 1'b0;
    end else if (status_ack_sync == status_req_q) begin
      status_req_q <= ~status_req_q;
    end
  end

  always_ff @(posedge clk_free) begin
    if (status_ack_sync == status_req_q) begin
      status_busy_q <= mbist_busy;
      status_done_q <= mbist_done;
      status_map_q <= mbist_fail_map;
    end
  end

  // memory test status, tck side
  // a core reset also clears this side, because the clk side forgets the
  // open request and reloads the copy at once. the clear holds until the
  // second tck edge after the reset ends, by which time the reload is done.
  isq_reset_sync u_reset_core_tck (
    .clk(tck),
    .rst_n(core_rst_n),
    .rst(core_rst_tck)
  );

  assign status_clear = rst | core_rst_tck;

  isq_sync u_status_req_sync (
    .clk(tck),
    .rst(status_clear),
    .d(status_req_q),
    .q(status_req_sync)
  );

  always_ff @(posedge tck) begin
    if (status_clear) begin
      status_ack_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else if (status_req_sync != status_ack_q) begin
      status_ack_q <= status_req_sync;
      busy_q <= status_busy_q;
      done_q <= status_done_q;
    end
  end

  always_ff @(posedge tck) begin
    if (status_req_sync != status_ack_q) begin
      fail_map_q <= status_map_q;
    end
  end

  assign status = {done_q ? fail_map_q : 8'b0,
                   done_q && (fail_map_q != '0),
                   done_q,
                   busy_q};

  // checks
  assert property (@(posedge tck) disable iff (rst) !($past(state_q == TEST_LOGIC_RESET) && ir_q != IR_IDCODE))
    else $error("instruction register not reset to IDCODE");

  assert property (@(posedge tck) disable iff (rst) !(state_q == SHIFT_DR && tdo != dr_q[0]))
    else $error("tdo does not follow the data register");

  assert property (@(posedge tck) disable iff (status_clear) !(busy_q && done_q))
    else $error("MBIST_STATUS holds busy and done together");

endmodule
