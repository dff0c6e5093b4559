// =============================================================================
// lane_spread.sv : rotating spread of beat words onto lanes
// =============================================================================

module lane_spread #(
  parameter int LANES      = 8,
  parameter int LANE_DEPTH = 4
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Beat passed by the read context
  input  logic                                     pass,
  input  logic [3:0]                               pass_slot,
  input  logic [7:0]                               pass_wvalid,
  input  logic [7:0][10:0]                         pass_wbin,
  input  logic [7:0][2:0]                          pass_rank,
  input  logic [3:0]                               pass_total,

  // Lane FIFOs
  input  logic [LANES-1:0][$clog2(LANE_DEPTH+1)-1:0] lane_count,
  output logic                                     lane_room,
  output logic [LANES-1:0]                         push0,
  output logic [LANES-1:0]                         push1,
  output logic [LANES-1:0][14:0]                   data0,
  output logic [LANES-1:0][14:0]                   data1
);

  localparam int CW       = $clog2(LANE_DEPTH + 1);
  localparam int MAX_PUSH = (LANES >= 8) ? 1 : 2;

  logic [7:0][3:0] rank;
  logic [3:0]      total;

  for (genvar w = 0; w < 8; w++) begin : g_rank
    assign rank[w] = {1'b0, pass_rank[w]};
  end

  assign total = pass_total;

  // ---------------------------------------------------------------------------
  // Lane selection
  // ---------------------------------------------------------------------------
  logic [2:0] pointer;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] distance;
    logic [3:0] first;
    logic [3:0] second;
    logic [7:0] pick0;
    logic [7:0] pick1;

    assign distance = 4'(l + LANES) - {1'b0, pointer};
    assign first    = (distance >= 4'(LANES)) ? distance - 4'(LANES) : distance;
    assign second   = first + 4'(LANES);

    for (genvar w = 0; w < 8; w++) begin : g_pick
      assign pick0[w] = pass_wvalid[w] && (rank[w] == first);
      assign pick1[w] = pass_wvalid[w] && (rank[w] == second);
    end

    always_comb begin
      data0[l] = 15'b0;
      data1[l] = 15'b0;
      for (int w = 0; w < 8; w++) begin
        data0[l] = data0[l] | ({15{pick0[w]}} & {pass_slot, pass_wbin[w]});
        data1[l] = data1[l] | ({15{pick1[w]}} & {pass_slot, pass_wbin[w]});
      end
    end

    assign push0[l] = pass && (first < total);
    assign push1[l] = pass && (second < total);
  end

  // ---------------------------------------------------------------------------
  // Rotation pointer
  // ---------------------------------------------------------------------------
  logic [4:0] pointer_sum;
  logic [2:0] pointer_next;

  assign pointer_sum = {2'b00, pointer} + {1'b0, total};

  always_comb begin
    if (pointer_sum >= 5'(2 * LANES))
      pointer_next = 3'(pointer_sum - 5'(2 * LANES));
    else if (pointer_sum >= 5'(LANES))
      pointer_next = 3'(pointer_sum - 5'(LANES));
    else
      pointer_next = 3'(pointer_sum);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= 3'd0;
    else if (pass)
      pointer <= pointer_next;
  end

  // ---------------------------------------------------------------------------
  // Room in every lane
  // ---------------------------------------------------------------------------
  // Registered from a count one cycle old, so room is kept for the pushes of
  // that cycle as well as for the next beat.
  logic room_next;

  always_comb begin
    room_next = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (lane_count[l] > CW'(LANE_DEPTH - 2 * MAX_PUSH))
        room_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_room <= 1'b0;
    else
      lane_room <= room_next;
  end

endmodule
