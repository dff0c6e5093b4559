// =============================================================================
// fakeram_256x64.sv : behavioral model of the histogram bank macro
// =============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Fault windows are in nanoseconds
  timeunit      1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Memory test fault
  // ===========================================================================

  // With +macro_faults, reads of row 90 return bit 7 set between cycles 12,000
  // and 20,000 of the run, where the partition testbench starts its second
  // memory test. The seed-log macro model takes the next window.
  localparam int  FAULT_FROM = 12000;
  localparam int  FAULT_TO   = 20000;
  localparam int  FAULT_ROW  = 90;
  localparam int  FAULT_BIT  = 7;

  bit  faults_enabled;
  real period_ns;

  function automatic bit fault_active();
    return faults_enabled &&
           ($realtime >= FAULT_FROM * period_ns) && ($realtime < FAULT_TO * period_ns);
  endfunction

  // ===========================================================================
  // Storage
  // ===========================================================================

  logic [63:0] mem [0:255];

  function automatic logic [63:0] random_row();
    return {$urandom, $urandom};
  endfunction

  // Power-up contents
  initial begin
    faults_enabled = $test$plusargs("macro_faults");
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7143;
    end
    for (int row = 0; row < 256; row++) begin
      mem[row] = random_row();
    end
    rd_out = random_row();
  end

  // Read data is defined only after a read, so a write or an idle cycle
  // returns garbage, as the kit model returns X without chip enable.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
      if (fault_active() && addr_in == 8'(FAULT_ROW)) begin
        rd_out[FAULT_BIT] <= 1'b1;
      end
    end else begin
      rd_out <= random_row();
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
