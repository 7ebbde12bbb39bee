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

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int WORDS         = LANES / 8;
  localparam int BANK_GROUPS   = 18 / WORDS;
  localparam int PREFETCH      = (4 + WORDS - 1) / WORDS;
  localparam int BLOCKS        = 36864 / LANES;
  localparam int READS         = BLOCKS + PREFETCH;
  localparam int BUFFER_WORDS  = WORDS * (PREFETCH + 1);
  localparam int REMAIN_BITS   = $clog2(LANES + 1);

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  logic                         issuing;
  logic [12:0]                  read_count;
  logic [BANK_GROUPS-1:0]       group_select;
  logic [8:0]                   row;
  logic [15:0]                  remaining;

  logic                         read_now;
  logic [12:0]                  current_count;
  logic [BANK_GROUPS-1:0]       current_group;
  logic [8:0]                   current_row;
  logic [15:0]                  current_remaining;
  logic [BANK_GROUPS-1:0]       current_enable;
  logic [REMAIN_BITS-1:0]       current_in_block;

  always_comb begin
    read_now          = scan_start | issuing;
    current_count     = scan_start ? 13'd0 : read_count;
    current_group     = scan_start ? BANK_GROUPS'(1) : group_select;
    current_row       = scan_start ? 9'd0 : row;
    current_remaining = scan_start ? sector_length : remaining;
    current_enable    = (read_now & ~current_row[8]) ? current_group : '0;
    if (current_remaining >= 16'(LANES))
      current_in_block = REMAIN_BITS'(LANES);
    else
      current_in_block = current_remaining[REMAIN_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing      <= 1'b0;
      read_count   <= '0;
      group_select <= '0;
      row          <= '0;
      remaining    <= '0;
    end else if (read_now) begin
      issuing      <= (current_count != 13'(READS - 1));
      read_count   <= current_count + 13'd1;
      group_select <= {current_group[BANK_GROUPS-2:0], current_group[BANK_GROUPS-1]};
      remaining    <= current_remaining - 16'(current_in_block);

      // row counter stops past the last row
      if (current_group[BANK_GROUPS-1] && !current_row[8])
        row <= current_row + 9'd1;
      else
        row <= current_row;
    end
  end

  // --------------------------------------------------------------------------
  // Macro enables and addresses
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 18; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst)
        sample_read_enable[bank] <= 1'b0;
      else
        sample_read_enable[bank] <= current_enable[bank / WORDS];
    end

    always_ff @(posedge clk) begin
      if (read_now && current_group[bank / WORDS])
        sample_read_address[bank*8 +: 8] <= current_row[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Select and flag pipeline
  // --------------------------------------------------------------------------

  // Stage 1 holds the macro inputs, stage 2 the macro outputs and stage 3 the
  // slot registers, so the stage 3 select qualifies the slot contents.
  logic [BANK_GROUPS-1:0]       select_stage  [1:3];
  logic [REMAIN_BITS-1:0]       in_block_stage[1:3];
  logic [3:1]                   block_stage;
  logic [3:1]                   last_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_stage[1] <= '0;
      block_stage[1]  <= 1'b0;
      last_stage[1]   <= 1'b0;
    end else begin
      select_stage[1] <= current_enable;
      block_stage[1]  <= read_now && (current_count >= 13'(PREFETCH));
      last_stage[1]   <= read_now && (current_count == 13'(READS - 1));
    end
  end

  always_ff @(posedge clk) begin
    in_block_stage[1] <= current_in_block;
  end

  for (genvar stage = 2; stage <= 3; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (rst) begin
        select_stage[stage] <= '0;
        block_stage[stage]  <= 1'b0;
        last_stage[stage]   <= 1'b0;
      end else begin
        select_stage[stage] <= select_stage[stage-1];
        block_stage[stage]  <= block_stage[stage-1];
        last_stage[stage]   <= last_stage[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      in_block_stage[stage] <= in_block_stage[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------

  // Read data goes straight into one register for each macro, with no select
  // or test logic in front of it.
  logic [18*64-1:0]             slot_data;

  always_ff @(posedge clk) begin
    slot_data <= sample_read_data;
  end

  // --------------------------------------------------------------------------
  // Alignment and length mask
  // --------------------------------------------------------------------------

  logic [LANES*8-1:0]           aligned;
  logic [LANES*8-1:0]           masked;

  always_comb begin
    aligned = '0;
    for (int slot = 0; slot < WORDS; slot++) begin
      for (int bank_group = 0; bank_group < BANK_GROUPS; bank_group++) begin
        aligned[slot*64 +: 64] = aligned[slot*64 +: 64]
                               | (slot_data[(bank_group*WORDS + slot)*64 +: 64]
                                  & {64{select_stage[3][bank_group]}});
      end
    end
  end

  always_comb begin
    for (int sample = 0; sample < LANES; sample++) begin
      if (REMAIN_BITS'(sample) < in_block_stage[3])
        masked[sample*8 +: 8] = aligned[sample*8 +: 8];
      else
        masked[sample*8 +: 8] = 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Window buffer
  // --------------------------------------------------------------------------

  // The buffer shifts in every cycle. A block is valid once PREFETCH more
  // groups of words have followed its first group.
  logic [BUFFER_WORDS*64-1:0]   buffer;

  always_ff @(posedge clk) begin
    buffer <= {masked, buffer[BUFFER_WORDS*64-1:LANES*8]};
  end

  assign window_samples = buffer[(LANES+31)*8-1:0];

  // --------------------------------------------------------------------------
  // Window control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_last  <= 1'b0;
      window_group <= '0;
    end else begin
      window_valid <= block_stage[3];
      window_last  <= last_stage[3];
      if (scan_start)
        window_group <= '0;
      else if (window_valid)
        window_group <= window_group + 13'(WORDS);
    end
  end

endmodule
