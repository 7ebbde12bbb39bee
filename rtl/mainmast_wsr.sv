// ----------------------------------------------------------------------------
// mainmast_wsr.sv    write-splice recovery engine top level
// ----------------------------------------------------------------------------

// Register bank gates, which the 1.6 GHz grade's define also sets
`ifdef WSR_GRADE_1G6
`ifndef WSR_BANK_GATES
`define WSR_BANK_GATES
`endif
`endif

module mainmast_wsr #(
  parameter int LANES = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,
  input  logic [15:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]        scan_out,
  input  logic               bist_start,
  output logic               bist_done,
  output logic               bist_fail,
  output logic [5:0]         bist_fail_macro,

  input  logic               w_valid,
  input  logic               w_sos,
  input  logic               w_eos,
  input  logic [1:0]         w_tag,
  input  logic [7:0]         w_sample0,
  input  logic [7:0]         w_sample1,
  input  logic [3:0]         w_soft0,
  input  logic [3:0]         w_soft1,

  output logic               e_valid,
  input  logic               e_ready,
  output logic               e_sop,
  output logic               e_eop,
  output logic               e_resp,
  output logic [127:0]       e_data,
  output logic [31:0]        e_decision
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Reset and BIST start
  // ==========================================================================

  logic               reset_first;
  logic               reset;
  logic               bist_hold;
  logic               bist_hold_last;
  logic               bist_begin;
  logic               capture_reset;
  logic               engine_reset;

  wsr_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_first (reset_first),
    .reset       (reset)
  );

  // The synchronizer and the edge detector have no reset, so that a
  // bist_start held high through a reset does not start a second test.
  wsr_sync u_bist_start_sync (
    .clk      (clk),
    .data_in  (bist_start),
    .data_out (bist_hold)
  );

  always_ff @(posedge clk)
    bist_hold_last <= bist_hold;

  assign bist_begin    = bist_hold & ~bist_hold_last;
  assign capture_reset = reset_first | bist_hold;
  assign engine_reset  = reset | bist_hold;

  // ==========================================================================
  // Capture and configuration
  // ==========================================================================

  logic               config_write;
  logic               config_read;
  logic [7:0]         config_address;
  logic [15:0]        config_data;
  logic               retry_start;
  logic               lgr_start;
  logic               retry_end;
  logic               sector_dropped;
  logic               capture_cut;
  logic               readout_done;
  logic               busy;
  logic               lgr_valid;
  logic               retry_lgr_valid;
  logic               scan_start;
  logic [15:0]        sector_length;
  logic               short_sector;
  logic               long_sector;

  logic [17:0]        sample_write_enable;
  logic [7:0]         sample_write_row;
  logic [63:0]        sample_write_data;
  logic [8:0]         retry_write_enable;
  logic [8:0]         good_write_enable;
  logic [7:0]         soft_write_row;
  logic [63:0]        soft_write_data;

  wsr_capture u_capture (
    .clk                 (clk),
`ifdef WSR_BANK_GATES
    .test_mode           (test_mode),
`endif
    .rst                 (capture_reset),
    .w_valid             (w_valid),
    .w_sos               (w_sos),
    .w_eos               (w_eos),
    .w_tag               (w_tag),
    .w_sample0           (w_sample0),
    .w_sample1           (w_sample1),
    .w_soft0             (w_soft0),
    .w_soft1             (w_soft1),
    .config_write        (config_write),
    .config_read         (config_read),
    .config_address      (config_address),
    .config_data         (config_data),
    .retry_start         (retry_start),
    .lgr_start           (lgr_start),
    .retry_end           (retry_end),
    .sector_dropped      (sector_dropped),
    .capture_cut         (capture_cut),
    .readout_done        (readout_done),
    .busy                (busy),
    .lgr_valid           (lgr_valid),
    .retry_lgr_valid     (retry_lgr_valid),
    .scan_start          (scan_start),
    .sector_length       (sector_length),
    .short_sector        (short_sector),
    .long_sector         (long_sector),
    .sample_write_enable (sample_write_enable),
    .sample_write_row    (sample_write_row),
    .sample_write_data   (sample_write_data),
    .retry_write_enable  (retry_write_enable),
    .good_write_enable   (good_write_enable),
    .soft_write_row      (soft_write_row),
    .soft_write_data     (soft_write_data)
  );

  logic [95:0]        active_template;
  logic [13:0]        active_peak_threshold;
  logic [15:0]        active_energy_threshold;
  logic [9:0]         active_guard;
  logic [4:0]         active_splice_offset;
  logic               active_substitute;
  logic [7:0]         lgr_id;
  logic [7:0]         retry_id;
  logic               response_loaded;
  logic               response_sent;
  logic               response_valid;
  logic [23:0]        response_data;
  logic [35:0]        bist_map;

  logic               decision_done;
  logic [31:0]        decision_record;

  wsr_config #(
    .LANES (LANES)
  ) u_config (
    .clk                     (clk),
`ifdef WSR_BANK_GATES
    .test_mode               (test_mode),
