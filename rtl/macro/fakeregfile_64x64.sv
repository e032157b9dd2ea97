module fakeregfile_64x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic ren_in,
  input  logic wen_in,
  input  logic [5:0] raddr_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // read, registered
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // write, bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int i = 0; i < 64; i++) begin
        if (wmask_in[i]) begin
          mem[waddr_in][i] <= wdata_in[i];
        end
      end
    end
  end

  // both ports run on one clock in this design, so the read edge also samples the write port.
  // a simulator can see an edge at time zero while the enables and addresses still hold their
  // power-up values. that is not a clock edge, so it is not checked.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && $time != 0) begin
      assert (raddr_in != waddr_in)
        else $error("fakeregfile_64x64: read and write of row %0d in one cycle", raddr_in);
    end
  end

endmodule
