// =============================================================================
// index_lookup.sv : seed queue, directory read and row issue
// =============================================================================

module index_lookup #(
  parameter int SEED_DEPTH = 32,
  parameter int CREDITS    = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  // seed queue entry
  input  logic              push,
  input  logic [1:0]        entry_group,
  input  logic              entry_pre_valid,
  input  logic [3:0]        entry_pre_slot,
  input  logic [1:0]        entry_pre_gen,
  input  logic              entry_seed_valid,
  input  logic [11:0]       entry_bucket,
  input  logic [10:0]       entry_offset,
  input  logic [3:0]        entry_slot,
  input  logic [1:0]        entry_gen,
  input  logic              entry_post_valid,
  input  logic [1:0]        entry_post_cmd,
  input  logic              entry_then_valid,
  input  logic              entry_then_close,
  output logic [5:0]        seed_count,

  // directory macros
  output logic [1:0]        dir_ce,
  output logic [10:0]       dir_addr,
  input  logic [1:0][38:0]  dir_rdata,

  // position-list macros
  output logic [7:0]        pos_ce,
  output logic [7:0]        pos_addr,
  input  logic [7:0][255:0] pos_rdata,

  // generation lookup
  output logic [5:0]        gen_index,
  input  logic [1:0]        gen_now,

  // beat to dispatch
  output logic              beat_valid,
  output logic              beat_is_cmd,
  output logic [1:0]        beat_cmd,
  output logic [1:0]        beat_group,
  output logic [3:0]        beat_slot,
  output logic [1:0]        beat_gen,
  output logic [10:0]       beat_offset,
  output logic [7:0]        beat_mask,
  output logic [7:0][15:0]  beat_pos,
  output logic              beat_stale,

  // dispatch buffer credits returned per partition
  input  logic [3:0]        credit_return,

  output logic              busy
);

  localparam logic [1:0] CMD_EVAL  = 2'b10;
  localparam logic [1:0] CMD_CLOSE = 2'b11;

  typedef struct packed {
    logic [1:0]  group;
    logic        pre_valid;
    logic [3:0]  pre_slot;
    logic [1:0]  pre_gen;
    logic        seed_valid;
    logic [11:0] bucket;
    logic [10:0] offset;
    logic [3:0]  slot;
    logic [1:0]  gen;
    logic        post_valid;
    logic [1:0]  post_cmd;
    logic        then_valid;
    logic        then_close;
  } seed_entry_t;

  typedef struct packed {
    logic [1:0]  group;
    logic        pre_valid;
    logic [3:0]  pre_slot;
    logic [1:0]  pre_gen;
    logic        has_rows;
    logic [10:0] first_row;
    logic [10:0] last_row;
    logic [2:0]  first_word;
    logic [2:0]  last_word;
    logic [10:0] offset;
    logic [3:0]  slot;
    logic [1:0]  gen;
    logic        post_valid;
    logic [1:0]  post_cmd;
    logic        then_valid;
    logic        then_close;
  } range_entry_t;

  // ---------------------------------------------------------------------------
  // Seed queue
  // ---------------------------------------------------------------------------
  seed_entry_t [SEED_DEPTH-1:0] seed_mem;
  logic [4:0]  seed_wr;
  logic [4:0]  seed_rd;
  seed_entry_t seed_in;
  seed_entry_t seed_head;
  logic        seed_pop;

  always_comb begin
    seed_in.group      = entry_group;
    seed_in.pre_valid  = entry_pre_valid;
    seed_in.pre_slot   = entry_pre_slot;
    seed_in.pre_gen    = entry_pre_gen;
    seed_in.seed_valid = entry_seed_valid;
    seed_in.bucket     = entry_bucket;
    seed_in.offset     = entry_offset;
    seed_in.slot       = entry_slot;
    seed_in.gen        = entry_gen;
    seed_in.post_valid = entry_post_valid;
    seed_in.post_cmd   = entry_post_cmd;
    seed_in.then_valid = entry_then_valid;
    seed_in.then_close = entry_then_close;
  end

  always_ff @(posedge clk) begin
    if (push) begin
      seed_mem[seed_wr] <= seed_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_wr    <= 5'd0;
      seed_rd    <= 5'd0;
      seed_count <= 6'd0;
    end else begin
      if (push) begin
        seed_wr <= seed_wr + 5'd1;
      end
      if (seed_pop) begin
        seed_rd <= seed_rd + 5'd1;
      end
      seed_count <= seed_count + {5'd0, push} - {5'd0, seed_pop};
    end
  end

  assign seed_head = seed_mem[seed_rd];

  // ---------------------------------------------------------------------------
  // Directory read
  // ---------------------------------------------------------------------------
  logic [2:0]  range_count;
  logic        range_pop;
  logic        d1_valid;
  seed_entry_t d1_entry;
  logic        d2_valid;
  logic [1:0]  d2_group;
  logic        d2_pre_valid;
  logic [3:0]  d2_pre_slot;
  logic [1:0]  d2_pre_gen;
  logic        d2_seed_valid;
  logic [10:0] d2_offset;
  logic [3:0]  d2_slot;
  logic [1:0]  d2_gen;
  logic        d2_post_valid;
  logic [1:0]  d2_post_cmd;
  logic        d2_then_valid;
  logic        d2_then_close;
  logic [13:0] d2_start;
  logic [14:0] d2_count;
  // bits 38:29 of a directory entry are zero
  // verilator lint_off UNUSEDSIGNAL
  logic [38:0] dir_word;
  // verilator lint_on UNUSEDSIGNAL

  // the range queue must hold every entry already in the directory pipe
  assign seed_pop = (seed_count != 6'd0) && ((range_count + {2'd0, d1_valid} + {2'd0, d2_valid}) < 3'd4);

  assign dir_ce[0] = seed_pop & seed_head.seed_valid & ~seed_head.bucket[11];
  assign dir_ce[1] = seed_pop & seed_head.seed_valid & seed_head.bucket[11];
  assign dir_addr  = seed_head.bucket[10:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      d1_valid <= seed_pop;
      d2_valid <= d1_valid;
    end
  end

  assign dir_word = d1_entry.bucket[11] ? dir_rdata[1] : dir_rdata[0];

  always_ff @(posedge clk) begin
    d1_entry      <= seed_head;
    d2_group      <= d1_entry.group;
    d2_pre_valid  <= d1_entry.pre_valid;
    d2_pre_slot   <= d1_entry.pre_slot;
    d2_pre_gen    <= d1_entry.pre_gen;
    d2_seed_valid <= d1_entry.seed_valid;
    d2_offset     <= d1_entry.offset;
    d2_slot       <= d1_entry.slot;
    d2_gen        <= d1_entry.gen;
    d2_post_valid <= d1_entry.post_valid;
    d2_post_cmd   <= d1_entry.post_cmd;
    d2_then_valid <= d1_entry.then_valid;
    d2_then_close <= d1_entry.then_close;
    d2_start <= dir_word[13:0];
    d2_count <= dir_word[28:14];
  end

  // ---------------------------------------------------------------------------
  // Row range of the bucket, positions past 16,383 cut off
  // ---------------------------------------------------------------------------
  logic [15:0]  end_full;
  logic [13:0]  end_pos;
  range_entry_t range_in;
  logic         range_push;

  assign end_full = {2'd0, d2_start} + {1'b0, d2_count} - 16'd1;
  assign end_pos  = (end_full > 16'd16383) ? 14'd16383 : end_full[13:0];

  always_comb begin
    range_in.group      = d2_group;
    range_in.pre_valid  = d2_pre_valid;
    range_in.pre_slot   = d2_pre_slot;
    range_in.pre_gen    = d2_pre_gen;
    range_in.has_rows   = d2_seed_valid && (d2_count != 15'd0);
    range_in.first_row  = d2_start[13:3];
    range_in.last_row   = end_pos[13:3];
    range_in.first_word = d2_start[2:0];
    range_in.last_word  = end_pos[2:0];
    range_in.offset     = d2_offset;
    range_in.slot       = d2_slot;
    range_in.gen        = d2_gen;
    range_in.post_valid = d2_post_valid;
    range_in.post_cmd   = d2_post_cmd;
    range_in.then_valid = d2_then_valid;
    range_in.then_close = d2_then_close;
  end

  // a seed of an empty bucket with no command leaves nothing to issue
  assign range_push = d2_valid & (d2_pre_valid | range_in.has_rows | d2_post_valid | d2_then_valid);

  // ---------------------------------------------------------------------------
  // Range queue, entry 0 is the head
  // ---------------------------------------------------------------------------
  range_entry_t [3:0] range_mem;
  logic [3:0]         range_valid;
  logic [3:0]         range_shifted;
  logic [3:0]         range_write;
  range_entry_t       head;
  logic               head_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (k == 3) begin
        range_shifted[k] = ~range_pop & range_valid[k];
      end else begin
        range_shifted[k] = range_pop ? range_valid[k+1] : range_valid[k];
      end
      if (k == 0) begin
        range_write[k] = range_push & ~range_shifted[k];
      end else begin
        range_write[k] = range_push & ~range_shifted[k] & range_shifted[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 4'd0;
      range_count <= 3'd0;
    end else begin
      range_valid <= range_shifted | range_write;
      range_count <= range_count + {2'd0, range_push} - {2'd0, range_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (range_write[k]) begin
        range_mem[k] <= range_in;
      end else if (range_pop && (k != 3)) begin
        range_mem[k] <= range_mem[(k == 3) ? k : k + 1];
      end
    end
  end

  assign head       = range_mem[0];
  assign head_valid = range_valid[0];

  // ---------------------------------------------------------------------------
  // Issue: close of the old slot, one row a cycle, then the slot's command
  // and, after a start's open, the close or evaluate that the start made due
  // ---------------------------------------------------------------------------
  logic [3:0][2:0] reserved;
  logic            credit_ok;
  logic            issue;
  logic [1:0]      phase;
  logic            post_sent;
  logic [10:0]     row_q;
  logic            do_pre;
  logic            do_row;
  logic            do_post;
  logic            do_then;
  logic [10:0]     row;
  logic            last_row;
  logic            first_row;

  assign credit_ok = reserved[head.group] != 3'(CREDITS);
  assign issue     = head_valid & credit_ok;

  // phase 0 fresh entry, 1 close sent, 2 rows running, 3 rows done
  assign do_pre    = head.pre_valid && (phase == 2'd0);
  assign do_row    = ~do_pre && head.has_rows && (phase != 2'd3);
  assign do_post   = ~do_pre & ~do_row & head.post_valid & ~post_sent;
  assign do_then   = ~do_pre & ~do_row & head.then_valid & (post_sent | ~head.post_valid);
  assign first_row = phase != 2'd2;
  assign row       = first_row ? head.first_row : row_q;
  assign last_row  = row == head.last_row;

  assign range_pop = issue & ((do_pre & ~head.has_rows & ~head.post_valid & ~head.then_valid)
                              | (do_row & last_row & ~head.post_valid & ~head.then_valid)
                              | (do_post & ~head.then_valid) | do_then);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (range_pop) begin
      phase <= 2'd0;
    end else if (issue & do_pre) begin
      phase <= 2'd1;
    end else if (issue & do_row) begin
      phase <= last_row ? 2'd3 : 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_sent <= 1'b0;
    end else if (range_pop) begin
      post_sent <= 1'b0;
    end else if (issue & do_post) begin
      post_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue & do_row) begin
      row_q <= row + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        reserved[g] <= reserved[g] + {2'd0, issue && (head.group == 2'(g))} - {2'd0, credit_return[g]};
      end
    end
  end

  assign pos_addr = row[7:0];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      pos_ce[m] = issue & do_row & (row[10:8] == 3'(m));
    end
  end

  // ---------------------------------------------------------------------------
  // Issued beat, macro read in flight
  // ---------------------------------------------------------------------------
  logic        p1_valid;
  logic        p1_is_cmd;
  logic [1:0]  p1_cmd;
  logic [1:0]  p1_group;
  logic [3:0]  p1_slot;
  logic [1:0]  p1_gen;
  logic [10:0] p1_offset;
  logic [7:0]  p1_mask;
  logic [2:0]  p1_macro;
  logic [7:0]  row_mask;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_mask[i] = (~first_row | (3'(i) >= head.first_word)) & (~last_row | (3'(i) <= head.last_word));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    p1_is_cmd <= ~do_row;
    p1_cmd    <= do_pre ? CMD_CLOSE : (do_then ? (head.then_close ? CMD_CLOSE : CMD_EVAL) : head.post_cmd);
    p1_group  <= head.group;
    p1_slot   <= do_pre ? head.pre_slot : head.slot;
    p1_gen    <= do_pre ? head.pre_gen : head.gen;
    p1_offset <= head.offset;
    p1_mask   <= row_mask;
    p1_macro  <= row[10:8];
  end

  // ---------------------------------------------------------------------------
  // Row select and generation check
  // ---------------------------------------------------------------------------
  logic [255:0] row_word;

  assign row_word  = pos_rdata[p1_macro];
  assign gen_index = {p1_group, p1_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_is_cmd <= p1_is_cmd;
    beat_cmd    <= p1_cmd;
    beat_group  <= p1_group;
    beat_slot   <= p1_slot;
    beat_gen    <= p1_gen;
    beat_offset <= p1_offset;
    beat_mask   <= p1_mask;
    beat_stale  <= gen_now != p1_gen;
    for (int i = 0; i < 8; i++) begin
      beat_pos[i] <= row_word[32*i +: 16];
    end
  end

  assign busy = (seed_count != 6'd0) | d1_valid | d2_valid | head_valid | p1_valid | beat_valid;

endmodule
