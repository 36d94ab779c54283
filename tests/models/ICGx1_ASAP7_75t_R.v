// ASAP7 integrated clock gate model
// Yosys leaves clock-gating cells out when it reads the Liberty, so this model
// is written by hand. Other ICG sizes and threshold voltages share its function.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // hold the enable while the clock is high
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
