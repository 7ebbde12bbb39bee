// ----------------------------------------------------------------------------
// wsr_peak.sv    group maxima and four best candidates
// ----------------------------------------------------------------------------

module wsr_peak #(
  parameter int LANES = 16
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       scan_start,
  input  logic [13:0]                peak_threshold,

  input  logic                       score_valid,
  input  logic                       score_last,
  input  logic [12:0]                score_group,
  input  logic [LANES*15-1:0]        scores,

  output logic                       peak_done,
  output logic [3:0]                 candidate_valid,
  output logic [4*15-1:0]            candidate_score,
  output logic [4*16-1:0]            candidate_lag
);

endmodule
