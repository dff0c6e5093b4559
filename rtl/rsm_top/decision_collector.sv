// =============================================================================
// decision_collector.sv : partition decisions, slot release, output queue
// =============================================================================

module decision_collector #(
  parameter int DEPTH = 16,
  parameter int ADMIT = 13
) (
  input  logic             clk,
  input  logic             rst_n,

  // partition decision ports, bits 63:33 are zero
  input  logic [3:0]       part_dec_valid,
  output logic [3:0]       part_dec_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][63:0] part_dec_data,
  // verilator lint_on UNUSEDSIGNAL

  // no-slot decision from the seed path
  input  logic             no_slot_valid,
  input  logic [15:0]      no_slot_read_id,
  input  logic [8:0]       no_slot_channel,

  // read table lookup and release
  output logic [5:0]       dec_index,
  input  logic             dec_busy,
  input  logic [1:0]       dec_gen,
  input  logic [15:0]      dec_read_id,
  input  logic [8:0]       dec_channel,
  output logic             free_valid,
  output logic [5:0]       free_index,

  // decision port
  output logic             dec_valid,
  input  logic             dec_ready,
  output logic [63:0]      dec_data,

  output logic [4:0]       queue_count
);

  localparam logic [1:0] VERDICT_NO_SLOT = 2'b10;

  // ---------------------------------------------------------------------------
  // Capture registers, one decision per partition
  // ---------------------------------------------------------------------------
  logic [3:0]       cap_valid;
  logic [3:0][32:0] cap_data;
  logic [3:0]       take;
  logic [3:0]       cap_next;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      cap_next[g] = (cap_valid[g] & ~take[g]) | (part_dec_valid[g] & part_dec_ready[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid      <= 4'd0;
      part_dec_ready <= 4'd0;
    end else begin
      cap_valid      <= cap_next;
      part_dec_ready <= ~cap_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (part_dec_valid[g] & part_dec_ready[g]) begin
        cap_data[g] <= part_dec_data[g][32:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin pick, one decision in flight at a time
  // ---------------------------------------------------------------------------
  logic        c1_valid;
  logic [1:0]  c1_group;
  logic [32:0] c1_data;
  logic        c2_valid;
  logic [51:0] c2_word;
  logic [1:0]  last_group;
  logic        admit;
  logic        pick_any;
  logic [1:0]  pick;

  assign admit = ~c1_valid & ~c2_valid & ((5'(DEPTH) - queue_count) >= 5'(ADMIT));

  always_comb begin
    pick_any = 1'b0;
    pick     = 2'd0;
    for (int k = 4; k >= 1; k--) begin
      if (cap_valid[2'(last_group + 2'(k))]) begin
        pick_any = 1'b1;
        pick     = 2'(last_group + 2'(k));
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      take[g] = admit & pick_any & (pick == 2'(g));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid   <= 1'b0;
      last_group <= 2'd3;
    end else begin
      c1_valid <= admit & pick_any;
      if (admit & pick_any) begin
        last_group <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    c1_group <= pick;
    c1_data  <= cap_data[pick];
  end

  // ---------------------------------------------------------------------------
  // Generation match frees the slot and adds the read's fields
  // ---------------------------------------------------------------------------
  logic match;

  assign dec_index  = {c1_group, c1_data[3:0]};
  assign match      = dec_busy && (dec_gen == c1_data[5:4]);
  assign free_valid = c1_valid & match;
  assign free_index = dec_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid & match;
    end
  end

  // {by_close, chain, best_count, best_bin, verdict, channel, read_id}
  always_ff @(posedge clk) begin
    c2_word <= {c1_data[32], c1_data[31:27], c1_data[26:19], c1_data[18:8], c1_data[7:6], dec_channel, dec_read_id};
  end

  // ---------------------------------------------------------------------------
  // Output queue, two writes a cycle
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][51:0] queue;
  logic [3:0]             wr_ptr;
  logic [3:0]             rd_ptr;
  logic [51:0]            no_slot_word;
  logic                   out_valid;
  logic                   out_load;
  logic                   out_pop;

  assign no_slot_word = {1'b0, 5'd0, 8'd0, 11'd0, VERDICT_NO_SLOT, no_slot_channel, no_slot_read_id};

  always_ff @(posedge clk) begin
    if (no_slot_valid) begin
      queue[wr_ptr] <= no_slot_word;
    end
    if (c2_valid) begin
      queue[wr_ptr + 4'(no_slot_valid)] <= c2_word;
    end
  end

  // the ready input steers the output register directly, so the valid falls
  // at the edge after a transfer
  assign out_load = ~out_valid | dec_ready;
  assign out_pop  = out_load & (queue_count != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr      <= 4'd0;
      rd_ptr      <= 4'd0;
      queue_count <= 5'd0;
      out_valid   <= 1'b0;
    end else begin
      wr_ptr      <= wr_ptr + 4'(no_slot_valid) + 4'(c2_valid);
      rd_ptr      <= rd_ptr + 4'(out_pop);
      queue_count <= queue_count + 5'(no_slot_valid) + 5'(c2_valid) - 5'(out_pop);
      if (out_load) begin
        out_valid <= queue_count != 5'd0;
      end
    end
  end

  // reset gate, so no decision is taken at an edge at which this logic is in reset
  assign dec_valid = out_valid & rst_n;

  always_ff @(posedge clk) begin
    if (out_pop) begin
      dec_data <= {12'd0, queue[rd_ptr]};
    end
  end

endmodule
