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

`ifdef WSR_GRADE_1G6
  // The 1.6 GHz grade adds each quad's four products in two carry-save rows
  // and one carry-propagate adder, where the 1.5 GHz part has two adders in
  // series. Both are exact in 12 bits, so the sums are equal.
  for (genvar quad = 0; quad < 8; quad++) begin : g_quad
    logic [11:0] term [4];
    logic [11:0] first_sum;
    logic [11:0] first_majority;
    logic [11:0] first_carry;
    logic [11:0] second_sum;
    logic [11:0] second_majority;
    logic [11:0] second_carry;

    for (genvar index = 0; index < 4; index++) begin : g_term
      assign term[index] = 12'(product[4*quad + index]);
    end

    assign first_sum       = term[0] ^ term[1] ^ term[2];
    assign first_majority  = (term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2]);
    assign first_carry     = {first_majority[10:0], 1'b0};
    assign second_sum      = first_sum ^ first_carry ^ term[3];
    assign second_majority = (first_sum & first_carry) | (first_sum & term[3]) | (first_carry & term[3]);
    assign second_carry    = {second_majority[10:0], 1'b0};

    always_ff @(posedge clk) begin
      quad_sum[quad] <= second_sum + second_carry;
    end
  end
`else
  always_ff @(posedge clk) begin
    for (int quad = 0; quad < 8; quad++) begin
      quad_sum[quad] <= (12'(product[4*quad])     + 12'(product[4*quad + 1]))
                      + (12'(product[4*quad + 2]) + 12'(product[4*quad + 3]));
    end
  end
`endif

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
