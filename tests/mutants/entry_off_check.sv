// =============================================================================
// entry_off_check.sv : window entry offset of the top's mutant 15
// =============================================================================

module entry_off_check (
  input logic             clk,
  input logic             rst_n,
  input logic [10:0]      s5_offset,
  input logic [2:0]       s5_run,
  input logic [4:0][23:0] hash,
  input logic [4:0][10:0] entry_off,
  input logic [10:0]      s6_pick10_off,
  input logic [10:0]      s6_pick21_off,
  input logic             cur_newer,
  input logic             prev_newer,
  input logic             s7_event,
  input logic             s7_start,
  input logic             s7_eligible,
  input logic             s7_first,
  input logic             s7_pre,
  input logic             s7_post,
  input logic             push,
  input logic             entry_seed_valid,
  input logic [10:0]      entry_offset
);

  localparam logic [10:0] OFFSET_MAX = 11'd2047;

  // Entry 3 with bit 1 of the saturated adder stuck at 0
  logic [10:0] mutant_off3;

  assign mutant_off3 = (s5_offset != OFFSET_MAX || s5_run >= 3'd3) ? entry_off[3] : (entry_off[3] & ~11'd2);

  // Stages 5 to 7 of the mutant
  logic [10:0] mutant_s6_pick32_off;
  logic [10:0] mutant_s6_pick43_off;
  logic [10:0] mutant_cur_off;
  logic [10:0] mutant_prev_off;
  logic        mutant_seed_valid;
  logic        mutant_push;

  always_ff @(posedge clk) begin
    mutant_s6_pick32_off <= (hash[2] < hash[3]) ? entry_off[2] : mutant_off3;
    mutant_s6_pick43_off <= (hash[3] < hash[4]) ? mutant_off3  : entry_off[4];
    mutant_cur_off       <= cur_newer  ? s6_pick10_off : mutant_s6_pick32_off;
    mutant_prev_off      <= prev_newer ? s6_pick21_off : mutant_s6_pick43_off;
  end

  assign mutant_seed_valid = s7_event & ~s7_start & s7_eligible & (s7_first | (mutant_cur_off != mutant_prev_off));
  assign mutant_push       = s7_pre | mutant_seed_valid | s7_post;

  // The seed queue stores the whole entry at every push
  always_comb begin
    if (rst_n && (push || mutant_push))
      assert (mutant_seed_valid == entry_seed_valid && mutant_cur_off == entry_offset);
  end

endmodule

bind seed_hasher entry_off_check u_entry_off_check (.*);
bind seed_front reset_start u_reset_start (.*);
