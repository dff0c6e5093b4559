// =============================================================================
// map_engine.sv : mapping-engine partition top
// =============================================================================

module map_engine #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [255:0] hit_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,
  input  logic [4:0]   cfg_chain_len,
  input  logic [4:0]   cfg_drift,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [17:0]  mbist_fail,
  output logic         clear_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int BEAT_W     = 184;
  localparam int LANE_DEPTH = 6;
  localparam int LCW        = $clog2(LANE_DEPTH + 1);

  // Chains are stitched after placement.
  assign scan_out = 16'b0;

  // ---------------------------------------------------------------------------
  // Reset and boundary registers
  // ---------------------------------------------------------------------------
  logic       core_rst_n;
  logic [4:0] chain_len_q;
  logic [4:0] drift_q;
  logic       mbist_start_q;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  always_ff @(posedge clk) begin
    chain_len_q   <= cfg_chain_len;
    drift_q       <= cfg_drift;
    mbist_start_q <= mbist_start;
  end

  // ---------------------------------------------------------------------------
  // Hit port and beat FIFO
  // ---------------------------------------------------------------------------
  logic              mbist_busy;
  logic [15:0]       bank_clear_busy;
  logic              any_clear_busy;
  logic              hit_enable;
  logic              full_clear;
  logic              mbist_run_end;
  logic              head_valid;
  logic [BEAT_W-1:0] head_beat;
  logic              head_pop;

  // Hits wait only for the clearing of every row after a reset or a memory
  // test. full_clear is a cycle late, so it is qualified with the banks' own
  // busy flags to open the port on the first free edge.
  assign any_clear_busy = bank_clear_busy != 16'b0;
  assign hit_enable     = !mbist_busy && !mbist_run_end && !(full_clear && any_clear_busy);

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      full_clear <= 1'b1;
    else if (mbist_busy || mbist_run_end)
      full_clear <= 1'b1;
    else if (!any_clear_busy)
      full_clear <= 1'b0;
  end

  hit_unpack #(
    .BEAT_W     (BEAT_W),
    .BEAT_DEPTH (4)
  ) u_unpack (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_data   (hit_data),
    .enable     (hit_enable),
    .head_valid (head_valid),
    .head_beat  (head_beat),
    .head_pop   (head_pop)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic                       pass_valid;
  logic [3:0]                 pass_slot;
  logic [7:0]                 pass_wvalid;
  logic [7:0][10:0]           pass_wbin;
  logic [7:0][2:0]            pass_rank;
  logic [3:0]                 pass_total;
  logic                       lane_room;
  logic [LANES-1:0][LCW-1:0]  lane_count;
  logic [LANES-1:0]           lane_push0;
  logic [LANES-1:0]           lane_push1;
  logic [LANES-1:0][14:0]     lane_data0;
  logic [LANES-1:0][14:0]     lane_data1;
  logic [LANES-1:0]           head0_valid;
  logic [LANES-1:0][14:0]     head0;
  logic [LANES-1:0][3:0]      head0_bank;
  logic [LANES-1:0]           head1_valid;
  logic [LANES-1:0][14:0]     head1;
  logic [LANES-1:0][3:0]      head1_bank;
  logic [LANES-1:0]           lane_pop0;
  logic [LANES-1:0]           lane_pop1;

  lane_spread #(
    .LANES      (LANES),
    .LANE_DEPTH (LANE_DEPTH)
  ) u_spread (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pass        (pass_valid),
    .pass_slot   (pass_slot),
    .pass_wvalid (pass_wvalid),
    .pass_wbin   (pass_wbin),
    .pass_rank   (pass_rank),
    .pass_total  (pass_total),
    .lane_count  (lane_count),
    .lane_room   (lane_room),
    .push0       (lane_push0),
    .push1       (lane_push1),
    .data0       (lane_data0),
    .data1       (lane_data1)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    diag_lane #(
      .DEPTH (LANE_DEPTH)
    ) u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .push0       (lane_push0[l]),
      .data0       (lane_data0[l]),
      .push1       (lane_push1[l]),
      .data1       (lane_data1[l]),
      .head0_valid (head0_valid[l]),
      .head0       (head0[l]),
      .head0_bank  (head0_bank[l]),
      .head1_valid (head1_valid[l]),
      .head1       (head1[l]),
      .head1_bank  (head1_bank[l]),
      .pop0        (lane_pop0[l]),
      .pop1        (lane_pop1[l]),
      .count       (lane_count[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  logic [15:0][1:0]  bank_cap;
  logic [15:0]       bank_push0;
  logic [15:0][10:0] bank_data0;
  logic [15:0]       bank_push1;
  logic [15:0][10:0] bank_data1;

  bank_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .head0_valid (head0_valid),
    .head0       (head0),
    .head0_bank  (head0_bank),
    .head1_valid (head1_valid),
    .head1       (head1),
    .head1_bank  (head1_bank),
    .pop0        (lane_pop0),
    .pop1        (lane_pop1),
    .bank_cap    (bank_cap),
    .bank_push0  (bank_push0),
    .bank_data0  (bank_data0),
    .bank_push1  (bank_push1),
    .bank_data1  (bank_data1)
  );

  // ---------------------------------------------------------------------------
  // Histogram banks
  // ---------------------------------------------------------------------------
  logic [15:0]       set_full;
  logic [15:0][7:0]  set_last_count;
  logic [15:0][10:0] set_last_bin;
  logic [15:0]       cand_valid;
  logic [15:0][3:0]  cand_slot;
  logic [15:0][10:0] cand_bin;
  logic [15:0][7:0]  cand_count;
  logic [15:0]       cand_pop;
  logic [15:0]       bank_retire_valid;
  logic [15:0][3:0]  bank_retire_slot;
  logic              bank_clear_valid;
  logic [3:0]        bank_clear_slot;
  logic              mbist_hist_ce;
  logic              mbist_log_ce;
  logic              mbist_we;
  logic [7:0]        mbist_addr;
  logic [63:0]       mbist_wd;
  logic [15:0][63:0] hist_rd;
  logic [1:0][63:0]  log_rd;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    hist_bank #(
      .BANK (4'(b))
    ) u_bank (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .push0            (bank_push0[b]),
      .data0            (bank_data0[b]),
      .push1            (bank_push1[b]),
      .data1            (bank_data1[b]),
      .cap              (bank_cap[b]),
      .set_full         (set_full),
      .set_last_count   (set_last_count),
      .set_last_bin     (set_last_bin),
      .cand_valid       (cand_valid[b]),
      .cand_slot        (cand_slot[b]),
      .cand_bin         (cand_bin[b]),
      .cand_count       (cand_count[b]),
      .cand_pop         (cand_pop[b]),
      .retire_valid     (bank_retire_valid[b]),
      .retire_slot      (bank_retire_slot[b]),
      .clear_slot_valid (bank_clear_valid),
      .clear_slot       (bank_clear_slot),
      .clear_all        (mbist_run_end),
      .clear_busy       (bank_clear_busy[b]),
      .test_en          (mbist_busy),
      .test_ce          (mbist_hist_ce),
      .test_we          (mbist_we),
      .test_addr        (mbist_addr),
      .test_wd          (mbist_wd),
      .rd_data          (hist_rd[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Top-8 tracker
  // ---------------------------------------------------------------------------
  logic             track_retire_valid;
  logic [3:0]       track_retire_slot;
  logic [3:0]       snap_slot;
  logic [7:0]       snap_valid;
  logic [7:0][10:0] snap_bin;
  logic [7:0]       snap_first_count;
  logic             track_clear_valid;
  logic [3:0]       track_clear_slot;

  top8_tracker u_tracker (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cand_valid       (cand_valid),
    .cand_slot        (cand_slot),
    .cand_bin         (cand_bin),
    .cand_count       (cand_count),
    .cand_pop         (cand_pop),
    .set_full         (set_full),
    .set_last_count   (set_last_count),
    .set_last_bin     (set_last_bin),
    .retire_valid     (track_retire_valid),
    .retire_slot      (track_retire_slot),
    .snap_slot        (snap_slot),
    .snap_valid       (snap_valid),
    .snap_bin         (snap_bin),
    .snap_first_count (snap_first_count),
    .clear_valid      (track_clear_valid),
    .clear_slot       (track_clear_slot)
  );

  // ---------------------------------------------------------------------------
  // Read context
  // ---------------------------------------------------------------------------
  logic        decision_valid;
  logic [32:0] decision;
  logic        decision_pop;
  logic        bank_clear_busy_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      bank_clear_busy_q <= 1'b0;
    else
      bank_clear_busy_q <= any_clear_busy;
  end

  read_ctx #(
    .BEAT_W (BEAT_W)
  ) u_ctx (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cfg_chain_len      (chain_len_q),
    .cfg_drift          (drift_q),
    .head_valid         (head_valid),
    .head_beat          (head_beat),
    .head_pop           (head_pop),
    .lane_room          (lane_room),
    .pass_valid         (pass_valid),
    .pass_slot          (pass_slot),
    .pass_wvalid        (pass_wvalid),
    .pass_wbin          (pass_wbin),
    .pass_rank          (pass_rank),
    .pass_total         (pass_total),
    .bank_retire_valid  (bank_retire_valid),
    .bank_retire_slot   (bank_retire_slot),
    .track_retire_valid (track_retire_valid),
    .track_retire_slot  (track_retire_slot),
    .snap_slot          (snap_slot),
    .snap_valid         (snap_valid),
    .snap_bin           (snap_bin),
    .snap_first_count   (snap_first_count),
    .track_clear_valid  (track_clear_valid),
    .track_clear_slot   (track_clear_slot),
    .bank_clear_valid   (bank_clear_valid),
    .bank_clear_slot    (bank_clear_slot),
    .bank_clear_busy    (bank_clear_busy_q),
    .decision_valid     (decision_valid),
    .decision           (decision),
    .decision_pop       (decision_pop),
    .test_en            (mbist_busy),
    .test_ce            (mbist_log_ce),
    .test_we            (mbist_we),
    .test_addr          (mbist_addr[6:0]),
    .test_wd            (mbist_wd),
    .log_rd_data        (log_rd)
  );

  // ---------------------------------------------------------------------------
  // Decision port
  // ---------------------------------------------------------------------------
  // An offered word holds until taken, so dec_ready drives the load enable
  // of the output register directly. Through a register it would be seen a
  // cycle late, and a word held for that cycle could be taken twice.
  logic dec_valid_q;
  logic dec_load;

  assign dec_load     = !dec_valid_q || dec_ready;
  assign decision_pop = decision_valid && dec_load;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      dec_valid_q <= 1'b0;
    else if (dec_load)
      dec_valid_q <= decision_valid;
  end

  // Reset gate, so no decision is taken at an edge at which this logic is in reset
  assign dec_valid = dec_valid_q & core_rst_n;

  always_ff @(posedge clk) begin
    if (dec_load)
      dec_data <= {31'b0, decision};
  end

  // ---------------------------------------------------------------------------
  // Memory test and clearing status
  // ---------------------------------------------------------------------------
  engine_mbist u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (mbist_start_q),
    .busy      (mbist_busy),
    .run_end   (mbist_run_end),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .hist_ce   (mbist_hist_ce),
    .log_ce    (mbist_log_ce),
    .test_we   (mbist_we),
    .test_addr (mbist_addr),
    .test_wd   (mbist_wd),
    .hist_rd   (hist_rd),
    .log_rd    (log_rd)
  );

  logic clear_done_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      clear_done_q <= 1'b0;
    else
      clear_done_q <= hit_enable;
  end

  // Reset gate, so the top never sees clearing done for a partition in reset
  assign clear_done = clear_done_q & core_rst_n;

endmodule
