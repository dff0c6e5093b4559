// =============================================================================
// present_check.sv : present bit 5 of the partition's mutant 18
// =============================================================================

module present_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] state,
  input logic [2:0] step,
  input logic [7:0] step_equal,
  input logic [7:0] present
);

  localparam logic [3:0] S_JUDGE  = 4'd5;
  localparam logic [3:0] S_MATCH  = 4'd6;
  localparam logic [3:0] S_ASSIGN = 4'd7;

  // Bit 5 as the mutant keeps it, inverted at every edge outside S_JUDGE
  logic mutant_present5;

  always_ff @(posedge clk) begin
    if (state == S_JUDGE)
      mutant_present5 <= 1'b0;
    else
      mutant_present5 <= ~((state == S_MATCH && step == 3'd5) ? (step_equal != 8'b0) : mutant_present5);
  end

  // The only read of the bit
  always_comb begin
    if (rst_n && state == S_ASSIGN && step == 3'd5)
      assert (mutant_present5 == present[5]);
  end

endmodule

bind read_ctx present_check u_present_check (.state (state), .*);
bind read_ctx reset_start u_reset_start (.*);
