// =============================================================================
// tracker_place_check.sv : tracker insertion of the top's mutant 2
// =============================================================================

module tracker_place_check (
  input logic       clk,
  input logic       rst_n,
  input logic       b_valid,
  input logic       accept,
  input logic [7:0] above,
  input logic [7:0] through,
  input logic [7:0] work_valid,
  input logic [7:0] next_valid
);

  // Entry 4's valid bit with place_at[4] stuck at 1
  logic mutant_valid4;

  assign mutant_valid4 = (!accept || above[4] || !through[4]) ? work_valid[4] : 1'b1;

  // next_valid is stored and forwarded only behind b_valid
  always_comb begin
    if (rst_n && b_valid)
      assert (mutant_valid4 == next_valid[4]);
  end

endmodule

bind top8_tracker tracker_place_check u_tracker_place_check (.*);
bind top8_tracker reset_start u_reset_start (.*);
