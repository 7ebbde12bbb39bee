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

  localparam int GROUPS  = LANES / 8;
  localparam int HISTORY = 16 + GROUPS;

  // --------------------------------------------------------------------------
  // Stage 1: squares and boundary range
  // --------------------------------------------------------------------------

  // The block's group j closes the after window of boundary j - 7, which counts
  // when j >= 15 and the last sample of group j lies below L.
  logic               square_valid;
  logic               square_last;
  logic [GROUPS-1:0]  square_in_range;
  logic [14:0]        square [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_last  <= 1'b0;
    end else begin
      square_valid <= window_valid;
      square_last  <= window_last;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_range
    logic [12:0] closing_group;

    assign closing_group = window_group + 13'(group);

    always_ff @(posedge clk) begin
      square_in_range[group] <= (closing_group >= 13'd15) && ({closing_group, 3'b111} < sector_length);
    end
  end

  for (genvar sample = 0; sample < LANES; sample++) begin : g_square
    logic [7:0]  value;
    logic [7:0]  magnitude;
    logic [14:0] row_sum;

    assign value     = window_samples[sample*8 +: 8];
    assign magnitude = value[7] ? 8'(-value) : value;

    // The squarer adds each bit i once at weight 2i and each pair i < k once
    // at weight i + k + 1.
    always_comb begin
      row_sum = '0;
      for (int i = 0; i < 8; i++) begin
        logic [14:0] row;
        row = 15'(magnitude[i]) << (2*i);
        for (int k = i + 1; k < 8; k++) begin
          row = row | (15'(magnitude[i] & magnitude[k]) << (i + k + 1));
        end
        row_sum = row_sum + row;
      end
    end

    always_ff @(posedge clk) begin
      square[sample] <= row_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: group energies
  // --------------------------------------------------------------------------

  logic               group_valid;
  logic               group_last;
  logic [GROUPS-1:0]  group_in_range;
  logic [17:0]        group_energy [GROUPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      group_last  <= 1'b0;
    end else begin
      group_valid <= square_valid;
      group_last  <= square_last;
    end
  end

  always_ff @(posedge clk) begin
    group_in_range <= square_in_range;
    for (int group = 0; group < GROUPS; group++) begin
      group_energy[group] <= ((18'(square[8*group])     + 18'(square[8*group + 1]))
                            + (18'(square[8*group + 2]) + 18'(square[8*group + 3])))
                           + ((18'(square[8*group + 4]) + 18'(square[8*group + 5]))
                            + (18'(square[8*group + 6]) + 18'(square[8*group + 7])));
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: running sums inside the block
  // --------------------------------------------------------------------------

  logic               partial_valid;
  logic               partial_last;
  logic [GROUPS-1:0]  partial_in_range;
  logic [20:0]        partial_sum [GROUPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      partial_last  <= 1'b0;
    end else begin
      partial_valid <= group_valid;
      partial_last  <= group_last;
    end
  end

  always_ff @(posedge clk) begin
    partial_in_range <= group_in_range;
    for (int group = 0; group < GROUPS; group++) begin
      logic [20:0] sum;
      sum = '0;
      for (int earlier = 0; earlier <= group; earlier++) begin
        sum = sum + 21'(group_energy[earlier]);
      end
      partial_sum[group] <= sum;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: prefix energies
  // --------------------------------------------------------------------------

  // prefix[m] is the energy of groups 0 to j0 + GROUPS - 1 - m, where j0 is the
  // block's first group, modulo 2**21. Window energies stay below 2**21, so
  // the difference of two prefixes gives them exactly. Entry 0 is cleared at
  // the start of a scan, which makes the prefix of group -1 zero.
  logic               prefix_valid;
  logic               prefix_last;
  logic [GROUPS-1:0]  prefix_in_range;
  logic [20:0]        prefix [HISTORY];

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_valid <= 1'b0;
      prefix_last  <= 1'b0;
    end else begin
      prefix_valid <= partial_valid;
      prefix_last  <= partial_last;
    end
  end

  always_ff @(posedge clk) begin
    prefix_in_range <= partial_in_range;
    if (scan_start) begin
      prefix[0] <= '0;
    end else if (partial_valid) begin
      for (int group = 0; group < GROUPS; group++) begin
        prefix[GROUPS - 1 - group] <= prefix[0] + partial_sum[group];
      end
      for (int entry = GROUPS; entry < HISTORY; entry++) begin
        prefix[entry] <= prefix[entry - GROUPS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: window energies
  // --------------------------------------------------------------------------

  logic               window_energy_valid;
  logic               window_energy_last;
  logic [GROUPS-1:0]  window_in_range;
  logic [20:0]        before_energy [GROUPS];
  logic [20:0]        after_energy  [GROUPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      window_energy_valid <= 1'b0;
      window_energy_last  <= 1'b0;
    end else begin
      window_energy_valid <= prefix_valid;
      window_energy_last  <= prefix_last;
    end
  end

  always_ff @(posedge clk) begin
    window_in_range <= prefix_in_range;
    for (int group = 0; group < GROUPS; group++) begin
      after_energy[group]  <= prefix[GROUPS - 1 - group] - prefix[GROUPS + 7 - group];
      before_energy[group] <= prefix[GROUPS + 7 - group] - prefix[GROUPS + 15 - group];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: steps
  // --------------------------------------------------------------------------

  logic               step_valid;
  logic               step_last;
  logic [GROUPS-1:0]  step_in_range;
  logic [20:0]        step [GROUPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_last  <= 1'b0;
    end else begin
      step_valid <= window_energy_valid;
      step_last  <= window_energy_last;
    end
  end

  always_ff @(posedge clk) begin
    step_in_range <= window_in_range;
    for (int group = 0; group < GROUPS; group++) begin
      if (before_energy[group] >= after_energy[group])
        step[group] <= before_energy[group] - after_energy[group];
      else
        step[group] <= after_energy[group] - before_energy[group];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: largest step of the block
  // --------------------------------------------------------------------------

  // The first boundary of the block at stage 7 is j0 - 7, tracked by a counter
  // that starts at -7 with the scan.
  logic               block_valid;
  logic               block_last;
  logic               block_found;
  logic [20:0]        block_step;
  logic [12:0]        block_boundary;
  logic [12:0]        first_boundary;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid    <= 1'b0;
      block_last     <= 1'b0;
      first_boundary <= '0;
    end else begin
      block_valid <= step_valid;
      block_last  <= step_last;
      if (scan_start)
        first_boundary <= -13'd7;
      else if (step_valid)
        first_boundary <= first_boundary + 13'(GROUPS);
    end
  end

  always_ff @(posedge clk) begin
    logic        found;
    logic [20:0] best;
    logic [12:0] boundary;
    found    = 1'b0;
    best     = '0;
    boundary = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (step_in_range[group] && (!found || (step[group] > best))) begin
        found    = 1'b1;
        best     = step[group];
        boundary = first_boundary + 13'(group);
      end
    end
    block_found    <= found;
    block_step     <= best;
    block_boundary <= boundary;
  end

  // --------------------------------------------------------------------------
  // Stage 8: largest step of the sector
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || scan_start) begin
      energy_exists <= 1'b0;
    end else if (block_valid && block_found) begin
      energy_exists <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || scan_start) begin
      energy_step     <= '0;
      energy_position <= '0;
    end else if (block_valid && block_found && (!energy_exists || (block_step > energy_step))) begin
      energy_step     <= block_step;
      energy_position <= {block_boundary, 3'b000};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      energy_done <= 1'b0;
    else
      energy_done <= block_valid && block_last;
  end

endmodule
