// =============================================================================
// fakeram7_256x256.sv : behavioral model of the position-list macro
// =============================================================================

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // With +position_faults=N, the tenth read of row 255 from cycle 140,000
  // on returns bit 0 set, in the model whose path holds g_pos[N] only (the
  // RTL's g_pos[N].u_sram, a flattened netlist's u_g_pos[N]). In the top
  // testbench's memory test that is the last read of row 255 in the run
  // that starts after that cycle (up r0 of the all-zeros background).
  localparam int FAULT_FROM = 140000;
  localparam int FAULT_ROW  = 255;
  localparam int FAULT_READ = 10;
  localparam int FAULT_BIT  = 0;

  bit  faults_enabled;
  real period_ns;
  int  fault_row_reads;

  logic [255:0] mem [0:255];

  function automatic bit path_holds(input string path, input string part);
    for (int at = 0; at + part.len() <= path.len(); at++) begin
      if (path.substr(at, at + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  function automatic logic [255:0] random_row();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // Power-up contents
  initial begin
    int faulty_macro;
    faults_enabled  = $value$plusargs("position_faults=%d", faulty_macro) &&
                      path_holds($sformatf("%m"), $sformatf("g_pos[%0d].", faulty_macro));
    fault_row_reads = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7143;
    end
    for (int row = 0; row < 256; row++) begin
      mem[row] = random_row();
    end
  end

  // Read data is defined only after a read, so a write or an idle cycle
  // returns garbage, as the kit model returns X without chip enable.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
      if (faults_enabled && $realtime >= FAULT_FROM * period_ns && addr_in == 8'(FAULT_ROW)) begin
        fault_row_reads <= fault_row_reads + 1;
        if (fault_row_reads == FAULT_READ - 1) begin
          rd_out[FAULT_BIT] <= 1'b1;
        end
      end
    end else begin
      rd_out <= random_row();
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
