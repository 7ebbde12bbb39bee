// ----------------------------------------------------------------------------
// wsr_bist_controller.sv    March C- controller for nine macros
// ----------------------------------------------------------------------------

module wsr_bist_controller #(
  // Number of the group's first macro, kept for the reader only
  /* verilator lint_off UNUSEDPARAM */
  parameter int FIRST = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  output logic        done,
  input  logic [8:0]  fail,
  output logic [8:0]  fail_map,

  output logic        bist_select,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic [63:0] bist_wdata,
  output logic        bist_check,
  output logic [63:0] bist_expect,
  output logic        bist_clear
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic       checkerboard;
  logic [2:0] element;
  logic [7:0] step;
  logic       second;

  logic       paired;
  logic       descending;
  logic       write;
  logic       value;
  logic [7:0] address;
  logic       element_end;
  logic       march_end;

  logic       data_even;
  logic       data_odd;
  logic       expect_even;
  logic       expect_odd;
  logic [2:0] drain;

  // Element decode
  // Elements 0 to 5 are w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down
  // and r0 up. Paired elements read and then write each address.
  always_comb begin
    paired     = 1'b1;
    descending = 1'b0;
    value      = second;
    case (element)
      3'd0: begin
        paired = 1'b0;
        value  = 1'b0;
      end
      3'd2: value = ~second;
      3'd3: descending = 1'b1;
      3'd4: begin
        descending = 1'b1;
        value      = ~second;
      end
      3'd5: begin
        paired = 1'b0;
        value  = 1'b0;
      end
      default: ;
    endcase
  end

  assign write       = (element == 3'd0) | second;
  assign address     = step ^ {8{descending}};
  assign element_end = (step == 8'd255) & (second | ~paired);
  assign march_end   = element_end & (element == LAST_ELEMENT) & checkerboard;

  // March sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      checkerboard <= 1'b0;
      element      <= 3'd0;
      step         <= 8'd0;
      second       <= 1'b0;
    end else if (start) begin
      running      <= 1'b1;
      checkerboard <= 1'b0;
      element      <= 3'd0;
      step         <= 8'd0;
      second       <= 1'b0;
    end else if (running) begin
      if (paired & ~second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        step   <= step + 8'd1;
      end

      if (element_end & (element == LAST_ELEMENT)) begin
        element      <= 3'd0;
        checkerboard <= 1'b1;
        running      <= ~march_end;
      end else if (element_end) begin
        element <= element + 3'd1;
      end
    end
  end

  // Macro operation
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_select <= 1'b0;
      bist_ce     <= 1'b0;
      bist_we     <= 1'b0;
    end else if (start) begin
      bist_select <= 1'b1;
      bist_ce     <= 1'b0;
      bist_we     <= 1'b0;
    end else begin
      bist_select <= running & ~march_end;
      bist_ce     <= running;
      bist_we     <= running & write;
    end
  end

  // Data of solid and checkerboard backgrounds
  // Every even bit of a word carries one value and every odd bit another, so
  // two registers drive the 64-bit buses.
  always_ff @(posedge clk) begin
    bist_addr <= address;
    data_even <= value ^ (checkerboard & address[0]);
    data_odd  <= value ^ (checkerboard & ~address[0]);
  end

  assign bist_wdata = {32{data_odd, data_even}};

  // Read check one cycle behind the read
  always_ff @(posedge clk) begin
    if (rst | start)
      bist_check <= 1'b0;
    else
      bist_check <= bist_ce & ~bist_we;
  end

  always_ff @(posedge clk) begin
    expect_even <= data_even;
    expect_odd  <= data_odd;
  end

  assign bist_expect = {32{expect_odd, expect_even}};

  // Flag clear and result
  // Done waits three cycles after the last read, for its check, the collar's
  // flag and the copy of the flags here.
  always_ff @(posedge clk)
    bist_clear <= rst | start;

  always_ff @(posedge clk) begin
    if (rst | start)
      drain <= 3'd0;
    else
      drain <= {drain[1:0], march_end & running};
  end

  always_ff @(posedge clk) begin
    if (rst | start)
      done <= 1'b0;
    else if (drain[2])
      done <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst | start | bist_clear)
      fail_map <= 9'd0;
    else
      fail_map <= fail;
  end

endmodule
