module isq_mbist
  import isq_pkg::*;
(
  input  logic clk_free,
  input  logic clk_main,
  input  logic rst,

  // start handshake with the TAP
  input  logic start_req,
  output logic start_ack,

  // drain
  input  logic drained,
  output logic hold,
  output logic mbist_active,

  // test path of the eight wrappers
  output logic bist_sel,
  output logic bist_wr_en,
  output logic bist_rd_en,
  output logic [ROW_W-1:0] bist_addr,
  output logic bist_data,
  output logic bist_check,
  input  logic [7:0] bist_fail,

  // status
  output logic mbist_busy,
  output logic mbist_done,
  output logic [7:0] mbist_fail_map
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    FINISH
  } state_t;

  // march c-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic start_sync;
  logic start_ack_q;
  logic pending_q;
  logic take;

  state_t state_q;
  logic [1:0] settle_q;
  logic [2:0] element_q;
  logic [ROW_W-1:0] count_q;
  logic [1:0] phase_q;
  logic [7:0] fail_seen_q;

  logic read_step;
  logic check_step;
  logic write_step;
  logic last_phase;
  logic last_step;
  logic down;
  logic read_value;
  logic write_value;

  // start request from the TAP, four-phase
  // these registers run on the free branch so that a start reaches an idle block
  isq_sync u_start_sync (
    .clk(clk_free),
    .rst(rst),
    .d(start_req),
    .q(start_sync)
  );

  always_ff @(posedge clk_free) begin
    if (rst) begin
      start_ack_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      start_ack_q <= start_sync;
      if (start_sync && !start_ack_q) begin
        pending_q <= 1'b1;
      end else if (take) begin
        pending_q <= 1'b0;
      end
    end
  end

  assign start_ack = start_ack_q;
  assign take = pending_q && state_q == IDLE;
  assign mbist_active = pending_q | mbist_busy;

  // step decode
  assign read_step = phase_q == 2'd0 && element_q != 3'd0;
  assign check_step = phase_q == 2'd1;
  assign write_step = (phase_q == 2'd0 && element_q == 3'd0) || phase_q == 2'd2;

  always_comb begin
    case (element_q)
      3'd0: last_phase = phase_q == 2'd0;
      LAST_ELEMENT: last_phase = phase_q == 2'd1;
      default: last_phase = phase_q == 2'd2;
    endcase
  end

  assign last_step = last_phase && count_q == ROW_W'(ROWS - 1) && element_q == LAST_ELEMENT;
  assign down = element_q == 3'd3 || element_q == 3'd4;
  assign read_value = element_q == 3'd2 || element_q == 3'd4;
  assign write_value = element_q == 3'd1 || element_q == 3'd3;

  // sequence
  always_ff @(posedge clk_main) begin
    if (rst) begin
      state_q <= IDLE;
      settle_q <= '0;
      element_q <= '0;
      count_q <= '0;
      phase_q <= '0;
      hold <= 1'b0;
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          settle_q <= '0;
          if (take) begin
            state_q <= DRAIN;
            hold <= 1'b1;
            mbist_busy <= 1'b1;
            mbist_done <= 1'b0;
          end
        end

        // drained counts from the fourth cycle of hold, as for a register write
        DRAIN: begin
          if (settle_q != 2'd3) begin
            settle_q <= settle_q + 2'd1;
          end else if (drained) begin
            state_q <= RUN;
            element_q <= '0;
            count_q <= '0;
            phase_q <= '0;
          end
        end

        RUN: begin
          if (last_step) begin
            state_q <= FINISH;
          end else if (last_phase) begin
            phase_q <= '0;
            count_q <= count_q + 1'b1;
            if (count_q == ROW_W'(ROWS - 1)) begin
              element_q <= element_q + 3'd1;
            end
          end else begin
            phase_q <= phase_q + 2'd1;
          end
        end

        // a queued start keeps hold, so dispatch stays stopped until it is taken
        default: begin
          state_q <= IDLE;
          hold <= pending_q;
          mbist_busy <= 1'b0;
          mbist_done <= 1'b1;
        end
      endcase
    end
  end

  // test path, one register stage after the step
  always_ff @(posedge clk_main) begin
    if (rst) begin
      bist_sel <= 1'b0;
      bist_wr_en <= 1'b0;
      bist_rd_en <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_sel <= state_q == RUN || (state_q == DRAIN && settle_q == 2'd3 && drained);
      bist_wr_en <= state_q == RUN && write_step;
      bist_rd_en <= state_q == RUN && read_step;
      bist_check <= state_q == RUN && check_step;
    end
  end

  always_ff @(posedge clk_main) begin
    bist_addr <= down ? ~count_q : count_q;
    bist_data <= check_step ? read_value : write_value;
  end

  // results
  always_ff @(posedge clk_main) begin
    if (rst || take) begin
      fail_seen_q <= '0;
    end else begin
      fail_seen_q <= fail_seen_q | bist_fail;
    end
  end

  // the map changes only while done is low, so the TAP can take it as held data
  always_ff @(posedge clk_main) begin
    if (state_q == FINISH) begin
      mbist_fail_map <= fail_seen_q | bist_fail;
    end
  end

  // checks
  assert property (@(posedge clk_main) disable iff (rst) !(bist_wr_en && bist_rd_en))
    else $error("memory test reads and writes in one cycle");

  assert property (@(posedge clk_main) disable iff (rst) !(bist_sel && !hold))
    else $error("memory test runs without hold");

  assert property (@(posedge clk_main) disable iff (rst) !(mbist_busy && mbist_done))
    else $error("memory test busy and done together");

endmodule
