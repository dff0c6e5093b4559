// =============================================================================
// hit_dispatch.sv : stale-beat filter and partition skid buffers
// =============================================================================

module hit_dispatch #(
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // beat from the lookup
  input  logic                  beat_valid,
  input  logic                  beat_is_cmd,
  input  logic [1:0]            beat_cmd,
  input  logic [1:0]            beat_group,
  input  logic [3:0]            beat_slot,
  input  logic [1:0]            beat_gen,
  input  logic [10:0]           beat_offset,
  input  logic [7:0]            beat_mask,
  input  logic [7:0][15:0]      beat_pos,
  input  logic                  beat_stale,

  // allocation made at the last edge
  input  logic                  alloc_valid,
  input  logic [5:0]            alloc_index,

  // partition hit ports
  output logic [3:0]            hit_valid,
  input  logic [3:0]            hit_ready,
  output logic [3:0][255:0]     hit_data,

  output logic [3:0]            credit_return,
  output logic                  drop_beat,
  output logic                  busy
);

  typedef struct packed {
    logic              is_cmd;
    logic [1:0]        cmd;
    logic [3:0]        slot;
    logic [1:0]        gen;
    logic [10:0]       offset;
    logic [7:0]        mask;
    logic [7:0][15:0]  pos;
  } skid_entry_t;

  // ---------------------------------------------------------------------------
  // Generation filter
  // ---------------------------------------------------------------------------
  // The generation was read one cycle earlier, so an allocation written at
  // the last edge is checked here as well.
  logic        stale;
  logic        keep;
  skid_entry_t beat_in;

  assign stale = beat_stale | (alloc_valid && (alloc_index == {beat_group, beat_slot}));
  assign keep  = beat_valid & ~stale;

  assign drop_beat = beat_valid & stale & ~beat_is_cmd;

  always_comb begin
    beat_in.is_cmd = beat_is_cmd;
    beat_in.cmd    = beat_cmd;
    beat_in.slot   = beat_slot;
    beat_in.gen    = beat_gen;
    beat_in.offset = beat_offset;
    beat_in.mask   = beat_mask;
    beat_in.pos    = beat_pos;
  end

  // ---------------------------------------------------------------------------
  // Skid buffers, entry 0 drives the port
  // ---------------------------------------------------------------------------
  skid_entry_t [3:0][DEPTH-1:0] entry;
  logic        [3:0][DEPTH-1:0] entry_valid;
  logic        [3:0]            pop;
  logic        [3:0]            push;
  logic        [3:0][DEPTH-1:0] shifted_valid;
  logic        [3:0][DEPTH-1:0] write_here;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      pop[g]  = entry_valid[g][0] & hit_ready[g];
      push[g] = keep && (beat_group == 2'(g));
      for (int k = 0; k < DEPTH; k++) begin
        if (k == DEPTH - 1) begin
          shifted_valid[g][k] = ~pop[g] & entry_valid[g][k];
        end else begin
          shifted_valid[g][k] = pop[g] ? entry_valid[g][k+1] : entry_valid[g][k];
        end
      end
      for (int k = 0; k < DEPTH; k++) begin
        if (k == 0) begin
          write_here[g][k] = push[g] & ~shifted_valid[g][k];
        end else begin
          write_here[g][k] = push[g] & ~shifted_valid[g][k] & shifted_valid[g][k-1];
        end
      end
      credit_return[g] = pop[g] | (beat_valid & stale & (beat_group == 2'(g)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        entry_valid[g] <= shifted_valid[g] | write_here[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (write_here[g][k]) begin
          entry[g][k] <= beat_in;
        end else if (pop[g] && (k != DEPTH - 1)) begin
          entry[g][k] <= entry[g][(k == DEPTH - 1) ? k : k + 1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat format
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      hit_valid[g] = entry_valid[g][0];
      for (int i = 0; i < 8; i++) begin
        if (entry[g][0].is_cmd) begin
          hit_data[g][32*i +: 32] = (i == 0) ? {1'b0, entry[g][0].slot, entry[g][0].cmd, entry[g][0].gen, 23'd0} : 32'd0;
        end else if (entry[g][0].mask[i]) begin
          hit_data[g][32*i +: 32] = {1'b1, entry[g][0].slot, entry[g][0].pos[i][15], entry[g][0].pos[i][14:0], entry[g][0].offset};
        end else begin
          hit_data[g][32*i +: 32] = 32'd0;
        end
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int g = 0; g < 4; g++) begin
      busy = busy | entry_valid[g][0];
    end
  end

endmodule
