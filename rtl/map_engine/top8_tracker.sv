// =============================================================================
// top8_tracker.sv : exact top-8 bins per slot
// =============================================================================

module top8_tracker (
  input  logic              clk,
  input  logic              rst_n,

  // Candidates from the banks
  input  logic [15:0]       cand_valid,
  input  logic [15:0][3:0]  cand_slot,
  input  logic [15:0][10:0] cand_bin,
  input  logic [15:0][7:0]  cand_count,
  output logic [15:0]       cand_pop,

  // Eighth entry of every slot's set
  output logic [15:0]       set_full,
  output logic [15:0][7:0]  set_last_count,
  output logic [15:0][10:0] set_last_bin,

  // Candidate handled
  output logic              retire_valid,
  output logic [3:0]        retire_slot,

  // Set of one slot for evaluation
  input  logic [3:0]        snap_slot,
  output logic [7:0]        snap_valid,
  output logic [7:0][10:0]  snap_bin,
  output logic [7:0]        snap_first_count,

  // Clearing of one slot
  input  logic              clear_valid,
  input  logic [3:0]        clear_slot
);

  // Entries are kept in rank order, entry 0 first.
  logic [15:0][7:0]        store_valid;
  logic [15:0][7:0][10:0]  store_bin;
  logic [15:0][7:0][7:0]   store_count;

  // ---------------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------------
  logic [3:0]  pick_pointer;
  logic [15:0] at_or_after;
  logic [15:0] upper;
  logic [15:0] pick;
  logic [3:0]  pick_index;

  assign at_or_after = ~((16'd1 << pick_pointer) - 16'd1);

  assign upper = cand_valid & at_or_after;

  always_comb begin
    pick = 16'b0;
    if (upper != 16'b0)
      pick = upper & (~upper + 16'd1);
    else
      pick = cand_valid & (~cand_valid + 16'd1);
  end

  always_comb begin
    pick_index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (pick[i])
        pick_index = 4'(i);
    end
  end

  assign cand_pop = pick;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_pointer <= 4'd0;
    else if (pick != 16'b0)
      pick_pointer <= pick_index + 4'd1;
  end

  // ---------------------------------------------------------------------------
  // Stage A: candidate taken
  // ---------------------------------------------------------------------------
  logic        a_valid;
  logic [3:0]  a_slot;
  logic [10:0] a_bin;
  logic [7:0]  a_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= pick != 16'b0;
  end

  logic [3:0]  picked_slot;
  logic [10:0] picked_bin;
  logic [7:0]  picked_count;

  always_comb begin
    picked_slot  = 4'd0;
    picked_bin   = 11'd0;
    picked_count = 8'd0;
    for (int i = 0; i < 16; i++) begin
      picked_slot  = picked_slot | ({4{pick[i]}} & cand_slot[i]);
      picked_bin   = picked_bin | ({11{pick[i]}} & cand_bin[i]);
      picked_count = picked_count | ({8{pick[i]}} & cand_count[i]);
    end
  end

  always_ff @(posedge clk) begin
    a_slot  <= picked_slot;
    a_bin   <= picked_bin;
    a_count <= picked_count;
  end

  // ---------------------------------------------------------------------------
  // Stage B: set of the slot, forwarded from the previous candidate
  // ---------------------------------------------------------------------------
  logic             b_valid;
  logic [3:0]       b_slot;
  logic [10:0]      b_bin;
  logic [7:0]       b_count;
  logic [7:0]       work_valid;
  logic [7:0][10:0] work_bin;
  logic [7:0][7:0]  work_count;

  logic [7:0]       next_valid;
  logic [7:0][10:0] next_bin;
  logic [7:0][7:0]  next_count;

  logic             forward;

  assign forward = b_valid && (b_slot == a_slot);

  always_ff @(posedge clk) begin
    if (!rst_n)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    b_slot  <= a_slot;
    b_bin   <= a_bin;
    b_count <= a_count;
    if (forward) begin
      work_valid <= next_valid;
      work_bin   <= next_bin;
      work_count <= next_count;
    end else begin
      work_valid <= store_valid[a_slot];
      work_bin   <= store_bin[a_slot];
      work_count <= store_count[a_slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Insertion
  // ---------------------------------------------------------------------------
  // above: entry ranks above the candidate (higher count, or equal count and
  // lower bin). The set is sorted, so above is a prefix and gives the place.
  logic [7:0] above;
  logic [7:0] same;
  logic       in_set;
  logic       accept;
  logic [7:0] place_at;
  logic [7:0] through;

  for (genvar i = 0; i < 8; i++) begin : g_compare
    assign above[i] = work_valid[i] && ((work_count[i] > b_count) || ((work_count[i] == b_count) && (work_bin[i] < b_bin)));
    assign same[i]  = work_valid[i] && (work_bin[i] == b_bin);
  end

  assign in_set = same != 8'b0;
  assign accept = in_set || !work_valid[7] || !above[7];

  for (genvar i = 0; i < 8; i++) begin : g_place
    if (i == 0) begin : g_head
      assign place_at[i] = !above[0];
    end else begin : g_rest
      assign place_at[i] = !above[i] && above[i-1];
    end
  end

  // through[i]: entry i lies at or before the removed entry, which is the
  // matching one, the first empty one, or entry 7.
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      seen = seen | same[i];
      if (in_set)
        through[i] = seen;
      else if (i == 0)
        through[i] = 1'b1;
      else
        through[i] = work_valid[i-1];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (!accept || above[i] || !through[i]) begin
        next_valid[i] = work_valid[i];
        next_bin[i]   = work_bin[i];
        next_count[i] = work_count[i];
      end else if (place_at[i]) begin
        next_valid[i] = 1'b1;
        next_bin[i]   = b_bin;
        next_count[i] = b_count;
      end else begin
        next_valid[i] = work_valid[(i+7) % 8];
        next_bin[i]   = work_bin[(i+7) % 8];
        next_count[i] = work_count[(i+7) % 8];
      end
    end
  end

  assign retire_valid = b_valid;
  assign retire_slot  = b_slot;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (clear_valid && clear_slot == 4'(s))
          store_valid[s] <= 8'b0;
        else if (b_valid && b_slot == 4'(s))
          store_valid[s] <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (b_valid && b_slot == 4'(s)) begin
        store_bin[s]   <= next_bin;
        store_count[s] <= next_count;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < 16; s++) begin : g_last
    assign set_full[s]       = store_valid[s][7];
    assign set_last_count[s] = store_count[s][7];
    assign set_last_bin[s]   = store_bin[s][7];
  end

  assign snap_valid = store_valid[snap_slot];
  assign snap_bin   = store_bin[snap_slot];
  assign snap_first_count = store_count[snap_slot][0];

endmodule
