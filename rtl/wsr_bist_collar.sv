// ----------------------------------------------------------------------------
// wsr_bist_collar.sv    macro input select and BIST read compare
// ----------------------------------------------------------------------------

module wsr_bist_collar (
  input  logic        clk,
  input  logic        bist_clk,

  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,
  output logic [63:0] rdata,

  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_check,
  input  logic [63:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        select;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        mismatch;

  // Input select
  // The select register runs on the ungated clock, so that it follows the
  // controller's select whatever the state of the BIST clock gate.
  always_ff @(posedge clk)
    select <= bist_select;

  assign macro_ce    = select ? bist_ce    : func_ce;
  assign macro_we    = select ? bist_we    : func_we;
  assign macro_addr  = select ? bist_addr  : func_addr;
  assign macro_wdata = select ? bist_wdata : func_wdata;

  // Macro
  wsr_sram u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (rdata)
  );

  // Read compare
  // The flag is written as an OR rather than an if, so that an unknown read
  // in a four-state simulation makes the flag unknown instead of passing.
  assign mismatch = bist_check & (|(rdata ^ bist_expect));

  always_ff @(posedge bist_clk)
    bist_fail <= ~bist_clear & (bist_fail | mismatch);

endmodule
