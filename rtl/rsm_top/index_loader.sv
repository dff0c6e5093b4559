// =============================================================================
// index_loader.sv : refill port and armed index writer
// =============================================================================

module index_loader (
  input  logic         clk,
  input  logic         rst_n,

  // refill port
  input  logic         refill_valid,
  output logic         refill_ready,
  input  logic [255:0] refill_data,

  // control
  input  logic         arm,
  input  logic [11:0]  arm_count,
  input  logic         mbist_start,
  output logic         armed,
  output logic         index_valid,
  output logic [11:0]  load_count,
  output logic         drop_refill,

  // directory writes
  output logic [1:0]   dir_we,
  output logic [10:0]  dir_addr,
  output logic [38:0]  dir_wdata,

  // position-list writes
  output logic [7:0]   pos_we,
  output logic [7:0]   pos_addr,
  output logic [255:0] pos_wdata
);

  localparam int DEPTH = 3;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  logic         port_valid;
  logic [255:0] port_data;
  logic         ready_q;
  logic         ready_at_edge;
  logic         accepted;
  logic         take;
  logic [11:0]  target;
  logic [11:0]  accept_count;

  always_ff @(posedge clk) begin
    port_valid <= refill_valid;
    port_data  <= refill_data;
  end

  assign accepted = port_valid & ready_at_edge;
  assign take     = accepted & armed & (accept_count != target) & ~arm;

  // ---------------------------------------------------------------------------
  // Beat queue, entry 0 is written
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][255:0] beat_data;
  logic [DEPTH-1:0][11:0]  beat_index;
  logic [DEPTH-1:0]        beat_valid;
  logic [DEPTH-1:0]        shifted_valid;
  logic [DEPTH-1:0]        write_here;
  logic [1:0]              queue_count;
  logic [1:0]              queue_next;
  logic                    pop;
  logic [1:0]              lane;
  logic                    head_is_dir;

  assign head_is_dir = beat_index[0][11];
  assign pop         = beat_valid[0] & (~head_is_dir | (lane == 2'd3));

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (k == DEPTH - 1) begin
        shifted_valid[k] = ~pop & beat_valid[k];
      end else begin
        shifted_valid[k] = pop ? beat_valid[k+1] : beat_valid[k];
      end
      if (k == 0) begin
        write_here[k] = take & ~shifted_valid[k];
      end else begin
        write_here[k] = take & ~shifted_valid[k] & shifted_valid[k-1];
      end
    end
  end

  assign queue_next = queue_count + 2'(take) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid    <= '0;
      queue_count   <= 2'd0;
      ready_q       <= 1'b0;
      ready_at_edge <= 1'b0;
    end else begin
      // A beat may already be accepted at the coming edge, and the one after
      // must still find room, because the port register cannot hold a beat.
      ready_q       <= (3'(queue_next) + 3'(ready_q)) <= 3'd2;
      ready_at_edge <= ready_q;
      if (arm) begin
        beat_valid  <= '0;
        queue_count <= 2'd0;
      end else begin
        beat_valid  <= shifted_valid | write_here;
        queue_count <= queue_next;
      end
    end
  end

  // reset gate, so no beat is taken at an edge at which this logic is in reset
  assign refill_ready = ready_q & rst_n;

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (write_here[k]) begin
        beat_data[k]  <= port_data;
        beat_index[k] <= accept_count;
      end else if (pop && (k != DEPTH - 1)) begin
        beat_data[k]  <= beat_data[(k == DEPTH - 1) ? k : k + 1];
        beat_index[k] <= beat_index[(k == DEPTH - 1) ? k : k + 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro writes: one row per position-list beat, four rows per directory beat
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      pos_we[m] = beat_valid[0] & ~head_is_dir & (beat_index[0][10:8] == 3'(m));
    end
  end

  assign pos_addr  = beat_index[0][7:0];
  assign pos_wdata = beat_data[0];

  assign dir_we[0] = beat_valid[0] & head_is_dir & ~beat_index[0][9];
  assign dir_we[1] = beat_valid[0] & head_is_dir & beat_index[0][9];
  assign dir_addr  = {beat_index[0][8:0], lane};
  assign dir_wdata = beat_data[0][64*lane +: 39];

  // ---------------------------------------------------------------------------
  // Counts and flags
  // ---------------------------------------------------------------------------
  logic last_write;

  assign last_write = pop && ((load_count + 12'd1) == target);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      index_valid  <= 1'b0;
      target       <= 12'd0;
      accept_count <= 12'd0;
      load_count   <= 12'd0;
      lane         <= 2'd0;
      drop_refill  <= 1'b0;
    end else begin
      drop_refill <= accepted & ~take;
      if (arm) begin
        armed        <= 1'b1;
        index_valid  <= 1'b0;
        target       <= arm_count;
        accept_count <= 12'd0;
        load_count   <= 12'd0;
        lane         <= 2'd0;
      end else begin
        if (take) begin
          accept_count <= accept_count + 12'd1;
        end
        if (beat_valid[0] & head_is_dir) begin
          lane <= lane + 2'd1;
        end
        if (pop) begin
          load_count <= load_count + 12'd1;
        end
        if (last_write) begin
          armed       <= 1'b0;
          index_valid <= 1'b1;
        end else if (mbist_start) begin
          index_valid <= 1'b0;
        end
      end
    end
  end

endmodule
