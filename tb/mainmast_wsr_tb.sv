// ----------------------------------------------------------------------------
// mainmast_wsr_tb.sv    self-checking top-level testbench of mainmast_wsr
// ----------------------------------------------------------------------------

// The metal revision that the design under test reads back in
// CAPABILITY[15:12], set by the design file of a metal-only revision
`ifndef WSR_METAL_REVISION
`define WSR_METAL_REVISION 0
`endif

module mainmast_wsr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Case file limits and codes
  // --------------------------------------------------------------------------

  localparam int MAX_LINES         = 1 << 20;
  localparam int MAX_SECTOR_BEATS  = 1 << 18;
  localparam int MAX_RESPONSES     = 1 << 10;
  localparam int MAX_SEGMENTS      = 16;
  localparam int SEGMENT_WORDS     = 8;

  localparam int SECTOR_SAMPLES    = 36864;
  localparam int READOUT_BEATS     = 1152;
  localparam int DECISION_MARGIN   = 64;
  localparam int BIST_LIMIT        = 40000;
  localparam int DRAIN_LIMIT       = 16000;
  localparam int NO_MACRO          = 63;

  // CAPABILITY fields
  localparam logic [7:0] ADDRESS_CAPABILITY = 8'h00;
  localparam logic [3:0] VERSION            = 4'd2;
  localparam logic [3:0] METAL_REVISION     = 4'(`WSR_METAL_REVISION);

  // e_ready modes of control.hex
  localparam logic [1:0] READY_HIGH   = 2'd0;
  localparam logic [1:0] READY_LOW    = 2'd1;
  localparam logic [1:0] READY_RANDOM = 2'd2;
  localparam logic [1:0] READY_FOLLOW = 2'd3;

  // Transitions ahead of a segment
  localparam int KIND_RESET        = 1;
  localparam int KIND_RANDOM_START = 2;
  localparam int KIND_BIST         = 3;

  localparam int FLAG_TRAFFIC      = 'h01;
  localparam int FLAG_READY_RANDOM = 'h02;
  localparam int FLAG_READY_LOW    = 'h04;
  localparam int FLAG_ANY_TIME     = 'h08;
  localparam int FLAG_FAULT_END    = 'h10;
  localparam int FLAG_LATENCY      = 'h20;
  localparam int FLAG_MINIMUM      = 'h40;
  localparam int FLAG_RESTART      = 'h80;
  localparam int FLAG_BIST_RUNNING = 'h100;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;
  logic [5:0]   bist_fail_macro;

  logic         w_valid;
  logic         w_sos;
  logic         w_eos;
  logic [1:0]   w_tag;
  logic [7:0]   w_sample0;
  logic [7:0]   w_sample1;
  logic [3:0]   w_soft0;
  logic [3:0]   w_soft1;

  logic         e_valid;
  logic         e_ready;
  logic         e_sop;
  logic         e_eop;
  logic         e_resp;
  logic [127:0] e_data;
  logic [31:0]  e_decision;

  mainmast_wsr dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .w_valid         (w_valid),
    .w_sos           (w_sos),
    .w_eos           (w_eos),
    .w_tag           (w_tag),
    .w_sample0       (w_sample0),
    .w_sample1       (w_sample1),
    .w_soft0         (w_soft0),
    .w_soft1         (w_soft1),
    .e_valid         (e_valid),
    .e_ready         (e_ready),
    .e_sop           (e_sop),
    .e_eop           (e_eop),
    .e_resp          (e_resp),
    .e_data          (e_data),
    .e_decision      (e_decision)
  );

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------

  logic [31:0]  west_lines     [MAX_LINES];
  logic [3:0]   control_lines  [MAX_LINES];
  logic [163:0] sector_lines   [MAX_SECTOR_BEATS];
  logic [163:0] response_lines [MAX_RESPONSES];
  logic [31:0]  segment_words  [MAX_SEGMENTS * SEGMENT_WORDS];
  logic [31:0]  count_words    [8];

  string        test_name;
  string        counts_text;
  string        cases_folder;
  int           seed;
  int           fault_ends[$];
  int           fault_end_index;
  int           bridge_end;
  int           error_limit = 20;
  real          period_ns;

  int           line_total;
  int           segment_total;
  int           lanes;
  int           scan_bound;
  int           line_base     [MAX_SEGMENTS];
  int           sector_base   [MAX_SEGMENTS];
  int           response_base [MAX_SEGMENTS];

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  logic [63:0]  random_state;
  int           edge_number = 0;
  int           error_count = 0;
  int           watchdog_limit = 1 << 30;
  bit           checking = 0;
  realtime      last_edge_time;

  // Scoreboard
  int           segment_now;
  int           sector_first;
  int           sector_index;
  int           sector_end;
  int           sector_least;
  int           sector_most;
  int           response_index;
  int           response_end;
  int           sectors_done;
  int           responses_done;

  // Port history
  bit           reset_before;
  int           reset_edges;
  bit           valid_before;
  bit           offer_before;
  logic [162:0] offer_beat;
  int           ready_high_run;
  int           bist_high_run;
  int           bist_low_run;
  bit           readout_open;
  bit           in_sector;
  bit           ready_low_in_sector;
  int           sop_edge;

  // Readout start timing
  int           mark_queue [$];
  int           scan_cycles_max;
  int           readout_cycles_max;
  int           capability_lanes;

  // BIST
  bit           pins_check;
  logic [9:0]   pins_expected;
  int           bist_rise_edge;
  bit           bist_watch;
  bit           latency_watch;
  int           stop_latency;
  int           bist_cycles_first;
  int           bist_cycles_max;
  logic [1:0]   ready_mode;

  // --------------------------------------------------------------------------
  // Utilities
  // --------------------------------------------------------------------------

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic real random_fraction();
    return 0.05 + 0.9 * real'(random_word() % 1000) / 1000.0;
  endfunction

  task automatic fail(input string text);
    error_count++;
    $display("ERROR cycle %0d: %s", edge_number, text);
    if (error_count >= error_limit)
      finish_run();
  endtask

  task automatic finish_run();
    if (test_name == "workload") begin
      $display("FIGURE lanes %0d", capability_lanes);
      $display("FIGURE scan_cycles %0d", scan_cycles_max);
      $display("FIGURE readout_cycles %0d", readout_cycles_max);
    end
    if (bist_cycles_max > 0)
      $display("FIGURE bist_cycles %0d", bist_cycles_max);
    if (stop_latency > 0)
      $display("FIGURE bist_stop_latency %0d", stop_latency);
    $display("run %s seed %0d: %0d cycles, %0d sector beats and %0d responses checked, %0d errors",
             test_name, seed, edge_number, sectors_done, responses_done, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Counts of a comma-separated list, in order
  function automatic void split_counts(input string text, ref int counts[$]);
    int value = 0;
    counts.delete();
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        counts.push_back(value);
        value = 0;
      end
      else
        value = value * 10 + (text[i] - "0");
    end
    counts.push_back(value);
  endfunction

  function automatic string beat_text(input logic [162:0] beat);
    return $sformatf("resp %0d sop %0d eop %0d decision %08x data %032x",
                     beat[162], beat[161], beat[160], beat[159:128], beat[127:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  initial begin
    period_ns = 0.6667;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Port monitor
  // --------------------------------------------------------------------------

  // East and BIST outputs leave flops, so they change only at a rising edge.
  always @(e_valid, e_sop, e_eop, e_resp, e_data, e_decision, bist_done, bist_fail, bist_fail_macro) begin
    if (checking && edge_number > 0 && $realtime != last_edge_time)
      fail($sformatf("an output changed %0.3f ns after the clock edge", $realtime - last_edge_time));
  end

  always @(posedge clk) begin
    last_edge_time = $realtime;
    edge_number++;
    if (checking)
      check_edge();
    reset_before = !rst_n;
    reset_edges = rst_n ? 0 : reset_edges + 1;
    valid_before = e_valid;
    offer_before = e_valid && !e_ready;
    offer_beat = {e_resp, e_sop, e_eop, e_decision, e_data};
    ready_high_run = e_ready ? ready_high_run + 1 : 0;
    bist_high_run = bist_start ? bist_high_run + 1 : 0;
    bist_low_run = bist_start ? 0 : bist_low_run + 1;
    if (edge_number > watchdog_limit) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // The vectors carry METAL_REVISION 0, so bits 15:12 of a CAPABILITY
  // response are compared with the bench's WSR_METAL_REVISION instead.
  task automatic check_response(input logic [162:0] beat, input logic [162:0] expected);
    bit field_failed;

    field_failed = 0;
    if (beat[23:16] === ADDRESS_CAPABILITY && expected[23:16] == ADDRESS_CAPABILITY) begin
      expected[15:12] = METAL_REVISION;
      if (beat[15:12] !== METAL_REVISION) begin
        fail($sformatf("CAPABILITY METAL_REVISION is %0d, expected %0d (WSR_METAL_REVISION)",
                       beat[15:12], METAL_REVISION));
        field_failed = 1;
      end
      if (beat[11:8] !== VERSION) begin
        fail($sformatf("CAPABILITY VERSION is %0d, expected %0d", beat[11:8], VERSION));
        field_failed = 1;
      end
      if (beat[7:0] !== 8'(lanes)) begin
        fail($sformatf("CAPABILITY LANES is %0d, expected %0d", beat[7:0], lanes));
        field_failed = 1;
      end
    end
    if (!field_failed && beat !== expected)
      fail($sformatf("response %0d is %s, expected %s", response_index, beat_text(beat),
                     beat_text(expected)));
  endtask

  task automatic check_edge();
    logic [162:0] beat;
    bit           bist_window;
    bit           transfer;

    beat = {e_resp, e_sop, e_eop, e_decision, e_data};
    bist_window = bist_start || bist_high_run > 0 || bist_low_run < 4;

    // No beat after the first edge at which rst_n is sampled low
    if (reset_before && (e_valid || e_sop || e_eop || e_resp))
      fail($sformatf("e_valid %0d, e_sop %0d, e_eop %0d, e_resp %0d in reset", e_valid, e_sop, e_eop, e_resp));
    if (reset_before || bist_high_run >= 4) begin
      readout_open = 0;
      in_sector = 0;
    end
    if (reset_edges >= 3 && (bist_done || bist_fail || bist_fail_macro != 6'(NO_MACRO)))
      fail($sformatf("BIST outputs %0d %0d %0d in reset", bist_done, bist_fail, bist_fail_macro));

    // e_valid low while the synchronized bist_start is high
    if (bist_high_run >= 4 && e_valid)
      fail("e_valid high during a memory test");
    if (latency_watch && !e_valid) begin
      latency_watch = 0;
      stop_latency = edge_number - bist_rise_edge;
      if (stop_latency < 2 || stop_latency > 4)
        fail($sformatf("e_valid fell %0d edges after bist_start was sampled high, expected 2 to 4",
                       stop_latency));
    end

    // A beat offered stays unchanged until it transfers
    if (offer_before && !reset_before && !bist_window) begin
      if (!e_valid)
        fail("e_valid fell before the beat transferred");
      else if (beat != offer_beat)
        fail($sformatf("beat changed while held: %s, was %s", beat_text(beat), beat_text(offer_beat)));
    end

    // Readout start and gaps
    if (e_valid && !e_resp && e_sop && !readout_open) begin
      readout_open = 1;
      ready_low_in_sector = 0;
      if (mark_queue.size() > 0) begin
        int latency;
        latency = edge_number - mark_queue.pop_front();
        if (latency > scan_cycles_max)
          scan_cycles_max = latency;
        if (latency > scan_bound)
          fail($sformatf("readout started %0d cycles after the last beat, bound %0d", latency, scan_bound));
      end
    end
    if (e_valid && e_resp && readout_open)
      fail("response offered inside a readout");
    if (readout_open && !e_ready)
      ready_low_in_sector = 1;
    if (in_sector && !e_valid && ready_high_run >= 8 && !reset_before && !bist_window)
      fail("gap in a readout while e_ready stays high");

    // Transfers against the model's vectors
    transfer = e_valid && e_ready && !reset_before;
    if (transfer && e_resp) begin
      if (response_index >= response_end)
        fail($sformatf("unexpected response: %s", beat_text(beat)));
      else
        check_response(beat, response_lines[response_index][162:0]);
      if (e_data[23:16] == ADDRESS_CAPABILITY)
        capability_lanes = int'(e_data[7:0]);
      response_index++;
      responses_done++;
    end
    if (transfer && !e_resp) begin
      if (sector_index >= sector_end)
        fail($sformatf("unexpected sector beat: %s", beat_text(beat)));
      else if (beat != sector_lines[sector_index][162:0])
        fail($sformatf("sector beat %0d (%0d of its sector) is %s, expected %s",
                       sector_index, (sector_index - sector_first) % READOUT_BEATS, beat_text(beat),
                       beat_text(sector_lines[sector_index][162:0])));
      sector_index++;
      sectors_done++;
      if (e_sop) begin
        in_sector = 1;
        sop_edge = edge_number;
      end
      if (e_eop) begin
        int length;
        length = edge_number - sop_edge + 1;
        $display("cycle %0d: sector %0d read out in %0d cycles, record %08x", edge_number,
                 sector_index / READOUT_BEATS, length, e_decision);
        in_sector = 0;
        readout_open = 0;
        if (!ready_low_in_sector) begin
          if (length > readout_cycles_max)
            readout_cycles_max = length;
          if (length != READOUT_BEATS)
            fail($sformatf("readout took %0d cycles with e_ready high", length));
        end
      end
    end

    // BIST results
    if (bist_watch && edge_number == bist_rise_edge + 6 &&
        (bist_done || bist_fail || bist_fail_macro != 6'(NO_MACRO)))
      fail($sformatf("BIST outputs %0d %0d %0d not cleared by the rising bist_start",
                     bist_done, bist_fail, bist_fail_macro));
    if (pins_check && {bist_done, bist_fail, bist_fail_macro} != {pins_expected[8], pins_expected[9], pins_expected[5:0]})
      fail($sformatf("BIST outputs %0d %0d %0d, expected %0d %0d %0d", bist_done, bist_fail, bist_fail_macro,
                     pins_expected[8], pins_expected[9], pins_expected[5:0]));
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic west_idle();
    w_valid   = 1'b0;
    w_sos     = 1'b0;
    w_eos     = 1'b0;
    w_tag     = 2'd0;
    w_sample0 = 8'd0;
    w_sample1 = 8'd0;
    w_soft0   = 4'd0;
    w_soft1   = 4'd0;
  endtask

  task automatic west_random();
    logic [31:0] word;
    logic [31:0] mark;
    word = random_word();
    mark = random_word();
    w_valid   = word[31];
    w_tag     = word[30:29];
    w_sos     = mark[3:0] == 4'd0;
    w_eos     = mark[7:4] == 4'd0;
    w_sample0 = word[23:16];
    w_sample1 = word[15:8];
    w_soft0   = word[7:4];
    w_soft1   = word[3:0];
  endtask

  task automatic west_line(input logic [31:0] line);
    w_valid   = line[28];
    w_sos     = line[27];
    w_eos     = line[26];
    w_tag     = line[25:24];
    w_sample0 = line[23:16];
    w_sample1 = line[15:8];
    w_soft0   = line[7:4];
    w_soft1   = line[3:0];
  endtask

  task automatic drive_ready();
    case (ready_mode)
      READY_HIGH:   e_ready = 1'b1;
      READY_LOW:    e_ready = 1'b0;
      READY_RANDOM: e_ready = random_word() % 2 == 0;
      READY_FOLLOW: e_ready = valid_before;
      default:      e_ready = 1'b1;
    endcase
  endtask

  // One cycle of a segment, driven after the falling edge
  task automatic play_line(input int line);
    @(negedge clk);
    rst_n = 1'b1;
    west_line(west_lines[line]);
    ready_mode = control_lines[line][1:0];
    drive_ready();
    if (control_lines[line][2])
      mark_queue.push_back(edge_number + 1);
  endtask

  // Cycles at the end of a transition, with the west stream idle
  task automatic quiet(input int cycles, input bit ready);
    repeat (cycles) begin
      @(negedge clk);
      west_idle();
      e_ready = ready;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  task automatic random_start();
    int cycles;
    bit pulse;
    cycles = 300 + int'(random_word() % 700);
    pulse = random_word() % 2 == 1;
    checking = 0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      rst_n = 1'b1;
      west_random();
      e_ready = random_word() % 2 == 0;
      bist_start = pulse && i >= 10 && i < 40;
    end
  endtask

  task automatic apply_reset(input int length, input int flags);
    bit running;

    // A test that reset stops, with bist_start falling inside the reset
    running = (flags & FLAG_BIST_RUNNING) != 0;
    if (running) begin
      set_bist(1'b1, 1'b0);
      pins_check = 0;
      repeat (1000) @(negedge clk);
    end

    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      if (i > 0)
        checking = 1;
      rst_n = 1'b0;
      bist_start = running && i < length / 2;
      if ((flags & FLAG_TRAFFIC) != 0)
        west_random();
      else
        west_idle();
      if ((flags & FLAG_READY_RANDOM) != 0)
        e_ready = random_word() % 2 == 0;
      else
        e_ready = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  task automatic set_bist(input bit value, input bit any_time);
    if (any_time) begin
      @(posedge clk);
      #(random_fraction() * period_ns);
    end else begin
      @(negedge clk);
    end
    bist_start = value;
  endtask

  // A pulse between two edges that no flop samples
  task automatic bist_glitch();
    @(posedge clk);
    #(0.15 * period_ns);
    bist_start = 1'b1;
    #(0.25 * period_ns);
    bist_start = 1'b0;
  endtask

  task automatic wait_ready_low_idle(input int flags);
    @(negedge clk);
    west_idle();
    if ((flags & FLAG_READY_LOW) != 0)
      e_ready = 1'b0;
    else
      e_ready = 1'b1;
  endtask

  task automatic run_bist(input int expected, input int flags);
    bit any_time;
    bit was_open;
    int cycles;
    int extra;

    any_time = ((flags & FLAG_ANY_TIME) != 0);
    wait_ready_low_idle(flags);

    // Each such test starts after the next end of +ram_fault_cycles or
    // +ram_bridge_cycles
    if ((flags & FLAG_FAULT_END) != 0) begin
      if (fault_end_index >= fault_ends.size())
        fail("this test needs another count in +ram_fault_cycles");
      else begin
        while (edge_number <= fault_ends[fault_end_index] + 2)
          @(negedge clk);
        fault_end_index++;
      end
    end

    // Sub-cycle glitches have no effect
    if (any_time) begin
      for (int i = 0; i < 3; i++) begin
        bist_glitch();
        @(negedge clk);
        west_idle();
      end
      repeat (4) @(negedge clk);
    end

    // Aborted test, restarted by the next rising edge
    if ((flags & FLAG_RESTART) != 0) begin
      set_bist(1'b1, any_time);
      pins_check = 0;
      repeat (600) @(negedge clk);
      set_bist(1'b0, any_time);
      quiet(16, 1'b1);
      if ((flags & FLAG_READY_LOW) != 0)
        e_ready = 1'b0;
    end

    // Rising edge
    was_open = e_valid;
    set_bist(1'b1, any_time);
    @(posedge clk);
    #0;
    pins_check = 0;
    bist_rise_edge = edge_number;
    bist_watch = 1;
    if ((flags & FLAG_LATENCY) != 0) begin
      if (!was_open || e_ready)
        fail("no beat held on the port when bist_start rose");
      latency_watch = 1;
    end

    // Run until bist_done, with west beats that must be ignored
    forever begin
      @(negedge clk);
      if (((flags & FLAG_TRAFFIC) != 0) && edge_number >= bist_rise_edge + 8)
        west_random();
      else
        west_idle();
      e_ready = ((flags & FLAG_READY_LOW) != 0) && valid_before ? 1'b0 : 1'b1;
      if (edge_number > bist_rise_edge + 8 && bist_done)
        break;
      if (edge_number - bist_rise_edge > BIST_LIMIT) begin
        fail($sformatf("bist_done not raised within %0d cycles", BIST_LIMIT));
        finish_run();
      end
    end
    bist_watch = 0;
    latency_watch = 0;
    west_idle();
    cycles = edge_number - bist_rise_edge;
    if (bist_cycles_first == 0)
      bist_cycles_first = cycles;
    else if (cycles > bist_cycles_first + 4 || cycles < bist_cycles_first - 4)
      fail($sformatf("BIST took %0d cycles, the first %0d", cycles, bist_cycles_first));
    if (cycles > bist_cycles_max)
      bist_cycles_max = cycles;
    $display("BIST %0d: %0d cycles, fail %0d, macro %0d", segment_now + 1, cycles, bist_fail, bist_fail_macro);
    if (bist_fail != (expected != NO_MACRO) || bist_fail_macro != 6'(expected))
      fail($sformatf("BIST gave fail %0d, macro %0d, expected macro %0d", bist_fail, bist_fail_macro, expected));

    // Results hold while bist_start stays high and after it falls
    pins_expected = segment_words[(segment_now + 1) * SEGMENT_WORDS + 6][9:0];
    pins_check = 1;
    extra = ((flags & FLAG_MINIMUM) != 0) ? 0 : 8 + int'(random_word() % 8);
    repeat (extra) @(negedge clk);
    set_bist(1'b0, any_time);
    quiet(((flags & FLAG_MINIMUM) != 0) ? 16 : 16 + int'(random_word() % 8), 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Segments
  // --------------------------------------------------------------------------

  task automatic close_segment();
    int done;
    done = sector_index - sector_first;
    if (done < sector_least || done > sector_most)
      fail($sformatf("segment %0d sent %0d sector beats, expected %0d to %0d",
                     segment_now, done, sector_least, sector_most));
    if (response_index != response_end)
      fail($sformatf("segment %0d sent %0d responses, expected %0d", segment_now,
                     response_index - response_base[segment_now], response_end - response_base[segment_now]));
  endtask

  task automatic open_segment(input int number);
    int word;
    word = number * SEGMENT_WORDS;
    segment_now = number;
    sector_first = sector_base[number];
    sector_index = sector_first;
    sector_end = sector_first + int'(segment_words[word + 2]);
    sector_least = int'(segment_words[word + 3]);
    sector_most = int'(segment_words[word + 4]);
    response_index = response_base[number];
    response_end = response_index + int'(segment_words[word + 5]);
    pins_expected = segment_words[word + 6][9:0];
    pins_check = 1;
    readout_open = 0;
    in_sector = 0;
    mark_queue.delete();
  endtask

  task automatic run_segment(input int number);
    int word;
    int kind;
    int flags;
    int param;

    word = number * SEGMENT_WORDS;
    kind = int'(segment_words[word][3:0]);
    flags = int'(segment_words[word][15:4]);
    param = int'(segment_words[word][31:16]);

    pins_check = 0;
    case (kind)
      KIND_RANDOM_START: begin
        random_start();
        apply_reset(param, flags);
      end
      KIND_RESET:
        apply_reset(param, flags);
      KIND_BIST:
        run_bist(param, flags);
      default: begin
        fail($sformatf("segment %0d has an unknown transition %0d", number, kind));
        finish_run();
      end
    endcase
    if (number > 0)
      close_segment();
    open_segment(number);
    for (int line = line_base[number]; line < line_base[number] + int'(segment_words[word + 1]); line++)
      play_line(line);
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  task automatic load_case();
    string folder;
    int    lines;
    int    sectors;
    int    responses;

    folder = {cases_folder, "/", test_name};
    $readmemh({folder, "/count.hex"}, count_words);
    line_total = int'(count_words[0]);
    segment_total = int'(count_words[3]);
    lanes = int'(count_words[4]);
    if (line_total <= 0 || line_total > MAX_LINES || segment_total <= 0 || segment_total > MAX_SEGMENTS ||
        count_words[1] > MAX_SECTOR_BEATS || count_words[2] > MAX_RESPONSES || !(lanes inside {8, 16, 24})) begin
      fail($sformatf("case %s: counts not readable", folder));
      finish_run();
    end
    $readmemh({folder, "/west.hex"}, west_lines, 0, line_total - 1);
    $readmemh({folder, "/control.hex"}, control_lines, 0, line_total - 1);
    if (count_words[1] > 0)
      $readmemh({folder, "/sectors.hex"}, sector_lines, 0, int'(count_words[1]) - 1);
    if (count_words[2] > 0)
      $readmemh({folder, "/responses.hex"}, response_lines, 0, int'(count_words[2]) - 1);
    $readmemh({folder, "/segments.hex"}, segment_words, 0, segment_total * SEGMENT_WORDS - 1);

    lines = 0;
    sectors = 0;
    responses = 0;
    watchdog_limit = 60000;
    for (int number = 0; number < segment_total; number++) begin
      line_base[number] = lines;
      sector_base[number] = sectors;
      response_base[number] = responses;
      lines += int'(segment_words[number * SEGMENT_WORDS + 1]);
      sectors += int'(segment_words[number * SEGMENT_WORDS + 2]);
      responses += int'(segment_words[number * SEGMENT_WORDS + 5]);
      watchdog_limit += int'(segment_words[number * SEGMENT_WORDS + 1]) + 2000;
      if (segment_words[number * SEGMENT_WORDS][3:0] == 4'(KIND_BIST))
        watchdog_limit += 2 * BIST_LIMIT;
    end
    if (lines != line_total || sectors != int'(count_words[1]) || responses != int'(count_words[2])) begin
      fail($sformatf("case %s: segment table does not add up", folder));
      finish_run();
    end
    scan_bound = SECTOR_SAMPLES / lanes + DECISION_MARGIN;
    $display("run %s: %0d cycles in %0d segments, %0d sector beats, %0d responses, lanes %0d",
             test_name, line_total, segment_total, count_words[1], count_words[2], lanes);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    rst_n      = 1'b0;
    bist_start = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 16'd0;
    e_ready    = 1'b0;
    west_idle();

    edge_number        = 0;
    error_count        = 0;
    checking           = 0;
    watchdog_limit     = 1 << 30;
    reset_before       = 0;
    reset_edges        = 0;
    valid_before       = 0;
    offer_before       = 0;
    ready_high_run     = 0;
    bist_high_run      = 0;
    bist_low_run       = 100;
    readout_open       = 0;
    in_sector          = 0;
    pins_check         = 0;
    bist_watch         = 0;
    latency_watch      = 0;
    stop_latency       = 0;
    bist_cycles_first  = 0;
    bist_cycles_max    = 0;
    scan_cycles_max    = 0;
    readout_cycles_max = 0;
    capability_lanes   = 0;
    sectors_done       = 0;
    responses_done     = 0;
    sector_index       = 0;
    sector_end         = 0;
    response_index     = 0;
    response_end       = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", error_limit))
      error_limit = 20;
    if ($value$plusargs("ram_fault_cycles=%s", counts_text))
      split_counts(counts_text, fault_ends);
    if ($value$plusargs("ram_bridge_cycles=%d", bridge_end))
      fault_ends.push_back(bridge_end);
    fault_ends.sort();
    fault_end_index = 0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'h0000_0100_0000_01B3;

    load_case();
    for (int number = 0; number < segment_total; number++)
      run_segment(number);

    // Drain with e_ready high, then watch for beats beyond the vectors
    @(negedge clk);
    west_idle();
    e_ready = 1'b1;
    for (int i = 0; i < DRAIN_LIMIT; i++) begin
      @(negedge clk);
      if (sector_index >= sector_end && response_index >= response_end)
        break;
    end
    repeat (200) @(negedge clk);
    close_segment();
    finish_run();
  end

endmodule
