// Two-state models of the kit's flops, latches and clock gates for the
// activity run. The kit's own models take their data through the delayed
// signals of their timing checks, which a simulator without timing checks
// leaves undriven, so each flop would sit in reset.

`timescale 1ns/1ps

module sg13g2_dfrbp_1 (output reg Q, output Q_N, input CLK, D, RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbp_2 (output reg Q, output Q_N, input CLK, D, RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbpq_1 (output reg Q, input CLK, D, RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_dfrbpq_2 (output reg Q, input CLK, D, RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_sdfrbp_1 (output reg Q, output Q_N, input CLK, D, RESET_B, SCD, SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (output reg Q, output Q_N, input CLK, D, RESET_B, SCD, SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbpq_1 (output reg Q, input CLK, D, RESET_B, SCD, SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbpq_2 (output reg Q, input CLK, D, RESET_B, SCD, SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

// reset wins over set
module sg13g2_sdfbbp_1 (output reg Q, output Q_N, input CLK, D, RESET_B, SCD, SCE, SET_B);
  always @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (!SET_B) Q <= 1'b1;
    else Q <= SCE ? SCD : D;
  assign Q_N = ~Q;
endmodule

module sg13g2_dlhq_1 (output reg Q, input D, GATE);
  always_latch
    if (GATE) Q <= D;
endmodule

module sg13g2_dlhr_1 (output reg Q, output Q_N, input D, GATE, RESET_B);
  always_latch
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;
  assign Q_N = ~Q;
endmodule

module sg13g2_dlhrq_1 (output reg Q, input D, GATE, RESET_B);
  always_latch
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;
endmodule

module sg13g2_dllr_1 (output reg Q, output Q_N, input D, GATE_N, RESET_B);
  always_latch
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;
  assign Q_N = ~Q;
endmodule

module sg13g2_dllrq_1 (output reg Q, input D, GATE_N, RESET_B);
  always_latch
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;
endmodule

// the enable is latched while the clock is low
module sg13g2_lgcp_1 (output GCLK, input CLK, GATE);
  reg enable;
  always_latch
    if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, CLK, SCE);
  reg enable;
  always_latch
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
