// Simulation stand-in for the kit's clock gate cell ICGx1_ASAP7_75t_L, which the kit ships
// without a model: a latch open while CLK is low holds ENA or SE, and GCLK is CLK and the latch.
// The bench cases and the unit tests compile it beside the RTL.
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
