// =============================================================================
// reg_block.sv : AXI4-Lite front end and control registers
// =============================================================================

module reg_block (
  // AXI domain
  input  logic              axi_clk,
  input  logic              axi_rst_n,
  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [11:0]       axi_awaddr,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  input  logic [11:0]       axi_araddr,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,

  // core domain
  input  logic              clk,
  input  logic              rst_n,

  // status
  input  logic              index_valid,
  input  logic              armed,
  input  logic              seed_idle,
  input  logic              clear_done,
  input  logic              any_slot_open,
  input  logic [11:0]       load_count,
  input  logic              mbist_busy,
  input  logic              mbist_done,
  input  logic              mbist_fail,
  input  logic [3:0]        mbist_run,
  input  logic [81:0]       mbist_fail_copy,
  input  logic              mbist_tap_refused,

  // counted events
  input  logic              drop_event,
  input  logic              drop_refill,
  input  logic              no_slot,
  input  logic              drop_beat,

  // configuration
  output logic              map_enable,
  output logic [10:0]       eval_events,
  output logic [10:0]       event_limit,
  output logic [4:0]        chain_len,
  output logic [4:0]        drift,
  output logic [14:0][15:0] thresh,

  // commands
  output logic              arm,
  output logic [11:0]       arm_count,
  output logic              mbist_start,
  output logic              mbist_copy_load
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ===========================================================================
  // AXI front end
  // ===========================================================================
  logic        awvalid_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        arvalid_q;

  // byte address bits 1:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] awaddr_q;
  logic [11:0] araddr_q;
  // verilator lint_on UNUSEDSIGNAL

  // port registers
  always_ff @(posedge axi_clk) begin
    awvalid_q <= axi_awvalid;
    awaddr_q  <= axi_awaddr;
    wvalid_q  <= axi_wvalid;
    wdata_q   <= axi_wdata;
    wstrb_q   <= axi_wstrb;
    arvalid_q <= axi_arvalid;
    araddr_q  <= axi_araddr;
  end

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        awready_d;
  logic        wready_d;
  logic        arready_d;
  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        aw_hold;
  logic [9:0]  aw_hold_word;
  logic        w_hold;
  logic [31:0] w_hold_data;
  logic        w_hold_full;
  logic        ar_hold;
  logic [9:0]  ar_hold_word;
  logic        aw_hold_next;
  logic        w_hold_next;
  logic        ar_hold_next;

  assign aw_accept = awvalid_q & awready_d;
  assign w_accept  = wvalid_q & wready_d;
  assign ar_accept = arvalid_q & arready_d;

  // request to the core domain
  logic        req_toggle;
  logic        req_write;
  logic [9:0]  req_word;
  logic [31:0] req_wdata;
  logic        req_full;
  logic        req_busy;
  logic        prefer_read;
  logic        issue;
  logic        issue_write;
  logic        ack_toggle;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        ack_seen;

  assign issue       = ~req_busy & ~bvalid_q & ~rvalid_q & ((aw_hold & w_hold) | ar_hold);
  assign issue_write = aw_hold & w_hold & (~ar_hold | ~prefer_read);
  assign ack_seen    = req_busy && (ack_toggle == req_toggle);

  assign aw_hold_next = (aw_hold & ~(issue & issue_write)) | aw_accept;
  assign w_hold_next  = (w_hold & ~(issue & issue_write)) | w_accept;
  assign ar_hold_next = (ar_hold & ~(issue & ~issue_write)) | ar_accept;

  // A ready that was high may be taking a transfer at this edge, which is
  // not known yet, so it always drops for one cycle after being high.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      awready_q   <= 1'b0;
      wready_q    <= 1'b0;
      arready_q   <= 1'b0;
      awready_d   <= 1'b0;
      wready_d    <= 1'b0;
      arready_d   <= 1'b0;
      aw_hold     <= 1'b0;
      w_hold      <= 1'b0;
      ar_hold     <= 1'b0;
      req_toggle  <= 1'b0;
      req_busy    <= 1'b0;
      prefer_read <= 1'b0;
      bvalid_q    <= 1'b0;
      rvalid_q    <= 1'b0;
    end else begin
      awready_q   <= ~aw_hold_next & ~awready_q;
      wready_q    <= ~w_hold_next & ~wready_q;
      arready_q   <= ~ar_hold_next & ~arready_q;
      awready_d   <= awready_q;
      wready_d    <= wready_q;
      arready_d   <= arready_q;
      aw_hold     <= aw_hold_next;
      w_hold      <= w_hold_next;
      ar_hold     <= ar_hold_next;
      if (issue) begin
        req_toggle  <= ~req_toggle;
        req_busy    <= 1'b1;
        prefer_read <= issue_write;
      end else if (ack_seen) begin
        req_busy <= 1'b0;
      end
      // the ready inputs steer the valid registers directly, so a valid
      // falls at the edge after its transfer
      if (ack_seen & req_write) begin
        bvalid_q <= 1'b1;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
      if (ack_seen & ~req_write) begin
        rvalid_q <= 1'b1;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // reset gates, so no transfer completes at an edge at which this logic is in reset
  assign axi_awready = awready_q & axi_rst_n;
  assign axi_wready  = wready_q & axi_rst_n;
  assign axi_arready = arready_q & axi_rst_n;
  assign axi_bvalid  = bvalid_q & axi_rst_n;
  assign axi_rvalid  = rvalid_q & axi_rst_n;

  always_ff @(posedge axi_clk) begin
    if (aw_accept) begin
      aw_hold_word <= awaddr_q[11:2];
    end
    if (w_accept) begin
      w_hold_data <= wdata_q;
      w_hold_full <= wstrb_q == 4'b1111;
    end
    if (ar_accept) begin
      ar_hold_word <= araddr_q[11:2];
    end
    if (issue) begin
      req_write <= issue_write;
      req_word  <= issue_write ? aw_hold_word : ar_hold_word;
      req_wdata <= w_hold_data;
      req_full  <= w_hold_full;
    end
    if (ack_seen) begin
      axi_bresp <= ack_error ? RESP_SLVERR : RESP_OKAY;
      axi_rdata <= ack_rdata;
      axi_rresp <= RESP_OKAY;
    end
  end

  // ===========================================================================
  // Core-domain hand-over
  // ===========================================================================
  // axi_clk is clk divided by two with aligned rising edges, so the request
  // registers are sampled directly at the next clk edge and the answer is
  // back by the next axi_clk edge. The hand-over registers follow the AXI
  // reset, so a core reset alone leaves the front end answering.
  //
  // The synchronized AXI reset falls between edges, so the request toggle
  // (cleared on axi_clk edges) and the acknowledge toggle (on clk edges) can
  // differ for a clk cycle while it is asserted. The acknowledge therefore
  // follows the request in reset as at any other time, and no register of
  // the core acts on a request while the AXI reset is asserted.
  logic       req_pending;
  logic [9:0] word;
  logic       write_go;
  logic       read_go;
  logic       pending_reset_error;
  logic       write_error;
  logic [31:0] read_word;

  assign req_pending = req_toggle != ack_toggle;
  assign word        = req_word;
  assign write_go    = req_pending & req_write & rst_n & req_full & axi_rst_n;
  assign read_go     = req_pending & ~req_write & axi_rst_n;

  always_ff @(posedge clk) begin
    ack_toggle <= req_toggle;
  end

  // A write offered during a core reset is remembered until the reset ends.
  // While the core is out of reset this register is 0 after every edge, so
  // the AXI reset clears only what a write during a core reset left.
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      pending_reset_error <= 1'b0;
    end else begin
      if (req_pending & req_write & ~rst_n) begin
        pending_reset_error <= 1'b1;
      end else if (rst_n) begin
        pending_reset_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_pending) begin
      ack_error <= req_write & write_error;
      ack_rdata <= req_write ? 32'd0 : read_word;
    end
  end

  // ===========================================================================
  // Registers
  // ===========================================================================
  localparam logic [9:0] W_ID           = 10'h000;
  localparam logic [9:0] W_CONTROL      = 10'h001;
  localparam logic [9:0] W_STATUS       = 10'h002;
  localparam logic [9:0] W_LOAD_ARM     = 10'h003;
  localparam logic [9:0] W_LOAD_COUNT   = 10'h004;
  localparam logic [9:0] W_ERROR        = 10'h005;
  localparam logic [9:0] W_EVAL_EVENTS  = 10'h008;
  localparam logic [9:0] W_EVENT_LIMIT  = 10'h009;
  localparam logic [9:0] W_CHAIN_LEN    = 10'h00A;
  localparam logic [9:0] W_DRIFT        = 10'h00B;
  localparam logic [9:0] W_THRESH0      = 10'h010;
  localparam logic [9:0] W_THRESH14     = 10'h01E;
  localparam logic [9:0] W_DROP_EVENTS  = 10'h020;
  localparam logic [9:0] W_DROP_REFILL  = 10'h021;
  localparam logic [9:0] W_NO_SLOT      = 10'h022;
  localparam logic [9:0] W_DROP_BEATS   = 10'h023;
  localparam logic [9:0] W_MBIST_CTRL   = 10'h040;
  localparam logic [9:0] W_MBIST_STATUS = 10'h041;
  localparam logic [9:0] W_MBIST_FAIL0  = 10'h042;
  localparam logic [9:0] W_MBIST_FAIL1  = 10'h043;
  localparam logic [9:0] W_MBIST_FAIL2  = 10'h044;

  logic [3:0]  error_bits;
  logic        error_reset_write;
  logic [31:0] count_drop_events;
  logic [31:0] count_drop_refill;
  logic [31:0] count_no_slot;
  logic [31:0] count_drop_beats;

  logic is_thresh;
  logic [3:0] thresh_index;
  logic [15:0] thresh_read;
  logic writable;
  logic enable_refused;
  logic arm_refused;
  logic start_refused;
  logic [11:0] new_count;

  assign is_thresh    = (word >= W_THRESH0) && (word <= W_THRESH14);
  assign thresh_index = 4'(word - W_THRESH0);
  assign new_count    = req_wdata[11:0];

  always_comb begin
    case (word)
      W_CONTROL, W_LOAD_ARM, W_ERROR, W_EVAL_EVENTS, W_EVENT_LIMIT, W_CHAIN_LEN, W_DRIFT, W_MBIST_CTRL: writable = 1'b1;
      default: writable = is_thresh;
    endcase
  end

  assign enable_refused = (word == W_CONTROL) && req_wdata[0] && ~map_enable && ~(index_valid & ~mbist_busy);
  assign arm_refused    = (word == W_LOAD_ARM) && (map_enable || mbist_busy || ~seed_idle || (new_count == 12'd0) || (new_count > 12'd3072));
  assign start_refused  = (word == W_MBIST_CTRL) && req_wdata[0] && (mbist_busy || armed || map_enable || any_slot_open);

  assign write_error = ~rst_n | ~req_full | ~writable | enable_refused | arm_refused | start_refused;

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_enable  <= 1'b0;
      eval_events <= 11'd64;
      event_limit <= 11'd2000;
      chain_len   <= 5'd6;
      drift       <= 5'd2;
      for (int k = 0; k < 15; k++) begin
        thresh[k] <= 16'(4096 * (k + 1));
      end
    end else if (write_go) begin
      if ((word == W_CONTROL) && ~enable_refused) begin
        map_enable <= req_wdata[0];
      end
      if (word == W_EVAL_EVENTS) begin
        eval_events <= req_wdata[10:0];
      end
      if (word == W_EVENT_LIMIT) begin
        event_limit <= req_wdata[10:0];
      end
      if (word == W_CHAIN_LEN) begin
        chain_len <= req_wdata[4:0];
      end
      if (word == W_DRIFT) begin
        drift <= req_wdata[4:0];
      end
      if (is_thresh) begin
        thresh[thresh_index] <= req_wdata[15:0];
      end
    end
  end

  // command pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 1'b0;
    end else begin
      arm <= write_go && (word == W_LOAD_ARM) && ~arm_refused;
    end
  end

  // Both act at the edge that registers the answer: the start is then judged
  // in the same cycle as a TAP start, and the copy matches the status read.
  assign mbist_start     = write_go && (word == W_MBIST_CTRL) && req_wdata[0] && ~start_refused;
  assign mbist_copy_load = read_go && (word == W_MBIST_STATUS);

  always_ff @(posedge clk) begin
    arm_count <= new_count;
  end

  // error bits
  assign error_reset_write = write_go && (word == W_ERROR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits        <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (error_reset_write && req_wdata[b]) begin
          error_bits[b] <= 1'b0;
        end
      end
      if (write_go && arm_refused) begin
        error_bits[0] <= 1'b1;
      end
      if (write_go && enable_refused) begin
        error_bits[1] <= 1'b1;
      end
      if (write_go && start_refused) begin
        error_bits[2] <= 1'b1;
      end
      if (mbist_tap_refused) begin
        error_bits[3] <= 1'b1;
      end
    end
  end

  // A write during a core reset is remembered by the hand-over and lands in
  // ERROR[4] once the reset ends.
  logic reset_write_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_write_error <= 1'b0;
    end else if (pending_reset_error) begin
      reset_write_error <= 1'b1;
    end else if (error_reset_write && req_wdata[4]) begin
      reset_write_error <= 1'b0;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_drop_events <= 32'd0;
      count_drop_refill <= 32'd0;
      count_no_slot     <= 32'd0;
      count_drop_beats  <= 32'd0;
    end else begin
      count_drop_events <= count_drop_events + 32'(drop_event);
      count_drop_refill <= count_drop_refill + 32'(drop_refill);
      count_no_slot     <= count_no_slot + 32'(no_slot);
      count_drop_beats  <= count_drop_beats + 32'(drop_beat);
    end
  end

  // read multiplexer
  always_comb begin
    thresh_read = 16'd0;
    for (int k = 0; k < 15; k++) begin
      if (thresh_index == 4'(k)) begin
        thresh_read = thresh[k];
      end
    end
  end

  always_comb begin
    read_word = 32'd0;
    case (word)
      W_ID:           read_word = 32'h4A52_0100;
      W_CONTROL:      read_word = {31'd0, map_enable};
      W_STATUS:       read_word = {26'd0, any_slot_open, clear_done, seed_idle, mbist_busy, armed, index_valid};
      W_LOAD_COUNT:   read_word = {20'd0, load_count};
      W_ERROR:        read_word = {27'd0, reset_write_error | pending_reset_error, error_bits};
      W_EVAL_EVENTS:  read_word = {21'd0, eval_events};
      W_EVENT_LIMIT:  read_word = {21'd0, event_limit};
      W_CHAIN_LEN:    read_word = {27'd0, chain_len};
      W_DRIFT:        read_word = {27'd0, drift};
      W_DROP_EVENTS:  read_word = count_drop_events;
      W_DROP_REFILL:  read_word = count_drop_refill;
      W_NO_SLOT:      read_word = count_no_slot;
      W_DROP_BEATS:   read_word = count_drop_beats;
      W_MBIST_STATUS: read_word = {24'd0, mbist_run, 1'b0, mbist_fail, mbist_done, mbist_busy};
      W_MBIST_FAIL0:  read_word = mbist_fail_copy[31:0];
      W_MBIST_FAIL1:  read_word = mbist_fail_copy[63:32];
      W_MBIST_FAIL2:  read_word = {14'd0, mbist_fail_copy[81:64]};
      default:        read_word = is_thresh ? {16'd0, thresh_read} : 32'd0;
    endcase
  end

endmodule
