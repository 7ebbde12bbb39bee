// ----------------------------------------------------------------------------
// wsr_decision.sv    splice position, spans and decision record
// ----------------------------------------------------------------------------

module wsr_decision (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       scan_start,
  output logic                       scan_busy,

  input  logic                       peak_done,
  input  logic [3:0]                 candidate_valid,
  input  logic [4*16-1:0]            candidate_lag,

  input  logic                       energy_done,
  input  logic                       energy_exists,
  input  logic [20:0]                energy_step,
  input  logic [15:0]                energy_position,

  input  logic                       active_substitute,
  input  logic [15:0]                energy_threshold,
  input  logic [9:0]                 guard_length,
  input  logic [4:0]                 splice_offset,

  input  logic [15:0]                sector_length,
  input  logic                       short_sector,
  input  logic                       long_sector,
  input  logic                       lgr_valid,
  input  logic [7:0]                 lgr_id,
  input  logic [7:0]                 retry_id,

  output logic                       decision_done,
  output logic                       decision_found,
  output logic                       decision_substitute,
  output logic [15:0]                decision_position,
  output logic [9:0]                 decision_guard,
  output logic [15:0]                decision_length,
  output logic [15:0]                decision_retry_end,
  output logic [15:0]                decision_guard_end,
  output logic [31:0]                decision_record
);

endmodule
