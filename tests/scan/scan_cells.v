// Register and clock-gate models for scan shift simulation of the routed netlist.

`timescale 1ns/10ps

// SCAN FLOPS
// Nonblocking updates let every clock edge finish its way through the
// clock tree before any flop changes, so zero-delay shift has no races.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B)
    if (RESET_B === 1'b0) Q <= 1'b0;
    else if (RESET_B === 1'b1) Q <= SCE ? SCD : D;
    else Q <= 1'bx;
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;

  sg13g2_sdfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

// CLOCK GATE
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
