// ----------------------------------------------------------------------------
// wsr_capture.sv    west stream capture and write pipeline
// ----------------------------------------------------------------------------

// Register bank gates, which the 1.6 GHz grade's define also sets
`ifdef WSR_GRADE_1G6
`ifndef WSR_BANK_GATES
`define WSR_BANK_GATES
`endif
`endif

module wsr_capture (
  input  logic               clk,
`ifdef WSR_BANK_GATES
  input  logic               test_mode,
`endif
  input  logic               rst,

  input  logic               w_valid,
  input  logic               w_sos,
  input  logic               w_eos,
  input  logic [1:0]         w_tag,
  input  logic [7:0]         w_sample0,
  input  logic [7:0]         w_sample1,
  input  logic [3:0]         w_soft0,
  input  logic [3:0]         w_soft1,

  output logic               config_write,
  output logic               config_read,
  output logic [7:0]         config_address,
  output logic [15:0]        config_data,

  output logic               retry_start,
  output logic               lgr_start,
  output logic               retry_end,
  output logic               sector_dropped,
  output logic               capture_cut,

  input  logic               readout_done,
  output logic               busy,
  output logic               lgr_valid,
  output logic               retry_lgr_valid,

  output logic               scan_start,
  output logic [15:0]        sector_length,
  output logic               short_sector,
  output logic               long_sector,

  output logic [17:0]        sample_write_enable,
  output logic [7:0]         sample_write_row,
  output logic [63:0]        sample_write_data,

  output logic [8:0]         retry_write_enable,
  output logic [8:0]         good_write_enable,
  output logic [7:0]         soft_write_row,
  output logic [63:0]        soft_write_data
);

  localparam logic [14:0] LAST_BEAT = 15'd18431;

  localparam logic TAG_RETRY = 1'b0;
  localparam logic TAG_LGR   = 1'b1;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // The valid bit has no reset, because a beat presented in the first cycle
  // after reset must be taken. The decode ignores beats while in reset.
  logic               in_valid;
  logic               in_sos;
  logic               in_eos;
  logic [1:0]         in_tag;
  logic [7:0]         in_sample0;
  logic [7:0]         in_sample1;
  logic [3:0]         in_soft0;
  logic [3:0]         in_soft1;

  always_ff @(posedge clk) begin
    in_valid   <= w_valid;
    in_sos     <= w_sos;
    in_eos     <= w_eos;
    in_tag     <= w_tag;
    in_sample0 <= w_sample0;
    in_sample1 <= w_sample1;
    in_soft0   <= w_soft0;
    in_soft1   <= w_soft1;
  end

  // --------------------------------------------------------------------------
  // Tag decode
  // --------------------------------------------------------------------------

  logic               beat;
  logic               sample_beat;
  logic               start_mark;

  assign beat        = in_valid & ~rst;
  assign sample_beat = beat & ~in_tag[1];
  assign start_mark  = sample_beat & in_sos;

  assign config_write   = beat & (in_tag == 2'd2);
  assign config_read    = beat & (in_tag == 2'd3);
  assign config_address = in_sample0;
  assign config_data    = {in_soft1, in_soft0, in_sample1};

  // --------------------------------------------------------------------------
  // Capture state
  // --------------------------------------------------------------------------

  logic               capture_open;
  logic               capture_tag;
  logic [14:0]        beat_count;

  logic               start_accepted;
  logic               take;
  logic               take_tag;
  logic [14:0]        current_beat;
  logic               last_beat;
  logic               retry_last;
  logic               lgr_complete;

  always_comb begin
    start_accepted = start_mark & ~busy;
    take           = start_accepted
                   | (sample_beat & ~in_sos & capture_open & (in_tag[0] == capture_tag));
    take_tag       = start_accepted ? in_tag[0] : capture_tag;
    current_beat   = start_accepted ? 15'd0 : beat_count;
    last_beat      = take & (in_eos | (current_beat == LAST_BEAT));
    retry_last     = last_beat & (take_tag == TAG_RETRY);
    lgr_complete   = last_beat & (take_tag == TAG_LGR) & (current_beat == LAST_BEAT);
  end

  assign retry_start    = start_accepted & (in_tag[0] == TAG_RETRY);
  assign lgr_start      = start_accepted & (in_tag[0] == TAG_LGR);
  assign retry_end      = retry_last;
  assign sector_dropped = start_mark & busy;
  assign capture_cut    = start_accepted & capture_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_open <= 1'b0;
      capture_tag  <= TAG_RETRY;
      beat_count   <= '0;
    end else if (take) begin
      capture_open <= ~last_beat;
      capture_tag  <= take_tag;
      beat_count   <= current_beat + 15'd1;
    end
  end

  // Sector length and limit flags
`ifdef WSR_BANK_GATES
  logic               sector_clk;

  wsr_clock_gate u_sector_clock_gate (
    .clk         (clk),
    .enable      (rst | retry_last),
    .test_enable (test_mode),
    .gated_clk   (sector_clk)
  );

  always_ff @(posedge sector_clk) begin
    if (rst) begin
      sector_length <= '0;
      short_sector  <= 1'b0;
      long_sector   <= 1'b0;
    end else begin
      sector_length <= {current_beat, 1'b0} + 16'd2;
      short_sector  <= in_eos & (current_beat != LAST_BEAT);
      long_sector   <= ~in_eos;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (rst) begin
      sector_length <= '0;
      short_sector  <= 1'b0;
      long_sector   <= 1'b0;
    end else if (retry_last) begin
      sector_length <= {current_beat, 1'b0} + 16'd2;
      short_sector  <= in_eos & (current_beat != LAST_BEAT);
      long_sector   <= ~in_eos;
    end
  end
`endif

  // Busy from the RETRY's last beat to the readout's last transfer
  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (retry_last)
      busy <= 1'b1;
    else if (readout_done)
      busy <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  logic [1:0]         sample_slot;
  logic [2:0]         soft_slot;
  logic [63:0]        sample_word;
  logic [63:0]        soft_word;
  logic [63:0]        sample_merged;
  logic [63:0]        soft_merged;

  assign sample_slot = current_beat[1:0];
  assign soft_slot   = current_beat[2:0];

  // Constant part-selects only: a variable one becomes a negative part-select
  // index in the open synthesizer's Verilog, which the simulator reads as zero.
  always_comb begin
    sample_merged = sample_word;
    for (int slot = 0; slot < 4; slot++) begin
      if (sample_slot == 2'(slot))
        sample_merged[slot*16 +: 16] = {in_sample1, in_sample0};
    end
    soft_merged = soft_word;
    for (int slot = 0; slot < 8; slot++) begin
      if (soft_slot == 3'(slot))
        soft_merged[slot*8 +: 8] = {in_soft1, in_soft0};
    end
  end

  // The assembly registers also hold a finished word for the write register,
  // which loads it before the next beat changes its first slot.
  always_ff @(posedge clk) begin
    if (take) begin
      sample_word <= sample_merged;
      soft_word   <= soft_merged;
    end
  end

  // --------------------------------------------------------------------------
  // Bank and row counters
  // --------------------------------------------------------------------------

  logic               sample_done;
  logic               soft_done;
  logic [4:0]         sample_bank;
  logic [7:0]         sample_row;
  logic [3:0]         soft_bank;
  logic [7:0]         soft_row;
  logic [4:0]         current_sample_bank;
  logic [7:0]         current_sample_row;
  logic [3:0]         current_soft_bank;
  logic [7:0]         current_soft_row;

  always_comb begin
    sample_done         = take & (take_tag == TAG_RETRY) & ((sample_slot == 2'd3) | last_beat);
    soft_done           = take & ((soft_slot == 3'd7) | last_beat);
    current_sample_bank = start_accepted ? 5'd0 : sample_bank;
    current_sample_row  = start_accepted ? 8'd0 : sample_row;
    current_soft_bank   = start_accepted ? 4'd0 : soft_bank;
    current_soft_row    = start_accepted ? 8'd0 : soft_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_bank <= '0;
      sample_row  <= '0;
    end else if (start_accepted & ~sample_done) begin
      sample_bank <= 5'd0;
      sample_row  <= 8'd0;
    end else if (sample_done) begin
      if (current_sample_bank == 5'd17) begin
        sample_bank <= 5'd0;
        if (current_sample_row != 8'd255)
          sample_row <= current_sample_row + 8'd1;
        else
          sample_row <= current_sample_row;
      end else begin
        sample_bank <= current_sample_bank + 5'd1;
        sample_row  <= current_sample_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_bank <= '0;
      soft_row  <= '0;
    end else if (start_accepted & ~soft_done) begin
      soft_bank <= 4'd0;
      soft_row  <= 8'd0;
    end else if (soft_done) begin
      if (current_soft_bank == 4'd8) begin
        soft_bank <= 4'd0;
        if (current_soft_row != 8'd255)
          soft_row <= current_soft_row + 8'd1;
        else
          soft_row <= current_soft_row;
      end else begin
        soft_bank <= current_soft_bank + 4'd1;
        soft_row  <= current_soft_row;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write requests
  // --------------------------------------------------------------------------

  logic               sample_request;
  logic [4:0]         sample_request_bank;
  logic [7:0]         sample_request_row;
  logic               soft_request;
  logic               soft_request_good;
  logic [3:0]         soft_request_bank;
  logic [7:0]         soft_request_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_request <= 1'b0;
      soft_request   <= 1'b0;
    end else begin
      sample_request <= sample_done;
      soft_request   <= soft_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_done) begin
      sample_request_bank <= current_sample_bank;
      sample_request_row  <= current_sample_row;
    end
    if (soft_done) begin
      soft_request_good   <= take_tag;
      soft_request_bank   <= current_soft_bank;
      soft_request_row    <= current_soft_row;
    end
  end

  // --------------------------------------------------------------------------
  // Write registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_write_enable <= '0;
      retry_write_enable  <= '0;
      good_write_enable   <= '0;
    end else begin
      for (int bank = 0; bank < 18; bank++)
        sample_write_enable[bank] <= sample_request & (sample_request_bank == 5'(bank));
      for (int bank = 0; bank < 9; bank++) begin
        retry_write_enable[bank] <= soft_request & ~soft_request_good & (soft_request_bank == 4'(bank));
        good_write_enable[bank]  <= soft_request &  soft_request_good & (soft_request_bank == 4'(bank));
      end
    end
  end

`ifdef WSR_BANK_GATES
  logic               sample_write_clk;
  logic               soft_write_clk;

  wsr_clock_gate u_sample_write_clock_gate (
    .clk         (clk),
    .enable      (sample_request),
    .test_enable (test_mode),
    .gated_clk   (sample_write_clk)
  );

  wsr_clock_gate u_soft_write_clock_gate (
    .clk         (clk),
    .enable      (soft_request),
    .test_enable (test_mode),
    .gated_clk   (soft_write_clk)
  );

  always_ff @(posedge sample_write_clk) begin
    sample_write_row  <= sample_request_row;
    sample_write_data <= sample_word;
  end

  always_ff @(posedge soft_write_clk) begin
    soft_write_row    <= soft_request_row;
    soft_write_data   <= soft_word;
  end
`else
  always_ff @(posedge clk) begin
    if (sample_request) begin
      sample_write_row  <= sample_request_row;
      sample_write_data <= sample_word;
    end
    if (soft_request) begin
      soft_write_row    <= soft_request_row;
      soft_write_data   <= soft_word;
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Scan start and last-good-read flag
  // --------------------------------------------------------------------------

  // Both act three edges after the last beat is decoded, one edge after the
  // write register has presented the last word to its macro.
  logic [2:0]         retry_finish;
  logic [2:0]         lgr_finish;
  logic               lgr_clear;

  assign lgr_clear = start_mark & (in_tag[0] == TAG_LGR);

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_finish <= '0;
      lgr_finish   <= '0;
    end else begin
      retry_finish <= {retry_finish[1:0], retry_last};
      lgr_finish   <= lgr_clear ? 3'd0 : {lgr_finish[1:0], lgr_complete};
    end
  end

  assign scan_start = retry_finish[2];

  always_ff @(posedge clk) begin
    if (rst)
      lgr_valid <= 1'b0;
    else if (lgr_clear)
      lgr_valid <= 1'b0;
    else if (lgr_finish[2])
      lgr_valid <= 1'b1;
  end

  // Flag frozen for the sector at the RETRY's last beat
  // A complete LGR load whose last write is still on its way counts as set.
  always_ff @(posedge clk) begin
    if (rst)
      retry_lgr_valid <= 1'b0;
    else if (retry_last)
      retry_lgr_valid <= lgr_valid | (|lgr_finish);
  end

endmodule
