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

  logic [38:0] mem [0:2047];

  // Power-up contents
  initial begin
    for (int row = 0; row < 2048; row++) begin
      mem[row] = {$urandom, $urandom};
    end
  end

  // Read data is defined only after a read, so a write or an idle cycle
  // returns garbage, as the kit model returns X without chip enable.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom};
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
