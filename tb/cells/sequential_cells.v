`timescale 1ns / 1ps

// state tables
primitive cells_flop_rise (q, d, clk);
  output q;
  reg q;
  input d, clk;
  table
    // d  clk  : q : q+
       0  (01) : ? : 0;
       1  (01) : ? : 1;
       0  (0x) : 0 : 0;
       1  (0x) : 1 : 1;
       0  (x1) : 0 : 0;
       1  (x1) : 1 : 1;
       ?  (?0) : ? : -;
       ?  (1x) : ? : -;
       *  ?    : ? : -;
  endtable
endprimitive

primitive cells_flop_fall (q, d, clk);
  output q;
  reg q;
  input d, clk;
  table
    // d  clk  : q : q+
       0  (10) : ? : 0;
       1  (10) : ? : 1;
       0  (1x) : 0 : 0;
       1  (1x) : 1 : 1;
       0  (x0) : 0 : 0;
       1  (x0) : 1 : 1;
       ?  (?1) : ? : -;
       ?  (0x) : ? : -;
       *  ?    : ? : -;
  endtable
endprimitive

// set and clear active high, set wins
primitive cells_flop_rise_set_clear (q, d, clk, set, clear);
  output q;
  reg q;
  input d, clk, set, clear;
  table
    // d  clk  set  clear : q : q+
       ?  ?    1    ?     : ? : 1;
       ?  ?    0    1     : ? : 0;
       ?  ?    x    0     : 1 : 1;
       ?  ?    0    x     : 0 : 0;
       0  (01) 0    0     : ? : 0;
       1  (01) 0    0     : ? : 1;
       0  (0x) 0    0     : 0 : 0;
       1  (0x) 0    0     : 1 : 1;
       0  (x1) 0    0     : 0 : 0;
       1  (x1) 0    0     : 1 : 1;
       ?  (?0) 0    0     : ? : -;
       ?  (1x) 0    0     : ? : -;
       *  ?    0    0     : ? : -;
       ?  ?    (?0) 0     : ? : -;
       ?  ?    0    (?0)  : ? : -;
  endtable
endprimitive

// transparent while enable is high
primitive cells_latch (q, d, enable);
  output q;
  reg q;
  input d, enable;
  table
    // d  enable : q : q+
       0  1      : ? : 0;
       1  1      : ? : 1;
       0  x      : 0 : 0;
       1  x      : 1 : 1;
       ?  0      : ? : -;
  endtable
endprimitive

// Outputs change 10 ps after the clock edge. With the zero-delay models
// that yosys makes from Liberty, a flip-flop behind a clock gate would
// sample data launched on the same edge.
module DFFHQNx1_ASAP7_75t_L (CLK, D, QN);
  input CLK, D;
  output QN;
  wire state;
  cells_flop_rise flop (state, D, CLK);
  assign #0.010 QN = ~state;
endmodule

module DFFLQx4_ASAP7_75t_L (CLK, D, Q);
  input CLK, D;
  output Q;
  wire state;
  cells_flop_fall flop (state, D, CLK);
  assign #0.010 Q = state;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (CLK, D, QN, RESETN, SETN);
  input CLK, D, RESETN, SETN;
  output QN;
  wire state;
  cells_flop_rise_set_clear flop (state, D, CLK, ~SETN, ~RESETN);
  assign #0.010 QN = ~state;
endmodule

// the same flip-flops in the other threshold voltages, which repair and the
// routed ECO can give them
module DFFHQNx1_ASAP7_75t_R (CLK, D, QN);
  input CLK, D;
  output QN;
  wire state;
  cells_flop_rise flop (state, D, CLK);
  assign #0.010 QN = ~state;
endmodule

module DFFHQNx1_ASAP7_75t_SL (CLK, D, QN);
  input CLK, D;
  output QN;
  wire state;
  cells_flop_rise flop (state, D, CLK);
  assign #0.010 QN = ~state;
endmodule

module DFFLQx4_ASAP7_75t_R (CLK, D, Q);
  input CLK, D;
  output Q;
  wire state;
  cells_flop_fall flop (state, D, CLK);
  assign #0.010 Q = state;
endmodule

module DFFLQx4_ASAP7_75t_SL (CLK, D, Q);
  input CLK, D;
  output Q;
  wire state;
  cells_flop_fall flop (state, D, CLK);
  assign #0.010 Q = state;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (CLK, D, QN, RESETN, SETN);
  input CLK, D, RESETN, SETN;
  output QN;
  wire state;
  cells_flop_rise_set_clear flop (state, D, CLK, ~SETN, ~RESETN);
  assign #0.010 QN = ~state;
endmodule

// route-21's final database has the core reset synchronizer's last stage in SLVT
module DFFASRHQNx1_ASAP7_75t_SL (CLK, D, QN, RESETN, SETN);
  input CLK, D, RESETN, SETN;
  output QN;
  wire state;
  cells_flop_rise_set_clear flop (state, D, CLK, ~SETN, ~RESETN);
  assign #0.010 QN = ~state;
endmodule

module SDFHx1_ASAP7_75t_R (CLK, D, QN, SE, SI);
  input CLK, D, SE, SI;
  output QN;
  wire selected;
  wire state;
  assign selected = (SE & SI) | (~SE & D) | (D & SI);
  cells_flop_rise flop (state, selected, CLK);
  assign #0.010 QN = ~state;
endmodule

module SDFHx1_ASAP7_75t_L (CLK, D, QN, SE, SI);
  input CLK, D, SE, SI;
  output QN;
  wire selected;
  wire state;
  // mux with the consensus term of the Liberty function
  assign selected = (SE & SI) | (~SE & D) | (D & SI);
  cells_flop_rise flop (state, selected, CLK);
  assign #0.010 QN = ~state;
endmodule

// the placement repair moves path-end scan flip-flops to SLVT
module SDFHx1_ASAP7_75t_SL (CLK, D, QN, SE, SI);
  input CLK, D, SE, SI;
  output QN;
  wire selected;
  wire state;
  assign selected = (SE & SI) | (~SE & D) | (D & SI);
  cells_flop_rise flop (state, selected, CLK);
  assign #0.010 QN = ~state;
endmodule

// the lockup latch in every size and threshold that repair can give it
module DLLx1_ASAP7_75t_L (CLK, D, Q);
  input CLK, D;
  output Q;
  wire state;
  cells_latch latch (state, D, ~CLK);
  assign #0.010 Q = state;
endmodule

module DLLx1_ASAP7_75t_R (CLK, D, Q);
  input CLK, D;
  output Q;
  wire state;
  cells_latch latch (state, D, ~CLK);
  assign #0.010 Q = state;
endmodule

module DLLx1_ASAP7_75t_SL (CLK, D, Q);
  input CLK, D;
  output Q;
  wire state;
  cells_latch latch (state, D, ~CLK);
  assign #0.010 Q = state;
endmodule

module DLLx2_ASAP7_75t_L (CLK, D, Q);
  input CLK, D;
  output Q;
  wire state;
  cells_latch latch (state, D, ~CLK);
  assign #0.010 Q = state;
endmodule

module DLLx2_ASAP7_75t_R (CLK, D, Q);
  input CLK, D;
  output Q;
  wire state;
  cells_latch latch (state, D, ~CLK);
  assign #0.010 Q = state;
endmodule

module DLLx2_ASAP7_75t_SL (CLK, D, Q);
  input CLK, D;
  output Q;
  wire state;
  cells_latch latch (state, D, ~CLK);
  assign #0.010 Q = state;
endmodule

module DLLx3_ASAP7_75t_L (CLK, D, Q);
  input CLK, D;
  output Q;
  wire state;
  cells_latch latch (state, D, ~CLK);
  assign #0.010 Q = state;
endmodule

module DLLx3_ASAP7_75t_R (CLK, D, Q);
  input CLK, D;
  output Q;
  wire state;
  cells_latch latch (state, D, ~CLK);
  assign #0.010 Q = state;
endmodule

module DLLx3_ASAP7_75t_SL (CLK, D, Q);
  input CLK, D;
  output Q;
  wire state;
  cells_latch latch (state, D, ~CLK);
  assign #0.010 Q = state;
endmodule

// latch_posedge_precontrol, no delay on GCLK
module ICGx2_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  wire enable;
  cells_latch latch (enable, ENA | SE, ~CLK);
  assign GCLK = CLK & enable;
endmodule
