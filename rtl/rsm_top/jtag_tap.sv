// =============================================================================
// jtag_tap.sv : TAP controller with memory-test access
// =============================================================================

module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // start request to the core, four-phase
  output logic        start_req,
  input  logic        start_ack,
  // status request to the core, two-phase: each request toggles status_req,
  // and status_ack equals it once the copy for that request is held
  output logic        status_req,
  input  logic        status_ack,

  // TAP copy of the memory-test result, stable while read
  input  logic [87:0] status_copy
);

  // ---------------------------------------------------------------------------
  // Controller states
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h0000_1001;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'd0;
      ir       <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  logic sel_idcode;
  logic sel_start;
  logic sel_status;
  logic sel_bypass;

  assign sel_idcode = ir == IR_IDCODE;
  assign sel_start  = ir == IR_MBIST_START;
  assign sel_status = ir == IR_MBIST_STATUS;
  assign sel_bypass = ~sel_idcode & ~sel_start & ~sel_status;

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  logic [31:0] idcode_shift;
  logic        bypass_shift;
  logic        start_shift;
  logic [87:0] status_shift;
  logic        status_copy_held;

  // The status copy is taken only when the synchronized acknowledge equals
  // the request, that is when the copy for the last request is held and
  // stays still until the next one. A capture that comes sooner loads zeros.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= 32'd0;
      bypass_shift <= 1'b0;
      start_shift  <= 1'b0;
      status_shift <= 88'd0;
    end else if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      bypass_shift <= 1'b0;
      start_shift  <= 1'b0;
      if (sel_status) begin
        status_shift <= status_copy_held ? status_copy : 88'd0;
      end
    end else if (state == SHIFT_DR) begin
      if (sel_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (sel_bypass) begin
        bypass_shift <= tdi;
      end
      if (sel_start) begin
        start_shift <= tdi;
      end
      if (sel_status) begin
        status_shift <= {tdi, status_shift[87:1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Requests to the core
  // ---------------------------------------------------------------------------
  logic start_ack_sync;
  logic status_ack_sync;

  sync_2ff u_sync_start_ack (
    .clk      (tck),
    .data_in  (start_ack),
    .data_out (start_ack_sync)
  );

  sync_2ff u_sync_status_ack (
    .clk      (tck),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  // A start request rises only when the previous handshake has fully
  // returned. A status request is made when MBIST_STATUS enters the
  // instruction register and at each Update-DR with it selected, and only
  // once the copy for the previous request is held.
  logic status_request;

  assign status_copy_held = status_ack_sync == status_req;
  assign status_request   = ((state == UPDATE_IR) && (ir_shift == IR_MBIST_STATUS)) ||
                            ((state == UPDATE_DR) && sel_status);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_req  <= 1'b0;
      status_req <= 1'b0;
    end else begin
      if (start_ack_sync) begin
        start_req <= 1'b0;
      end else if ((state == UPDATE_DR) && sel_start && start_shift && !start_req) begin
        start_req <= 1'b1;
      end
      if (status_request && status_copy_held) begin
        status_req <= ~status_req;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // TDO on the falling edge
  // ---------------------------------------------------------------------------
  logic dr_out;

  always_comb begin
    if (sel_idcode) begin
      dr_out = idcode_shift[0];
    end else if (sel_start) begin
      dr_out = start_shift;
    end else if (sel_status) begin
      dr_out = status_shift[0];
    end else begin
      dr_out = bypass_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
