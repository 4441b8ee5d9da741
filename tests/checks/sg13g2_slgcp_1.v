// Behavioural model of the kit's scan clock gate for four-state simulation.
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  // ENABLE LATCH
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch <= GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
