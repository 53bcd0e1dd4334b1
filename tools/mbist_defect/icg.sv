// Model of the kit's clock gate cell, which the RTL's clock gates instantiate:
// an enable latch, open while the clock is low, and an AND.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
