// =============================================================================
// clear_wait_check.sv : clear wait of the partition's mutant 30
// =============================================================================

module clear_wait_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] state,
  input logic       read_request,
  input logic [3:0] wait_count,
  input logic       bank_clear_busy
);

  localparam logic [3:0] S_READ       = 4'd3;
  localparam logic [3:0] S_SETTLE     = 4'd4;
  localparam logic [3:0] S_CLEAR_WAIT = 4'd10;

  // wait_count as the mutant keeps it, not loaded in S_CLEAR
  logic [3:0] mutant_wait;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mutant_wait <= 4'd0;
    else if (state == S_READ && !read_request)
      mutant_wait <= 4'd8;
    else if (state == S_SETTLE)
      mutant_wait <= mutant_wait - 4'd1;
    else if (state == S_CLEAR_WAIT && mutant_wait != 4'd0)
      mutant_wait <= mutant_wait - 4'd1;
  end

  // The two states whose next state reads the count
  always_comb begin
    if (rst_n && state == S_SETTLE)
      assert ((mutant_wait == 4'd0) == (wait_count == 4'd0));
    if (rst_n && state == S_CLEAR_WAIT)
      assert (((mutant_wait == 4'd0) && !bank_clear_busy) == ((wait_count == 4'd0) && !bank_clear_busy));
  end

endmodule

bind read_ctx clear_wait_check u_clear_wait_check (.state (state), .*);
bind map_engine reset_start u_reset_start (.*);
