// =============================================================================
// hist_bank.sv : histogram bank pipe with row forwarding
// =============================================================================

module hist_bank #(
  parameter logic [3:0] BANK = 4'd0
) (
  input  logic              clk,
  input  logic              rst_n,

  // Bank queue, entry {slot, bin[10:4]}
  input  logic              push0,
  input  logic [10:0]       data0,
  input  logic              push1,
  input  logic [10:0]       data1,
  output logic [1:0]        cap,

  // Eighth entry of every slot's set
  input  logic [15:0]       set_full,
  input  logic [15:0][7:0]  set_last_count,
  input  logic [15:0][10:0] set_last_bin,

  // Candidates to the top-8 tracker
  output logic              cand_valid,
  output logic [3:0]        cand_slot,
  output logic [10:0]       cand_bin,
  output logic [7:0]        cand_count,
  input  logic              cand_pop,

  // Hits done without a candidate
  output logic              retire_valid,
  output logic [3:0]        retire_slot,

  // Clearing
  input  logic              clear_slot_valid,
  input  logic [3:0]        clear_slot,
  input  logic              clear_all,
  output logic              clear_busy,

  // Memory test
  input  logic              test_en,
  input  logic              test_ce,
  input  logic              test_we,
  input  logic [7:0]        test_addr,
  input  logic [63:0]       test_wd,
  output logic [63:0]       rd_data
);

  localparam int QDEPTH = 8;
  localparam int CDEPTH = 4;

  // ---------------------------------------------------------------------------
  // Bank queue
  // ---------------------------------------------------------------------------
  logic [10:0] queue [QDEPTH];
  logic [3:0]  queue_count;
  logic [10:0] queue_kept [QDEPTH];
  logic [3:0]  queue_kept_count;
  logic        op_read;

  always_comb begin
    for (int i = 0; i < QDEPTH; i++) begin
      if (op_read)
        queue_kept[i] = (i + 1 < QDEPTH) ? queue[(i+1) % QDEPTH] : 11'b0;
      else
        queue_kept[i] = queue[i];
    end
  end

  assign queue_kept_count = queue_count - 4'(op_read);

  always_ff @(posedge clk) begin
    for (int i = 0; i < QDEPTH; i++) begin
      if (push0 && 4'(i) == queue_kept_count)
        queue[i] <= data0;
      else if (push1 && 4'(i) == queue_kept_count + 4'd1)
        queue[i] <= data1;
      else
        queue[i] <= queue_kept[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= 4'd0;
    else
      queue_count <= queue_kept_count + 4'(push0) + 4'(push1);
  end

  // Taken from the registered count, so pops of this cycle are not used.
  always_comb begin
    if (queue_count <= 4'(QDEPTH - 2))
      cap = 2'd2;
    else if (queue_count == 4'(QDEPTH - 1))
      cap = 2'd1;
    else
      cap = 2'd0;
  end

  logic [7:0] head_row;
  logic [7:0] head_byte_select;

  // Row {slot, bin[10:7]}, counter bin[6:4]
  assign head_row = queue[0][10:3];

  always_comb begin
    head_byte_select = 8'b0;
    head_byte_select[queue[0][2:0]] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Port schedule
  // ---------------------------------------------------------------------------
  logic        read_valid;
  logic [7:0]  read_row;
  logic [10:0] read_entry;
  logic [7:0]  read_byte_select;
  logic        read_forward0;
  logic        read_forward1;

  logic [1:0]  buffer_count;
  logic [7:0]  buffer_row  [2];
  logic [63:0] buffer_data [2];

  logic        filter_valid;
  logic [2:0]  cand_fill;
  logic        clear_active;
  logic [7:0]  clear_row;
  logic [7:0]  clear_end;

  logic        cand_room;
  logic        read_wanted;
  logic        op_write;
  logic        op_clear;

  // A read may produce a candidate two cycles later, so room is kept for
  // every hit between the port and the candidate FIFO.
  assign cand_room   = (3'(cand_fill) + 3'(read_valid) + 3'(filter_valid)) < 3'(CDEPTH);
  assign read_wanted = (queue_count != 4'd0) && !clear_active && cand_room;

  // Buffered writes go first when the buffer is full or a clear waits, and
  // otherwise whenever no read is wanted.
  assign op_write = (buffer_count == 2'd2) || ((buffer_count != 2'd0) && (clear_active || !read_wanted));
  assign op_read  = !op_write && read_wanted;
  assign op_clear = !op_write && clear_active && (buffer_count == 2'd0) && !read_valid && rst_n;

  // ---------------------------------------------------------------------------
  // Forward select, one stage early
  // ---------------------------------------------------------------------------
  // After this edge the buffer holds its entries in place and the row now in
  // flight at position buffer_count; the youngest matching row is selected.
  logic match_flight;
  logic match_buffer0;
  logic forward0_next;
  logic forward1_next;

  assign match_flight  = read_valid && (read_row == head_row);
  assign match_buffer0 = (buffer_count == 2'd1) && (buffer_row[0] == head_row);
  assign forward0_next = ((buffer_count == 2'd0) && match_flight) || ((buffer_count == 2'd1) && !match_flight && match_buffer0);
  assign forward1_next = (buffer_count == 2'd1) && match_flight;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= op_read;
  end

  always_ff @(posedge clk) begin
    if (op_read) begin
      read_row         <= head_row;
      read_entry       <= queue[0];
      read_byte_select <= head_byte_select;
      read_forward0    <= forward0_next;
      read_forward1    <= forward1_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Forward and saturating increment
  // ---------------------------------------------------------------------------
  logic [63:0] old_row;
  logic [7:0]  old_count;
  logic [7:0]  new_count;
  logic [63:0] new_row;

  assign old_row = read_forward0 ? buffer_data[0] : (read_forward1 ? buffer_data[1] : rd_data);

  always_comb begin
    old_count = 8'b0;
    for (int k = 0; k < 8; k++) begin
      old_count = old_count | ({8{read_byte_select[k]}} & old_row[8*k +: 8]);
    end
  end

  assign new_count = (old_count == 8'hFF) ? 8'hFF : old_count + 8'd1;

  for (genvar k = 0; k < 8; k++) begin : g_merge
    assign new_row[8*k +: 8] = read_byte_select[k] ? new_count : old_row[8*k +: 8];
  end

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------
  logic [1:0] buffer_kept;

  assign buffer_kept = buffer_count - 2'(op_write);

  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_count <= 2'd0;
    else
      buffer_count <= buffer_kept + 2'(read_valid);
  end

  always_ff @(posedge clk) begin
    if (read_valid && buffer_kept == 2'd0) begin
      buffer_row[0]  <= read_row;
      buffer_data[0] <= new_row;
    end else if (op_write) begin
      buffer_row[0]  <= buffer_row[1];
      buffer_data[0] <= buffer_data[1];
    end
    if (read_valid && buffer_kept == 2'd1) begin
      buffer_row[1]  <= read_row;
      buffer_data[1] <= new_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Clearing
  // ---------------------------------------------------------------------------
  // Out of reset every row is cleared, 256 writes from the first edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_row    <= 8'd0;
      clear_end    <= 8'd255;
    end else if (clear_all) begin
      clear_active <= 1'b1;
      clear_row    <= 8'd0;
      clear_end    <= 8'd255;
    end else if (clear_slot_valid) begin
      clear_active <= 1'b1;
      clear_row    <= {clear_slot, 4'h0};
      clear_end    <= {clear_slot, 4'hF};
    end else if (op_clear) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == clear_end)
        clear_active <= 1'b0;
    end
  end

  assign clear_busy = clear_active;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  logic        func_ce;
  logic        func_we;
  logic [7:0]  func_addr;
  logic [63:0] func_wd;

  assign func_ce   = op_read || op_write || op_clear;
  assign func_we   = op_write || op_clear;
  assign func_addr = op_read ? head_row : (op_write ? buffer_row[0] : clear_row);
  assign func_wd   = op_write ? buffer_data[0] : 64'b0;

  sram_hist u_sram (
    .clk       (clk),
    .func_ce   (func_ce),
    .func_we   (func_we),
    .func_addr (func_addr),
    .func_wd   (func_wd),
    .test_en   (test_en),
    .test_ce   (test_ce),
    .test_we   (test_we),
    .test_addr (test_addr),
    .test_wd   (test_wd),
    .rd_data   (rd_data)
  );

  // ---------------------------------------------------------------------------
  // Rank filter
  // ---------------------------------------------------------------------------
  logic [3:0]  filter_slot;
  logic [6:0]  filter_bin_high;
  logic [7:0]  filter_count;
  logic [10:0] filter_bin;
  logic        filter_pass;

  always_ff @(posedge clk) begin
    if (!rst_n)
      filter_valid <= 1'b0;
    else
      filter_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      filter_slot     <= read_entry[10:7];
      filter_bin_high <= read_entry[6:0];
      filter_count    <= new_count;
    end
  end

  assign filter_bin = {filter_bin_high, BANK};

  // Passing against a possibly older eighth entry is safe, because the
  // eighth entry only rises; the tracker checks the candidate again.
  logic       slot_full;
  logic [7:0] slot_count;
  logic [10:0] slot_bin;

  assign slot_full  = set_full[filter_slot];
  assign slot_count = set_last_count[filter_slot];
  assign slot_bin   = set_last_bin[filter_slot];

  assign filter_pass = !slot_full || (filter_count > slot_count) || ((filter_count == slot_count) && (filter_bin <= slot_bin));

  assign retire_valid = filter_valid && !filter_pass;
  assign retire_slot  = filter_slot;

  // ---------------------------------------------------------------------------
  // Candidate FIFO
  // ---------------------------------------------------------------------------
  logic [22:0] cand_head;

  sync_fifo #(
    .WIDTH (23),
    .DEPTH (CDEPTH)
  ) u_cand_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (filter_valid && filter_pass),
    .push_data  ({filter_slot, filter_bin, filter_count}),
    .pop        (cand_pop),
    .head_valid (cand_valid),
    .head_data  (cand_head),
    .count      (cand_fill)
  );

  assign cand_slot  = cand_head[22:19];
  assign cand_bin   = cand_head[18:8];
  assign cand_count = cand_head[7:0];

endmodule
