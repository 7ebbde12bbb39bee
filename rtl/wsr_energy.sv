// ----------------------------------------------------------------------------
// wsr_energy.sv    group and window energies and largest step
// ----------------------------------------------------------------------------

module wsr_energy #(
  parameter int LANES = 16
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       scan_start,
  input  logic [15:0]                sector_length,

  input  logic                       window_valid,
  input  logic                       window_last,
  input  logic [12:0]                window_group,
  input  logic [LANES*8-1:0]         window_samples,

  output logic                       energy_done,
  output logic                       energy_exists,
  output logic [20:0]                energy_step,
  output logic [15:0]                energy_position
);

endmodule
