// =============================================================================
// read_table.sv : read slots, channel lookup and allocation
// =============================================================================

module read_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        map_enable,

  // stage 1 event
  input  logic        s1_valid,
  input  logic [8:0]  s1_channel,
  input  logic        s1_start,
  input  logic [15:0] s1_read_id,
  input  logic [3:0]  s2_code,

  // stage 3 result
  output logic        s3_valid,
  output logic        s3_start,
  output logic        s3_has_slot,
  output logic        s3_alloc,
  output logic [5:0]  s3_index,
  output logic [1:0]  s3_gen,
  output logic        s3_old_valid,
  output logic [5:0]  s3_old_index,
  output logic [1:0]  s3_old_gen,
  output logic        s3_no_slot,
  output logic        s3_drop,
  output logic [3:0]  s3_code,
  output logic [15:0] s3_read_id,
  output logic [8:0]  s3_channel,

  // slot check and close from the hasher
  input  logic [5:0]  check_index,
  output logic        check_open,
  output logic [1:0]  check_gen,
  input  logic [5:0]  check_old_index,
  output logic        check_old_open,
  output logic [1:0]  check_old_gen,
  input  logic        close_valid,
  input  logic [5:0]  close_index,
  input  logic        close_old_valid,
  input  logic [5:0]  close_old_index,

  // decision lookup and free
  input  logic [5:0]  dec_index,
  output logic        dec_busy,
  output logic [1:0]  dec_gen,
  output logic [15:0] dec_read_id,
  output logic [8:0]  dec_channel,
  input  logic        free_valid,
  input  logic [5:0]  free_index,

  // generation lookup for dispatch
  input  logic [5:0]  beat_index,
  output logic [1:0]  beat_gen,

  output logic        any_busy,
  output logic        busy
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] OPEN    = 2'd1;
  localparam logic [1:0] CLOSING = 2'd2;

  // ---------------------------------------------------------------------------
  // Slot arrays
  // ---------------------------------------------------------------------------
  logic [63:0][1:0]  slot_state;
  logic [63:0][6:0]  slot_channel;
  logic [63:0][1:0]  slot_gen;
  logic [63:0][15:0] slot_read_id;

  // A start on a channel with an open slot takes the old slot out of lookup
  // at once, so that its later events find only the new slot. The old slot
  // stays open until the hasher's close, which checks that state.
  logic [63:0]       slot_superseded;
  logic [63:0]       slot_found;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      slot_found[i] = (slot_state[i] == OPEN) && !slot_superseded[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: channel match against the group's open slots
  // ---------------------------------------------------------------------------
  logic [1:0]  group1;
  logic [15:0] match1;

  logic        s2_valid;
  logic [8:0]  s2_channel;
  logic        s2_start;
  logic [15:0] s2_read_id;
  logic [15:0] s2_match;
  logic        s2_forward;
  logic [15:0] s3_owner;

  assign group1 = s1_channel[8:7];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      match1[s] = slot_found[{group1, 4'(s)}] && (slot_channel[{group1, 4'(s)}] == s1_channel[6:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // The event ahead has not written its slot yet, so a second event of the
  // same channel takes that event's outcome instead of the table.
  always_ff @(posedge clk) begin
    s2_channel <= s1_channel;
    s2_start   <= s1_start;
    s2_read_id <= s1_read_id;
    s2_match   <= match1;
    s2_forward <= s2_valid && (s2_channel == s1_channel);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: resolve, allocate
  // ---------------------------------------------------------------------------
  logic [1:0]  group2;
  logic [15:0] open2;
  logic [15:0] free2;
  logic [15:0] match2;
  logic        hit2;
  logic [3:0]  hit_slot;
  logic [1:0]  hit_gen;
  logic [15:0] lowest_free;
  logic        any_free;
  logic [3:0]  free_slot;
  logic [1:0]  free_gen;
  logic        alloc;
  logic [5:0]  alloc_index;
  logic [1:0]  alloc_gen;

  assign group2 = s2_channel[8:7];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      open2[s] = slot_found[{group2, 4'(s)}];
      free2[s] = slot_state[{group2, 4'(s)}] == FREE;
    end
  end

  assign match2 = (s2_forward ? s3_owner : s2_match) & open2;
  assign hit2   = |match2;
  assign any_free = |free2;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int s = 0; s < 16; s++) begin
      lowest_free[s] = free2[s] & ~below;
      below          = below | free2[s];
    end
  end

  // one-hot encoders
  always_comb begin
    hit_slot  = 4'd0;
    hit_gen   = 2'd0;
    free_slot = 4'd0;
    free_gen  = 2'd0;
    for (int s = 0; s < 16; s++) begin
      hit_slot  = hit_slot  | ({4{match2[s]}} & 4'(s));
      hit_gen   = hit_gen   | ({2{match2[s]}} & slot_gen[{group2, 4'(s)}]);
      free_slot = free_slot | ({4{lowest_free[s]}} & 4'(s));
      free_gen  = free_gen  | ({2{lowest_free[s]}} & slot_gen[{group2, 4'(s)}]);
    end
  end

  assign alloc       = s2_valid & s2_start & map_enable & any_free;
  assign alloc_index = {group2, free_slot};
  assign alloc_gen   = free_gen + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_alloc <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_alloc <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    s3_start     <= s2_start;
    s3_has_slot  <= s2_start ? alloc : (hit2 & map_enable);
    s3_index     <= s2_start ? alloc_index : {group2, hit_slot};
    s3_gen       <= s2_start ? alloc_gen : hit_gen;
    s3_old_valid <= s2_start & hit2;
    s3_old_index <= {group2, hit_slot};
    s3_old_gen   <= hit_gen;
    s3_no_slot   <= s2_start & ~alloc;
    s3_drop      <= ~s2_start & ~(hit2 & map_enable);
    s3_code      <= s2_code;
    s3_read_id   <= s2_read_id;
    s3_channel   <= s2_channel;
    s3_owner     <= s2_start ? (lowest_free & {16{alloc}}) : match2;
  end

  // ---------------------------------------------------------------------------
  // Slot writes: a decision frees, the hasher closes, a start allocates
  // ---------------------------------------------------------------------------
  // The hasher closes a slot at its event limit and, for a start, the
  // channel's old slot, both in one cycle when a start closes both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= '0;
      slot_gen   <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (free_valid && (free_index == 6'(i))) begin
          slot_state[i] <= FREE;
        end else if (((close_valid && (close_index == 6'(i))) || (close_old_valid && (close_old_index == 6'(i))))
                     && (slot_state[i] == OPEN)) begin
          slot_state[i] <= CLOSING;
        end else if (alloc && (alloc_index == 6'(i))) begin
          slot_state[i] <= OPEN;
        end
        if (alloc && (alloc_index == 6'(i))) begin
          slot_gen[i] <= alloc_gen;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_superseded <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (alloc && (alloc_index == 6'(i))) begin
          slot_superseded[i] <= 1'b0;
        end else if (s2_valid && s2_start && hit2 && ({group2, hit_slot} == 6'(i))) begin
          slot_superseded[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (alloc && (alloc_index == 6'(i))) begin
        slot_channel[i] <= s2_channel[6:0];
        slot_read_id[i] <= s2_read_id;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookups
  // ---------------------------------------------------------------------------
  assign check_open     = slot_state[check_index] == OPEN;
  assign check_gen      = slot_gen[check_index];
  assign check_old_open = slot_state[check_old_index] == OPEN;
  assign check_old_gen  = slot_gen[check_old_index];

  assign dec_busy    = slot_state[dec_index] != FREE;
  assign dec_gen     = slot_gen[dec_index];
  assign dec_read_id = slot_read_id[dec_index];
  assign dec_channel = {dec_index[5:4], slot_channel[dec_index]};

  assign beat_gen = slot_gen[beat_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_busy <= 1'b0;
    end else begin
      any_busy <= |slot_state;
    end
  end

  assign busy = s2_valid | s3_valid;

endmodule
