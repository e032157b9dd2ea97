// Stand-in for the queue macros, which are on no chain, in scan shift. The
// project model would flag a read and a write of one row in most shift cycles.
module fakeregfile_64x64 (rclk, wclk, ren_in, wen_in, raddr_in, waddr_in, wdata_in, wmask_in, rdata_out);
  input rclk, wclk, ren_in, wen_in;
  input [5:0] raddr_in, waddr_in;
  input [63:0] wdata_in, wmask_in;
  output [63:0] rdata_out;
  assign rdata_out = {64{1'bx}};
endmodule
