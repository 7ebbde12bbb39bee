// ----------------------------------------------------------------------------
// wsr_readout.sv    soft-value readout, skid buffer and east port
// ----------------------------------------------------------------------------

// Register bank gates, which the 1.6 GHz grade's define also sets
`ifdef WSR_GRADE_1G6
`ifndef WSR_BANK_GATES
`define WSR_BANK_GATES
`endif
`endif

module wsr_readout (
  input  logic               clk,
  input  logic               read_clk,
`ifdef WSR_BANK_GATES
  input  logic               test_mode,
`endif
  input  logic               rst,
  input  logic               rst_n,
  output logic               read_clock_enable,

  input  logic               decision_done,
  input  logic               decision_substitute,
  input  logic [15:0]        decision_length,
  input  logic [15:0]        decision_retry_end,
  input  logic [15:0]        decision_guard_end,
  input  logic [31:0]        decision_record,

  output logic [9*8-1:0]     read_address,
  output logic [8:0]         retry_read_enable,
  output logic [8:0]         good_read_enable,
  input  logic [9*64-1:0]    retry_read_data,
  input  logic [9*64-1:0]    good_read_data,

  input  logic               response_valid,
  input  logic [23:0]        response_data,
  output logic               response_loaded,
  output logic               response_sent,
  output logic               readout_done,

  input  logic               e_ready,
  output logic               e_valid,
  output logic               e_sop,
  output logic               e_eop,
  output logic               e_resp,
  output logic [127:0]       e_data,
  output logic [31:0]        e_decision
);

  localparam logic [10:0] LAST_BEAT  = 11'd1151;
  localparam int          SKID_DEPTH = 6;

  // --------------------------------------------------------------------------
  // East port state seen by the read side
  // --------------------------------------------------------------------------

  // e_ready reaches only the east port register's load enable. Every other
  // register learns of a load or a transfer one cycle later from these
  // copies, and corrects its pointers by it.
  logic               ready_q;
  logic               offered_q;
  logic               eop_q;
  logic               resp_q;
  logic               source_sector_q;
  logic               source_response_q;
  logic               loaded_last;
  logic               sector_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q           <= 1'b0;
      offered_q         <= 1'b0;
      eop_q             <= 1'b0;
      resp_q            <= 1'b0;
    end else begin
      ready_q           <= e_ready;
      offered_q         <= e_valid;
      eop_q             <= e_eop;
      resp_q            <= e_resp;
    end
  end

  assign loaded_last     = ready_q | ~offered_q;
  assign sector_pop      = loaded_last & source_sector_q;
  assign response_loaded = loaded_last & source_response_q;
  assign response_sent   = ready_q & offered_q & resp_q;
  assign readout_done    = ready_q & offered_q & eop_q & ~resp_q;

  // --------------------------------------------------------------------------
  // Skid buffer pointers
  // --------------------------------------------------------------------------

  logic [2:0]         skid_head;
  logic [2:0]         skid_tail;
  logic [2:0]         skid_count;
  logic [2:0]         head_now;
  logic [2:0]         count_now;

  always_comb begin
    count_now = skid_count - {2'd0, sector_pop};
    if (!sector_pop)
      head_now = skid_head;
    else if (skid_head == 3'(SKID_DEPTH - 1))
      head_now = 3'd0;
    else
      head_now = skid_head + 3'd1;
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic               issuing;
  logic [10:0]        beat;
  logic [8:0]         even_bank;
  logic [7:0]         even_row;
  logic [8:0]         odd_bank;
  logic [7:0]         odd_row;

  logic               address_valid;
  logic               select_valid;
  logic               data_valid;
  logic               station_valid;

  logic [3:0]         ahead;
  logic               issue;

  // A read is issued only when every beat ahead of it can reach the east
  // port within four loads, which also bounds the skid buffer at five.
  assign ahead = {3'd0, address_valid} + {3'd0, select_valid} + {3'd0, data_valid}
               + {3'd0, station_valid} + {1'b0, count_now};
  assign issue = issuing & (ahead <= 4'd4);

  always_ff @(posedge read_clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (decision_done) begin
      issuing <= 1'b1;
    end else if (issue & (beat == LAST_BEAT)) begin
      issuing <= 1'b0;
    end
  end

  // Word 2k in bank 2k mod 9 and word 2k + 1 in the next bank
  always_ff @(posedge read_clk) begin
    if (decision_done) begin
      beat      <= '0;
      even_bank <= 9'b000000001;
      even_row  <= '0;
      odd_bank  <= 9'b000000010;
      odd_row   <= '0;
    end else if (issue) begin
      beat      <= beat + 11'd1;
      even_bank <= {even_bank[6:0], even_bank[8:7]};
      odd_bank  <= {odd_bank[6:0], odd_bank[8:7]};
      if ((even_bank[7] | even_bank[8]) & (even_row != 8'd255))
        even_row <= even_row + 8'd1;
      if ((odd_bank[7] | odd_bank[8]) & (odd_row != 8'd255))
        odd_row <= odd_row + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Lane regions
  // --------------------------------------------------------------------------

  // Soft value 32k + i lies below a bound when the bound's upper bits exceed
  // k, or equal k and its lower five bits exceed i.
  function automatic logic [31:0] below(input logic [15:0] bound, input logic [10:0] position);
    if (bound[15:5] > position)
      return '1;
    else if (bound[15:5] == position)
      return (32'd1 << bound[4:0]) - 32'd1;
    else
      return '0;
  endfunction

  logic [31:0]        retry_region;
  logic [31:0]        good_region;

  always_comb begin
    retry_region = below(decision_retry_end, beat);
    good_region  = below(decision_length, beat)
                 & ~below(decision_guard_end, beat)
                 & {32{decision_substitute}};
  end

  // --------------------------------------------------------------------------
  // Address register
  // --------------------------------------------------------------------------

  logic [31:0]        address_retry_mask;
  logic [31:0]        address_good_mask;
  logic [8:0]         address_retry_bank [2];
  logic [8:0]         address_good_bank  [2];
  logic               address_sop;
  logic               address_eop;

  logic [1:0]         retry_half;
  logic [1:0]         good_half;

  assign retry_half[0] = |retry_region[15:0];
  assign retry_half[1] = |retry_region[31:16];
  assign good_half[0]  = |good_region[15:0];
  assign good_half[1]  = |good_region[31:16];

  always_ff @(posedge read_clk) begin
    if (rst) begin
      address_valid     <= 1'b0;
      retry_read_enable <= '0;
      good_read_enable  <= '0;
    end else begin
      address_valid     <= issue;
      retry_read_enable <= (even_bank & {9{issue & retry_half[0]}})
                         | (odd_bank  & {9{issue & retry_half[1]}});
      good_read_enable  <= (even_bank & {9{issue & good_half[0]}})
                         | (odd_bank  & {9{issue & good_half[1]}});
    end
  end

  always_ff @(posedge read_clk) begin
    if (issue) begin
      for (int bank = 0; bank < 9; bank++)
        read_address[bank*8 +: 8] <= even_bank[bank] ? even_row : odd_row;
      address_retry_mask    <= retry_region;
      address_good_mask     <= good_region;
      address_retry_bank[0] <= even_bank & {9{retry_half[0]}};
      address_retry_bank[1] <= odd_bank  & {9{retry_half[1]}};
      address_good_bank[0]  <= even_bank & {9{good_half[0]}};
      address_good_bank[1]  <= odd_bank  & {9{good_half[1]}};
      address_sop           <= (beat == 11'd0);
      address_eop           <= (beat == LAST_BEAT);
    end
  end

  // --------------------------------------------------------------------------
  // Select control, aligned with the macro read data
  // --------------------------------------------------------------------------

  logic [31:0]        select_retry_mask;
  logic [31:0]        select_good_mask;
  logic [8:0]         select_retry_bank [2];
  logic [8:0]         select_good_bank  [2];
  logic               select_sop;
  logic               select_eop;

  always_ff @(posedge read_clk) begin
    if (rst) begin
      select_valid         <= 1'b0;
      select_retry_bank[0] <= '0;
      select_retry_bank[1] <= '0;
      select_good_bank[0]  <= '0;
      select_good_bank[1]  <= '0;
    end else begin
      select_valid         <= address_valid;
      select_retry_bank[0] <= address_retry_bank[0] & {9{address_valid}};
      select_retry_bank[1] <= address_retry_bank[1] & {9{address_valid}};
      select_good_bank[0]  <= address_good_bank[0]  & {9{address_valid}};
      select_good_bank[1]  <= address_good_bank[1]  & {9{address_valid}};
    end
  end

  always_ff @(posedge read_clk) begin
    select_retry_mask <= address_retry_mask;
    select_good_mask  <= address_good_mask;
    select_sop        <= address_sop;
    select_eop        <= address_eop;
  end

  // --------------------------------------------------------------------------
  // Source select
  // --------------------------------------------------------------------------

  // Read data passes only this AND-OR on its way to the select register.
  // Each store's nine banks are combined beside its macros, and the final OR
  // gives erasure (0) where neither source is enabled.
  logic [63:0]        retry_word [2];
  logic [63:0]        good_word  [2];
  logic [127:0]       selected;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      retry_word[half] = '0;
      good_word[half]  = '0;
      for (int bank = 0; bank < 9; bank++) begin
        retry_word[half] = retry_word[half]
                         | (retry_read_data[bank*64 +: 64] & {64{select_retry_bank[half][bank]}});
        good_word[half]  = good_word[half]
                         | (good_read_data[bank*64 +: 64]  & {64{select_good_bank[half][bank]}});
      end
      for (int value = 0; value < 16; value++)
        selected[half*64 + value*4 +: 4] = (retry_word[half][value*4 +: 4] & {4{select_retry_mask[half*16 + value]}})
                                         | (good_word[half][value*4 +: 4]  & {4{select_good_mask[half*16 + value]}});
    end
  end

  // --------------------------------------------------------------------------
  // Select register
  // --------------------------------------------------------------------------

  logic [127:0]       data_soft;
  logic               data_sop;
  logic               data_eop;

  always_ff @(posedge read_clk) begin
    if (rst)
      data_valid <= 1'b0;
    else
      data_valid <= select_valid;
  end

  always_ff @(posedge read_clk) begin
    data_soft <= selected;
    data_sop  <= select_sop;
    data_eop  <= select_eop;
  end

  assign read_clock_enable = rst | decision_done | issuing | address_valid | select_valid | data_valid;

  // --------------------------------------------------------------------------
  // Station register
  // --------------------------------------------------------------------------

  logic [127:0]       station_soft;
  logic               station_sop;
  logic               station_eop;

  always_ff @(posedge clk) begin
    if (rst)
      station_valid <= 1'b0;
    else
      station_valid <= data_valid;
  end

  always_ff @(posedge clk) begin
    station_soft <= data_soft;
    station_sop  <= data_sop;
    station_eop  <= data_eop;
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // Every station beat is written, also when the east port takes it in the
  // same cycle. The port's load then removes it one cycle later.
`ifdef WSR_BANK_GATES
  // Each place is written on its gate's clock. The array is packed, so that
  // it stays registers and does not become one memory with a write clock for
  // each place. Verilator reports the writes as multiple drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [SKID_DEPTH-1:0][127:0] skid_soft;
  logic [SKID_DEPTH-1:0] skid_sop;
  logic [SKID_DEPTH-1:0] skid_eop;
  /* verilator lint_on MULTIDRIVEN */
