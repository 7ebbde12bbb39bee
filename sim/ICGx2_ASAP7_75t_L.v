// ----------------------------------------------------------------------------
// ICGx2_ASAP7_75t_L.v    behavioural integrated clock gate for simulation
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ICGx2_ASAP7_75t_L (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg open;

  // Enable latch, transparent while the clock is low
  /* verilator lint_off LATCH */
  always @(*)
    if (!CLK)
      open = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & open;

endmodule
