`timescale 1ns/1ps
// Simulation model of the kit's clock gate, from its Liberty statetable.
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;

  // The enable latch is open while CLK is low.
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
