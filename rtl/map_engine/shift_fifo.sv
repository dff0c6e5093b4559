// =============================================================================
// shift_fifo.sv : FIFO with its head in a fixed register
// =============================================================================

module shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int CW = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [CW-1:0]    kept_count;

  assign kept_count = count - CW'(pop);

  // Storage, shifted on a pop
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && CW'(i) == kept_count)
        entry[i] <= push_data;
      else if (pop)
        entry[i] <= (i + 1 < DEPTH) ? entry[(i+1) % DEPTH] : entry[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      count      <= kept_count + CW'(push);
      head_valid <= (kept_count + CW'(push)) != '0;
    end
  end

  assign head_data = entry[0];

endmodule
