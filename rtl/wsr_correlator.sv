// ----------------------------------------------------------------------------
// wsr_correlator.sv    template replicas and correlator lane groups
// ----------------------------------------------------------------------------

module wsr_correlator #(
  parameter int LANES = 16
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [95:0]                template_coefficients,

  input  logic                       window_valid,
  input  logic                       window_last,
  input  logic [12:0]                window_group,
  input  logic [(LANES+31)*8-1:0]    window_samples,

  output logic                       score_valid,
  output logic                       score_last,
  output logic [12:0]                score_group,
  output logic [LANES*15-1:0]        scores
);

endmodule
