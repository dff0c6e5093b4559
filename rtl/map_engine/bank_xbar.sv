// =============================================================================
// bank_xbar.sv : lane to bank crossbar, round-robin per bank
// =============================================================================

module bank_xbar #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Lane heads, entry {slot, bin}
  input  logic [LANES-1:0]            head0_valid,
  input  logic [LANES-1:0][14:0]      head0,
  input  logic [LANES-1:0][3:0]       head0_bank,
  input  logic [LANES-1:0]            head1_valid,
  input  logic [LANES-1:0][14:0]      head1,
  input  logic [LANES-1:0][3:0]       head1_bank,
  output logic [LANES-1:0]            pop0,
  output logic [LANES-1:0]            pop1,

  // Bank queues, entry {slot, bin[10:4]}
  input  logic [15:0][1:0]            bank_cap,
  output logic [15:0]                 bank_push0,
  output logic [15:0][10:0]           bank_data0,
  output logic [15:0]                 bank_push1,
  output logic [15:0][10:0]           bank_data1
);

  logic [15:0][LANES-1:0] request;
  logic [15:0][LANES-1:0] use_second;
  logic [15:0][LANES-1:0] grant0;
  logic [15:0][LANES-1:0] grant1;
  logic [15:0][LANES-1:0] at_or_after;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  // The second entry is offered only to a bank other than the first's, so a
  // younger hit never overtakes an older one to the same bank.
  for (genvar b = 0; b < 16; b++) begin : g_request
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic first_hits;
      logic second_hits;

      assign first_hits           = head0_valid[l] && (head0_bank[l] == 4'(b));
      assign second_hits          = head1_valid[l] && (head1_bank[l] == 4'(b)) && (head0_bank[l] != 4'(b));
      assign request[b][l]        = first_hits || second_hits;
      assign use_second[b][l]     = !first_hits;
    end
  end

  // ---------------------------------------------------------------------------
  // Two grants per bank in rotating order
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [LANES-1:0] second_request;
    logic [LANES-1:0] ahead0;
    logic [LANES-1:0] ahead1;

    // Lane m comes before lane l in the order that starts at the pointer.
    for (genvar l = 0; l < LANES; l++) begin : g_first
      always_comb begin
        ahead0[l] = 1'b0;
        ahead1[l] = 1'b0;
        for (int m = 0; m < LANES; m++) begin
          if (m < l) begin
            ahead0[l] = ahead0[l] | (request[b][m] & (at_or_after[b][m] | !at_or_after[b][l]));
            ahead1[l] = ahead1[l] | (second_request[m] & (at_or_after[b][m] | !at_or_after[b][l]));
          end else if (m > l) begin
            ahead0[l] = ahead0[l] | (request[b][m] & at_or_after[b][m] & !at_or_after[b][l]);
            ahead1[l] = ahead1[l] | (second_request[m] & at_or_after[b][m] & !at_or_after[b][l]);
          end
        end
      end
    end

    assign grant0[b]      = request[b] & ~ahead0 & {LANES{bank_cap[b] != 2'd0}};
    assign second_request = request[b] & ~(request[b] & ~ahead0);
    assign grant1[b]      = second_request & ~ahead1 & {LANES{bank_cap[b] == 2'd2}};

    // The order restarts after the last lane served. It is kept as the mask
    // of lanes at or after the start, all ones when the start is lane 0.
    logic [LANES-1:0] last_served;
    logic [LANES-1:0] after_last;

    assign last_served = (grant1[b] != '0) ? grant1[b] : grant0[b];

    always_comb begin
      after_last = '0;
      for (int l = 1; l < LANES; l++) begin
        after_last[l] = after_last[l-1] | last_served[l-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        at_or_after[b] <= '1;
      else if (grant0[b] != '0)
        at_or_after[b] <= last_served[LANES-1] ? '1 : after_last;
    end

    // Queue data
    always_comb begin
      bank_data0[b] = 11'b0;
      bank_data1[b] = 11'b0;
      for (int l = 0; l < LANES; l++) begin
        logic [10:0] offered;
        offered       = use_second[b][l] ? head1[l][14:4] : head0[l][14:4];
        bank_data0[b] = bank_data0[b] | ({11{grant0[b][l]}} & offered);
        bank_data1[b] = bank_data1[b] | ({11{grant1[b][l]}} & offered);
      end
    end

    assign bank_push0[b] = grant0[b] != '0;
    assign bank_push1[b] = grant1[b] != '0;
  end

  // ---------------------------------------------------------------------------
  // Lane pops
  // ---------------------------------------------------------------------------
  always_comb begin
    pop0 = '0;
    pop1 = '0;
    for (int b = 0; b < 16; b++) begin
      pop0 = pop0 | ((grant0[b] | grant1[b]) & ~use_second[b]);
      pop1 = pop1 | ((grant0[b] | grant1[b]) & use_second[b]);
    end
  end

endmodule
