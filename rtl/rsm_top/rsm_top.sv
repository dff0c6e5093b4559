// =============================================================================
// rsm_top.sv : Jelep-RSM top level, seed path and partitions
// =============================================================================

module rsm_top (
  // event stream
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [63:0]  ev_data,

  // index refill
  input  logic         refill_valid,
  output logic         refill_ready,
  input  logic [255:0] refill_data,

  // decisions
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // clocks, resets, test
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_aresetn,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  // chains 0 to 7 are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [71:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [71:0]  scan_out
);

  localparam int SEED_DEPTH    = 32;
  localparam int SEED_IN_PIPE  = 10;
  localparam int DEC_DEPTH     = 16;
  localparam int DEC_IN_PIPE   = 9;

  // ---------------------------------------------------------------------------
  // Clock roots and reset synchronizers
  // ---------------------------------------------------------------------------
  logic core_clk;
  logic bus_clk;
  logic core_rst_n;
  logic bus_rst_n;

  clock_mux u_core_clock (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  clock_mux u_axi_clock (
    .clk       (axi_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (bus_clk)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (bus_clk),
    .rst_n_in  (axi_aresetn),
    .rst_n_out (bus_rst_n)
  );

  assign scan_out = 72'd0;

  // ---------------------------------------------------------------------------
  // Configuration and status
  // ---------------------------------------------------------------------------
  logic              map_enable;
  logic [10:0]       eval_events;
  logic [10:0]       event_limit;
  logic [4:0]        chain_len;
  logic [4:0]        drift;
  logic [14:0][15:0] thresh;
  logic              arm;
  logic [11:0]       arm_count;
  logic              axi_mbist_start;
  logic              mbist_copy_load;
  logic              armed;
  logic              index_valid;
  logic [11:0]       load_count;
  logic              any_slot_open;
  logic              seed_idle;
  logic              clear_done_all;
  logic              drop_event;
  logic              drop_refill;
  logic              no_slot_valid;
  logic              drop_beat;

  // ---------------------------------------------------------------------------
  // Event port and quantizer
  // ---------------------------------------------------------------------------
  logic        event_room;
  logic [5:0]  seed_count;
  logic [4:0]  dec_queue_count;
  logic        s1_valid;
  logic [8:0]  s1_channel;
  logic        s1_start;
  logic [15:0] s1_read_id;
  logic [3:0]  s2_code;
  logic        quantizer_busy;

  // Every event still ahead of the seed queue or the decision queue may
  // need one entry in it.
  assign event_room = (seed_count <= 6'(SEED_DEPTH - SEED_IN_PIPE)) && (dec_queue_count <= 5'(DEC_DEPTH - DEC_IN_PIPE));

  ev_quantizer u_ev_quantizer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_data    (ev_data),
    .room       (event_room),
    .thresh     (thresh),
    .s1_valid   (s1_valid),
    .s1_channel (s1_channel),
    .s1_start   (s1_start),
    .s1_read_id (s1_read_id),
    .s2_code    (s2_code),
    .busy       (quantizer_busy)
  );

  // ---------------------------------------------------------------------------
  // Read table
  // ---------------------------------------------------------------------------
  logic        s3_valid;
  logic        s3_start;
  logic        s3_has_slot;
  logic        s3_alloc;
  logic [5:0]  s3_index;
  logic [1:0]  s3_gen;
  logic        s3_old_valid;
  logic [5:0]  s3_old_index;
  logic [1:0]  s3_old_gen;
  logic        s3_no_slot;
  logic        s3_drop;
  logic [3:0]  s3_code;
  logic [15:0] s3_read_id;
  logic [8:0]  s3_channel;
  logic [5:0]  check_index;
  logic        check_open;
  logic [1:0]  check_gen;
  logic [5:0]  check_old_index;
  logic        check_old_open;
  logic [1:0]  check_old_gen;
  logic        close_valid;
  logic [5:0]  close_index;
  logic        close_old_valid;
  logic [5:0]  close_old_index;
  logic [5:0]  dec_index;
  logic        dec_busy;
  logic [1:0]  dec_gen;
  logic [15:0] dec_read_id;
  logic [8:0]  dec_channel;
  logic        free_valid;
  logic [5:0]  free_index;
  logic [5:0]  gen_index;
  logic [1:0]  gen_now;
  logic        table_busy;

  read_table u_read_table (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .map_enable      (map_enable),
    .s1_valid        (s1_valid),
    .s1_channel      (s1_channel),
    .s1_start        (s1_start),
    .s1_read_id      (s1_read_id),
    .s2_code         (s2_code),
    .s3_valid        (s3_valid),
    .s3_start        (s3_start),
    .s3_has_slot     (s3_has_slot),
    .s3_alloc        (s3_alloc),
    .s3_index        (s3_index),
    .s3_gen          (s3_gen),
    .s3_old_valid    (s3_old_valid),
    .s3_old_index    (s3_old_index),
    .s3_old_gen      (s3_old_gen),
    .s3_no_slot      (s3_no_slot),
    .s3_drop         (s3_drop),
    .s3_code         (s3_code),
    .s3_read_id      (s3_read_id),
    .s3_channel      (s3_channel),
    .check_index     (check_index),
    .check_open      (check_open),
    .check_gen       (check_gen),
    .check_old_index (check_old_index),
    .check_old_open  (check_old_open),
    .check_old_gen   (check_old_gen),
    .close_valid     (close_valid),
    .close_index     (close_index),
    .close_old_valid (close_old_valid),
    .close_old_index (close_old_index),
    .dec_index       (dec_index),
    .dec_busy        (dec_busy),
    .dec_gen         (dec_gen),
    .dec_read_id     (dec_read_id),
    .dec_channel     (dec_channel),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .beat_index      (gen_index),
    .beat_gen        (gen_now),
    .any_busy        (any_slot_open),
    .busy            (table_busy)
  );

  // ---------------------------------------------------------------------------
  // Seed hasher
  // ---------------------------------------------------------------------------
  logic        push;
  logic [1:0]  entry_group;
  logic        entry_pre_valid;
  logic [3:0]  entry_pre_slot;
  logic [1:0]  entry_pre_gen;
  logic        entry_seed_valid;
  logic [11:0] entry_bucket;
  logic [10:0] entry_offset;
  logic [3:0]  entry_slot;
  logic [1:0]  entry_gen;
  logic        entry_post_valid;
  logic [1:0]  entry_post_cmd;
  logic        entry_then_valid;
  logic        entry_then_close;
  logic [15:0] no_slot_read_id;
  logic [8:0]  no_slot_channel;
  logic        hasher_busy;

  seed_hasher u_seed_hasher (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .eval_events      (eval_events),
    .event_limit      (event_limit),
    .s3_valid         (s3_valid),
    .s3_start         (s3_start),
    .s3_has_slot      (s3_has_slot),
    .s3_index         (s3_index),
    .s3_gen           (s3_gen),
    .s3_old_valid     (s3_old_valid),
    .s3_old_index     (s3_old_index),
    .s3_old_gen       (s3_old_gen),
    .s3_no_slot       (s3_no_slot),
    .s3_drop          (s3_drop),
    .s3_code          (s3_code),
    .s3_read_id       (s3_read_id),
    .s3_channel       (s3_channel),
    .check_index      (check_index),
    .check_open       (check_open),
    .check_gen        (check_gen),
    .check_old_index  (check_old_index),
    .check_old_open   (check_old_open),
    .check_old_gen    (check_old_gen),
    .close_valid      (close_valid),
    .close_index      (close_index),
    .close_old_valid  (close_old_valid),
    .close_old_index  (close_old_index),
    .no_slot_valid    (no_slot_valid),
    .no_slot_read_id  (no_slot_read_id),
    .no_slot_channel  (no_slot_channel),
    .drop_event       (drop_event),
    .push             (push),
    .entry_group      (entry_group),
    .entry_pre_valid  (entry_pre_valid),
    .entry_pre_slot   (entry_pre_slot),
    .entry_pre_gen    (entry_pre_gen),
    .entry_seed_valid (entry_seed_valid),
    .entry_bucket     (entry_bucket),
    .entry_offset     (entry_offset),
    .entry_slot       (entry_slot),
    .entry_gen        (entry_gen),
    .entry_post_valid (entry_post_valid),
    .entry_post_cmd   (entry_post_cmd),
    .entry_then_valid (entry_then_valid),
    .entry_then_close (entry_then_close),
    .busy             (hasher_busy)
  );

  // ---------------------------------------------------------------------------
  // Index lookup
  // ---------------------------------------------------------------------------
  logic [1:0]        lookup_dir_ce;
  logic [10:0]       lookup_dir_addr;
  logic [7:0]        lookup_pos_ce;
  logic [7:0]        lookup_pos_addr;
  logic [1:0][38:0]  dir_rdata;
  logic [7:0][255:0] pos_rdata;
  logic              beat_valid;
  logic              beat_is_cmd;
  logic [1:0]        beat_cmd;
  logic [1:0]        beat_group;
  logic [3:0]        beat_slot;
  logic [1:0]        beat_gen;
  logic [10:0]       beat_offset;
  logic [7:0]        beat_mask;
  logic [7:0][15:0]  beat_pos;
  logic              beat_stale;
  logic [3:0]        credit_return;
  logic              lookup_busy;

  index_lookup #(
    .SEED_DEPTH (SEED_DEPTH)
  ) u_index_lookup (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .push             (push),
    .entry_group      (entry_group),
    .entry_pre_valid  (entry_pre_valid),
    .entry_pre_slot   (entry_pre_slot),
    .entry_pre_gen    (entry_pre_gen),
    .entry_seed_valid (entry_seed_valid),
    .entry_bucket     (entry_bucket),
    .entry_offset     (entry_offset),
    .entry_slot       (entry_slot),
    .entry_gen        (entry_gen),
    .entry_post_valid (entry_post_valid),
    .entry_post_cmd   (entry_post_cmd),
    .entry_then_valid (entry_then_valid),
    .entry_then_close (entry_then_close),
    .seed_count       (seed_count),
    .dir_ce           (lookup_dir_ce),
    .dir_addr         (lookup_dir_addr),
    .dir_rdata        (dir_rdata),
    .pos_ce           (lookup_pos_ce),
    .pos_addr         (lookup_pos_addr),
    .pos_rdata        (pos_rdata),
    .gen_index        (gen_index),
    .gen_now          (gen_now),
    .beat_valid       (beat_valid),
    .beat_is_cmd      (beat_is_cmd),
    .beat_cmd         (beat_cmd),
    .beat_group       (beat_group),
    .beat_slot        (beat_slot),
    .beat_gen         (beat_gen),
    .beat_offset      (beat_offset),
    .beat_mask        (beat_mask),
    .beat_pos         (beat_pos),
    .beat_stale       (beat_stale),
    .credit_return    (credit_return),
    .busy             (lookup_busy)
  );

  // ---------------------------------------------------------------------------
  // Hit dispatch
  // ---------------------------------------------------------------------------
  logic [3:0]        hit_valid;
  logic [3:0]        hit_ready;
  logic [3:0][255:0] hit_data;
  logic              dispatch_busy;

  hit_dispatch u_hit_dispatch (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .beat_valid    (beat_valid),
    .beat_is_cmd   (beat_is_cmd),
    .beat_cmd      (beat_cmd),
    .beat_group    (beat_group),
    .beat_slot     (beat_slot),
    .beat_gen      (beat_gen),
    .beat_offset   (beat_offset),
    .beat_mask     (beat_mask),
    .beat_pos      (beat_pos),
    .beat_stale    (beat_stale),
    .alloc_valid   (s3_alloc),
    .alloc_index   (s3_index),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .credit_return (credit_return),
    .drop_beat     (drop_beat),
    .busy          (dispatch_busy)
  );

  assign seed_idle = ~(quantizer_busy | table_busy | hasher_busy | lookup_busy | dispatch_busy);

  // ---------------------------------------------------------------------------
  // Decision collector
  // ---------------------------------------------------------------------------
  logic [3:0]       part_dec_valid;
  logic [3:0]       part_dec_ready;
  logic [3:0][63:0] part_dec_data;

  decision_collector #(
    .DEPTH (DEC_DEPTH)
  ) u_decision_collector (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .part_dec_valid  (part_dec_valid),
    .part_dec_ready  (part_dec_ready),
    .part_dec_data   (part_dec_data),
    .no_slot_valid   (no_slot_valid),
    .no_slot_read_id (no_slot_read_id),
    .no_slot_channel (no_slot_channel),
    .dec_index       (dec_index),
    .dec_busy        (dec_busy),
    .dec_gen         (dec_gen),
    .dec_read_id     (dec_read_id),
    .dec_channel     (dec_channel),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .queue_count     (dec_queue_count)
  );

  // ---------------------------------------------------------------------------
  // Index loader
  // ---------------------------------------------------------------------------
  logic         mbist_start;
  logic [1:0]   loader_dir_we;
  logic [10:0]  loader_dir_addr;
  logic [38:0]  loader_dir_wdata;
  logic [7:0]   loader_pos_we;
  logic [7:0]   loader_pos_addr;
  logic [255:0] loader_pos_wdata;

  index_loader u_index_loader (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .refill_valid (refill_valid),
    .refill_ready (refill_ready),
    .refill_data  (refill_data),
    .arm          (arm),
    .arm_count    (arm_count),
    .mbist_start  (mbist_start),
    .armed        (armed),
    .index_valid  (index_valid),
    .load_count   (load_count),
    .drop_refill  (drop_refill),
    .dir_we       (loader_dir_we),
    .dir_addr     (loader_dir_addr),
    .dir_wdata    (loader_dir_wdata),
    .pos_we       (loader_pos_we),
    .pos_addr     (loader_pos_addr),
    .pos_wdata    (loader_pos_wdata)
  );

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------
  logic              tap_start_req;
  logic              tap_start_ack;
  logic              tap_status_req;
  logic              tap_status_ack;
  logic              tap_refused;
  logic              mbist_busy;
  logic              mbist_done;
  logic              mbist_fail;
  logic [3:0]        mbist_run;
  logic [81:0]       mbist_fail_copy;
  logic [87:0]       tap_copy;
  logic              part_mbist_start;
  logic [3:0]        part_mbist_done;
  logic [3:0][17:0]  part_mbist_fail;
  logic              test_en;
  logic              test_we;
  logic [10:0]       test_addr;
  logic              test_bit;
  logic              test_dir_ce;
  logic              test_pos_ce;

  mbist_ctrl u_mbist_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .axi_start      (axi_mbist_start),
    .armed          (armed),
    .map_enable     (map_enable),
    .any_slot_open  (any_slot_open),
    .tap_start_req  (tap_start_req),
    .tap_start_ack  (tap_start_ack),
    .tap_status_req (tap_status_req),
    .tap_status_ack (tap_status_ack),
    .tap_refused    (tap_refused),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .run            (mbist_run),
    .axi_copy_load  (mbist_copy_load),
    .axi_fail_copy  (mbist_fail_copy),
    .tap_copy       (tap_copy),
    .start          (mbist_start),
    .part_start     (part_mbist_start),
    .part_done      (part_mbist_done),
    .part_fail      (part_mbist_fail),
    .test_en        (test_en),
    .test_we        (test_we),
    .test_addr      (test_addr),
    .test_bit       (test_bit),
    .test_dir_ce    (test_dir_ce),
    .test_pos_ce    (test_pos_ce),
    .dir_rdata      (dir_rdata),
    .pos_rdata      (pos_rdata)
  );

  jtag_tap u_jtag_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .start_req   (tap_start_req),
    .start_ack   (tap_start_ack),
    .status_req  (tap_status_req),
    .status_ack  (tap_status_ack),
    .status_copy (tap_copy)
  );

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------
  reg_block u_reg_block (
    .axi_clk           (bus_clk),
    .axi_rst_n         (bus_rst_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .index_valid       (index_valid),
    .armed             (armed),
    .seed_idle         (seed_idle),
    .clear_done        (clear_done_all),
    .any_slot_open     (any_slot_open),
    .load_count        (load_count),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_run         (mbist_run),
    .mbist_fail_copy   (mbist_fail_copy),
    .mbist_tap_refused (tap_refused),
    .drop_event        (drop_event),
    .drop_refill       (drop_refill),
    .no_slot           (no_slot_valid),
    .drop_beat         (drop_beat),
    .map_enable        (map_enable),
    .eval_events       (eval_events),
    .event_limit       (event_limit),
    .chain_len         (chain_len),
    .drift             (drift),
    .thresh            (thresh),
    .arm               (arm),
    .arm_count         (arm_count),
    .mbist_start       (axi_mbist_start),
    .mbist_copy_load   (mbist_copy_load)
  );

  // ---------------------------------------------------------------------------
  // Index macros
  // ---------------------------------------------------------------------------
  // The loader and the lookup never run together: arming needs an idle seed
  // path and mapping stays off until the load completes.
  for (genvar m = 0; m < 2; m++) begin : g_dir
    sram_dir u_sram (
      .clk        (core_clk),
      .ce         (loader_dir_we[m] | lookup_dir_ce[m]),
      .we         (loader_dir_we[m]),
      .addr       (loader_dir_we[m] ? loader_dir_addr : lookup_dir_addr),
      .wdata      (loader_dir_wdata),
      .rdata      (dir_rdata[m]),
      .test_en    (test_en),
      .test_ce    (test_dir_ce),
      .test_we    (test_we),
      .test_addr  (test_addr),
      .test_wdata ({39{test_bit}})
    );
  end

  for (genvar m = 0; m < 8; m++) begin : g_pos
    sram_poslist u_sram (
      .clk        (core_clk),
      .ce         (loader_pos_we[m] | lookup_pos_ce[m]),
      .we         (loader_pos_we[m]),
      .addr       (loader_pos_we[m] ? loader_pos_addr : lookup_pos_addr),
      .wdata      (loader_pos_wdata),
      .rdata      (pos_rdata[m]),
      .test_en    (test_en),
      .test_ce    (test_pos_ce),
      .test_we    (test_we),
      .test_addr  (test_addr[7:0]),
      .test_wdata ({256{test_bit}})
    );
  end

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  logic [3:0] clear_done;

  // partition chains end in top flops stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][15:0] engine_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge core_clk) begin
    clear_done_all <= &clear_done;
  end

  map_engine u_engine0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .hit_valid     (hit_valid[0]),
    .hit_ready     (hit_ready[0]),
    .hit_data      (hit_data[0]),
    .dec_valid     (part_dec_valid[0]),
    .dec_ready     (part_dec_ready[0]),
    .dec_data      (part_dec_data[0]),
    .cfg_chain_len (chain_len),
    .cfg_drift     (drift),
    .mbist_start   (part_mbist_start),
    .mbist_done    (part_mbist_done[0]),
    .mbist_fail    (part_mbist_fail[0]),
    .clear_done    (clear_done[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8 +: 16]),
    .scan_out      (engine_scan_out[0])
  );

  map_engine u_engine1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .hit_valid     (hit_valid[1]),
    .hit_ready     (hit_ready[1]),
    .hit_data      (hit_data[1]),
    .dec_valid     (part_dec_valid[1]),
    .dec_ready     (part_dec_ready[1]),
    .dec_data      (part_dec_data[1]),
    .cfg_chain_len (chain_len),
    .cfg_drift     (drift),
    .mbist_start   (part_mbist_start),
    .mbist_done    (part_mbist_done[1]),
    .mbist_fail    (part_mbist_fail[1]),
    .clear_done    (clear_done[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[24 +: 16]),
    .scan_out      (engine_scan_out[1])
  );

  map_engine u_engine2 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .hit_valid     (hit_valid[2]),
    .hit_ready     (hit_ready[2]),
    .hit_data      (hit_data[2]),
    .dec_valid     (part_dec_valid[2]),
    .dec_ready     (part_dec_ready[2]),
    .dec_data      (part_dec_data[2]),
    .cfg_chain_len (chain_len),
    .cfg_drift     (drift),
    .mbist_start   (part_mbist_start),
    .mbist_done    (part_mbist_done[2]),
    .mbist_fail    (part_mbist_fail[2]),
    .clear_done    (clear_done[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[40 +: 16]),
    .scan_out      (engine_scan_out[2])
  );

  map_engine u_engine3 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .hit_valid     (hit_valid[3]),
    .hit_ready     (hit_ready[3]),
    .hit_data      (hit_data[3]),
    .dec_valid     (part_dec_valid[3]),
    .dec_ready     (part_dec_ready[3]),
    .dec_data      (part_dec_data[3]),
    .cfg_chain_len (chain_len),
    .cfg_drift     (drift),
    .mbist_start   (part_mbist_start),
    .mbist_done    (part_mbist_done[3]),
    .mbist_fail    (part_mbist_fail[3]),
    .clear_done    (clear_done[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[56 +: 16]),
    .scan_out      (engine_scan_out[3])
  );

endmodule
