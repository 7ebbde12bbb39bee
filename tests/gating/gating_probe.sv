// ----------------------------------------------------------------------------
// gating_probe.sv    gated clock edges against the specified stop windows
// ----------------------------------------------------------------------------

// Register bank gates, which the 1.6 GHz grade's define also sets
`ifdef WSR_GRADE_1G6
`ifndef WSR_BANK_GATES
`define WSR_BANK_GATES
`endif
`endif

module gating_probe;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SECTOR_SAMPLES = 36864;
  localparam int SECTOR_BEATS   = 18432;
  localparam int RESET_MINIMUM  = 16;
  localparam int RESET_STAGES   = 2;
  localparam int SYNC_STAGES    = 2;
  localparam int BIST_TAIL      = 1;
  localparam int GATES          = 10;
  localparam int PHASES         = 8;
  localparam int REPORT_LIMIT   = 5;

  // Phases, told from the ports alone
  localparam int BEFORE    = 0;
  localparam int RESET     = 1;
  localparam int TEST      = 2;
  localparam int TEST_TAIL = 3;
  localparam int IDLE      = 4;
  localparam int SCAN      = 5;
  localparam int DECISION  = 6;
  localparam int READOUT   = 7;

  // Gate classes
  localparam int SCAN_SIDE = 0;
  localparam int READ_SIDE = 1;
  localparam int BIST_SIDE = 2;

  mainmast_wsr_tb bench ();

  // ==========================================================================
  // Gated clocks
  // ==========================================================================

  wire [GATES-1:0] gated_clock;

  assign gated_clock[0] = bench.dut.u_scan_read_clock_gate.gated_clk;
  assign gated_clock[1] = bench.dut.u_correlator_clock_gate.gated_clk;
  assign gated_clock[2] = bench.dut.u_peak_clock_gate.gated_clk;
  assign gated_clock[3] = bench.dut.u_energy_clock_gate.gated_clk;
  assign gated_clock[4] = bench.dut.u_decision_clock_gate.gated_clk;
  assign gated_clock[5] = bench.dut.u_readout_clock_gate.gated_clk;
  assign gated_clock[6] = bench.dut.g_bist[0].u_bist_clock_gate.gated_clk;
  assign gated_clock[7] = bench.dut.g_bist[1].u_bist_clock_gate.gated_clk;
  assign gated_clock[8] = bench.dut.g_bist[2].u_bist_clock_gate.gated_clk;
  assign gated_clock[9] = bench.dut.g_bist[3].u_bist_clock_gate.gated_clk;

  string gate_name  [GATES] = '{"u_scan_read_clock_gate", "u_correlator_clock_gate", "u_peak_clock_gate",
                                "u_energy_clock_gate", "u_decision_clock_gate", "u_readout_clock_gate",
                                "g_bist[0].u_bist_clock_gate", "g_bist[1].u_bist_clock_gate",
                                "g_bist[2].u_bist_clock_gate", "g_bist[3].u_bist_clock_gate"};
  int    gate_class [GATES] = '{SCAN_SIDE, SCAN_SIDE, SCAN_SIDE, SCAN_SIDE, SCAN_SIDE,
                                READ_SIDE, BIST_SIDE, BIST_SIDE, BIST_SIDE, BIST_SIDE};
  string phase_name [PHASES] = '{"before", "reset", "test", "tail", "idle", "scan", "decision", "readout"};

  // Phases in which each class must be stopped. The scan side runs only in
  // the scan and decision, the readout's stages only after a decision, which
  // cannot come before the scan's 36,864 / W cycles have passed, and the BIST
  // clocks only in a test and one cycle after it.
  function automatic bit stopped(input int class_number, input int phase);
    case (class_number)
      SCAN_SIDE: return phase inside {TEST_TAIL, IDLE, READOUT};
      READ_SIDE: return phase inside {TEST_TAIL, IDLE, SCAN};
      default:   return phase inside {IDLE, SCAN, DECISION, READOUT};
    endcase
  endfunction

  // ==========================================================================
  // Phase model at the ports
  // ==========================================================================

  int cycle            = 0;
  int low_run          = 0;
  int since_low        = 1 << 20;
  bit reset_seen       = 0;
  bit [SYNC_STAGES+BIST_TAIL-1:0] bist_past = '0;

  bit capture_open     = 0;
  int capture_tag      = 0;
  int capture_beats    = 0;
  bit busy             = 0;
  bit readout_started  = 0;
  int last_beat_cycle  = 0;
  int phase            = BEFORE;
  int scan_cycles;

  bit test_held;
  bit test_tail;
  bit engine_held;
  bit sample_beat;

  always @(posedge bench.clk) begin
    cycle++;
    scan_cycles = SECTOR_SAMPLES / bench.dut.LANES;

    // Reset pipeline and synchronized bist_start
    low_run   = bench.rst_n ? 0 : low_run + 1;
    since_low = bench.rst_n ? since_low + 1 : 0;
    if (low_run >= RESET_MINIMUM)
      reset_seen = 1;
    test_held   = bist_past[SYNC_STAGES-1];
    test_tail   = !test_held && bist_past[SYNC_STAGES+BIST_TAIL-1];
    engine_held = !bench.rst_n || test_held;
    bist_past   = {bist_past[SYNC_STAGES+BIST_TAIL-2:0], bench.bist_start};

    if (engine_held) begin
      capture_open    = 0;
      busy            = 0;
      readout_started = 0;
    end

    // Captures, and the RETRY's last beat that makes the engine busy
    sample_beat = bench.w_valid && bench.w_tag <= 2'd1;
    if (!engine_held && sample_beat) begin
      if (bench.w_sos) begin
        capture_open  = !busy;
        capture_tag   = int'(bench.w_tag);
        capture_beats = 0;
      end
      if (capture_open && int'(bench.w_tag) == capture_tag) begin
        capture_beats++;
        if (bench.w_eos || capture_beats == SECTOR_BEATS) begin
          capture_open = 0;
          if (capture_tag == 0) begin
            busy            = 1;
            readout_started = 0;
            last_beat_cycle = cycle;
          end
        end
      end
    end

    // First beat of the readout offered
    if (!engine_held && busy && bench.e_valid && bench.e_sop && !bench.e_resp)
      readout_started = 1;

    // The model clears the engine at the first low edge of rst_n, two edges
    // ahead of the reset pipeline, so the reset phase starts there.
    if (!reset_seen)
      phase = BEFORE;
    else if (since_low <= RESET_STAGES)
      phase = RESET;
    else if (test_held)
      phase = TEST;
    else if (test_tail)
      phase = TEST_TAIL;
    else if (!busy)
      phase = IDLE;
    else if (readout_started)
      phase = READOUT;
    else if (cycle - last_beat_cycle < scan_cycles)
      phase = SCAN;
    else
      phase = DECISION;

    // The last beat leaves the east port, and the engine is idle from the next edge
    if (!engine_held && bench.e_valid && bench.e_ready && bench.e_eop && !bench.e_resp)
      busy = 0;
  end

  // ==========================================================================
  // Edge counts
  // ==========================================================================

  // Edges are collected per gate and booked at the falling edge of clk, when
  // the phase of the rising edge that carried them is settled.
  int pending     [GATES];
  int edges       [GATES][PHASES];
  int clock_edges [PHASES];
  int reported    [GATES];

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      pending[gate]  = 0;
      reported[gate] = 0;
      for (int p = 0; p < PHASES; p++)
        edges[gate][p] = 0;
    end
    for (int p = 0; p < PHASES; p++)
      clock_edges[p] = 0;
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    always @(posedge gated_clock[gate])
      pending[gate]++;
  end

  always @(negedge bench.clk) begin
    clock_edges[phase]++;
    for (int gate = 0; gate < GATES; gate++) begin
      edges[gate][phase] += pending[gate];
      if (pending[gate] > 0 && stopped(gate_class[gate], phase)) begin
        if (reported[gate] < REPORT_LIMIT)
          $display("GATING %s: edge at cycle %0d in phase %s", gate_name[gate], cycle, phase_name[phase]);
        reported[gate]++;
      end
      pending[gate] = 0;
    end
  end

`ifdef WSR_BANK_GATES
  // ==========================================================================
  // Register bank gates
  // ==========================================================================

  // Each bank's clock is judged in every cycle after the first reset against
  // its registers' load condition in the RTL, taken from the unit's own
  // signals and not from the gate's enable pin. The clock must rise exactly
  // in the cycles where that condition or test_mode is high.
  localparam int BANKS = 20;

  wire [BANKS-1:0] bank_clock;
  wire [BANKS-1:0] bank_load;

  for (genvar place = 0; place < 6; place++) begin : g_skid_bank
    assign bank_clock[place] = bench.dut.u_readout.g_skid[place].u_skid_clock_gate.gated_clk;
    assign bank_load[place]  = bench.dut.u_readout.station_valid & (bench.dut.u_readout.skid_tail == 3'(place));
  end

  assign bank_clock[6]  = bench.dut.u_config.u_settings_clock_gate.gated_clk;
  assign bank_clock[7]  = bench.dut.u_config.u_template_clock_gate.gated_clk;
  assign bank_clock[8]  = bench.dut.u_config.u_active_clock_gate.gated_clk;
  assign bank_clock[9]  = bench.dut.u_config.u_identifier_clock_gate.gated_clk;
  assign bank_clock[10] = bench.dut.u_config.u_counter_clock_gate.gated_clk;
  assign bank_clock[11] = bench.dut.u_config.u_last_decision_clock_gate.gated_clk;
  assign bank_clock[12] = bench.dut.u_config.u_result_clock_gate.gated_clk;

  assign bank_load[6]  = bench.dut.u_config.rst | bench.dut.u_config.config_write;
  assign bank_load[7]  = bench.dut.u_config.rst | bench.dut.u_config.template_write;
  assign bank_load[8]  = bench.dut.u_config.rst | bench.dut.u_config.retry_end;
  assign bank_load[9]  = bench.dut.u_config.rst | bench.dut.u_config.retry_start | bench.dut.u_config.lgr_start;
  assign bank_load[10] = bench.dut.u_config.rst | bench.dut.u_config.sector_dropped | bench.dut.u_config.capture_cut;
  assign bank_load[11] = bench.dut.u_config.rst | bench.dut.u_config.decision_done;
  assign bank_load[12] = bench.dut.u_config.read_accepted;

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue_bank
    assign bank_clock[13 + entry] = bench.dut.u_config.g_queue[entry].u_queue_clock_gate.gated_clk;
    assign bank_load[13 + entry]  = bench.dut.u_config.result_valid & (bench.dut.u_config.queue_tail == 2'(entry));
  end

  assign bank_clock[17] = bench.dut.u_capture.u_sector_clock_gate.gated_clk;
  assign bank_clock[18] = bench.dut.u_capture.u_sample_write_clock_gate.gated_clk;
  assign bank_clock[19] = bench.dut.u_capture.u_soft_write_clock_gate.gated_clk;

  assign bank_load[17] = bench.dut.u_capture.rst | bench.dut.u_capture.retry_last;
  assign bank_load[18] = bench.dut.u_capture.sample_request;
  assign bank_load[19] = bench.dut.u_capture.soft_request;

  string bank_name [BANKS] = '{"g_skid[0].u_skid_clock_gate", "g_skid[1].u_skid_clock_gate",
                               "g_skid[2].u_skid_clock_gate", "g_skid[3].u_skid_clock_gate",
                               "g_skid[4].u_skid_clock_gate", "g_skid[5].u_skid_clock_gate",
                               "u_settings_clock_gate", "u_template_clock_gate", "u_active_clock_gate",
                               "u_identifier_clock_gate", "u_counter_clock_gate",
                               "u_last_decision_clock_gate", "u_result_clock_gate",
                               "g_queue[0].u_queue_clock_gate", "g_queue[1].u_queue_clock_gate",
                               "g_queue[2].u_queue_clock_gate", "g_queue[3].u_queue_clock_gate",
                               "u_sector_clock_gate", "u_sample_write_clock_gate", "u_soft_write_clock_gate"};

  // Counts per bank
  bit [BANKS-1:0] bank_open;
  bit [BANKS-1:0] bank_unknown;
  bit             bank_judged;
  int             bank_pending  [BANKS];
  int             bank_loads    [BANKS];
  int             bank_edges    [BANKS];
  int             bank_closed   [BANKS];
  int             bank_missed   [BANKS];
  int             bank_x        [BANKS];
  int             bank_reported [BANKS];
  int             bank_cycles   = 0;

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_pending[bank]  = 0;
      bank_loads[bank]    = 0;
      bank_edges[bank]    = 0;
      bank_closed[bank]   = 0;
      bank_missed[bank]   = 0;
      bank_x[bank]        = 0;
      bank_reported[bank] = 0;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_count
    always @(posedge bank_clock[bank])
      bank_pending[bank]++;
  end

  // The condition is taken at the rising edge of clk, before the registers
  // change, which is the value that the gate's latch holds.
  always @(posedge bench.clk) begin
    bank_judged = reset_seen;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_unknown[bank] = $isunknown({bank_load[bank], bench.dut.test_mode});
      bank_open[bank]    = bank_load[bank] | bench.dut.test_mode;
    end
  end

  always @(negedge bench.clk) begin
    if (bank_judged)
      bank_cycles++;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_judged) begin
        bank_edges[bank] += bank_pending[bank];
        if (bank_unknown[bank]) begin
          bank_x[bank]++;
        end
        else if (bank_open[bank]) begin
          bank_loads[bank]++;
          if (bank_pending[bank] == 0)
            bank_missed[bank]++;
        end
        else if (bank_pending[bank] > 0) begin
          bank_closed[bank]++;
          if (bank_reported[bank] < REPORT_LIMIT)
            $display("GATING %s: edge at cycle %0d with its load condition low", bank_name[bank], cycle);
          bank_reported[bank]++;
        end
      end
      bank_pending[bank] = 0;
    end
  end

  // A bank that is never loaded in the run is not judged, and fails.
  function automatic void report_banks(output int failures, output int unloaded);
    failures = 0;
    unloaded = 0;
    $display("GATING %s %9s %9s %9s %9s %9s", pad("bank gate"), "loads", "edges", "closed", "missed", "unknown");
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("GATING %s %9d %9d %9d %9d %9d", pad(bank_name[bank]), bank_loads[bank], bank_edges[bank],
               bank_closed[bank], bank_missed[bank], bank_x[bank]);
      if (bank_closed[bank] > 0 || bank_missed[bank] > 0 || bank_x[bank] > 0)
        failures++;
      else if (bank_loads[bank] == 0)
        unloaded++;
    end
    $display("GATING %0d cycles judged: loads with the condition or test_mode high, closed edges with both low,",
             bank_cycles);
    $display("GATING missed loads without an edge, unknown cycles with an unknown condition");
    if (failures > 0 || unloaded > 0)
      $display("GATING %0d bank gates with a closed edge, a missed load or an unknown condition, %0d never loaded",
               failures, unloaded);
  endfunction

