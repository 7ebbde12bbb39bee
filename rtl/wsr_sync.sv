// ----------------------------------------------------------------------------
// wsr_sync.sv    two-flop synchronizer
// ----------------------------------------------------------------------------

module wsr_sync (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  // First flop
  // The input is a static pin that may change in any cycle, so its path into
  // this flop is excluded from timing; the second flop gives a full cycle for
  // a metastable value to resolve.
  always_ff @(posedge clk) begin
    if (rst)
      meta <= 1'b0;
    else
      meta <= data_in;
  end

  // Second flop
  always_ff @(posedge clk) begin
    if (rst)
      data_out <= 1'b0;
    else
      data_out <= meta;
  end

endmodule
