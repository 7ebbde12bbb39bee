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

  localparam int LANE_GROUPS  = LANES / 8;
  localparam int GROUP_SPAN   = 8 + 31;
  localparam int LATENCY      = 4;

  // --------------------------------------------------------------------------
  // Template decode
  // --------------------------------------------------------------------------

  // Coefficients arrive saturated to -2 to +2, so bit 0 alone marks a
  // magnitude of one.
  logic [31:0]        coefficient_single;
  logic [31:0]        coefficient_double;
  logic [31:0]        coefficient_negative;
  logic [5:0]         negative_count;

  always_comb begin
    negative_count = '0;
    for (int tap = 0; tap < 32; tap++) begin
      coefficient_single[tap]   = template_coefficients[3*tap];
      coefficient_double[tap]   = template_coefficients[3*tap + 1] & ~template_coefficients[3*tap];
      coefficient_negative[tap] = template_coefficients[3*tap + 2];
      negative_count            = negative_count + 6'(template_coefficients[3*tap + 2]);
    end
  end

  // --------------------------------------------------------------------------
  // Lane groups
  // --------------------------------------------------------------------------

  // Each group of eight lanes keeps its own copy of the window slice and the
  // template, so that fan-out stays inside the group's region. Synthesis must
  // keep these equal registers apart.
  for (genvar lane_group = 0; lane_group < LANE_GROUPS; lane_group++) begin : g_group
    logic [GROUP_SPAN*8-1:0]  replica_samples;
    logic [31:0]              replica_single;
    logic [31:0]              replica_double;
    logic [31:0]              replica_negative;
    logic [5:0]               replica_count;

    always_ff @(posedge clk) begin
      replica_samples  <= window_samples[lane_group*64 +: GROUP_SPAN*8];
      replica_single   <= coefficient_single;
      replica_double   <= coefficient_double;
      replica_negative <= coefficient_negative;
      replica_count    <= negative_count;
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      wsr_correlator_lane u_lane (
        .clk                  (clk),
        .samples              (replica_samples[lane*8 +: 32*8]),
        .coefficient_single   (replica_single),
        .coefficient_double   (replica_double),
        .coefficient_negative (replica_negative),
        .negative_count       (replica_count),
        .score                (scores[(lane_group*8 + lane)*15 +: 15])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Block control
  // --------------------------------------------------------------------------

  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] last_pipe;
  logic [12:0]        group_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], window_valid};
      last_pipe  <= {last_pipe[LATENCY-2:0], window_last};
    end
  end

  always_ff @(posedge clk) begin
    group_pipe[0] <= window_group;
    for (int stage = 1; stage < LATENCY; stage++) begin
      group_pipe[stage] <= group_pipe[stage-1];
    end
  end

  assign score_valid = valid_pipe[LATENCY-1];
  assign score_last  = last_pipe[LATENCY-1];
  assign score_group = group_pipe[LATENCY-1];

endmodule
