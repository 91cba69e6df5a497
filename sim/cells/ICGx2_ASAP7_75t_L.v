// Simulation model of the kit's integrated clock gate, from its Liberty statetable.
`timescale 1ns/10ps
`celldefine
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // The enable latch is open while CLK is low, so that a change of ENA or SE during the
  // high phase never cuts the pulse short.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
`endcelldefine
