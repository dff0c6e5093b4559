// =============================================================================
// ev_quantizer.sv : event port register and level quantizer
// =============================================================================

module ev_quantizer (
  input  logic              clk,
  input  logic              rst_n,

  // event port
  input  logic              ev_valid,
  output logic              ev_ready,
  // bits 63:42 are reserved and ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]       ev_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              room,

  // thresholds
  input  logic [14:0][15:0] thresh,

  // stage 1 event fields
  output logic              s1_valid,
  output logic [8:0]        s1_channel,
  output logic              s1_start,
  output logic [15:0]       s1_read_id,

  // stage 2 code
  output logic [3:0]        s2_code,

  output logic              busy
);

  logic        port_valid;
  logic [41:0] port_data;
  logic        ready_q;
  logic        ready_at_edge;
  logic [14:0] level_ge;
  logic [3:0]  code_sum;

  // port registers
  always_ff @(posedge clk) begin
    port_valid <= ev_valid;
    port_data  <= ev_data[41:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      ready_at_edge <= 1'b0;
    end else begin
      ready_q       <= room;
      ready_at_edge <= ready_q;
    end
  end

  // reset gate, so no event is taken at an edge at which this logic is in reset
  assign ev_ready = ready_q & rst_n;

  // threshold compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= port_valid & ready_at_edge;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 15; k++) begin
      level_ge[k] <= thresh[k] <= port_data[15:0];
    end
    s1_channel <= port_data[24:16];
    s1_start   <= port_data[25];
    s1_read_id <= port_data[41:26];
  end

  // code is the number of thresholds at or below the level
  always_comb begin
    code_sum = 4'd0;
    for (int k = 0; k < 15; k++) begin
      code_sum = code_sum + {3'd0, level_ge[k]};
    end
  end

  always_ff @(posedge clk) begin
    s2_code <= code_sum;
  end

  assign busy = (port_valid & ready_at_edge) | s1_valid;

endmodule
