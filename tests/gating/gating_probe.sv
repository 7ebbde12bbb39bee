// ----------------------------------------------------------------------------
// gating_probe.sv    gated clock edges against the specified stop windows
// ----------------------------------------------------------------------------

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

    if (failures > 0 || unseen > 0 || !reset_seen) begin
      $display("GATING FAIL: %0d gates with edges in a stop window, %0d gates not seen open or not judged",
               failures, unseen);
      $error("gated clock edges outside the specified windows");
    end
    else
      $display("GATING PASS");
  end

endmodule
