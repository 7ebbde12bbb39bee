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

  // --------------------------------------------------------------------------
  // Tap products
  // --------------------------------------------------------------------------

  // A negative tap takes the complement of its magnitude, which is one less
  // than its negative. Stage 3 adds the count of negative taps back.
  logic signed [9:0]  product [32];

  for (genvar tap = 0; tap < 32; tap++) begin : g_tap
    logic signed [7:0] sample;
    logic signed [9:0] magnitude;

    assign sample = samples[tap*8 +: 8];

    always_comb begin
      if (coefficient_double[tap])
        magnitude = {sample[7], sample, 1'b0};
      else if (coefficient_single[tap])
        magnitude = {{2{sample[7]}}, sample};
      else
        magnitude = '0;
    end

    assign product[tap] = magnitude ^ {10{coefficient_negative[tap]}};
  end

  // --------------------------------------------------------------------------
  // Stage 1: sums of four taps
  // --------------------------------------------------------------------------

  logic signed [11:0] quad_sum [8];

  always_ff @(posedge clk) begin
    for (int quad = 0; quad < 8; quad++) begin
      quad_sum[quad] <= (12'(product[4*quad])     + 12'(product[4*quad + 1]))
                      + (12'(product[4*quad + 2]) + 12'(product[4*quad + 3]));
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: sums of sixteen taps
  // --------------------------------------------------------------------------

  logic signed [13:0] half_sum [2];

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      half_sum[half] <= (14'(quad_sum[4*half])     + 14'(quad_sum[4*half + 1]))
                      + (14'(quad_sum[4*half + 2]) + 14'(quad_sum[4*half + 3]));
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: score
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    score <= 15'(half_sum[0]) + 15'(half_sum[1]) + 15'(negative_count);
  end

endmodule
