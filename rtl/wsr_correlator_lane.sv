// ----------------------------------------------------------------------------
// wsr_correlator_lane.sv    one lag of 32 taps in three stages
// ----------------------------------------------------------------------------

module wsr_correlator_lane (
  input  logic                       clk,

  input  logic [32*8-1:0]            samples,
  input  logic [31:0]                coefficient_single,
  input  logic [31:0]                coefficient_double,
  input  logic [31:0]                coefficient_negative,
  input  logic [5:0]                 negative_count,

  output logic [14:0]                score
);

endmodule
