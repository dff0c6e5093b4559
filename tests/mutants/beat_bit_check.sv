// =============================================================================
// beat_bit_check.sv : beat FIFO bit 28 of the partition's mutant 6
// =============================================================================

module beat_bit_check #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int CW    = 3
) (
  input logic             clk,
  input logic             rst_n,
  input logic             push,
  input logic [WIDTH-1:0] push_data,
  input logic             pop,
  input logic [CW-1:0]    kept_count,
  input logic             head_valid,
  input logic [WIDTH-1:0] head_data
);

  // Bit 28 of every entry as the mutant stores it
  logic [DEPTH-1:0] mutant_bit;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && CW'(i) == kept_count)
        mutant_bit[i] <= push_data[28];
      else if (pop)
        mutant_bit[i] <= (i + 1 < DEPTH) ? mutant_bit[(i+1) % DEPTH] : 1'b1;
    end
  end

  // Valid head
  always_comb begin
    if (rst_n && head_valid)
      assert (mutant_bit[0] == head_data[28]);
  end

endmodule

bind shift_fifo beat_bit_check #(.WIDTH (WIDTH), .DEPTH (DEPTH), .CW (CW)) u_beat_bit_check (.*);
bind map_engine reset_start u_reset_start (.*);
