// =============================================================================
// colin_filter.sv : longest colinear chain per watched column
// =============================================================================

module colin_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  drift,

  // Log entries of one slot, oldest first
  input  logic        entry_valid,
  input  logic [58:0] entry,
  input  logic [7:0]  consider,

  // Result, settled four cycles after the last entry
  output logic [4:0]  chain,
  output logic [2:0]  chain_column
);

  logic [10:0] entry_offset;

  assign entry_offset = entry[10:0];

  logic [7:0]       have_previous;
  logic [7:0][10:0] previous_offset;
  logic [7:0][4:0]  previous_inbin;
  logic [7:0][4:0]  current;
  logic [7:0][4:0]  longest;

  // ---------------------------------------------------------------------------
  // Chain growth per column
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < 8; c++) begin : g_column
    logic       flag;
    logic [4:0] inbin;
    logic [5:0] up;
    logic [5:0] down;
    logic       near;
    logic       grow;

    assign flag  = entry[11 + 6*c + 5];
    assign inbin = entry[11 + 6*c +: 5];
    assign up    = {1'b0, inbin} - {1'b0, previous_inbin[c]};
    assign down  = {1'b0, previous_inbin[c]} - {1'b0, inbin};
    assign near  = (!up[5] && (up[4:0] <= drift)) || (!down[5] && (down[4:0] <= drift));
    assign grow  = have_previous[c] && (entry_offset > previous_offset[c]) && near;

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        have_previous[c] <= 1'b0;
        current[c]       <= 5'd0;
        longest[c]       <= 5'd0;
      end else begin
        if (entry_valid && consider[c] && flag) begin
          have_previous[c] <= 1'b1;
          current[c]       <= grow ? current[c] + 5'd1 : 5'd1;
        end
        if (current[c] > longest[c])
          longest[c] <= current[c];
      end
    end

    always_ff @(posedge clk) begin
      if (entry_valid && consider[c] && flag) begin
        previous_offset[c] <= entry_offset;
        previous_inbin[c]  <= inbin;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Maximum over columns, lowest column on a tie
  // ---------------------------------------------------------------------------
  logic [3:0][4:0] pair_length;
  logic [3:0][2:0] pair_column;
  logic [1:0][4:0] quad_length;
  logic [1:0][2:0] quad_column;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (longest[2*p] >= longest[2*p+1]) begin
        pair_length[p] <= longest[2*p];
        pair_column[p] <= 3'(2*p);
      end else begin
        pair_length[p] <= longest[2*p+1];
        pair_column[p] <= 3'(2*p+1);
      end
    end
    for (int q = 0; q < 2; q++) begin
      if (pair_length[2*q] >= pair_length[2*q+1]) begin
        quad_length[q] <= pair_length[2*q];
        quad_column[q] <= pair_column[2*q];
      end else begin
        quad_length[q] <= pair_length[2*q+1];
        quad_column[q] <= pair_column[2*q+1];
      end
    end
    if (quad_length[0] >= quad_length[1]) begin
      chain        <= quad_length[0];
      chain_column <= quad_column[0];
    end else begin
      chain        <= quad_length[1];
      chain_column <= quad_column[1];
    end
  end

endmodule
