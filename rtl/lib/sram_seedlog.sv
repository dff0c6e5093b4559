// =============================================================================
// sram_seedlog.sv : seed-log macro with memory-test multiplexers
// =============================================================================

module sram_seedlog (
  input  logic        clk,
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [6:0]  func_addr,
  input  logic [63:0] func_wd,
  input  logic        test_en,
  input  logic        test_ce,
  input  logic        test_we,
  input  logic [6:0]  test_addr,
  input  logic [63:0] test_wd,
  output logic [63:0] rd_data
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wd;

  // Test multiplexers
  assign macro_ce   = test_en ? test_ce   : func_ce;
  assign macro_we   = test_en ? test_we   : func_we;
  assign macro_addr = test_en ? test_addr : func_addr;
  assign macro_wd   = test_en ? test_wd   : func_wd;

  fakeram7_128x64 u_macro (
    .rd_out  (rd_data),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wd),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
