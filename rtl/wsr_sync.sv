// ----------------------------------------------------------------------------
// wsr_sync.sv    two-flop synchronizer
// ----------------------------------------------------------------------------

module wsr_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  // First flop
  // The input is a static pin that may change in any cycle, so its path into
  // this flop is excluded from timing; the second flop gives a full cycle for
  // a metastable value to resolve.
  always_ff @(posedge clk)
    meta <= data_in;

  // Second flop
  always_ff @(posedge clk)
    data_out <= meta;

endmodule
