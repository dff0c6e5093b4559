// =============================================================================
// fakeram7_2048x39.sv : behavioral model of the directory macro
// =============================================================================

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // With +directory_faults, the tenth read of row 2047 from cycle 140,000 on
  // returns bit 0 set. In the top testbench's memory test that is the last
  // read of the run that starts after that cycle (up r0 of the all-zeros
  // background).
  localparam int FAULT_FROM = 140000;
  localparam int FAULT_ROW  = 2047;
  localparam int FAULT_READ = 10;
  localparam int FAULT_BIT  = 0;

  bit  faults_enabled;
  real period_ns;
  int  fault_row_reads;

  logic [38:0] mem [0:2047];

  // Power-up contents
  initial begin
    faults_enabled  = $test$plusargs("directory_faults");
    fault_row_reads = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7143;
    end
    for (int row = 0; row < 2048; row++) begin
      mem[row] = {$urandom, $urandom};
    end
  end

  // Read data is defined only after a read, so a write or an idle cycle
  // returns garbage, as the kit model returns X without chip enable.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
      if (faults_enabled && $realtime >= FAULT_FROM * period_ns && addr_in == 11'(FAULT_ROW)) begin
        fault_row_reads <= fault_row_reads + 1;
        if (fault_row_reads == FAULT_READ - 1) begin
          rd_out[FAULT_BIT] <= 1'b1;
        end
      end
    end else begin
      rd_out <= {$urandom, $urandom};
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
