module isq_cfg
  import isq_pkg::*;
(
  // register port, cfg_clk domain
  input  logic cfg_clk,
  input  logic cfg_rst,
  input  logic core_rst_n,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [3:0] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // core side
  input  logic clk_free,
  input  logic clk_main,
  input  logic rst,
  input  logic drained,
  input  logic mbist_busy,
  input  logic mbist_done,
  input  logic [7:0] mbist_fail_map,
  output logic [LAT_W-1:0] lat_alu,
  output logic [LAT_W-1:0] lat_branch,
  output logic [LAT_W-1:0] lat_mul,
  output logic [LAT_W-1:0] lat_load,
  output logic [SLICES-1:0] slice_enable,
  output logic hold,
  output logic cfg_active
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    DRAIN,
    ACK
  } state_t;

  logic core_rst_cfg;
  logic ack_clear;
  logic port_req_q;
  logic port_write_q;
  logic [3:0] port_addr_q;
  logic [15:0] port_wdata_q;
  logic ack_sync;
  logic ack_q;
  logic [31:0] rdata_q;

  logic req_sync;
  state_t state_q;
  logic ack_level_q;
  logic drain_q;
  logic [1:0] settle_q;
  logic access_write_q;
  logic [3:0] access_addr_q;
  logic [15:0] access_wdata_q;
  logic [31:0] read_data_q;
  logic [31:0] read_value;
  logic [31:0] status;
  logic latency_legal;
  logic deferred;
  logic apply;

  // core reset seen from cfg_clk
  isq_reset_sync u_reset_core_cfg (
    .clk(cfg_clk),
    .rst_n(core_rst_n),
    .rst(core_rst_cfg)
  );

  assign ack_clear = cfg_rst | core_rst_cfg;

  // request capture
  // the request clears on reset without a clock edge, because cfg_clk can be
  // stopped while the core leaves reset and would take a power-up value
  always_ff @(posedge cfg_clk or posedge cfg_rst) begin
    if (cfg_rst) begin
      port_req_q <= 1'b0;
    end else begin
      port_req_q <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst && cfg_req && !port_req_q) begin
      port_write_q <= cfg_write;
      port_addr_q <= cfg_addr;
      port_wdata_q <= cfg_wdata;
    end
  end

  // acknowledge and read data
  isq_sync u_ack_sync (
    .clk(cfg_clk),
    .rst(ack_clear),
    .d(ack_level_q),
    .q(ack_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (ack_clear) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= ack_sync;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      rdata_q <= '0;
    end else if (ack_sync && !ack_q) begin
      rdata_q <= read_data_q;
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;

  // request into the core clock
  isq_sync u_req_sync (
    .clk(clk_free),
    .rst(rst),
    .d(port_req_q),
    .q(req_sync)
  );

  // access capture, qualified by the synchronized request
  always_ff @(posedge clk_main) begin
    if (state_q == IDLE && req_sync) begin
      access_write_q <= port_write_q;
      access_addr_q <= port_addr_q;
      access_wdata_q <= port_wdata_q;
    end
  end

  // decode
  assign latency_legal = access_wdata_q[3:0] >= 4'd1
                      && access_wdata_q[3:0] <= 4'(LAT_MAX)
                      && access_wdata_q[7:4] >= 4'd1
                      && access_wdata_q[7:4] <= 4'(LAT_MAX)
                      && access_wdata_q[11:8] >= 4'd1
                      && access_wdata_q[11:8] <= 4'(LAT_MAX)
                      && access_wdata_q[15:12] >= 4'd4
                      && access_wdata_q[15:12] <= 4'(LAT_MAX);

  assign deferred = access_write_q
                 && ((access_addr_q == CFG_LATENCY && latency_legal)
                  || access_addr_q == CFG_SLICE_ENABLE);

  assign status = {16'b0,
                   mbist_done ? mbist_fail_map : 8'b0,
                   4'b0,
                   mbist_done && (mbist_fail_map != '0),
                   mbist_done,
                   mbist_busy,
                   drained};

  always_comb begin
    case (access_addr_q)
      CFG_LATENCY: read_value = {16'b0, lat_load, lat_mul, lat_branch, lat_alu};
      CFG_SLICE_ENABLE: read_value = 32'(slice_enable);
      CFG_STATUS: read_value = status;
      CFG_VERSION: read_value = VERSION;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_main) begin
    if (state_q == DECODE) begin
      read_data_q <= read_value;
    end
  end

  // drain and apply
  // drained is taken only from the fourth cycle of hold, because disp_ready
  // is registered and drained may trail a group entering D0 by two registers
  assign apply = state_q == DRAIN && req_sync && settle_q == 2'd3 && drained;

  always_ff @(posedge clk_main) begin
    if (rst) begin
      state_q <= IDLE;
      ack_level_q <= 1'b0;
      drain_q <= 1'b0;
      settle_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (req_sync) begin
            state_q <= DECODE;
          end
        end

        DECODE: begin
          settle_q <= '0;
          if (deferred) begin
            state_q <= DRAIN;
            drain_q <= 1'b1;
          end else begin
            state_q <= ACK;
            ack_level_q <= 1'b1;
          end
        end

        DRAIN: begin
          if (settle_q != 2'd3) begin
            settle_q <= settle_q + 2'd1;
          end
          if (!req_sync) begin
            state_q <= IDLE;
            drain_q <= 1'b0;
          end else if (apply) begin
            state_q <= ACK;
            drain_q <= 1'b0;
            ack_level_q <= 1'b1;
          end
        end

        default: begin
          if (!req_sync) begin
            state_q <= IDLE;
            ack_level_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // registers
  always_ff @(posedge clk_main) begin
    if (rst) begin
      lat_alu <= LAT_ALU_RESET;
      lat_branch <= LAT_BRANCH_RESET;
      lat_mul <= LAT_MUL_RESET;
      lat_load <= LAT_LOAD_RESET;
      slice_enable <= '1;
    end else if (apply && access_addr_q == CFG_LATENCY) begin
      lat_alu <= access_wdata_q[3:0];
      lat_branch <= access_wdata_q[7:4];
      lat_mul <= access_wdata_q[11:8];
      lat_load <= access_wdata_q[15:12];
    end else if (apply) begin
      slice_enable <= access_wdata_q[SLICES-1:0];
    end
  end

  // dispatch stays stopped while no slice is enabled
  assign hold = drain_q | (slice_enable == '0);
  assign cfg_active = req_sync | (state_q != IDLE);

  // checks
  assert property (@(posedge cfg_clk) !($past(ack_clear) && cfg_ack))
    else $error("cfg_ack high after a reset of the port");

  assert property (@(posedge clk_main) !($past(rst) && ack_level_q))
    else $error("acknowledge raised during a core reset");

  assert property (@(posedge clk_main) disable iff (rst) !(ack_level_q && drain_q))
    else $error("acknowledge raised while draining");

  assert property (@(posedge clk_main) disable iff (rst)
    lat_alu >= 4'd1 && lat_alu <= 4'(LAT_MAX)
    && lat_branch >= 4'd1 && lat_branch <= 4'(LAT_MAX)
    && lat_mul >= 4'd1 && lat_mul <= 4'(LAT_MAX)
    && lat_load >= 4'd4 && lat_load <= 4'(LAT_MAX))
    else $error("latency register out of range");

  assert property (@(posedge clk_main) disable iff (rst)
    !({lat_load, lat_mul, lat_branch, lat_alu, slice_enable}
      != $past({lat_load, lat_mul, lat_branch, lat_alu, slice_enable})
      && !$past(drain_q && drained)))
    else $error("latency or slice enable changed without a drain");

endmodule