`endif
    .rst                     (reset_first),
    .queue_rst               (capture_reset),
    .config_write            (config_write),
    .config_read             (config_read),
    .config_address          (config_address),
    .config_data             (config_data),
    .retry_start             (retry_start),
    .lgr_start               (lgr_start),
    .retry_end               (retry_end),
    .sector_dropped          (sector_dropped),
    .capture_cut             (capture_cut),
    .busy                    (busy),
    .lgr_valid               (lgr_valid),
    .decision_done           (decision_done),
    .decision_record         (decision_record),
    .bist_done               (bist_done),
    .bist_fail               (bist_fail),
    .bist_map                (bist_map),
    .active_template         (active_template),
    .active_peak_threshold   (active_peak_threshold),
    .active_energy_threshold (active_energy_threshold),
    .active_guard            (active_guard),
    .active_splice_offset    (active_splice_offset),
    .active_substitute       (active_substitute),
    .lgr_id                  (lgr_id),
    .retry_id                (retry_id),
    .response_loaded         (response_loaded),
    .response_sent           (response_sent),
    .response_valid          (response_valid),
    .response_data           (response_data)
  );

  // ==========================================================================
  // Scan clock gates
  // ==========================================================================

  // The first flop to see scan_start is gated, so scan_start opens the gates.
  logic               scan_busy;
  logic               scan_clock_enable;
  logic               scan_read_clk;
  logic               correlator_clk;
  logic               peak_clk;
  logic               energy_clk;
  logic               decision_clk;

  assign scan_clock_enable = engine_reset | scan_start | scan_busy;

  wsr_clock_gate u_scan_read_clock_gate (
    .clk         (clk),
    .enable      (scan_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (scan_read_clk)
  );

  wsr_clock_gate u_correlator_clock_gate (
    .clk         (clk),
    .enable      (scan_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (correlator_clk)
  );

  wsr_clock_gate u_peak_clock_gate (
    .clk         (clk),
    .enable      (scan_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (peak_clk)
  );

  wsr_clock_gate u_energy_clock_gate (
    .clk         (clk),
    .enable      (scan_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (energy_clk)
  );

  wsr_clock_gate u_decision_clock_gate (
    .clk         (clk),
    .enable      (scan_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (decision_clk)
  );

  // ==========================================================================
  // Scan and decision
  // ==========================================================================

  logic [17:0]                  sample_read_enable;
  logic [18*8-1:0]              sample_read_address;
  logic [18*64-1:0]             sample_read_data;

  logic                         window_valid;
  logic                         window_last;
  logic [12:0]                  window_group;
  logic [(LANES+31)*8-1:0]      window_samples;

  logic                         score_valid;
  logic                         score_last;
  logic [12:0]                  score_group;
  logic [LANES*15-1:0]          scores;

  logic                         peak_done;
  logic [3:0]                   candidate_valid;
  logic [4*16-1:0]              candidate_lag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4*15-1:0]              candidate_score;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                         energy_done;
  logic                         energy_exists;
  logic [20:0]                  energy_step;
  logic [15:0]                  energy_position;

  logic                         decision_substitute;
  logic [15:0]                  decision_length;
  logic [15:0]                  decision_retry_end;
  logic [15:0]                  decision_guard_end;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                         decision_found;
  logic [15:0]                  decision_position;
  logic [9:0]                   decision_guard;
  /* verilator lint_on UNUSEDSIGNAL */

  wsr_scan_read #(
    .LANES (LANES)
  ) u_scan_read (
    .clk                 (scan_read_clk),
    .rst                 (engine_reset),
    .scan_start          (scan_start),
    .sector_length       (sector_length),
    .sample_read_enable  (sample_read_enable),
    .sample_read_address (sample_read_address),
    .sample_read_data    (sample_read_data),
    .window_valid        (window_valid),
    .window_last         (window_last),
    .window_group        (window_group),
    .window_samples      (window_samples)
  );

  wsr_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk                   (correlator_clk),
    .rst                   (engine_reset),
    .template_coefficients (active_template),
    .window_valid          (window_valid),
    .window_last           (window_last),
    .window_group          (window_group),
    .window_samples        (window_samples),
    .score_valid           (score_valid),
    .score_last            (score_last),
    .score_group           (score_group),
    .scores                (scores)
  );

  wsr_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk             (peak_clk),
    .rst             (engine_reset),
    .scan_start      (scan_start),
    .peak_threshold  (active_peak_threshold),
    .score_valid     (score_valid),
    .score_last      (score_last),
    .score_group     (score_group),
    .scores          (scores),
    .peak_done       (peak_done),
    .candidate_valid (candidate_valid),
    .candidate_score (candidate_score),
    .candidate_lag   (candidate_lag)
  );

  wsr_energy #(
    .LANES (LANES)
  ) u_energy (
    .clk             (energy_clk),
    .rst             (engine_reset),
    .scan_start      (scan_start),
    .sector_length   (sector_length),
    .window_valid    (window_valid),
    .window_last     (window_last),
    .window_group    (window_group),
    .window_samples  (window_samples[LANES*8-1:0]),
    .energy_done     (energy_done),
    .energy_exists   (energy_exists),
    .energy_step     (energy_step),
    .energy_position (energy_position)
  );

  wsr_decision u_decision (
    .clk                 (decision_clk),
    .rst                 (engine_reset),
    .scan_start          (scan_start),
    .scan_busy           (scan_busy),
    .peak_done           (peak_done),
    .candidate_valid     (candidate_valid),
    .candidate_lag       (candidate_lag),
    .energy_done         (energy_done),
    .energy_exists       (energy_exists),
    .energy_step         (energy_step),
    .energy_position     (energy_position),
    .active_substitute   (active_substitute),
    .energy_threshold    (active_energy_threshold),
    .guard_length        (active_guard),
    .splice_offset       (active_splice_offset),
    .sector_length       (sector_length),
    .short_sector        (short_sector),
    .long_sector         (long_sector),
    .lgr_valid           (retry_lgr_valid),
    .lgr_id              (lgr_id),
    .retry_id            (retry_id),
    .decision_done       (decision_done),
    .decision_found      (decision_found),
    .decision_substitute (decision_substitute),
    .decision_position   (decision_position),
    .decision_guard      (decision_guard),
    .decision_length     (decision_length),
    .decision_retry_end  (decision_retry_end),
    .decision_guard_end  (decision_guard_end),
    .decision_record     (decision_record)
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  logic               read_clock_enable;
  logic               read_clk;
  logic [9*8-1:0]     read_address;
  logic [8:0]         retry_read_enable;
  logic [8:0]         good_read_enable;
  logic [9*64-1:0]    retry_read_data;
  logic [9*64-1:0]    good_read_data;

  wsr_clock_gate u_readout_clock_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  wsr_readout u_readout (
    .clk                 (clk),
    .read_clk            (read_clk),
`ifdef WSR_BANK_GATES
    .test_mode           (test_mode),
