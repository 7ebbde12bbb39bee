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

  localparam int GROUPS = LANES / 8;

  // --------------------------------------------------------------------------
  // Stage 1: pair maxima
  // --------------------------------------------------------------------------

  // Ties go to the even lag, which is the lower one.
  logic               pair_valid;
  logic               pair_last;
  logic [12:0]        pair_group;
  logic signed [14:0] pair_score  [GROUPS][4];
  logic [2:0]         pair_offset [GROUPS][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_last  <= 1'b0;
    end else begin
      pair_valid <= score_valid;
      pair_last  <= score_last;
    end
  end

  always_ff @(posedge clk) begin
    pair_group <= score_group;
    for (int group = 0; group < GROUPS; group++) begin
      for (int pair = 0; pair < 4; pair++) begin
        logic signed [14:0] even_score;
        logic signed [14:0] odd_score;
        even_score = scores[(group*8 + 2*pair)*15 +: 15];
        odd_score  = scores[(group*8 + 2*pair + 1)*15 +: 15];
        if (even_score >= odd_score) begin
          pair_score[group][pair]  <= even_score;
          pair_offset[group][pair] <= 3'(2*pair);
        end else begin
          pair_score[group][pair]  <= odd_score;
          pair_offset[group][pair] <= 3'(2*pair + 1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: group maxima and threshold
  // --------------------------------------------------------------------------

  logic               group_valid;
  logic               group_last;
  logic [GROUPS-1:0]  group_candidate;
  logic signed [14:0] group_score [GROUPS];
  logic [15:0]        group_lag   [GROUPS];

  logic signed [14:0] threshold;

  assign threshold = {1'b0, peak_threshold};

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      group_last  <= 1'b0;
    end else begin
      group_valid <= pair_valid;
      group_last  <= pair_last;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group_maximum
    logic [3:0]         above;
    logic signed [14:0] low_score;
    logic signed [14:0] high_score;
    logic [2:0]         low_offset;
    logic [2:0]         high_offset;
    logic               low_above;
    logic               high_above;

    always_comb begin
      for (int pair = 0; pair < 4; pair++) begin
        above[pair] = (pair_score[group][pair] >= threshold);
      end

      if (pair_score[group][0] >= pair_score[group][1]) begin
        low_score  = pair_score[group][0];
        low_offset = pair_offset[group][0];
        low_above  = above[0];
      end else begin
        low_score  = pair_score[group][1];
        low_offset = pair_offset[group][1];
        low_above  = above[1];
      end

      if (pair_score[group][2] >= pair_score[group][3]) begin
        high_score  = pair_score[group][2];
        high_offset = pair_offset[group][2];
        high_above  = above[2];
      end else begin
        high_score  = pair_score[group][3];
        high_offset = pair_offset[group][3];
        high_above  = above[3];
      end
    end

    always_ff @(posedge clk) begin
      if (low_score >= high_score) begin
        group_score[group]     <= low_score;
        group_lag[group]       <= {pair_group + 13'(group), low_offset};
        group_candidate[group] <= low_above;
      end else begin
        group_score[group]     <= high_score;
        group_lag[group]       <= {pair_group + 13'(group), high_offset};
        group_candidate[group] <= high_above;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: order the candidates of one block
  // --------------------------------------------------------------------------

  // A candidate's rank is the number of candidates of the block ahead of it,
  // with the lower group ahead when scores are equal.
  logic               sorted_valid;
  logic               sorted_last;
  logic [GROUPS-1:0]  sorted_candidate;
  logic signed [14:0] sorted_score [GROUPS];
  logic [15:0]        sorted_lag   [GROUPS];

  logic [1:0]         block_rank [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      block_rank[group] = '0;
      for (int other = 0; other < GROUPS; other++) begin
        if (other != group) begin
          if (group_candidate[other]
              && (!group_candidate[group]
                  || (group_score[other] > group_score[group])
                  || ((group_score[other] == group_score[group]) && (other < group))))
            block_rank[group] = block_rank[group] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sorted_valid <= 1'b0;
      sorted_last  <= 1'b0;
    end else begin
      sorted_valid <= group_valid;
      sorted_last  <= group_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < GROUPS; position++) begin
      sorted_candidate[position] <= 1'b0;
      sorted_score[position]     <= '0;
      sorted_lag[position]       <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (block_rank[group] == 2'(position)) begin
          sorted_candidate[position] <= group_candidate[group];
          sorted_score[position]     <= group_score[group];
          sorted_lag[position]       <= group_lag[group];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: merge into the list of four
  // --------------------------------------------------------------------------

  // Every list entry has a lower lag than the new candidates, so a new
  // candidate goes ahead of an entry only with a strictly higher score.
  logic [3:0]         list_valid;
  logic signed [14:0] list_score [4];
  logic [15:0]        list_lag   [4];

  logic               new_ahead  [GROUPS][4];
  logic [2:0]         list_rank  [4];
  logic [2:0]         new_rank   [GROUPS];

  always_comb begin
    for (int position = 0; position < GROUPS; position++) begin
      for (int entry = 0; entry < 4; entry++) begin
        new_ahead[position][entry] = sorted_candidate[position]
                                   && (!list_valid[entry] || (sorted_score[position] > list_score[entry]));
      end
    end

    for (int entry = 0; entry < 4; entry++) begin
      list_rank[entry] = 3'(entry);
      for (int position = 0; position < GROUPS; position++) begin
        list_rank[entry] = list_rank[entry] + 3'(new_ahead[position][entry]);
      end
    end

    for (int position = 0; position < GROUPS; position++) begin
      new_rank[position] = 3'(position);
      for (int entry = 0; entry < 4; entry++) begin
        new_rank[position] = new_rank[position] + 3'(!new_ahead[position][entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || scan_start) begin
      list_valid <= '0;
    end else if (sorted_valid) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic taken;
        taken = 1'b0;
        for (int entry = 0; entry < 4; entry++) begin
          if (list_rank[entry] == 3'(slot))
            taken = list_valid[entry];
        end
        for (int position = 0; position < GROUPS; position++) begin
          if (new_rank[position] == 3'(slot))
            taken = sorted_candidate[position];
        end
        list_valid[slot] <= taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sorted_valid) begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int entry = 0; entry < 4; entry++) begin
          if (list_rank[entry] == 3'(slot)) begin
            list_score[slot] <= list_score[entry];
            list_lag[slot]   <= list_lag[entry];
          end
        end
        for (int position = 0; position < GROUPS; position++) begin
          if (new_rank[position] == 3'(slot)) begin
            list_score[slot] <= sorted_score[position];
            list_lag[slot]   <= sorted_lag[position];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      peak_done <= 1'b0;
    else
      peak_done <= sorted_valid && sorted_last;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    candidate_valid = list_valid;
    for (int entry = 0; entry < 4; entry++) begin
      candidate_score[entry*15 +: 15] = list_score[entry];
      candidate_lag[entry*16 +: 16]   = list_lag[entry];
    end
  end

endmodule
