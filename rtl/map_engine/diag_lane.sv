// =============================================================================
// diag_lane.sv : lane queue of binned hits, two oldest offered
// =============================================================================

module diag_lane #(
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Pushes from the spread, second only with the first
  input  logic                         push0,
  input  logic [14:0]                  data0,
  input  logic                         push1,
  input  logic [14:0]                  data1,

  // Two oldest entries and their bank
  output logic                         head0_valid,
  output logic [14:0]                  head0,
  output logic [3:0]                   head0_bank,
  output logic                         head1_valid,
  output logic [14:0]                  head1,
  output logic [3:0]                   head1_bank,
  input  logic                         pop0,
  input  logic                         pop1,

  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int CW = $clog2(DEPTH + 1);

  // Entry is {slot, bin}; the bank is bin[3:0].
  logic [14:0]   entry    [DEPTH];
  logic [14:0]   appended [DEPTH];
  logic [CW-1:0] count_next;

  // ---------------------------------------------------------------------------
  // Pushes appended at the registered count
  // ---------------------------------------------------------------------------
  // Appending before the removal keeps the late pops of the crossbar off the
  // position compare; room for the pushes is checked before the beat passes.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push0 && CW'(i) == count)
        appended[i] = data0;
      else if (push1 && CW'(i) == count + CW'(1))
        appended[i] = data1;
      else
        appended[i] = entry[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Removal of entry 0, entry 1 or both
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop0 && pop1)
        entry[i] <= (i + 2 < DEPTH) ? appended[(i+2) % DEPTH] : 15'b0;
      else if (pop0 || (pop1 && i > 0))
        entry[i] <= (i + 1 < DEPTH) ? appended[(i+1) % DEPTH] : 15'b0;
      else
        entry[i] <= appended[i];
    end
  end

  assign count_next = count + CW'(push0) + CW'(push1) - CW'(pop0) - CW'(pop1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
    end else begin
      count       <= count_next;
      head0_valid <= count_next >= CW'(1);
      head1_valid <= count_next >= CW'(2);
    end
  end

  // ---------------------------------------------------------------------------
  // Heads
  // ---------------------------------------------------------------------------
  assign head0       = entry[0];
  assign head1       = entry[1];
  assign head0_bank  = entry[0][3:0];
  assign head1_bank  = entry[1][3:0];

endmodule
