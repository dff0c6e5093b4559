// =============================================================================
// reset_start.sv : power-up in any state, then reset
// =============================================================================

module reset_start (
  input logic clk,
  input logic rst_n
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

endmodule
