// =============================================================================
// read_ctx.sv : slot state, park buffer, seed log and decisions
// =============================================================================

module read_ctx #(
  parameter int BEAT_W = 184
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [4:0]        cfg_chain_len,
  input  logic [4:0]        cfg_drift,

  // Beat FIFO head
  input  logic              head_valid,
  input  logic [BEAT_W-1:0] head_beat,
  output logic              head_pop,

  // Beat passed to the lanes
  input  logic              lane_room,
  output logic              pass_valid,
  output logic [3:0]        pass_slot,
  output logic [7:0]        pass_wvalid,
  output logic [7:0][10:0]  pass_wbin,
  output logic [7:0][2:0]   pass_rank,
  output logic [3:0]        pass_total,

  // Hits done
  input  logic [15:0]       bank_retire_valid,
  input  logic [15:0][3:0]  bank_retire_slot,
  input  logic              track_retire_valid,
  input  logic [3:0]        track_retire_slot,

  // Top-8 set of the evaluated slot
  output logic [3:0]        snap_slot,
  input  logic [7:0]        snap_valid,
  input  logic [7:0][10:0]  snap_bin,
  input  logic [7:0]        snap_first_count,
  output logic              track_clear_valid,
  output logic [3:0]        track_clear_slot,

  // Histogram clearing
  output logic              bank_clear_valid,
  output logic [3:0]        bank_clear_slot,
  input  logic              bank_clear_busy,

  // Decisions
  output logic              decision_valid,
  output logic [32:0]       decision,
  input  logic              decision_pop,

  // Seed-log memory test
  input  logic              test_en,
  input  logic              test_ce,
  input  logic              test_we,
  input  logic [6:0]        test_addr,
  input  logic [63:0]       test_wd,
  output logic [1:0][63:0]  log_rd_data
);

  localparam logic [1:0] CMD_NOP   = 2'b00;
  localparam logic [1:0] CMD_OPEN  = 2'b01;
  localparam logic [1:0] CMD_CLOSE = 2'b11;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  logic [15:0]      slot_open;
  logic [15:0][1:0] slot_generation;
  logic             pend_active;
  logic [3:0]       pend_slot;
  logic             pend_close;
  logic             release_open;
  logic             release_pend;

  // ---------------------------------------------------------------------------
  // Beat source: park buffer first once its command is done
  // ---------------------------------------------------------------------------
  logic [BEAT_W-1:0] park [2];
  logic [1:0]        park_count;
  logic              from_park;
  logic [BEAT_W-1:0] beat;
  logic              beat_valid;

  assign from_park  = (park_count != 2'd0) && !pend_active;
  assign beat       = from_park ? park[0] : head_beat;
  assign beat_valid = from_park || head_valid;

  logic             beat_is_command;
  logic [1:0]       beat_command;
  logic [1:0]       beat_generation;
  logic [3:0]       beat_slot;
  logic [10:0]      beat_offset;
  logic [7:0]       beat_wvalid;
  logic [7:0][10:0] beat_wbin;
  logic [7:0][4:0]  beat_winbin;
  logic [7:0][2:0]  beat_rank;
  logic [3:0]       beat_total;

  assign beat_is_command = beat[0];
  assign beat_command    = beat[2:1];
  assign beat_generation = beat[4:3];
  assign beat_slot       = beat[8:5];
  assign beat_offset     = beat[19:9];
  assign beat_wvalid     = beat[27:20];
  assign beat_wbin       = beat[115:28];
  assign beat_winbin     = beat[155:116];
  assign beat_rank       = beat[179:156];
  assign beat_total      = beat[183:180];

  // ---------------------------------------------------------------------------
  // Beat decision
  // ---------------------------------------------------------------------------
  logic consume;
  logic park_write;
  logic pass;
  logic drop;
  logic open_set;
  logic pend_set;
  logic log_hold;
  logic to_park;
  logic is_open;
  logic same_generation;

  assign to_park         = !from_park && pend_active && (beat_slot == pend_slot);
  assign is_open         = slot_open[beat_slot];
  assign same_generation = slot_generation[beat_slot] == beat_generation;

  always_comb begin
    consume    = 1'b0;
    park_write = 1'b0;
    pass       = 1'b0;
    drop       = 1'b0;
    open_set   = 1'b0;
    pend_set   = 1'b0;
    if (beat_valid) begin
      if (to_park) begin
        park_write = park_count != 2'd2;
        consume    = park_count != 2'd2;
      end else if (beat_is_command) begin
        if (beat_command == CMD_NOP) begin
          consume = 1'b1;
        end else if (beat_command == CMD_OPEN) begin
          consume  = 1'b1;
          drop     = is_open;
          open_set = !is_open;
        end else if (!is_open || !same_generation) begin
          consume = 1'b1;
          drop    = 1'b1;
        end else begin
          // A second slot's command waits for the first to finish.
          consume  = !pend_active;
          pend_set = !pend_active;
        end
      end else if (!is_open) begin
        consume = 1'b1;
        drop    = 1'b1;
      end else begin
        consume = lane_room && !log_hold;
        pass    = lane_room && !log_hold;
      end
    end
  end

  assign head_pop    = consume && !from_park;
  assign pass_valid  = pass;
  assign pass_slot   = beat_slot;
  assign pass_wvalid = beat_wvalid;
  assign pass_wbin   = beat_wbin;
  assign pass_rank   = beat_rank;
  assign pass_total  = beat_total;

  // Park buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_count <= 2'd0;
    end else if (consume && from_park) begin
      park_count <= park_count - 2'd1;
    end else if (park_write) begin
      park_count <= park_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && from_park)
      park[0] <= park[1];
    if (park_write && park_count == 2'd0)
      park[0] <= beat;
    if (park_write && park_count == 2'd1)
      park[1] <= beat;
  end

  // Open flags, generations and the pending command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= 16'b0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (open_set && beat_slot == 4'(s))
          slot_open[s] <= 1'b1;
        else if (release_open && pend_slot == 4'(s))
          slot_open[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_generation <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (open_set && beat_slot == 4'(s))
          slot_generation[s] <= beat_generation;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_active <= 1'b0;
      pend_slot   <= 4'd0;
      pend_close  <= 1'b0;
    end else if (pend_set) begin
      pend_active <= 1'b1;
      pend_slot   <= beat_slot;
      pend_close  <= beat_command == CMD_CLOSE;
    end else if (release_pend) begin
      pend_active <= 1'b0;
    end
  end

  // Dropped beats and commands; the partition has no port for this count,
  // so it is visible in simulation only.
  logic [15:0] drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_count <= 16'd0;
    else if (drop && drop_count != 16'hFFFF)
      drop_count <= drop_count + 16'd1;
  end

  // ---------------------------------------------------------------------------
  // Hits in flight per slot
  // ---------------------------------------------------------------------------
  logic [16:0]      retire_valid_q;
  logic [16:0][3:0] retire_slot_q;
  logic [15:0][4:0] retire_count_q;
  logic [15:0][9:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_q <= '0;
      retire_count_q <= '0;
    end else begin
      retire_valid_q <= {track_retire_valid, bank_retire_valid};
      for (int s = 0; s < 16; s++) begin
        logic [4:0] sum;
        sum = 5'd0;
        for (int j = 0; j < 17; j++) begin
          sum = sum + 5'(retire_valid_q[j] && (retire_slot_q[j] == 4'(s)));
        end
        retire_count_q[s] <= sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    retire_slot_q <= {track_retire_slot, bank_retire_slot};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        in_flight[s] <= in_flight[s] + ((pass && beat_slot == 4'(s)) ? 10'(beat_total) : 10'd0) - 10'(retire_count_q[s]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Watch lists and log pointers
  // ---------------------------------------------------------------------------
  logic [15:0][7:0]       watch_valid;
  logic [15:0][7:0][10:0] watch_bin;
  logic [15:0][7:0][4:0]  column_count;
  logic [15:0][4:0]       log_count;
  logic [15:0][3:0]       log_pointer;

  // ---------------------------------------------------------------------------
  // Log stage 1: beat of an open slot
  // ---------------------------------------------------------------------------
  logic             l1_valid;
  logic [3:0]       l1_slot;
  logic [10:0]      l1_offset;
  logic [7:0]       l1_wvalid;
  logic [7:0][10:0] l1_wbin;
  logic [7:0][4:0]  l1_winbin;

  always_ff @(posedge clk) begin
    if (!rst_n)
      l1_valid <= 1'b0;
    else
      l1_valid <= pass;
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      l1_slot   <= beat_slot;
      l1_offset <= beat_offset;
      l1_wvalid <= beat_wvalid;
      l1_wbin   <= beat_wbin;
      l1_winbin <= beat_winbin;
    end
  end

  // ---------------------------------------------------------------------------
  // Log stage 2: words against the watched bins
  // ---------------------------------------------------------------------------
  logic             l2_valid;
  logic [3:0]       l2_slot;
  logic [10:0]      l2_offset;
  logic [7:0][7:0]  l2_match;
  logic [7:0][4:0]  l2_winbin;
  logic [7:0][7:0]  l1_match;

  for (genvar c = 0; c < 8; c++) begin : g_l1_column
    for (genvar w = 0; w < 8; w++) begin : g_word
      assign l1_match[c][w] = watch_valid[l1_slot][c] && l1_wvalid[w] && (watch_bin[l1_slot][c] == l1_wbin[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      l2_valid <= 1'b0;
    else
      l2_valid <= l1_valid;
  end

  always_ff @(posedge clk) begin
    if (l1_valid) begin
      l2_slot   <= l1_slot;
      l2_offset <= l1_offset;
      l2_match  <= l1_match;
      l2_winbin <= l1_winbin;
    end
  end

  // ---------------------------------------------------------------------------
  // Log stage 3: entry written
  // ---------------------------------------------------------------------------
  logic [7:0]      l2_hit;
  logic [7:0][4:0] l2_first_inbin;
  logic            l2_any;
  logic            l2_write;

  for (genvar c = 0; c < 8; c++) begin : g_l2_column
    always_comb begin
      l2_first_inbin[c] = 5'd0;
      for (int w = 7; w >= 0; w--) begin
        if (l2_match[c][w])
          l2_first_inbin[c] = l2_winbin[w];
      end
    end
    assign l2_hit[c] = l2_match[c] != 8'b0;
  end

  assign l2_any   = l2_hit != 8'b0;
  assign l2_write = l2_valid && l2_any;

  logic [63:0] l2_entry;

  always_comb begin
    l2_entry        = 64'b0;
    l2_entry[10:0]  = l2_offset;
    for (int c = 0; c < 8; c++) begin
      l2_entry[11 + 6*c +: 6] = {l2_hit[c], l2_first_inbin[c]};
    end
  end

  logic        l3_valid;
  logic        l3_macro;
  logic [6:0]  l3_row;
  logic [63:0] l3_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      l3_valid <= 1'b0;
    else
      l3_valid <= l2_write;
  end

  always_ff @(posedge clk) begin
    if (l2_write) begin
      l3_macro <= l2_slot[3];
      l3_row   <= {l2_slot[2:0], log_pointer[l2_slot]};
      l3_data  <= l2_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    S_IDLE,
    S_DRAIN,
    S_SNAP,
    S_READ,
    S_SETTLE,
    S_JUDGE,
    S_MATCH,
    S_ASSIGN,
    S_WATCH,
    S_CLEAR,
    S_CLEAR_WAIT,
    S_PUSH
  } state_t;

  state_t state;

  logic [7:0]       snap_set_valid;
  logic [7:0][10:0] snap_set_bin;
  logic [7:0]       snap_set_first_count;
  logic [7:0]       snap_watch_valid;
  logic [7:0][10:0] snap_watch_bin;
  logic [7:0][4:0]  snap_column_count;
  logic [4:0]       snap_log_count;
  logic [3:0]       snap_log_pointer;

  logic [4:0]       read_index;
  logic [3:0]       wait_count;
  logic [2:0]       step;
  logic [7:0]       keep;
  logic [7:0]       present;
  logic [7:0]       taken;
  logic [7:0][10:0] new_bin;

  logic             drained;
  logic             drained_q;

  logic             filter_start;
  logic [4:0]       chain;
  logic [2:0]       chain_column;
  logic [32:0]      decision_word;

  logic             read_request;
  logic             read_grant;
  logic             read_data_valid;
  logic [58:0]      read_data;
  logic [7:0]       consider;
  logic [7:0]       consider_q1;
  logic [7:0]       consider_q2;
  logic [3:0]       read_entry;
  logic [1:0]       decision_fill;

  // Drained once no hit of the slot is in flight and no log entry of it is
  // on its way to the macro.
  assign drained = (in_flight[pend_slot] == 10'd0)
                && !(l1_valid && l1_slot == pend_slot)
                && !(l2_valid && l2_slot == pend_slot)
                && !(l3_valid && {l3_macro, l3_row[6:4]} == pend_slot);

  always_ff @(posedge clk) begin
    if (!rst_n)
      drained_q <= 1'b0;
    else
      drained_q <= drained;
  end

  assign snap_slot         = pend_slot;
  assign filter_start      = state == S_SNAP;
  assign track_clear_valid = state == S_CLEAR;
  assign track_clear_slot  = pend_slot;
  assign bank_clear_valid  = state == S_CLEAR;
  assign bank_clear_slot   = pend_slot;
  assign release_open      = (state == S_PUSH) && (decision_fill != 2'd2);
  assign release_pend      = release_open || (state == S_WATCH);

  // Log reads, oldest entry first
  assign read_request = (state == S_READ) && (read_index < snap_log_count);
  assign read_entry   = snap_log_pointer - snap_log_count[3:0] + read_index[3:0];

  for (genvar c = 0; c < 8; c++) begin : g_consider
    assign consider[c] = (6'(read_index) + 6'(snap_column_count[c])) >= 6'(snap_log_count);
  end

  always_ff @(posedge clk) begin
    consider_q1 <= consider;
    consider_q2 <= consider_q1;
  end

  // Filter reads win the macro unless a log write holds it; once a read
  // has been refused, passing beats hold until the reads are done.
  always_ff @(posedge clk) begin
    if (!rst_n)
      log_hold <= 1'b0;
    else if (state != S_READ)
      log_hold <= 1'b0;
    else if (read_request && !read_grant)
      log_hold <= 1'b1;
  end

  // Watch-list assignment helpers
  logic [7:0] step_equal;
  logic [7:0] free_column;
  logic [7:0] first_free;

  for (genvar c = 0; c < 8; c++) begin : g_step
    assign step_equal[c] = snap_watch_valid[c] && snap_set_valid[step] && (snap_watch_bin[c] == snap_set_bin[step]);
  end

  assign free_column = ~keep & ~taken;
  assign first_free  = free_column & (~free_column + 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= S_IDLE;
      read_index <= 5'd0;
      wait_count <= 4'd0;
      step       <= 3'd0;
    end else begin
      case (state)
        S_IDLE: begin
          if (pend_active)
            state <= S_DRAIN;
        end
        S_DRAIN: begin
          if (drained_q)
            state <= S_SNAP;
        end
        S_SNAP: begin
          read_index <= 5'd0;
          state      <= S_READ;
        end
        S_READ: begin
          if (read_grant)
            read_index <= read_index + 5'd1;
          if (!read_request) begin
            wait_count <= 4'd8;
            state      <= S_SETTLE;
          end
        end
        S_SETTLE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0)
            state <= S_JUDGE;
        end
        S_JUDGE: begin
          step <= 3'd0;
          if ((chain >= cfg_chain_len) || pend_close)
            state <= S_CLEAR;
          else
            state <= S_MATCH;
        end
        S_MATCH: begin
          step <= step + 3'd1;
          if (step == 3'd7)
            state <= S_ASSIGN;
        end
        S_ASSIGN: begin
          step <= step + 3'd1;
          if (step == 3'd7)
            state <= S_WATCH;
        end
        S_WATCH: begin
          state <= S_IDLE;
        end
        S_CLEAR: begin
          wait_count <= 4'd3;
          state      <= S_CLEAR_WAIT;
        end
        S_CLEAR_WAIT: begin
          if (wait_count != 4'd0)
            wait_count <= wait_count - 4'd1;
          else if (!bank_clear_busy)
            state <= S_PUSH;
        end
        S_PUSH: begin
          if (decision_fill != 2'd2)
            state <= S_IDLE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Snapshots of the slot
  always_ff @(posedge clk) begin
    if (state == S_SNAP) begin
      snap_set_valid    <= snap_valid;
      snap_set_bin      <= snap_bin;
      snap_set_first_count <= snap_first_count;
      snap_watch_valid  <= watch_valid[pend_slot];
      snap_watch_bin    <= watch_bin[pend_slot];
      snap_column_count <= column_count[pend_slot];
      snap_log_count    <= log_count[pend_slot];
      snap_log_pointer  <= log_pointer[pend_slot];
    end
  end

  // Column assignment
  always_ff @(posedge clk) begin
    if (state == S_JUDGE) begin
      keep    <= 8'b0;
      present <= 8'b0;
      taken   <= 8'b0;
    end else if (state == S_MATCH) begin
      keep          <= keep | step_equal;
      present[step] <= step_equal != 8'b0;
    end else if (state == S_ASSIGN) begin
      if (snap_set_valid[step] && !present[step]) begin
        taken <= taken | first_free;
        for (int c = 0; c < 8; c++) begin
          if (first_free[c])
            new_bin[c] <= snap_set_bin[step];
        end
      end
    end
  end

  // Decision word
  logic        mapped;
  logic [10:0] best_bin;
  logic [7:0]  best_count;

  assign mapped     = chain >= cfg_chain_len;
  assign best_bin   = mapped ? (snap_watch_valid[chain_column] ? snap_watch_bin[chain_column] : 11'd0)
                             : (snap_set_valid[0] ? snap_set_bin[0] : 11'd0);
  assign best_count = snap_set_valid[0] ? snap_set_first_count : 8'd0;

  always_ff @(posedge clk) begin
    if (state == S_JUDGE)
      decision_word <= {pend_close, chain, best_count, best_bin, {1'b0, mapped}, slot_generation[pend_slot], pend_slot};
  end

  // ---------------------------------------------------------------------------
  // Watch list, column and log state updates
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_valid  <= '0;
      column_count <= '0;
      log_count    <= '0;
      log_pointer  <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (state == S_CLEAR && pend_slot == 4'(s)) begin
          watch_valid[s]  <= 8'b0;
          column_count[s] <= '0;
          log_count[s]    <= 5'd0;
          log_pointer[s]  <= 4'd0;
        end else if (state == S_WATCH && pend_slot == 4'(s)) begin
          watch_valid[s] <= keep | taken;
          for (int c = 0; c < 8; c++) begin
            if (!keep[c])
              column_count[s][c] <= 5'd0;
          end
        end else if (l2_write && l2_slot == 4'(s)) begin
          log_pointer[s] <= log_pointer[s] + 4'd1;
          if (log_count[s] != 5'd16)
            log_count[s] <= log_count[s] + 5'd1;
          for (int c = 0; c < 8; c++) begin
            if (column_count[s][c] != 5'd16)
              column_count[s][c] <= column_count[s][c] + 5'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (state == S_WATCH && pend_slot == 4'(s)) begin
        for (int c = 0; c < 8; c++) begin
          if (!keep[c])
            watch_bin[s][c] <= new_bin[c];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Seed log and colinearity filter
  // ---------------------------------------------------------------------------
  seed_log u_log (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_valid     (l3_valid),
    .write_macro     (l3_macro),
    .write_row       (l3_row),
    .write_data      (l3_data),
    .read_request    (read_request),
    .read_macro      (pend_slot[3]),
    .read_row        ({pend_slot[2:0], read_entry}),
    .read_grant      (read_grant),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .test_en         (test_en),
    .test_ce         (test_ce),
    .test_we         (test_we),
    .test_addr       (test_addr),
    .test_wd         (test_wd),
    .rd_data         (log_rd_data)
  );

  colin_filter u_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (filter_start),
    .drift        (cfg_drift),
    .entry_valid  (read_data_valid),
    .entry        (read_data),
    .consider     (consider_q2),
    .chain        (chain),
    .chain_column (chain_column)
  );

  // ---------------------------------------------------------------------------
  // Decision FIFO
  // ---------------------------------------------------------------------------
  sync_fifo #(
    .WIDTH (33),
    .DEPTH (2)
  ) u_decision_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (release_open),
    .push_data  (decision_word),
    .pop        (decision_pop),
    .head_valid (decision_valid),
    .head_data  (decision),
    .count      (decision_fill)
  );

endmodule
