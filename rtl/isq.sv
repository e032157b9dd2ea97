module isq
  import isq_pkg::*;
(
  // core clock and reset
  input  logic clk,
  input  logic rst_n,

  // dispatch, north edge
  input  logic disp_valid,
  input  logic [LANES-1:0] disp_lane_valid,
  input  logic [LANES*UOP_W-1:0] disp_uop,
  output logic disp_ready,

  // issue, south edge
  output logic [PIPES-1:0] issue_valid,
  output logic [PIPES*UOP_W-1:0] issue_uop,

  // load completion, west edge
  input  logic [1:0] lsu_done_valid,
  input  logic [1:0] lsu_done_miss,
  input  logic [1:0] lsu_done_discard,
  input  logic [2*PREG_W-1:0] lsu_done_preg,
  input  logic lsu_fill_valid,
  input  logic lsu_fill_discard,
  input  logic [PREG_W-1:0] lsu_fill_preg,
  input  logic [5:0] lsu_fill_delay,

  // flush, west edge
  input  logic rob_flush_valid,
  input  logic [ROB_W-1:0] rob_flush_tag,

  // register port, west edge
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [3:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // test access port, west edge
  input  logic jtag_tck,
  input  logic jtag_trst_n,
  input  logic jtag_tms,
  input  logic jtag_tdi,
  output logic jtag_tdo,

  // scan, west edge
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // clocks and resets
  logic clk_free;
  logic clk_main;
  logic rst;
  logic cfg_rst;
  logic jtag_rst;

  logic busy_book;
  logic busy_issue;
  logic d0_valid;
  logic input_active;
  logic cfg_active;
  logic mbist_active;

  isq_clock_ctrl u_clock (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst(rst),
    .busy_book(busy_book),
    .busy_issue(busy_issue),
    .d0_valid(d0_valid),
    .input_active(input_active),
    .cfg_active(cfg_active),
    .mbist_active(mbist_active),
    .clk_free(clk_free),
    .clk_main(clk_main)
  );

  isq_reset_sync u_reset_core (
    .clk(clk_free),
    .rst_n(rst_n),
    .rst(rst)
  );

  isq_reset_sync u_reset_cfg (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .rst(cfg_rst)
  );

  isq_reset_sync u_reset_jtag (
    .clk(jtag_tck),
    .rst_n(jtag_trst_n),
    .rst(jtag_rst)
  );

  // lsu and flush inputs
  logic [1:0] lsu_done_valid_q;
  logic [1:0] lsu_done_miss_q;
  logic [1:0] lsu_done_discard_q;
  logic [1:0][PREG_W-1:0] lsu_done_preg_q;
  logic lsu_fill_valid_q;
  logic lsu_fill_discard_q;
  logic [PREG_W-1:0] lsu_fill_preg_q;
  logic [5:0] lsu_fill_delay_q;
  // flush copies: booking side (dispatch, then one per calendar pipe), issue side
  // (one per replay queue, then one per slice's pipes)
  localparam int BOOK_FLUSH = SLICES * PIPES_PER_SLICE + 1;
  localparam int ISSUE_FLUSH = 2 * SLICES;

  logic [BOOK_FLUSH+ISSUE_FLUSH-1:0] flush_valid;
  logic [BOOK_FLUSH+ISSUE_FLUSH-1:0][ROB_W-1:0] flush_tag;

  isq_input_regs #(
    .FLUSH_COPIES(BOOK_FLUSH + ISSUE_FLUSH)
  ) u_inputs (
    .clk(clk_free),
    .rst(rst),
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
    .lsu_done_valid_q(lsu_done_valid_q),
    .lsu_done_miss_q(lsu_done_miss_q),
    .lsu_done_discard_q(lsu_done_discard_q),
    .lsu_done_preg_q(lsu_done_preg_q),
    .lsu_fill_valid_q(lsu_fill_valid_q),
    .lsu_fill_discard_q(lsu_fill_discard_q),
    .lsu_fill_preg_q(lsu_fill_preg_q),
    .lsu_fill_delay_q(lsu_fill_delay_q),
    .flush_valid(flush_valid),
    .flush_tag(flush_tag),
    .input_active(input_active)
  );

  // register port
  logic [LAT_W-1:0] lat_alu;
  logic [LAT_W-1:0] lat_branch;
  logic [LAT_W-1:0] lat_mul;
  logic [LAT_W-1:0] lat_load;
  logic [SLICES-1:0] slice_enable;
  logic cfg_hold;
  logic drained;
  logic mbist_busy;
  logic mbist_done;
  logic [7:0] mbist_fail_map;

  isq_cfg u_cfg (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .core_rst_n(rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[15:0]),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk_free(clk_free),
    .clk_main(clk_main),
    .rst(rst),
    .drained(drained),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail_map(mbist_fail_map),
    .lat_alu(lat_alu),
    .lat_branch(lat_branch),
    .lat_mul(lat_mul),
    .lat_load(lat_load),
    .slice_enable(slice_enable),
    .hold(cfg_hold),
    .cfg_active(cfg_active)
  );

  // test access port and memory test
  logic mbist_start_req;
  logic mbist_start_ack;
  logic mbist_hold;
  logic bist_sel;
  logic bist_wr_en;
  logic bist_rd_en;
  logic [ROW_W-1:0] bist_addr;
  logic bist_data;
  logic bist_check;
  logic [PIPES+SLICES-1:0] bist_fail;

  isq_tap u_tap (
    .tck(jtag_tck),
    .rst(jtag_rst),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .clk_free(clk_free),
    .core_rst(rst),
    .core_rst_n(rst_n),
    .mbist_start_req(mbist_start_req),
    .mbist_start_ack(mbist_start_ack),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail_map(mbist_fail_map)
  );

  isq_mbist u_mbist (
    .clk_free(clk_free),
    .clk_main(clk_main),
    .rst(rst),
    .start_req(mbist_start_req),
    .start_ack(mbist_start_ack),
    .drained(drained),
    .hold(mbist_hold),
    .mbist_active(mbist_active),
    .bist_sel(bist_sel),
    .bist_wr_en(bist_wr_en),
    .bist_rd_en(bist_rd_en),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail_map(mbist_fail_map)
  );

  // booking side to issue side
  logic [STAMP_W-1:0] now;
  logic [PIPES-1:0] book_valid;
  logic [PIPES-1:0][ROW_W-1:0] book_row;
  uop_t [PIPES-1:0] book_uop;
  logic [PIPES-1:0] book_spec;
  logic [PIPES-1:0] row_valid;
  logic [PIPES-1:0] row_spec;
  logic [NUM_PREGS-1:0] preg_ready;
  logic [SLICES-1:0][PREG_W-1:0] sbq_preg;
  logic [SLICES-1:0] sbq_waiting;
  logic [SLICES-1:0] sbq_ready;
  logic [SLICES-1:0] sbq_spec;
  logic [SLICES-1:0][STAMP_W-1:0] sbq_stamp;
  logic [SLICES:0] bc_valid;
  logic [SLICES:0][PREG_W-1:0] bc_preg;
  logic [SLICES:0][STAMP_W-1:0] bc_stamp;
  logic [SLICES:0] bc_spec;
  logic [SLICES-1:0] dr_valid;
  uop_t [SLICES-1:0] dr_uop;
  logic [SLICES-1:0] dr_wait_src2;
  logic [SLICES-1:0] dr_spec;
  logic [SLICES-1:0] dr_taken;
  logic [SLICES-1:0] rp_booked;
  logic [SLICES-1:0] rp_rewait;

  // issue side to booking side
  logic [PIPES-1:0] d6_issue;
  uop_t [PIPES-1:0] d6_uop;
  logic [PIPES-1:0] d6_spec_done;
  logic [SLICES-1:0] d6_fail;
  uop_t [SLICES-1:0] d6_fail_uop;
  logic [PIPES-1:0] rdy_set_valid;
  logic [PIPES-1:0][PREG_W-1:0] rdy_set_preg;
  logic [PIPES-1:0] issued_set;
  logic [PIPES-1:0] issued_settle;
  logic [PIPES-1:0][PREG_W-1:0] issued_preg;
  logic [SLICES-1:0][ROW_W:0] rq_used;
  logic [SLICES-1:0] rp_valid;
  uop_t [SLICES-1:0] rp_uop;
  logic [SLICES-1:0] rp_wait_src2;
  logic [SLICES-1:0][STAMP_W-1:0] rp_stamp;
  logic [SLICES-1:0] rp_passed;
  logic [SLICES-1:0] rp_spec;
  logic [SLICES-1:0] rp_urgent;

  logic book_idle;
  logic issue_idle;
  logic disp_ready_q;
  uop_t [PIPES-1:0] issue_uop_bus;

  // booking: d0 to d3, scoreboard, calendars
  isq_book u_book (
    .clk_free(clk_free),
    .clk_main(clk_main),
    .rst(rst),
    .now(now),
    .flush_valid(flush_valid[BOOK_FLUSH-1:0]),
    .flush_tag(flush_tag[BOOK_FLUSH-1:0]),
    .lat_alu(lat_alu),
    .lat_branch(lat_branch),
    .lat_mul(lat_mul),
    .lat_load(lat_load),
    .slice_enable(slice_enable),
    .hold(cfg_hold | mbist_hold),
    .disp_valid(disp_valid),
    .disp_lane_valid(disp_lane_valid),
    .disp_uop(disp_uop),
    .disp_ready_q(disp_ready_q),
    .d0_valid(d0_valid),
    .lsu_done_valid_q(lsu_done_valid_q),
    .lsu_done_miss_q(lsu_done_miss_q),
    .lsu_done_discard_q(lsu_done_discard_q),
    .lsu_done_preg_q(lsu_done_preg_q),
    .lsu_fill_valid_q(lsu_fill_valid_q),
    .lsu_fill_discard_q(lsu_fill_discard_q),
    .lsu_fill_preg_q(lsu_fill_preg_q),
    .lsu_fill_delay_q(lsu_fill_delay_q),
    .book_valid(book_valid),
    .book_row(book_row),
    .book_uop(book_uop),
    .book_spec(book_spec),
    .row_valid(row_valid),
    .row_spec(row_spec),
    .preg_ready(preg_ready),
    .sbq_preg(sbq_preg),
    .sbq_waiting(sbq_waiting),
    .sbq_ready(sbq_ready),
    .sbq_spec(sbq_spec),
    .sbq_stamp(sbq_stamp),
    .bc_valid(bc_valid),
    .bc_preg(bc_preg),
    .bc_stamp(bc_stamp),
    .bc_spec(bc_spec),
    .dr_valid(dr_valid),
    .dr_uop(dr_uop),
    .dr_wait_src2(dr_wait_src2),
    .dr_spec(dr_spec),
    .dr_taken(dr_taken),
    .rp_valid(rp_valid),
    .rp_uop(rp_uop),
    .rp_wait_src2(rp_wait_src2),
    .rp_stamp(rp_stamp),
    .rp_passed(rp_passed),
    .rp_spec(rp_spec),
    .rp_urgent(rp_urgent),
    .rp_booked(rp_booked),
    .rp_rewait(rp_rewait),
    .rq_used(rq_used),
    .d6_issue(d6_issue),
    .d6_uop(d6_uop),
    .d6_spec_done(d6_spec_done),
    .d6_fail(d6_fail),
    .d6_fail_uop(d6_fail_uop),
    .rdy_set_valid(rdy_set_valid),
    .rdy_set_preg(rdy_set_preg),
    .issued_set(issued_set),
    .issued_settle(issued_settle),
    .issued_preg(issued_preg),
    .busy(busy_book),
    .idle(book_idle)
  );

  // issue: queues, d6 check, replay
  isq_issue u_issue (
    .clk(clk_main),
    .rst(rst),
    .now(now),
    .flush_valid(flush_valid[BOOK_FLUSH+:ISSUE_FLUSH]),
    .flush_tag(flush_tag[BOOK_FLUSH+:ISSUE_FLUSH]),
    .lat_alu(lat_alu),
    .lat_branch(lat_branch),
    .lat_mul(lat_mul),
    .lat_load(lat_load),
    .book_valid(book_valid),
    .book_row(book_row),
    .book_uop(book_uop),
    .row_valid(row_valid),
    .row_spec(row_spec),
    .preg_ready(preg_ready),
    .d6_issue(d6_issue),
    .d6_uop(d6_uop),
    .d6_spec_done(d6_spec_done),
    .d6_fail(d6_fail),
    .d6_fail_uop(d6_fail_uop),
    .issue_valid(issue_valid),
    .issue_uop(issue_uop_bus),
    .rdy_set_valid(rdy_set_valid),
    .rdy_set_preg(rdy_set_preg),
    .issued_set(issued_set),
    .issued_settle(issued_settle),
    .issued_preg(issued_preg),
    .dr_valid(dr_valid),
    .dr_uop(dr_uop),
    .dr_wait_src2(dr_wait_src2),
    .dr_taken(dr_taken),
    .sbq_preg(sbq_preg),
    .sbq_waiting(sbq_waiting),
    .sbq_ready(sbq_ready),
    .sbq_spec(sbq_spec),
    .sbq_stamp(sbq_stamp),
    .bc_valid(bc_valid),
    .bc_preg(bc_preg),
    .bc_stamp(bc_stamp),
    .bc_spec(bc_spec),
    .rp_valid(rp_valid),
    .rp_uop(rp_uop),
    .rp_wait_src2(rp_wait_src2),
    .rp_stamp(rp_stamp),
    .rp_passed(rp_passed),
    .rp_spec(rp_spec),
    .rp_urgent(rp_urgent),
    .rp_booked(rp_booked),
    .rp_rewait(rp_rewait),
    .rq_used(rq_used),
    .busy(busy_issue),
    .idle(issue_idle),
    .bist_sel(bist_sel),
    .bist_wr_en(bist_wr_en),
    .bist_rd_en(bist_rd_en),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail)
  );

  assign issue_uop = issue_uop_bus;
  assign drained = book_idle & issue_idle;

  // ready falls at once with the core reset
  assign disp_ready = disp_ready_q & rst_n;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
