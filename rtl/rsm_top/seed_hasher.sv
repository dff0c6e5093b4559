// =============================================================================
// seed_hasher.sv : per-slot k-mer state and window minimizer
// =============================================================================

module seed_hasher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] eval_events,
  input  logic [10:0] event_limit,

  // stage 3 event from the read table
  input  logic        s3_valid,
  input  logic        s3_start,
  input  logic        s3_has_slot,
  input  logic [5:0]  s3_index,
  input  logic [1:0]  s3_gen,
  input  logic        s3_old_valid,
  input  logic [5:0]  s3_old_index,
  input  logic [1:0]  s3_old_gen,
  input  logic        s3_no_slot,
  input  logic        s3_drop,
  input  logic [3:0]  s3_code,
  input  logic [15:0] s3_read_id,
  input  logic [8:0]  s3_channel,

  // slot check and close in the read table
  output logic [5:0]  check_index,
  input  logic        check_open,
  input  logic [1:0]  check_gen,
  output logic [5:0]  check_old_index,
  input  logic        check_old_open,
  input  logic [1:0]  check_old_gen,
  output logic        close_valid,
  output logic [5:0]  close_index,
  output logic        close_old_valid,
  output logic [5:0]  close_old_index,

  // no-slot decision and drop count
  output logic        no_slot_valid,
  output logic [15:0] no_slot_read_id,
  output logic [8:0]  no_slot_channel,
  output logic        drop_event,

  // seed queue entry
  output logic        push,
  output logic [1:0]  entry_group,
  output logic        entry_pre_valid,
  output logic [3:0]  entry_pre_slot,
  output logic [1:0]  entry_pre_gen,
  output logic        entry_seed_valid,
  output logic [11:0] entry_bucket,
  output logic [10:0] entry_offset,
  output logic [3:0]  entry_slot,
  output logic [1:0]  entry_gen,
  output logic        entry_post_valid,
  output logic [1:0]  entry_post_cmd,
  output logic        entry_then_valid,
  output logic        entry_then_close,

  output logic        busy
);

  localparam logic [1:0]  CMD_OPEN  = 2'b01;
  localparam logic [1:0]  CMD_EVAL  = 2'b10;
  localparam logic [1:0]  CMD_CLOSE = 2'b11;
  localparam logic [10:0] OFFSET_MAX = 11'd2047;

  // ---------------------------------------------------------------------------
  // Per-slot state: nine previous codes, event count, events since the last
  // evaluation, and the run of previous events at the saturated offset
  // ---------------------------------------------------------------------------
  logic [63:0][35:0] slot_codes;
  logic [63:0][10:0] slot_count;
  logic [63:0][10:0] slot_since;
  logic [63:0][2:0]  slot_run;

  // stage 4 registers
  logic        s4_valid;
  logic        s4_start;
  logic        s4_has_slot;
  logic [5:0]  s4_index;
  logic [1:0]  s4_gen;
  logic        s4_old_valid;
  logic [5:0]  s4_old_index;
  logic [1:0]  s4_old_gen;
  logic        s4_no_slot;
  logic        s4_drop;
  logic [3:0]  s4_code;
  logic [15:0] s4_read_id;
  logic [8:0]  s4_channel;
  logic [35:0] s4_codes;
  logic [10:0] s4_offset;
  logic [10:0] s4_count_plus;
  logic [10:0] s4_since_plus;
  logic [2:0]  s4_run;
  logic [2:0]  s4_run_plus;

  // ---------------------------------------------------------------------------
  // Stage 4 update, visible to the read of the next event
  // ---------------------------------------------------------------------------
  logic        write_state;
  logic        eval_due;
  logic [35:0] new_codes;
  logic [10:0] new_since;

  // A start is the read's first event, so its count and its events since
  // the start are 1, and it is judged for evaluate and close like any event.
  assign write_state = s4_valid & s4_has_slot;
  assign eval_due    = (eval_events != 11'd0) && (s4_since_plus >= eval_events);
  assign new_codes   = {s4_codes[31:0], s4_code};
  assign new_since   = eval_due ? 11'd0 : s4_since_plus;

  always_ff @(posedge clk) begin
    if (write_state) begin
      slot_codes[s4_index] <= new_codes;
      slot_count[s4_index] <= s4_count_plus;
      slot_since[s4_index] <= new_since;
      slot_run[s4_index]   <= s4_run_plus;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3 read with forwarding from the update in flight
  // ---------------------------------------------------------------------------
  logic        forward;
  logic [35:0] base_codes;
  logic [10:0] base_count;
  logic [2:0]  base_run;
  logic [10:0] array_since;
  logic [10:0] since_forward_plus;
  logic [10:0] since_array_plus;
  logic [10:0] count_plus;
  logic [2:0]  run_plus;

  // The write of stage 4 lands at the same edge as this read is registered,
  // so a back-to-back event of one slot takes the new state from stage 4.
  // Older events have already written the array.
  assign forward = write_state && (s4_index == s3_index);

  assign base_codes  = forward ? new_codes     : slot_codes[s3_index];
  assign base_count  = forward ? s4_count_plus : slot_count[s3_index];
  assign base_run    = forward ? s4_run_plus   : slot_run[s3_index];
  assign array_since = slot_since[s3_index];

  assign since_forward_plus = eval_due ? 11'd1 : ((s4_since_plus == OFFSET_MAX) ? OFFSET_MAX : s4_since_plus + 11'd1);
  assign since_array_plus   = (array_since == OFFSET_MAX) ? OFFSET_MAX : array_since + 11'd1;
  assign count_plus         = (base_count == OFFSET_MAX) ? OFFSET_MAX : base_count + 11'd1;

  always_comb begin
    run_plus = 3'd0;
    if (base_count == OFFSET_MAX) begin
      run_plus = (base_run == 3'd4) ? 3'd4 : base_run + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_start      <= s3_start;
    s4_has_slot   <= s3_has_slot;
    s4_index      <= s3_index;
    s4_gen        <= s3_gen;
    s4_old_valid  <= s3_old_valid;
    s4_old_index  <= s3_old_index;
    s4_old_gen    <= s3_old_gen;
    s4_no_slot    <= s3_no_slot;
    s4_drop       <= s3_drop;
    s4_code       <= s3_code;
    s4_read_id    <= s3_read_id;
    s4_channel    <= s3_channel;
    s4_codes      <= base_codes;
    s4_offset     <= s3_start ? 11'd0 : base_count;
    s4_count_plus <= s3_start ? 11'd1 : count_plus;
    s4_since_plus <= s3_start ? 11'd1 : (forward ? since_forward_plus : since_array_plus);
    s4_run        <= s3_start ? 3'd0  : base_run;
    s4_run_plus   <= s3_start ? 3'd0  : run_plus;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: slot check, commands, close at the event limit
  // ---------------------------------------------------------------------------
  // An event's entry carries its command after the seed. A start's entry
  // carries the open of its slot there, and a close or evaluate that the
  // start itself makes due follows the open as the entry's last command.
  logic slot_ok;
  logic event_ok;
  logic at_limit;
  logic close_due;
  logic eval_fire;
  logic pre_close;

  assign check_index     = s4_index;
  assign check_old_index = s4_old_index;

  assign slot_ok   = check_open && (check_gen == s4_gen);
  assign event_ok  = s4_valid & s4_has_slot & slot_ok;
  assign at_limit  = s4_count_plus >= event_limit;
  assign close_due = event_ok & at_limit;
  assign eval_fire = event_ok & ~at_limit & eval_due;
  assign pre_close = s4_valid & s4_old_valid & check_old_open & (check_old_gen == s4_old_gen);

  // A start may close its channel's old slot and its own new slot at once.
  assign close_valid     = close_due;
  assign close_index     = s4_index;
  assign close_old_valid = pre_close;
  assign close_old_index = s4_old_index;

  logic        s5_event;
  logic        s5_start;
  logic        s5_pre;
  logic [3:0]  s5_pre_slot;
  logic [1:0]  s5_pre_gen;
  logic [5:0]  s5_index;
  logic [1:0]  s5_gen;
  logic        s5_post;
  logic [1:0]  s5_post_cmd;
  logic        s5_then;
  logic        s5_then_close;
  logic [39:0] s5_codes;
  logic [10:0] s5_offset;
  logic [2:0]  s5_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_event      <= 1'b0;
      s5_pre        <= 1'b0;
      s5_post       <= 1'b0;
      s5_then       <= 1'b0;
      no_slot_valid <= 1'b0;
      drop_event    <= 1'b0;
    end else begin
      s5_event      <= event_ok;
      s5_pre        <= pre_close;
      s5_post       <= close_due | eval_fire | (event_ok & s4_start);
      s5_then       <= s4_start & (close_due | eval_fire);
      no_slot_valid <= s4_valid & s4_no_slot;
      drop_event    <= s4_valid & (s4_drop | (s4_has_slot & ~slot_ok & ~s4_start));
    end
  end

  always_ff @(posedge clk) begin
    s5_start        <= s4_start;
    s5_pre_slot     <= s4_old_index[3:0];
    s5_pre_gen      <= s4_old_gen;
    s5_index        <= s4_index;
    s5_gen          <= s4_gen;
    s5_post_cmd     <= s4_start ? CMD_OPEN : (close_due ? CMD_CLOSE : CMD_EVAL);
    s5_then_close   <= close_due;
    s5_codes        <= {s4_codes, s4_code};
    s5_offset       <= s4_offset;
    s5_run          <= s4_run;
    no_slot_read_id <= s4_read_id;
    no_slot_channel <= s4_channel;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: k-mer hashes and first minimum round
  // ---------------------------------------------------------------------------
  // Entry j is the k-mer ending j events back. The current window is entries
  // 0 to 3 and the window of the previous event is entries 1 to 4, so the
  // last seed's offset is the previous event's selection.
  logic [4:0][23:0] kmer;
  logic [4:0][23:0] hash;
  logic [4:0][10:0] entry_off;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      kmer[j] = {s5_codes[4*(j+5) +: 4], s5_codes[4*(j+4) +: 4], s5_codes[4*(j+3) +: 4],
                 s5_codes[4*(j+2) +: 4], s5_codes[4*(j+1) +: 4], s5_codes[4*j +: 4]};
      hash[j] = kmer[j] ^ {kmer[j][12:0], kmer[j][23:13]};
    end
  end

  // offsets stop at 2047, so entries older than the saturated run repeat it
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      if (s5_offset != OFFSET_MAX) begin
        entry_off[j] = s5_offset - 11'(j);
      end else if (3'(j) <= s5_run) begin
        entry_off[j] = OFFSET_MAX;
      end else begin
        entry_off[j] = OFFSET_MAX - 11'(j) + 11'(s5_run);
      end
    end
  end

  logic [23:0] pick32_hash;
  logic [10:0] pick32_off;
  logic [23:0] pick10_hash;
  logic [10:0] pick10_off;
  logic [23:0] pick43_hash;
  logic [10:0] pick43_off;
  logic [23:0] pick21_hash;
  logic [10:0] pick21_off;

  // the older entry wins a tie
  always_comb begin
    pick32_hash = (hash[2] < hash[3]) ? hash[2]      : hash[3];
    pick32_off  = (hash[2] < hash[3]) ? entry_off[2] : entry_off[3];
    pick10_hash = (hash[0] < hash[1]) ? hash[0]      : hash[1];
    pick10_off  = (hash[0] < hash[1]) ? entry_off[0] : entry_off[1];
    pick43_hash = (hash[3] < hash[4]) ? hash[3]      : hash[4];
    pick43_off  = (hash[3] < hash[4]) ? entry_off[3] : entry_off[4];
    pick21_hash = (hash[1] < hash[2]) ? hash[1]      : hash[2];
    pick21_off  = (hash[1] < hash[2]) ? entry_off[1] : entry_off[2];
  end

  logic        s6_event;
  logic        s6_start;
  logic        s6_pre;
  logic [3:0]  s6_pre_slot;
  logic [1:0]  s6_pre_gen;
  logic [5:0]  s6_index;
  logic [1:0]  s6_gen;
  logic        s6_post;
  logic [1:0]  s6_post_cmd;
  logic        s6_then;
  logic        s6_then_close;
  logic        s6_eligible;
  logic        s6_first;
  logic [23:0] s6_pick32_hash;
  logic [10:0] s6_pick32_off;
  logic [23:0] s6_pick10_hash;
  logic [10:0] s6_pick10_off;
  logic [23:0] s6_pick43_hash;
  logic [10:0] s6_pick43_off;
  logic [23:0] s6_pick21_hash;
  logic [10:0] s6_pick21_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_event <= 1'b0;
      s6_pre   <= 1'b0;
      s6_post  <= 1'b0;
      s6_then  <= 1'b0;
    end else begin
      s6_event <= s5_event;
      s6_pre   <= s5_pre;
      s6_post  <= s5_post;
      s6_then  <= s5_then;
    end
  end

  always_ff @(posedge clk) begin
    s6_start       <= s5_start;
    s6_pre_slot    <= s5_pre_slot;
    s6_pre_gen     <= s5_pre_gen;
    s6_index       <= s5_index;
    s6_gen         <= s5_gen;
    s6_post_cmd    <= s5_post_cmd;
    s6_then_close  <= s5_then_close;
    s6_eligible    <= s5_offset >= 11'd8;
    s6_first       <= s5_offset == 11'd8;
    s6_pick32_hash <= pick32_hash;
    s6_pick32_off  <= pick32_off;
    s6_pick10_hash <= pick10_hash;
    s6_pick10_off  <= pick10_off;
    s6_pick43_hash <= pick43_hash;
    s6_pick43_off  <= pick43_off;
    s6_pick21_hash <= pick21_hash;
    s6_pick21_off  <= pick21_off;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: window minimum of this event and of the previous one
  // ---------------------------------------------------------------------------
  logic        s7_event;
  logic        s7_start;
  logic        s7_pre;
  logic [3:0]  s7_pre_slot;
  logic [1:0]  s7_pre_gen;
  logic [5:0]  s7_index;
  logic [1:0]  s7_gen;
  logic        s7_post;
  logic [1:0]  s7_post_cmd;
  logic        s7_then;
  logic        s7_then_close;
  logic        s7_eligible;
  logic        s7_first;
  logic [11:0] s7_bucket;
  logic [10:0] s7_cur_off;
  logic [10:0] s7_prev_off;
  logic        cur_newer;
  logic        prev_newer;

  assign cur_newer  = s6_pick10_hash < s6_pick32_hash;
  assign prev_newer = s6_pick21_hash < s6_pick43_hash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_event <= 1'b0;
      s7_pre   <= 1'b0;
      s7_post  <= 1'b0;
      s7_then  <= 1'b0;
    end else begin
      s7_event <= s6_event;
      s7_pre   <= s6_pre;
      s7_post  <= s6_post;
      s7_then  <= s6_then;
    end
  end

  always_ff @(posedge clk) begin
    s7_start    <= s6_start;
    s7_pre_slot <= s6_pre_slot;
    s7_pre_gen  <= s6_pre_gen;
    s7_index    <= s6_index;
    s7_gen      <= s6_gen;
    s7_post_cmd   <= s6_post_cmd;
    s7_then_close <= s6_then_close;
    s7_eligible <= s6_eligible;
    s7_first    <= s6_first;
    s7_bucket   <= cur_newer  ? s6_pick10_hash[11:0] : s6_pick32_hash[11:0];
    s7_cur_off  <= cur_newer  ? s6_pick10_off : s6_pick32_off;
    s7_prev_off <= prev_newer ? s6_pick21_off : s6_pick43_off;
  end

  // ---------------------------------------------------------------------------
  // Stage 7: seed decision and queue entry
  // ---------------------------------------------------------------------------
  assign entry_seed_valid = s7_event & ~s7_start & s7_eligible & (s7_first | (s7_cur_off != s7_prev_off));
  assign entry_group      = s7_index[5:4];
  assign entry_pre_valid  = s7_pre;
  assign entry_pre_slot   = s7_pre_slot;
  assign entry_pre_gen    = s7_pre_gen;
  assign entry_bucket     = s7_bucket;
  assign entry_offset     = s7_cur_off;
  assign entry_slot       = s7_index[3:0];
  assign entry_gen        = s7_gen;
  assign entry_post_valid = s7_post;
  assign entry_post_cmd   = s7_post_cmd;
  assign entry_then_valid = s7_then;
  assign entry_then_close = s7_then_close;
  assign push             = s7_pre | entry_seed_valid | s7_post;

  assign busy = s4_valid | s5_event | s5_pre | s5_post | s6_event | s6_pre | s6_post | s7_event | s7_pre | s7_post;

endmodule
