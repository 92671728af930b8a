// Functional model of the kit's ICGx1 integrated clock gate.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

reg enable_latched;

// Latch open while the clock is low
/* verilator lint_off LATCH */
always @*
  if (!CLK)
    enable_latched = ENA | SE;
/* verilator lint_on LATCH */

assign GCLK = CLK & enable_latched;

endmodule
