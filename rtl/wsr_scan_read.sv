// ----------------------------------------------------------------------------
// wsr_scan_read.sv    sample reads, slot registers and scan window
// ----------------------------------------------------------------------------

module wsr_scan_read #(
  parameter int LANES = 16
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       scan_start,
  input  logic [15:0]                sector_length,

  output logic [17:0]                sample_read_enable,
  output logic [18*8-1:0]            sample_read_address,
  input  logic [18*64-1:0]           sample_read_data,

  output logic                       window_valid,
  output logic                       window_last,
  output logic [12:0]                window_group,
  output logic [(LANES+31)*8-1:0]    window_samples
);

endmodule
