// =============================================================================
// sram_poslist.sv : position-list macro with memory-test multiplexers
// =============================================================================

module sram_poslist (
  input  logic         clk,

  // functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  // memory-test port
  input  logic         test_en,
  input  logic         test_ce,
  input  logic         test_we,
  input  logic [7:0]   test_addr,
  input  logic [255:0] test_wdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;

  assign macro_ce    = test_en ? test_ce    : ce;
  assign macro_we    = test_en ? test_we    : we;
  assign macro_addr  = test_en ? test_addr  : addr;
  assign macro_wdata = test_en ? test_wdata : wdata;

  fakeram7_256x256 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
