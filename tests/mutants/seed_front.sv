// =============================================================================
// seed_front.sv : read table and seed hasher as the top joins them
// =============================================================================

// The decision path that frees a slot runs through the partitions and is left
// as free inputs here, so a slot may be freed at any cycle.

module seed_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        map_enable,
  input  logic [10:0] eval_events,
  input  logic [10:0] event_limit,

  // stage 1 event
  input  logic        s1_valid,
  input  logic [8:0]  s1_channel,
  input  logic        s1_start,
  input  logic [15:0] s1_read_id,
  input  logic [3:0]  s2_code,

  // decision lookup and free
  input  logic [5:0]  dec_index,
  output logic        dec_busy,
  output logic [1:0]  dec_gen,
  output logic [15:0] dec_read_id,
  output logic [8:0]  dec_channel,
  input  logic        free_valid,
  input  logic [5:0]  free_index,
  input  logic [5:0]  gen_index,
  output logic [1:0]  gen_now,
  output logic        s3_alloc,
  output logic [5:0]  s3_index,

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

  output logic        any_slot_open,
  output logic        table_busy,
  output logic        hasher_busy
);

  // ---------------------------------------------------------------------------
  // Read table
  // ---------------------------------------------------------------------------
  logic        s3_valid;
  logic        s3_start;
  logic        s3_has_slot;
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

  read_table u_read_table (
    .clk             (clk),
    .rst_n           (rst_n),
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
  seed_hasher u_seed_hasher (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .busy             (hasher_busy)
  );

endmodule
