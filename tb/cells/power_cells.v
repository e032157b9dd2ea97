`timescale 1ns / 1ps

// The models have no delays. The simulator settles every clock derived from
// clk before any flip-flop samples, so a flip-flop behind a clock gate still
// takes the value from before the edge. An event-driven simulator would need
// a clock-to-output delay here.

// flip-flops
module DFFHQNx1_ASAP7_75t_L (CLK, D, QN);
  input CLK, D;
  output QN;
  reg state;
  always @(posedge CLK)
    state <= D;
  assign QN = ~state;
endmodule

module DFFLQx4_ASAP7_75t_L (CLK, D, Q);
  input CLK, D;
  output Q;
  reg state;
  always @(negedge CLK)
    state <= D;
  assign Q = state;
endmodule

// set wins when both are low
module DFFASRHQNx1_ASAP7_75t_L (CLK, D, QN, RESETN, SETN);
  input CLK, D, RESETN, SETN;
  output QN;
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  assign QN = ~state;
endmodule

// the same flip-flops in the other threshold voltages, which repair and the
// routed ECO can give them (route-21 gave the core reset synchronizer's last
// stage SLVT)
module DFFHQNx1_ASAP7_75t_R (CLK, D, QN);
  input CLK, D;
  output QN;
  reg state;
  always @(posedge CLK)
    state <= D;
  assign QN = ~state;
endmodule

module DFFHQNx1_ASAP7_75t_SL (CLK, D, QN);
  input CLK, D;
  output QN;
  reg state;
  always @(posedge CLK)
    state <= D;
  assign QN = ~state;
endmodule

module DFFLQx4_ASAP7_75t_R (CLK, D, Q);
  input CLK, D;
  output Q;
  reg state;
  always @(negedge CLK)
    state <= D;
  assign Q = state;
endmodule

module DFFLQx4_ASAP7_75t_SL (CLK, D, Q);
  input CLK, D;
  output Q;
  reg state;
  always @(negedge CLK)
    state <= D;
  assign Q = state;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (CLK, D, QN, RESETN, SETN);
  input CLK, D, RESETN, SETN;
  output QN;
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  assign QN = ~state;
endmodule

module DFFASRHQNx1_ASAP7_75t_SL (CLK, D, QN, RESETN, SETN);
  input CLK, D, RESETN, SETN;
  output QN;
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  assign QN = ~state;
endmodule

// scan flip-flop
module SDFHx1_ASAP7_75t_L (CLK, D, QN, SE, SI);
  input CLK, D, SE, SI;
  output QN;
  reg state;
  always @(posedge CLK)
    state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx1_ASAP7_75t_R (CLK, D, QN, SE, SI);
  input CLK, D, SE, SI;
  output QN;
  reg state;
  always @(posedge CLK)
    state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx1_ASAP7_75t_SL (CLK, D, QN, SE, SI);
  input CLK, D, SE, SI;
  output QN;
  reg state;
  always @(posedge CLK)
    state <= SE ? SI : D;
  assign QN = ~state;
endmodule

// lockup latch, open while the clock is low, in every size and threshold
// that repair can give it
module DLLx1_ASAP7_75t_L (CLK, D, Q);
  input CLK, D;
  output Q;
  reg state;
  always @(*)
    if (!CLK)
      state = D;
  assign Q = state;
endmodule

module DLLx1_ASAP7_75t_R (CLK, D, Q);
  input CLK, D;
  output Q;
  reg state;
  always @(*)
    if (!CLK)
      state = D;
  assign Q = state;
endmodule

module DLLx1_ASAP7_75t_SL (CLK, D, Q);
  input CLK, D;
  output Q;
  reg state;
  always @(*)
    if (!CLK)
      state = D;
  assign Q = state;
endmodule

module DLLx2_ASAP7_75t_L (CLK, D, Q);
  input CLK, D;
  output Q;
  reg state;
  always @(*)
    if (!CLK)
      state = D;
  assign Q = state;
endmodule

module DLLx2_ASAP7_75t_R (CLK, D, Q);
  input CLK, D;
  output Q;
  reg state;
  always @(*)
    if (!CLK)
      state = D;
  assign Q = state;
endmodule

module DLLx2_ASAP7_75t_SL (CLK, D, Q);
  input CLK, D;
  output Q;
  reg state;
  always @(*)
    if (!CLK)
      state = D;
  assign Q = state;
endmodule

module DLLx3_ASAP7_75t_L (CLK, D, Q);
  input CLK, D;
  output Q;
  reg state;
  always @(*)
    if (!CLK)
      state = D;
  assign Q = state;
endmodule

module DLLx3_ASAP7_75t_R (CLK, D, Q);
  input CLK, D;
  output Q;
  reg state;
  always @(*)
    if (!CLK)
      state = D;
  assign Q = state;
endmodule

module DLLx3_ASAP7_75t_SL (CLK, D, Q);
  input CLK, D;
  output Q;
  reg state;
  always @(*)
    if (!CLK)
      state = D;
  assign Q = state;
endmodule

// clock gate
// the enable latch opens while CLK is low and GCLK has no delay, so the gated
// clock rises together with CLK.
module ICGx2_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(*)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
