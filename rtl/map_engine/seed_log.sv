// =============================================================================
// seed_log.sv : two seed-log macros, log writes and filter reads
// =============================================================================

module seed_log (
  input  logic             clk,
  input  logic             rst_n,

  // Log write, row {slot[2:0], entry}, macro slot[3]
  input  logic             write_valid,
  input  logic             write_macro,
  input  logic [6:0]       write_row,
  input  logic [63:0]      write_data,

  // Filter read, refused for a macro that writes in the same cycle
  input  logic             read_request,
  input  logic             read_macro,
  input  logic [6:0]       read_row,
  output logic             read_grant,
  output logic             read_data_valid,
  output logic [58:0]      read_data,

  // Memory test
  input  logic             test_en,
  input  logic             test_ce,
  input  logic             test_we,
  input  logic [6:0]       test_addr,
  input  logic [63:0]      test_wd,
  output logic [1:0][63:0] rd_data
);

  assign read_grant = read_request && !(write_valid && (write_macro == read_macro));

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       writes;
    logic       reads;
    logic       func_ce;
    logic [6:0] func_addr;

    assign writes    = write_valid && (write_macro == 1'(m));
    assign reads     = read_grant && (read_macro == 1'(m));
    assign func_ce   = writes || reads;
    assign func_addr = writes ? write_row : read_row;

    sram_seedlog u_sram (
      .clk       (clk),
      .func_ce   (func_ce),
      .func_we   (writes),
      .func_addr (func_addr),
      .func_wd   (write_data),
      .test_en   (test_en),
      .test_ce   (test_ce),
      .test_we   (test_we),
      .test_addr (test_addr),
      .test_wd   (test_wd),
      .rd_data   (rd_data[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------
  logic pending;
  logic pending_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending         <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      pending         <= read_grant;
      read_data_valid <= pending;
    end
  end

  always_ff @(posedge clk) begin
    pending_macro <= read_macro;
    if (pending)
      read_data <= rd_data[pending_macro][58:0];
  end

endmodule
