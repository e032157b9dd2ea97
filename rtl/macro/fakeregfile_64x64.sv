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

  // simulation faults, off unless a plusarg names this macro by its number in
  // the MBIST fail map (0 to 5 for the execution queues of pipes 0 to 5, 6 and 7
  // for the replay queues of slices 0 and 1):
  //   +sram_stuck=MACRO,ROW,BIT,VALUE  the cell reads VALUE whatever was written
  //   +sram_coupling=MACRO,AGGRESSOR,VICTIM,BIT,VALUE  a write that takes the bit
  //     of row AGGRESSOR from 0 to 1 sets the same bit of row VICTIM to VALUE
  // the number is taken from the instance path (g_pipe[p] or g_slice[s]), which
  // the RTL and the flattened netlists share.
  string instance_path = $sformatf("%m");
  bit stuck_on = 1'b0;
  int stuck_row;
  int stuck_bit;
  bit stuck_value;
  bit coupling_on = 1'b0;
  int aggressor_row;
  int victim_row;
  int coupling_bit;
  bit coupling_value;

  initial begin
    string text;
    int number;
    int macro;
    int value;

    number = -1;
    for (int i = 0; i + 8 < instance_path.len(); i++) begin
      if (instance_path.substr(i, i + 6) == "g_pipe[")
        number = instance_path[i + 7] - "0";
      if (instance_path.substr(i, i + 7) == "g_slice[")
        number = 6 + instance_path[i + 8] - "0";
    end

    if ($value$plusargs("sram_stuck=%s", text)) begin
      if ($sscanf(text, "%d,%d,%d,%d", macro, stuck_row, stuck_bit, value) != 4)
        $fatal(1, "fakeregfile_64x64: +sram_stuck=%s is not MACRO,ROW,BIT,VALUE", text);
      stuck_value = value[0];
      if (macro == number) begin
        stuck_on = 1'b1;
        $display("fakeregfile_64x64: macro %0d (%s) row %0d bit %0d stuck at %0d",
                 number, instance_path, stuck_row, stuck_bit, stuck_value);
      end
    end

    if ($value$plusargs("sram_coupling=%s", text)) begin
      if ($sscanf(text, "%d,%d,%d,%d,%d", macro, aggressor_row, victim_row, coupling_bit, value) != 5)
        $fatal(1, "fakeregfile_64x64: +sram_coupling=%s is not MACRO,AGGRESSOR,VICTIM,BIT,VALUE", text);
      coupling_value = value[0];
      if (macro == number) begin
        coupling_on = 1'b1;
        $display("fakeregfile_64x64: macro %0d (%s) bit %0d of row %0d rising sets row %0d to %0d",
                 number, instance_path, coupling_bit, aggressor_row, victim_row, coupling_value);
      end
    end
  end

  // read, registered
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (stuck_on && raddr_in == 6'(stuck_row)) begin
        rdata_out[stuck_bit] <= stuck_value;
      end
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
      if (coupling_on && waddr_in == 6'(aggressor_row) && wmask_in[coupling_bit]
          && wdata_in[coupling_bit] && mem[waddr_in][coupling_bit] == 1'b0) begin
        mem[victim_row][coupling_bit] <= coupling_value;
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