`endif
    .rst                 (engine_reset),
    .rst_n               (rst_n),
    .read_clock_enable   (read_clock_enable),
    .decision_done       (decision_done),
    .decision_substitute (decision_substitute),
    .decision_length     (decision_length),
    .decision_retry_end  (decision_retry_end),
    .decision_guard_end  (decision_guard_end),
    .decision_record     (decision_record),
    .read_address        (read_address),
    .retry_read_enable   (retry_read_enable),
    .good_read_enable    (good_read_enable),
    .retry_read_data     (retry_read_data),
    .good_read_data      (good_read_data),
    .response_valid      (response_valid),
    .response_data       (response_data),
    .response_loaded     (response_loaded),
    .response_sent       (response_sent),
    .readout_done        (readout_done),
    .e_ready             (e_ready),
    .e_valid             (e_valid),
    .e_sop               (e_sop),
    .e_eop               (e_eop),
    .e_resp              (e_resp),
    .e_data              (e_data),
    .e_decision          (e_decision)
  );

  // ==========================================================================
  // BIST controllers
  // ==========================================================================

  // Groups 0 to 3 test S0 to S8, S9 to S17, C0 to C8 and G0 to G8.
  logic [3:0]         bist_clk;
  logic [3:0]         group_done;
  logic [35:0]        macro_fail;

  logic               bus_select [4];
  logic               bus_ce     [4];
  logic               bus_we     [4];
  logic [7:0]         bus_addr   [4];
  logic [63:0]        bus_wdata  [4];
  logic               bus_check  [4];
  logic [63:0]        bus_expect [4];
  logic               bus_clear  [4];

  // The gate stays open one cycle after bist_start falls.
  logic               bist_clock_enable;

  assign bist_clock_enable = reset | bist_hold | bist_hold_last;

  // A test ended early leaves a controller frozen with its select high, so the
  // collars take the select only while the synchronized bist_start is high.
  logic               collar_select [4];

  for (genvar k = 0; k < 4; k++) begin : g_bist
    assign collar_select[k] = bus_select[k] & bist_hold;

    wsr_clock_gate u_bist_clock_gate (
      .clk         (clk),
      .enable      (bist_clock_enable),
      .test_enable (test_mode),
      .gated_clk   (bist_clk[k])
    );

    wsr_bist_controller #(
      .FIRST (9 * k)
    ) u_bist_controller (
      .clk         (bist_clk[k]),
      .rst         (reset),
      .start       (bist_begin),
      .done        (group_done[k]),
      .fail        (macro_fail[9*k +: 9]),
      .fail_map    (bist_map[9*k +: 9]),
      .bist_select (bus_select[k]),
      .bist_ce     (bus_ce[k]),
      .bist_we     (bus_we[k]),
      .bist_addr   (bus_addr[k]),
      .bist_wdata  (bus_wdata[k]),
      .bist_check  (bus_check[k]),
      .bist_expect (bus_expect[k]),
      .bist_clear  (bus_clear[k])
    );
  end

  // BIST status pins
  logic [5:0]         lowest_fail;

  always_comb begin
    lowest_fail = 6'd63;
    for (int macro = 35; macro >= 0; macro--)
      if (bist_map[macro])
        lowest_fail = 6'(macro);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_done       <= 1'b0;
      bist_fail       <= 1'b0;
      bist_fail_macro <= 6'd63;
    end else begin
      bist_done       <= &group_done;
      bist_fail       <= |bist_map;
      bist_fail_macro <= lowest_fail;
    end
  end

  // ==========================================================================
  // Sample store S0 to S17
  // ==========================================================================

  // Scan reads and capture writes never meet at one macro, so the write
  // enable selects the row.
  for (genvar i = 0; i < 18; i++) begin : g_sample_bank
    wsr_bist_collar u_collar (
      .clk         (clk),
      .bist_clk    (bist_clk[i / 9]),
      .func_ce     (sample_write_enable[i] | sample_read_enable[i]),
      .func_we     (sample_write_enable[i]),
      .func_addr   (sample_write_enable[i] ? sample_write_row : sample_read_address[i*8 +: 8]),
      .func_wdata  (sample_write_data),
      .rdata       (sample_read_data[i*64 +: 64]),
      .bist_select (collar_select[i / 9]),
      .bist_ce     (bus_ce[i / 9]),
      .bist_we     (bus_we[i / 9]),
      .bist_addr   (bus_addr[i / 9]),
      .bist_wdata  (bus_wdata[i / 9]),
      .bist_check  (bus_check[i / 9]),
      .bist_expect (bus_expect[i / 9]),
      .bist_clear  (bus_clear[i / 9]),
      .bist_fail   (macro_fail[i])
    );
  end

  // ==========================================================================
  // Soft stores C0 to C8 and G0 to G8
  // ==========================================================================

  for (genvar i = 0; i < 9; i++) begin : g_retry_bank
    wsr_bist_collar u_collar (
      .clk         (clk),
      .bist_clk    (bist_clk[2]),
      .func_ce     (retry_write_enable[i] | retry_read_enable[i]),
      .func_we     (retry_write_enable[i]),
      .func_addr   (retry_write_enable[i] ? soft_write_row : read_address[i*8 +: 8]),
      .func_wdata  (soft_write_data),
      .rdata       (retry_read_data[i*64 +: 64]),
      .bist_select (collar_select[2]),
      .bist_ce     (bus_ce[2]),
      .bist_we     (bus_we[2]),
      .bist_addr   (bus_addr[2]),
      .bist_wdata  (bus_wdata[2]),
      .bist_check  (bus_check[2]),
      .bist_expect (bus_expect[2]),
      .bist_clear  (bus_clear[2]),
      .bist_fail   (macro_fail[18 + i])
    );
  end

  for (genvar i = 0; i < 9; i++) begin : g_good_bank
    wsr_bist_collar u_collar (
      .clk         (clk),
      .bist_clk    (bist_clk[3]),
      .func_ce     (good_write_enable[i] | good_read_enable[i]),
      .func_we     (good_write_enable[i]),
      .func_addr   (good_write_enable[i] ? soft_write_row : read_address[i*8 +: 8]),
      .func_wdata  (soft_write_data),
      .rdata       (good_read_data[i*64 +: 64]),
      .bist_select (collar_select[3]),
      .bist_ce     (bus_ce[3]),
      .bist_we     (bus_we[3]),
      .bist_addr   (bus_addr[3]),
      .bist_wdata  (bus_wdata[3]),
      .bist_check  (bus_check[3]),
      .bist_expect (bus_expect[3]),
      .bist_clear  (bus_clear[3]),
      .bist_fail   (macro_fail[27 + i])
    );
  end

endmodule
