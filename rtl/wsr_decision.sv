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

  localparam logic [15:0] LAST_SAMPLE = 16'd36863;
  localparam logic [16:0] AGREEMENT   = 17'd64;

  // --------------------------------------------------------------------------
  // Scan state
  // --------------------------------------------------------------------------

  logic               peak_seen;
  logic               energy_seen;
  logic               launched;
  logic [4:1]         stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_busy   <= 1'b0;
      peak_seen   <= 1'b0;
      energy_seen <= 1'b0;
      launched    <= 1'b0;
      stage_valid <= '0;
    end else begin
      if (scan_start)
        scan_busy <= 1'b1;
      else if (decision_done)
        scan_busy <= 1'b0;

      if (scan_start) begin
        peak_seen   <= 1'b0;
        energy_seen <= 1'b0;
        launched    <= 1'b0;
      end else begin
        peak_seen   <= peak_seen | peak_done;
        energy_seen <= energy_seen | energy_done;
        launched    <= launched | stage_valid[1];
      end

      stage_valid <= {stage_valid[3:1], peak_seen & energy_seen & ~launched & ~stage_valid[1]};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: splice points and energy test
  // --------------------------------------------------------------------------

  logic [15:0]        splice_point [4];
  logic               energy_found;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      logic [15:0] point;
      point = candidate_lag[entry*16 +: 16] + 16'(splice_offset);
      splice_point[entry] <= (point > LAST_SAMPLE) ? LAST_SAMPLE : point;
    end
    energy_found <= energy_exists && (energy_step >= {energy_threshold, 5'b00000});
  end

  // --------------------------------------------------------------------------
  // Stage 2: agreement with the energy step
  // --------------------------------------------------------------------------

  logic [3:0]         agrees;
  logic [15:0]        agreed_point;
  logic               any_agrees;
  logic               energy_found_late;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      logic signed [16:0] distance;
      distance      = signed'({1'b0, splice_point[entry]}) - signed'({1'b0, energy_position});
      agrees[entry] <= candidate_valid[entry]
                    && (distance <= signed'(AGREEMENT))
                    && (distance >= -signed'(AGREEMENT));
    end
    energy_found_late <= energy_found;
  end

  // --------------------------------------------------------------------------
  // Stage 3: splice position and basis
  // --------------------------------------------------------------------------

  logic [15:0]        position;
  logic [1:0]         basis;
  logic               substitute_allowed;
  logic               identifiers_match;
  logic               lgr_valid_held;

  always_comb begin
    any_agrees   = |agrees;
    agreed_point = splice_point[3];
    for (int entry = 2; entry >= 0; entry--) begin
      if (agrees[entry])
        agreed_point = splice_point[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (energy_found_late && any_agrees) begin
      position <= agreed_point;
      basis    <= 2'd3;
    end else if (energy_found_late) begin
      position <= energy_position;
      basis    <= 2'd1;
    end else if (candidate_valid[0]) begin
      position <= splice_point[0];
      basis    <= 2'd2;
    end else begin
      position <= '0;
      basis    <= 2'd0;
    end
    identifiers_match  <= (lgr_id == retry_id);
    lgr_valid_held     <= lgr_valid;
    substitute_allowed <= active_substitute && lgr_valid && (lgr_id == retry_id);
  end

  // --------------------------------------------------------------------------
  // Stage 4: spans and record
  // --------------------------------------------------------------------------

  logic               found;
  logic [16:0]        guard_start;
  logic [16:0]        guard_stop;
  logic [15:0]        retry_end;
  logic [15:0]        guard_end;

  always_comb begin
    found       = (basis != 2'd0);
    guard_start = {1'b0, position} - {7'd0, guard_length};
    guard_stop  = {1'b0, position} + {7'd0, guard_length};

    if (!found)
      retry_end = sector_length;
    else if (guard_start[16])
      retry_end = '0;
    else if (guard_start[15:0] > sector_length)
      retry_end = sector_length;
    else
      retry_end = guard_start[15:0];

    if (!found || (guard_stop > {1'b0, sector_length}))
      guard_end = sector_length;
    else
      guard_end = guard_stop[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_done       <= 1'b0;
      decision_found      <= 1'b0;
      decision_substitute <= 1'b0;
      decision_position   <= '0;
      decision_guard      <= '0;
      decision_length     <= '0;
      decision_retry_end  <= '0;
      decision_guard_end  <= '0;
      decision_record     <= '0;
    end else begin
      decision_done <= stage_valid[4];
      if (stage_valid[4]) begin
        decision_found      <= found;
        decision_substitute <= substitute_allowed;
        decision_position   <= position;
        decision_guard      <= guard_length;
        decision_length     <= sector_length;
        decision_retry_end  <= retry_end;
        decision_guard_end  <= guard_end;
        decision_record     <= {retry_id,
                                1'b0,
                                long_sector,
                                short_sector,
                                identifiers_match,
                                lgr_valid_held,
                                substitute_allowed && found,
                                basis,
                                position};
      end
    end
  end

endmodule
