// ----------------------------------------------------------------------------
// wsr_config.sv    register file, active copies and response queue
// ----------------------------------------------------------------------------

// Register bank gates, which the 1.6 GHz grade's define also sets
`ifdef WSR_GRADE_1G6
`ifndef WSR_BANK_GATES
`define WSR_BANK_GATES
`endif
`endif

// The metal revision that the layout wires into CAPABILITY[15:12]: 0 in the
// base layers, set higher by the design file of a metal-only revision
`ifndef WSR_METAL_REVISION
`define WSR_METAL_REVISION 0
`endif

module wsr_config #(
  parameter int LANES = 16
) (
  input  logic               clk,
`ifdef WSR_BANK_GATES
  input  logic               test_mode,
`endif
  input  logic               rst,
  input  logic               queue_rst,

  input  logic               config_write,
  input  logic               config_read,
  input  logic [7:0]         config_address,
  input  logic [15:0]        config_data,

  input  logic               retry_start,
  input  logic               lgr_start,
  input  logic               retry_end,
  input  logic               sector_dropped,
  input  logic               capture_cut,
  input  logic               busy,
  input  logic               lgr_valid,

  input  logic               decision_done,
  input  logic [31:0]        decision_record,

  input  logic               bist_done,
  input  logic               bist_fail,
  input  logic [35:0]        bist_map,

  output logic [95:0]        active_template,
  output logic [13:0]        active_peak_threshold,
  output logic [15:0]        active_energy_threshold,
  output logic [9:0]         active_guard,
  output logic [4:0]         active_splice_offset,
  output logic               active_substitute,
  output logic [7:0]         lgr_id,
  output logic [7:0]         retry_id,

  input  logic               response_loaded,
  input  logic               response_sent,
  output logic               response_valid,
  output logic [23:0]        response_data
);

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_CAPABILITY       = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL          = 8'h01;
  localparam logic [7:0] ADDRESS_PEAK_THRESHOLD   = 8'h02;
  localparam logic [7:0] ADDRESS_ENERGY_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_GUARD            = 8'h04;
  localparam logic [7:0] ADDRESS_SPLICE_OFFSET    = 8'h05;
  localparam logic [7:0] ADDRESS_SECTOR_ID        = 8'h06;
  localparam logic [7:0] ADDRESS_STATUS           = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS_CLEAR     = 8'h11;
  localparam logic [7:0] ADDRESS_DROP_COUNT       = 8'h12;
  localparam logic [7:0] ADDRESS_CUT_COUNT        = 8'h13;
  localparam logic [7:0] ADDRESS_DECISION_LO      = 8'h14;
  localparam logic [7:0] ADDRESS_DECISION_HI      = 8'h15;
  localparam logic [7:0] ADDRESS_LGR_ID           = 8'h16;
  localparam logic [7:0] ADDRESS_BIST_MAP0        = 8'h18;
  localparam logic [7:0] ADDRESS_BIST_MAP1        = 8'h19;
  localparam logic [7:0] ADDRESS_BIST_MAP2        = 8'h1A;

  // --------------------------------------------------------------------------
  // Capability and revision
  // --------------------------------------------------------------------------

  // VERSION counts base-layer releases: 1 for release 1.0, 2 for 1.1. Each
  // METAL_REVISION bit is read from one cell of a tie-high and tie-low pair
  // that stand side by side in the layout, both kept, so that a change of
  // metal and vias alone moves the bit's net from one cell to the other.
  localparam logic [3:0] VERSION        = 4'd2;
  localparam logic [3:0] METAL_REVISION = 4'(`WSR_METAL_REVISION);

  logic [3:0]         revision_high;
  logic [3:0]         revision_low;
  logic [3:0]         metal_revision;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_revision
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_high (.H(revision_high[bit_index]));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_low  (.L(revision_low[bit_index]));
    if (METAL_REVISION[bit_index]) begin : g_one
      assign metal_revision[bit_index] = revision_high[bit_index];
    end else begin : g_zero
      assign metal_revision[bit_index] = revision_low[bit_index];
    end
  end

  logic [15:0]        capability;
  assign capability = {metal_revision, VERSION, 8'(LANES)};

  // --------------------------------------------------------------------------
  // Reset values
  // --------------------------------------------------------------------------

  localparam logic [13:0] RESET_PEAK_THRESHOLD   = 14'h0D40;
  localparam logic [15:0] RESET_ENERGY_THRESHOLD = 16'h1100;
  localparam logic [9:0]  RESET_GUARD            = 10'h028;
  localparam logic [4:0]  RESET_SPLICE_OFFSET    = 5'h1F;

  // --------------------------------------------------------------------------
  // Programmed registers
  // --------------------------------------------------------------------------

  logic               control_substitute;
  logic [13:0]        peak_threshold;
  logic [15:0]        energy_threshold;
  logic [9:0]         guard;
  logic [4:0]         splice_offset;
  logic [7:0]         sector_id;
  logic [95:0]        template_coefficients;

  logic               template_write;
  logic [2:0]         template_index;

  assign template_write = config_write & (config_address[7:3] == 5'b00001);
  assign template_index = config_address[2:0];

`ifdef WSR_BANK_GATES
  logic               settings_clk;

  wsr_clock_gate u_settings_clock_gate (
    .clk         (clk),
    .enable      (rst | config_write),
    .test_enable (test_mode),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      control_substitute <= 1'b0;
      peak_threshold     <= RESET_PEAK_THRESHOLD;
      energy_threshold   <= RESET_ENERGY_THRESHOLD;
      guard              <= RESET_GUARD;
      splice_offset      <= RESET_SPLICE_OFFSET;
      sector_id          <= 8'h00;
    end else begin
      case (config_address)
        ADDRESS_CONTROL:          control_substitute <= config_data[0];
        ADDRESS_PEAK_THRESHOLD:   peak_threshold     <= config_data[13:0];
        ADDRESS_ENERGY_THRESHOLD: energy_threshold   <= config_data;
        ADDRESS_GUARD:            guard              <= config_data[9:0];
        ADDRESS_SPLICE_OFFSET:    splice_offset      <= config_data[4:0];
        ADDRESS_SECTOR_ID:        sector_id          <= config_data[7:0];
        default: ;
      endcase
    end
  end
`else
  always_ff @(posedge clk) begin
    if (rst) begin
      control_substitute <= 1'b0;
      peak_threshold     <= RESET_PEAK_THRESHOLD;
      energy_threshold   <= RESET_ENERGY_THRESHOLD;
      guard              <= RESET_GUARD;
      splice_offset      <= RESET_SPLICE_OFFSET;
      sector_id          <= 8'h00;
    end else if (config_write) begin
      case (config_address)
        ADDRESS_CONTROL:          control_substitute <= config_data[0];
        ADDRESS_PEAK_THRESHOLD:   peak_threshold     <= config_data[13:0];
        ADDRESS_ENERGY_THRESHOLD: energy_threshold   <= config_data;
        ADDRESS_GUARD:            guard              <= config_data[9:0];
        ADDRESS_SPLICE_OFFSET:    splice_offset      <= config_data[4:0];
        ADDRESS_SECTOR_ID:        sector_id          <= config_data[7:0];
        default: ;
      endcase
    end
  end
`endif

  // Template with coefficient saturation
  // Fields written as +3, -3 or -4 are stored as +2, -2 and -2.
  function automatic logic [2:0] saturate(input logic [2:0] field);
    case (field)
      3'b011:  return 3'b010;
      3'b100:  return 3'b110;
      3'b101:  return 3'b110;
      default: return field;
    endcase
  endfunction

  // Constant part-selects only, as in the capture's word assembly
`ifdef WSR_BANK_GATES
  logic               template_clk;

  wsr_clock_gate u_template_clock_gate (
    .clk         (clk),
    .enable      (rst | template_write),
    .test_enable (test_mode),
    .gated_clk   (template_clk)
  );

  always_ff @(posedge template_clk) begin
    if (rst) begin
      template_coefficients <= '0;
    end else begin
      for (int word = 0; word < 8; word++) begin
        if (template_index == 3'(word)) begin
          for (int i = 0; i < 4; i++)
            template_coefficients[(word*4 + i)*3 +: 3] <= saturate(config_data[i*4 +: 3]);
        end
      end
    end
  end
`else
  always_ff @(posedge clk) begin
    if (rst) begin
      template_coefficients <= '0;
    end else if (template_write) begin
      for (int word = 0; word < 8; word++) begin
        if (template_index == 3'(word)) begin
          for (int i = 0; i < 4; i++)
            template_coefficients[(word*4 + i)*3 +: 3] <= saturate(config_data[i*4 +: 3]);
        end
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Active copies
  // --------------------------------------------------------------------------

`ifdef WSR_BANK_GATES
  logic               active_clk;

  wsr_clock_gate u_active_clock_gate (
    .clk         (clk),
    .enable      (rst | retry_end),
    .test_enable (test_mode),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_substitute       <= 1'b0;
      active_peak_threshold   <= RESET_PEAK_THRESHOLD;
      active_energy_threshold <= RESET_ENERGY_THRESHOLD;
      active_guard            <= RESET_GUARD;
      active_splice_offset    <= RESET_SPLICE_OFFSET;
      active_template         <= '0;
    end else begin
      active_substitute       <= control_substitute;
      active_peak_threshold   <= peak_threshold;
      active_energy_threshold <= energy_threshold;
      active_guard            <= guard;
      active_splice_offset    <= splice_offset;
      active_template         <= template_coefficients;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (rst) begin
      active_substitute       <= 1'b0;
      active_peak_threshold   <= RESET_PEAK_THRESHOLD;
      active_energy_threshold <= RESET_ENERGY_THRESHOLD;
      active_guard            <= RESET_GUARD;
      active_splice_offset    <= RESET_SPLICE_OFFSET;
      active_template         <= '0;
    end else if (retry_end) begin
      active_substitute       <= control_substitute;
      active_peak_threshold   <= peak_threshold;
      active_energy_threshold <= energy_threshold;
      active_guard            <= guard;
      active_splice_offset    <= splice_offset;
      active_template         <= template_coefficients;
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Sector identifiers
  // --------------------------------------------------------------------------

`ifdef WSR_BANK_GATES
  // Both identifiers share one gate, and each keeps its own load condition.
  logic               identifier_clk;

  wsr_clock_gate u_identifier_clock_gate (
    .clk         (clk),
    .enable      (rst | retry_start | lgr_start),
    .test_enable (test_mode),
    .gated_clk   (identifier_clk)
  );

  always_ff @(posedge identifier_clk) begin
`else
  always_ff @(posedge clk) begin
`endif
    if (rst) begin
      retry_id <= '0;
      lgr_id   <= '0;
    end else begin
      if (retry_start)
        retry_id <= sector_id;
      if (lgr_start)
        lgr_id <= sector_id;
    end
  end

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  logic               response_dropped;
  logic               read_dropped;
  logic [15:0]        drop_count;
  logic [15:0]        cut_count;
  logic [31:0]        last_decision;

  always_ff @(posedge clk) begin
    if (rst)
      response_dropped <= 1'b0;
    else if (read_dropped)
      response_dropped <= 1'b1;
    else if (config_write & (config_address == ADDRESS_STATUS_CLEAR) & config_data[2])
      response_dropped <= 1'b0;
  end

`ifdef WSR_BANK_GATES
  // Both counters share one gate, and each keeps its own increment
  // condition and saturation.
  logic               counter_clk;

  wsr_clock_gate u_counter_clock_gate (
    .clk         (clk),
    .enable      (rst | sector_dropped | capture_cut),
    .test_enable (test_mode),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
`else
  always_ff @(posedge clk) begin
`endif
    if (rst) begin
      drop_count <= '0;
      cut_count  <= '0;
    end else begin
      if (sector_dropped & (drop_count != 16'hFFFF))
        drop_count <= drop_count + 16'd1;
      if (capture_cut & (cut_count != 16'hFFFF))
        cut_count <= cut_count + 16'd1;
    end
  end

`ifdef WSR_BANK_GATES
  logic               last_decision_clk;

  wsr_clock_gate u_last_decision_clock_gate (
    .clk         (clk),
    .enable      (rst | decision_done),
    .test_enable (test_mode),
    .gated_clk   (last_decision_clk)
  );

  always_ff @(posedge last_decision_clk) begin
    if (rst)
      last_decision <= '0;
    else
      last_decision <= decision_record;
  end
`else
  always_ff @(posedge clk) begin
    if (rst)
      last_decision <= '0;
    else if (decision_done)
      last_decision <= decision_record;
  end
`endif

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  logic [15:0]        read_value;

  always_comb begin
    read_value = '0;
    case (config_address)
      ADDRESS_CAPABILITY:       read_value = capability;
      ADDRESS_CONTROL:          read_value = {15'd0, control_substitute};
      ADDRESS_PEAK_THRESHOLD:   read_value = {2'd0, peak_threshold};
      ADDRESS_ENERGY_THRESHOLD: read_value = energy_threshold;
      ADDRESS_GUARD:            read_value = {6'd0, guard};
      ADDRESS_SPLICE_OFFSET:    read_value = {11'd0, splice_offset};
      ADDRESS_SECTOR_ID:        read_value = {8'd0, sector_id};
      ADDRESS_STATUS:           read_value = {11'd0, bist_fail, bist_done, response_dropped, lgr_valid, busy};
      ADDRESS_DROP_COUNT:       read_value = drop_count;
      ADDRESS_CUT_COUNT:        read_value = cut_count;
      ADDRESS_DECISION_LO:      read_value = last_decision[15:0];
      ADDRESS_DECISION_HI:      read_value = last_decision[31:16];
      ADDRESS_LGR_ID:           read_value = {8'd0, lgr_id};
      ADDRESS_BIST_MAP0:        read_value = bist_map[15:0];
      ADDRESS_BIST_MAP1:        read_value = bist_map[31:16];
      ADDRESS_BIST_MAP2:        read_value = {12'd0, bist_map[35:32]};
      default: begin
        if (config_address[7:3] == 5'b00001) begin
          for (int word = 0; word < 8; word++) begin
            if (template_index == 3'(word)) begin
              for (int i = 0; i < 4; i++)
                read_value[i*4 +: 3] = template_coefficients[(word*4 + i)*3 +: 3];
            end
          end
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Response queue
  // --------------------------------------------------------------------------

  // The queue holds every waiting response, including the one on the east
  // port until it transfers. The port reports loads and transfers one cycle
  // late, so the pointers are corrected here before use.
  logic               result_valid;
  logic [23:0]        result_data;
`ifdef WSR_BANK_GATES
  // Each entry is written on its gate's clock. The array is packed, so that
  // it stays registers and does not become one memory with a write clock for
  // each entry. Verilator reports the writes as multiple drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][23:0]   queue_data;
  /* verilator lint_on MULTIDRIVEN */
`else
  logic [23:0]        queue_data [4];
`endif
  logic [1:0]         queue_head;
  logic [1:0]         queue_tail;
  logic [2:0]         queue_count;
  logic               queue_on_port;

  logic [1:0]         head_now;
  logic [2:0]         count_now;
  logic               on_port_now;
  logic [2:0]         waiting;
  logic               read_accepted;

  always_comb begin
    head_now      = queue_head + {1'b0, response_sent};
    count_now     = queue_count - {2'd0, response_sent};
    on_port_now   = (queue_on_port & ~response_sent) | response_loaded;
    waiting       = count_now + {2'd0, result_valid};
    read_accepted = config_read & (waiting != 3'd4);
    read_dropped  = config_read & (waiting == 3'd4);
  end

  assign response_valid = (count_now != {2'd0, on_port_now});
  assign response_data  = queue_data[head_now + {1'b0, on_port_now}];

  // Read result stage
  always_ff @(posedge clk) begin
    if (queue_rst)
      result_valid <= 1'b0;
    else
      result_valid <= read_accepted;
  end

`ifdef WSR_BANK_GATES
  logic               result_clk;

  wsr_clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (read_accepted),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= {config_address, read_value};
  end
`else
  always_ff @(posedge clk) begin
    if (read_accepted)
      result_data <= {config_address, read_value};
  end
`endif

  // Queue entries
  always_ff @(posedge clk) begin
    if (queue_rst) begin
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      queue_on_port <= 1'b0;
    end else begin
      queue_head    <= head_now;
      queue_tail    <= queue_tail + {1'b0, result_valid};
      queue_count   <= count_now + {2'd0, result_valid};
      queue_on_port <= on_port_now;
    end
  end

`ifdef WSR_BANK_GATES
  // An entry is clocked only in the cycle that writes a result to it
  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic queue_write;
    logic queue_clk;

    assign queue_write = result_valid & (queue_tail == 2'(entry));

    wsr_clock_gate u_queue_clock_gate (
      .clk         (clk),
      .enable      (queue_write),
      .test_enable (test_mode),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_data[entry] <= result_data;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (result_valid)
      queue_data[queue_tail] <= result_data;
  end
`endif

endmodule
