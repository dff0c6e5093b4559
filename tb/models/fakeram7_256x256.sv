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

  logic [255:0] mem [0:255];

  function automatic logic [255:0] random_row();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // Power-up contents
  initial begin
    for (int row = 0; row < 256; row++) begin
      mem[row] = random_row();
    end
  end

  // Read data is defined only after a read, so a write or an idle cycle
  // returns garbage, as the kit model returns X without chip enable.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= random_row();
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
