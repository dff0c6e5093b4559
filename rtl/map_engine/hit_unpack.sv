// =============================================================================
// hit_unpack.sv : hit port, word diagonals and beat FIFO
// =============================================================================

module hit_unpack #(
  parameter int BEAT_W     = 184,
  parameter int BEAT_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  // Partition port
  input  logic              hit_valid,
  output logic              hit_ready,
  input  logic [255:0]      hit_data,
  input  logic              enable,

  // Beat FIFO head
  output logic              head_valid,
  output logic [BEAT_W-1:0] head_beat,
  input  logic              head_pop
);

  localparam int CW = $clog2(BEAT_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  logic         port_valid_q;
  logic [255:0] port_data_q;
  logic         ready_q;
  logic         ready_seen_q;
  logic         accept;

  always_ff @(posedge clk) begin
    port_valid_q <= hit_valid;
    port_data_q  <= hit_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_seen_q <= 1'b0;
    else
      ready_seen_q <= ready_q;
  end

  assign accept = port_valid_q & ready_seen_q;

  // ---------------------------------------------------------------------------
  // Word diagonals and beat decode
  // ---------------------------------------------------------------------------
  logic [7:0]       word_valid;
  logic [7:0][10:0] word_bin;
  logic [7:0][4:0]  word_inbin;
  logic [7:0][3:0]  word_slot;
  logic [7:0][10:0] word_offset;

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic [31:0] word;
    logic [14:0] position;
    logic [14:0] offset_wide;
    logic [14:0] diagonal;

    assign word        = port_data_q[32*w +: 32];
    assign position    = word[25:11];
    assign offset_wide = {4'b0000, word[10:0]};
    assign diagonal    = word[26] ? position + offset_wide : position - offset_wide;

    assign word_valid[w]  = word[31];
    assign word_bin[w]    = {word[26], diagonal[14:5]};
    assign word_inbin[w]  = diagonal[4:0];
    assign word_slot[w]   = word[31] ? word[30:27] : 4'b0000;
    assign word_offset[w] = word[31] ? word[10:0] : 11'b0;
  end

  // Every valid word of a beat carries the same slot and offset, so an OR
  // over the valid words recovers them without a priority select.
  logic        is_command;
  logic [3:0]  beat_slot;
  logic [10:0] beat_offset;

  always_comb begin
    beat_slot   = 4'b0000;
    beat_offset = 11'b0;
    for (int w = 0; w < 8; w++) begin
      beat_slot   = beat_slot | word_slot[w];
      beat_offset = beat_offset | word_offset[w];
    end
  end

  assign is_command = word_valid == 8'b0;

  // Rank of each valid word among the valid words, for the lane spread
  logic [7:0][2:0] word_rank;
  logic [3:0]      word_total;

  always_comb begin
    logic [3:0] running;
    running = 4'd0;
    for (int w = 0; w < 8; w++) begin
      word_rank[w] = running[2:0];
      running      = running + 4'(word_valid[w]);
    end
    word_total = running;
  end

  logic [BEAT_W-1:0] beat;

  assign beat = {word_total,
                 word_rank,
                 word_inbin,
                 word_bin,
                 word_valid,
                 beat_offset,
                 is_command ? port_data_q[30:27] : beat_slot,
                 port_data_q[24:23],
                 port_data_q[26:25],
                 is_command};

  // ---------------------------------------------------------------------------
  // Beat FIFO and ready
  // ---------------------------------------------------------------------------
  logic [CW-1:0] beat_count;

  shift_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (BEAT_DEPTH)
  ) u_beat_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (accept),
    .push_data  (beat),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_beat),
    .count      (beat_count)
  );

  // Room for the beat in the port register, the one taken at this edge and
  // the one offered next, without counting pops.
  logic [CW+1:0] committed;

  assign committed = (CW+2)'(beat_count) + (CW+2)'(accept) + (CW+2)'(ready_q) + (CW+2)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= enable && (committed <= (CW+2)'(BEAT_DEPTH));
  end

  // Reset gate, so no beat is taken at an edge at which this logic is in reset
  assign hit_ready = ready_q & rst_n;

endmodule
