// Model of the kit's scan clock gate, which read_liberty leaves out (its Liberty has only a statetable)
`timescale 1ns/1ps

module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;

  reg enable;

  // latch open while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