`endif
  // ==========================================================================
  // Table and verdict
  // ==========================================================================

  function automatic string pad(input string text);
    string padded;
    padded = text;
    while (padded.len() < 28)
      padded = {padded, " "};
    return padded;
  endfunction

  final begin
    string line;
    int    open_edges;
    int    closed_edges;
    int    judged;
    int    failures;
    int    unseen;
`ifdef WSR_BANK_GATES
    int    bank_failures;
    int    bank_unloaded;
`endif

    failures = 0;
    unseen   = 0;
    line = pad("gate");
    for (int p = 0; p < PHASES; p++)
      line = {line, $sformatf(" %9s", phase_name[p])};
    $display("GATING %s %9s %9s %9s", line, "open", "closed", "judged");

    line = pad("clk");
    for (int p = 0; p < PHASES; p++)
      line = {line, $sformatf(" %9d", clock_edges[p])};
    $display("GATING %s", line);

    for (int gate = 0; gate < GATES; gate++) begin
      open_edges   = 0;
      closed_edges = 0;
      judged       = 0;
      line = pad(gate_name[gate]);
      for (int p = 0; p < PHASES; p++) begin
        line = {line, $sformatf(" %8d%s", edges[gate][p], stopped(gate_class[gate], p) ? "*" : " ")};
        if (stopped(gate_class[gate], p)) begin
          closed_edges += edges[gate][p];
          judged       += clock_edges[p];
        end
        else if (p != BEFORE)
          open_edges += edges[gate][p];
      end
      $display("GATING %s %9d %9d %9d", line, open_edges, closed_edges, judged);
      if (closed_edges > 0)
        failures++;
      if (open_edges == 0 || judged == 0)
        unseen++;
    end
    $display("GATING * marks a phase in which the gate must be stopped; judged counts its clk edges");
`ifdef WSR_BANK_GATES
    report_banks(bank_failures, bank_unloaded);
    failures += bank_failures;
    unseen   += bank_unloaded;
`endif

    if (failures > 0 || unseen > 0 || !reset_seen) begin
      $display("GATING FAIL: %0d gates with edges in a stop window, %0d gates not seen open or not judged",
               failures, unseen);
      $error("gated clock edges outside the specified windows");
    end
    else
      $display("GATING PASS");
  end

endmodule