`else
  logic [127:0]       skid_soft [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_sop;
  logic [SKID_DEPTH-1:0] skid_eop;
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head  <= '0;
      skid_tail  <= '0;
      skid_count <= '0;
    end else begin
      skid_head  <= head_now;
      skid_count <= count_now + {2'd0, station_valid};
      if (station_valid) begin
        if (skid_tail == 3'(SKID_DEPTH - 1))
          skid_tail <= 3'd0;
        else
          skid_tail <= skid_tail + 3'd1;
      end
    end
  end

`ifdef WSR_BANK_GATES
  // A place is clocked only in the cycle that writes a beat to it
  for (genvar place = 0; place < SKID_DEPTH; place++) begin : g_skid
    logic skid_write;
    logic skid_clk;

    assign skid_write = station_valid & (skid_tail == 3'(place));

    wsr_clock_gate u_skid_clock_gate (
      .clk         (clk),
      .enable      (skid_write),
      .test_enable (test_mode),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_soft[place] <= station_soft;
      skid_sop[place]  <= station_sop;
      skid_eop[place]  <= station_eop;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (station_valid) begin
      skid_soft[skid_tail] <= station_soft;
      skid_sop[skid_tail]  <= station_sop;
      skid_eop[skid_tail]  <= station_eop;
    end
  end
`endif

  // --------------------------------------------------------------------------
  // East port register
  // --------------------------------------------------------------------------

  logic               select_skid;
  logic               select_station;
  logic               select_response;
  logic               between_sectors;
  logic               port_load;

  // Responses take the port only when no beat of a sector is on its way. From
  // the decision on, a waiting response leaves after the sector.
  assign between_sectors = ~decision_done & ~issuing & ~address_valid & ~select_valid & ~data_valid;
  assign select_skid     = (count_now != 3'd0);
  assign select_station  = ~select_skid & station_valid;
  assign select_response = ~select_skid & ~station_valid & between_sectors & response_valid;
  assign port_load       = e_ready | ~e_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_sector_q   <= 1'b0;
      source_response_q <= 1'b0;
    end else begin
      source_sector_q   <= select_skid | select_station;
      source_response_q <= select_response;
    end
  end

  // e_valid takes rst_n without the reset pipeline, so that no beat
  // transfers from the first edge at which rst_n is sampled low.
  logic [127:0]       head_soft;
  logic               head_sop;
  logic               head_eop;

  // Head of the skid buffer, by constant index, since head_now never passes
  // the last place
  always_comb begin
    head_soft = '0;
    head_sop  = 1'b0;
    head_eop  = 1'b0;
    for (int place = 0; place < SKID_DEPTH; place++) begin
      if (head_now == 3'(place)) begin
        head_soft = skid_soft[place];
        head_sop  = skid_sop[place];
        head_eop  = skid_eop[place];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rst) begin
      e_valid <= 1'b0;
      e_sop   <= 1'b0;
      e_eop   <= 1'b0;
      e_resp  <= 1'b0;
    end else if (port_load) begin
      e_valid <= select_skid | select_station | select_response;
      e_sop   <= select_skid ? head_sop : (select_station & station_sop);
      e_eop   <= select_skid ? head_eop : (select_station & station_eop);
      e_resp  <= select_response;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      if (select_skid) begin
        e_data     <= head_soft;
        e_decision <= decision_record;
      end else if (select_station) begin
        e_data     <= station_soft;
        e_decision <= decision_record;
      end else begin
        e_data     <= {104'd0, response_data};
        e_decision <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A beat whose address is registered at edge t reaches the east port
  // register at edge t + 4 when e_ready is high in cycles t - 1 to t + 3.
  // Checked one cycle after that load: the station held the beat, the port
  // loaded a sector beat, and no older beat is left in the skid buffer.
  logic [4:1]         ready_history;
  logic               station_was_valid;

  always_ff @(posedge clk) begin
    ready_history     <= {ready_history[3:1], ready_q};
    station_was_valid <= station_valid & ~rst;
  end

  always_ff @(posedge clk) begin
    if (!rst && station_was_valid && ready_q && (&ready_history)) begin
      latency_bound: assert (sector_pop && (count_now == 3'd0));
    end
    if (!rst && station_valid) begin
      skid_space: assert (count_now < 3'(SKID_DEPTH));
    end
  end

endmodule
