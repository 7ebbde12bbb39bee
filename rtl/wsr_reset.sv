// ----------------------------------------------------------------------------
// wsr_reset.sv    two-stage synchronous reset pipeline
// ----------------------------------------------------------------------------

module wsr_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_first,
  output logic reset
);

  // First stage, west capture and configuration
  always_ff @(posedge clk)
    reset_first <= ~rst_n;

  // Second stage, all other control registers
  always_ff @(posedge clk)
    reset <= reset_first;

endmodule
