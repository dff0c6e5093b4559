// =============================================================================
// rsm_top_tb.sv : self-checking testbench of rsm_top
// =============================================================================

`timescale 1ns/1ps

module rsm_top_tb;

  import top_model_pkg::*;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CONTROL      = 12'h004;
  localparam bit [11:0] REG_STATUS       = 12'h008;
  localparam bit [11:0] REG_LOAD_ARM     = 12'h00C;
  localparam bit [11:0] REG_LOAD_COUNT   = 12'h010;
  localparam bit [11:0] REG_ERROR        = 12'h014;
  localparam bit [11:0] REG_EVAL_EVENTS  = 12'h020;
  localparam bit [11:0] REG_EVENT_LIMIT  = 12'h024;
  localparam bit [11:0] REG_CHAIN_LEN    = 12'h028;
  localparam bit [11:0] REG_DRIFT        = 12'h02C;
  localparam bit [11:0] REG_THRESH0      = 12'h040;
  localparam bit [11:0] REG_DROP_EVENTS  = 12'h080;
  localparam bit [11:0] REG_DROP_REFILL  = 12'h084;
  localparam bit [11:0] REG_NO_SLOT      = 12'h088;
  localparam bit [11:0] REG_DROP_BEATS   = 12'h08C;
  localparam bit [11:0] REG_MBIST_CTRL   = 12'h100;
  localparam bit [11:0] REG_MBIST_STATUS = 12'h104;
  localparam bit [11:0] REG_MBIST_FAIL0  = 12'h108;
  localparam bit [11:0] REG_MBIST_FAIL1  = 12'h10C;
  localparam bit [11:0] REG_MBIST_FAIL2  = 12'h110;

  localparam bit [31:0] ID_VALUE         = 32'h4A52_0100;
  localparam bit [31:0] IDCODE_VALUE     = 32'h0000_1001;

  localparam bit [1:0]  RESP_OKAY        = 2'b00;
  localparam bit [1:0]  RESP_SLVERR      = 2'b10;
  localparam bit [1:0]  RESP_ANY         = 2'b11;

  localparam bit [3:0]  IR_IDCODE        = 4'b0001;
  localparam bit [3:0]  IR_MBIST_START   = 4'b1000;
  localparam bit [3:0]  IR_MBIST_STATUS  = 4'b1001;
  localparam bit [3:0]  IR_BYPASS        = 4'b1111;

  // Ten cycles past the opening of the directory and position-list models'
  // fault windows
  localparam longint    MACRO_FAULT_FROM = 140010;

  localparam int        STATUS_INDEX_VALID = 0;
  localparam int        STATUS_ARMED       = 1;
  localparam int        STATUS_MBIST_BUSY  = 2;
  localparam int        STATUS_SEED_IDLE   = 3;
  localparam int        STATUS_CLEAR_DONE  = 4;
  localparam int        STATUS_SLOT_OPEN   = 5;

  // ===========================================================================
  // Ports and the design
  // ===========================================================================

  logic         clk          = 0;
  logic         axi_clk      = 0;
  logic         tck          = 0;
  logic         scan_clk     = 0;
  logic         rst_n        = 0;
  logic         axi_aresetn  = 0;
  logic         trst_n       = 0;

  logic         ev_valid     = 0;
  logic         ev_ready;
  logic [63:0]  ev_data      = '0;
  logic         refill_valid = 0;
  logic         refill_ready;
  logic [255:0] refill_data  = '0;
  logic         dec_valid;
  logic         dec_ready    = 0;
  logic [63:0]  dec_data;

  logic         axi_awvalid  = 0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr   = '0;
  logic         axi_wvalid   = 0;
  logic         axi_wready;
  logic [31:0]  axi_wdata    = '0;
  logic [3:0]   axi_wstrb    = '0;
  logic         axi_bvalid;
  logic         axi_bready   = 0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid  = 0;
  logic         axi_arready;
  logic [11:0]  axi_araddr   = '0;
  logic         axi_rvalid;
  logic         axi_rready   = 0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         tms          = 1;
  logic         tdi          = 0;
  logic         tdo;

  logic         test_mode    = 0;
  logic         scan_en      = 0;
  logic [71:0]  scan_in      = '0;
  logic [71:0]  scan_out;

  rsm_top dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .tck          (tck),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .axi_aresetn  (axi_aresetn),
    .trst_n       (trst_n),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_data      (ev_data),
    .refill_valid (refill_valid),
    .refill_ready (refill_ready),
    .refill_data  (refill_data),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real    period_ns;
  longint cycle = 0;

  // axi_clk toggles on every rising edge of clk, so its rising edges line up
  // with every second rising edge of clk in the same time step.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7143;
    #1;
    forever begin
      clk     = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk     = 0;
      #(period_ns / 2.0);
    end
  end

  // TCK at 20 ns with an offset unrelated to clk
  initial begin
    #3.217;
    forever begin
      tck = 1;
      #10;
      tck = 0;
      #10;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Checking
  // ===========================================================================

  top_model     model;
  bench_report  report = new();

  always @(posedge clk) report.cycle = cycle;

  function automatic void fail(string text);
    report.fail(text);
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    report.expect_equal(what, got, expected);
  endfunction

  function automatic void note(string text);
    report.note(text);
  endfunction

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // ===========================================================================
  // Reset tracking
  // ===========================================================================

  bit  core_in_reset = 1;
  int  core_edges    = 0;
  int  axi_edges     = 0;
  int  core_assert_edges = 0;

  always @(posedge clk) begin
    if (rst_n) core_edges <= core_edges + 1;
    else       core_assert_edges <= core_assert_edges + 1;
  end

  always @(posedge axi_clk) begin
    if (axi_aresetn) axi_edges <= axi_edges + 1;
  end

  task automatic core_reset_assert();
    step();
    rst_n             = 0;
    core_in_reset     = 1;
    core_assert_edges = 0;
    model.core_reset();
    reset_bench_config();
  endtask

  task automatic core_reset_release();
    step();
    #0.1;
    rst_n         = 1;
    core_edges    = 0;
    core_in_reset = 0;
  endtask

  // ===========================================================================
  // Event, refill and decision ports
  // ===========================================================================

  bit [63:0]   ev_queue [$];
  bit          ev_advance      = 0;
  int          ev_idle_percent = 0;
  longint      ev_accepted     = 0;
  int          ev_take_edge    = 0;
  longint      ev_last_cycle [int];
  int          ev_distance [4];
  longint      restart_cycle [int];
  int          restarts        = 0;
  int          restart_near    = 0;

  bit [255:0]  refill_queue [$];
  bit          refill_advance      = 0;
  longint      refill_accepted     = 0;
  longint      refill_after_reset  = 0;
  int          refill_take_edge    = 0;

  int          dec_ready_percent   = 100;
  bit          dec_hold_low        = 0;
  bit          dec_stalled         = 0;
  bit [63:0]   dec_stalled_word;
  longint      decisions_seen      = 0;
  longint      no_slot_seen        = 0;
  longint      mapped_seen         = 0;
  bit [63:0]   decision_of [bit [24:0]];

  // Every port is driven and sampled at the falling edge of clk. A transfer
  // seen there (valid and ready both 1) happens at the next rising edge.
  always @(negedge clk) begin

    // Ready and valid outputs in reset and at the first accepting edge
    if (!rst_n && core_assert_edges >= 3) begin
      if (ev_ready)     fail("ev_ready high while the core is in reset");
      if (refill_ready) fail("refill_ready high while the core is in reset");
      if (dec_valid)    fail("dec_valid high while the core is in reset");
    end
    if (rst_n && core_edges >= 1 && core_edges <= 2) begin
      if (ev_ready)     fail($sformatf("ev_ready high after edge %0d of the core reset release", core_edges));
      if (refill_ready) fail($sformatf("refill_ready high after edge %0d of the core reset release", core_edges));
    end
    if (rst_n && core_edges >= 1 && core_edges <= 3 && dec_valid) begin
      fail($sformatf("dec_valid high after edge %0d of the core reset release", core_edges));
    end
    if (rst_n && core_edges == 3) begin
      if (!ev_ready)     fail("ev_ready low for edge 4 after the core reset release");
      if (!refill_ready) fail("refill_ready low for edge 4 after the core reset release");
    end

    // Decision port
    if (dec_stalled && rst_n && !core_in_reset) begin
      if (!dec_valid)                fail("dec_valid withdrawn before the decision was taken");
      else if (dec_data != dec_stalled_word) fail($sformatf("dec_data changed from %016h to %016h while stalled", dec_stalled_word, dec_data));
    end
    dec_ready   = !dec_hold_low && ($urandom_range(99) < dec_ready_percent);
    dec_stalled = dec_valid && !dec_ready;
    dec_stalled_word = dec_data;
    if (dec_valid && dec_ready && !core_in_reset && rst_n) begin
      decisions_seen++;
      if (dec_data[26:25] == 2'b10) no_slot_seen++;
      if (dec_data[26:25] == 2'b01) mapped_seen++;
      decision_of[dec_data[24:0]] = dec_data;
      if (dec_data[63:52] != 0 || dec_data[26:25] == 2'b11) fail($sformatf("malformed decision %016h", dec_data));
      if (!model.check_decision(dec_data)) fail(model.message);
      model.message = "";
      dr12_check(dec_data);
    end

    // Event port
    if (ev_advance) begin
      ev_valid   = 0;
      ev_advance = 0;
    end
    if (!ev_valid && ev_queue.size() > 0 && $urandom_range(99) >= ev_idle_percent) begin
      ev_data  = ev_queue.pop_front();
      ev_valid = 1;
    end
    if (ev_valid && ev_ready) begin
      int channel;
      channel      = int'(ev_data[24:16]);
      ev_advance   = 1;
      ev_take_edge = core_edges + 1;
      if (!core_in_reset && rst_n) begin
        ev_accepted++;
        if (ev_last_cycle.exists(channel) && cycle + 1 - ev_last_cycle[channel] <= 3) begin
          ev_distance[cycle + 1 - ev_last_cycle[channel]]++;
        end
        ev_last_cycle[channel] = cycle + 1;
        if (ev_data[25] && model.open_read.exists(channel)) begin
          restart_cycle[channel] = cycle + 1;
          restarts++;
        end else if (restart_cycle.exists(channel)) begin
          if (!ev_data[25] && cycle + 1 - restart_cycle[channel] inside {[2:5]}) restart_near++;
          restart_cycle.delete(channel);
        end
        model.event_in(ev_data, cycle + 1);
        if (model.message != "") fail(model.message);
        model.message = "";
      end
    end

    // Refill port
    if (refill_advance) begin
      refill_valid   = 0;
      refill_advance = 0;
    end
    if (!refill_valid && refill_queue.size() > 0) begin
      refill_data  = refill_queue.pop_front();
      refill_valid = 1;
    end
    if (refill_valid && refill_ready) begin
      refill_advance   = 1;
      refill_take_edge = core_edges + 1;
      if (!core_in_reset && rst_n) begin
        refill_accepted++;
        refill_after_reset++;
        model.refill_beat(refill_data);
      end
    end
  end

  // Port actions are made between a rising and a falling edge of clk
  task automatic ev_flush();
    ev_queue.delete();
    ev_valid   = 0;
    ev_advance = 0;
  endtask

  task automatic refill_flush();
    refill_queue.delete();
    refill_valid   = 0;
    refill_advance = 0;
  endtask

  task automatic wait_events_sent(int limit = 200000);
    int waited = 0;
    while ((ev_queue.size() > 0 || ev_valid) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) fail("event stream did not drain");
  endtask

  task automatic wait_refill_sent(int limit = 200000);
    int waited = 0;
    while ((refill_queue.size() > 0 || refill_valid) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) fail("refill stream did not drain");
  endtask

  // Waits until every decision that the model has settled has been seen
  task automatic wait_decisions(int limit = 50000);
    int waited = 0;
    wait_events_sent();
    while (model.due() > 0 && waited < limit) begin
      step();
      waited++;
    end
    if (model.due() > 0) fail($sformatf("%0d decisions missing after %0d cycles:%s", model.due(), limit, model.due_text()));
  endtask

  task automatic expect_all_decided();
    if (model.outstanding() != 0) fail($sformatf("%0d reads still without a decision", model.outstanding()));
  endtask

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  // Transfers are made by one process, so that each call site stays small.
  localparam int AXI_READ   = 0;
  localparam int AXI_WRITE  = 1;
  localparam int AXI_EXPECT = 2;

  typedef struct {
    int         kind;
    bit [11:0]  address;
    bit [31:0]  data;
    bit [31:0]  mask;
    bit [3:0]   strobe;
    bit [1:0]   response;
  } axi_request_t;

  axi_request_t axi_requests [$];
  bit [31:0]    axi_read_data [int];
  bit [1:0]     axi_response  [int];
  int           axi_issued    = 0;
  int           axi_completed = 0;
  int           axi_limit     = 2000;
  longint       axi_write_cycle;
  longint       axi_read_cycle;

  task automatic axi_tick();
    @(posedge axi_clk);
    #0.2;
  endtask

  task automatic axi_write_transfer(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                    output bit [1:0] response);
    bit address_done = 0;
    bit data_done    = 0;
    int waited       = 0;
    axi_tick();
    axi_awvalid = 1;
    axi_awaddr  = address;
    axi_wvalid  = 1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_bready  = 1;
    while (!(address_done && data_done) && waited < axi_limit) begin
      bit address_take = axi_awvalid && axi_awready;
      bit data_take    = axi_wvalid && axi_wready;
      axi_tick();
      waited++;
      if (address_take) begin
        address_done = 1;
        axi_awvalid  = 0;
      end
      if (data_take) begin
        data_done  = 1;
        axi_wvalid = 0;
      end
    end
    axi_write_cycle = cycle;
    while (!axi_bvalid && waited < axi_limit) begin
      axi_tick();
      waited++;
    end
    response = axi_bresp;
    if (waited >= axi_limit) begin
      fail($sformatf("AXI write to 0x%03h got no response", address));
      response = 2'b11;
    end
    axi_tick();
    axi_bready  = 0;
    axi_awvalid = 0;
    axi_wvalid  = 0;
  endtask

  task automatic axi_read_transfer(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    int waited = 0;
    bit taken  = 0;
    axi_tick();
    axi_arvalid = 1;
    axi_araddr  = address;
    axi_rready  = 1;
    while (!taken && waited < axi_limit) begin
      taken = axi_arvalid && axi_arready;
      axi_tick();
      waited++;
    end
    axi_arvalid = 0;
    while (!axi_rvalid && waited < axi_limit) begin
      axi_tick();
      waited++;
    end
    data           = axi_rdata;
    response       = axi_rresp;
    axi_read_cycle = cycle;
    if (waited >= axi_limit) begin
      fail($sformatf("AXI read of 0x%03h got no response", address));
      response = 2'b11;
    end
    axi_tick();
    axi_rready = 0;
  endtask

  initial begin
    forever begin
      axi_request_t request;
      bit [31:0]    data;
      bit [1:0]     response;
      while (axi_requests.size() == 0) @(posedge axi_clk);
      request = axi_requests.pop_front();
      data    = '0;
      if (request.kind == AXI_WRITE) begin
        axi_write_transfer(request.address, request.data, request.strobe, response);
        if (response != request.response && request.response != 2'b11) begin
          fail($sformatf("write of 0x%08h to 0x%03h answered %0b, expected %0b", request.data, request.address, response, request.response));
        end
      end else begin
        axi_read_transfer(request.address, data, response);
        if (request.kind == AXI_EXPECT) begin
          if (response != RESP_OKAY) fail($sformatf("read of 0x%03h answered %0b", request.address, response));
          if ((data & request.mask) != (request.data & request.mask)) begin
            fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", request.address, data, request.data, request.mask));
          end
        end
      end
      axi_read_data[axi_completed] = data;
      axi_response[axi_completed]  = response;
      axi_completed++;
    end
  end

  task automatic axi_request(input int kind, input bit [11:0] address, input bit [31:0] data, input bit [31:0] mask,
                             input bit [3:0] strobe, input bit [1:0] expected, output bit [31:0] read_data,
                             output bit [1:0] response);
    axi_request_t request;
    int id = axi_issued;
    axi_issued++;
    request.kind     = kind;
    request.address  = address;
    request.data     = data;
    request.mask     = mask;
    request.strobe   = strobe;
    request.response = expected;
    axi_requests.push_back(request);
    while (axi_completed <= id) @(posedge axi_clk);
    #0.2;
    read_data = axi_read_data[id];
    response  = axi_response[id];
    axi_read_data.delete(id);
    axi_response.delete(id);
  endtask

  // Any response is taken here; the caller checks it
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, output bit [1:0] response,
                           input bit [3:0] strobe = 4'hF);
    bit [31:0] unused;
    axi_request(AXI_WRITE, address, data, '0, strobe, 2'b11, unused, response);
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    axi_request(AXI_READ, address, '0, '0, 4'hF, 2'b00, data, response);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_request(AXI_EXPECT, address, '0, '0, 4'hF, 2'b00, data, response);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit [1:0] expected = RESP_OKAY);
    bit [31:0] unused;
    bit [1:0]  response;
    axi_request(AXI_WRITE, address, data, '0, 4'hF, expected, unused, response);
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] unused;
    bit [1:0]  response;
    axi_request(AXI_EXPECT, address, expected, mask, 4'hF, 2'b00, unused, response);
  endtask

  task automatic status_bit(input int bit_index, output bit value);
    bit [31:0] data;
    reg_read(REG_STATUS, data);
    value = data[bit_index];
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit, input string what);
    bit [31:0] data;
    int tries = 0;
    reg_read(REG_STATUS, data);
    while (data[bit_index] != value && tries < limit) begin
      reg_read(REG_STATUS, data);
      tries++;
    end
    if (data[bit_index] != value) fail($sformatf("STATUS[%0d] did not become %0d (%s)", bit_index, value, what));
  endtask

  task automatic clear_errors();
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR, 0, 32'h1F);
  endtask

  // ===========================================================================
  // Configuration, mirrored in the model
  // ===========================================================================

  int thresholds [15];

  function automatic void reset_bench_config();
    for (int k = 0; k < 15; k++) thresholds[k] = 4096 * (k + 1);
  endfunction

  task automatic configure(int eval_events, int event_limit, int chain_len, int drift, bit custom_thresholds);
    reg_write(REG_EVAL_EVENTS, eval_events);
    reg_write(REG_EVENT_LIMIT, event_limit);
    reg_write(REG_CHAIN_LEN,   chain_len);
    reg_write(REG_DRIFT,       drift);
    model.eval_events = eval_events;
    model.event_limit = event_limit;
    model.chain_len   = chain_len;
    model.drift       = drift;
    for (int k = 0; k < 15; k++) begin
      thresholds[k] = custom_thresholds ? 1500 + 4000 * k + int'($urandom_range(0, 300)) : 4096 * (k + 1);
      reg_write(REG_THRESH0 + 12'(4 * k), thresholds[k]);
      model.threshold[k] = thresholds[k];
    end
  endtask

  task automatic read_rules(int eval_events, int event_limit, int chain_len);
    reg_write(REG_EVAL_EVENTS, eval_events);
    reg_write(REG_EVENT_LIMIT, event_limit);
    reg_write(REG_CHAIN_LEN,   chain_len);
    model.eval_events = eval_events;
    model.event_limit = event_limit;
    model.chain_len   = chain_len;
  endtask

  task automatic map_enable(bit enable);
    reg_write(REG_CONTROL, {31'b0, enable});
    reg_expect(REG_CONTROL, {31'b0, enable}, 32'h1);
  endtask

  // ===========================================================================
  // TAP master
  // ===========================================================================

  localparam int TAP_IR    = 0;
  localparam int TAP_DR    = 1;
  localparam int TAP_IDLE  = 2;
  localparam int TAP_RESET = 3;
  localparam int TAP_RAW   = 4;

  typedef struct {
    int          kind;
    int          length;
    bit [127:0]  tdi_bits;
    bit [127:0]  tms_bits;
    bit          update;
  } tap_request_t;

  tap_request_t tap_requests [$];
  bit [127:0]   tap_result [int];
  int           tap_issued    = 0;
  int           tap_completed = 0;
  realtime      tap_capture_time;
  event         tap_select_dr;
  event         tap_raw_edge;
  int           tap_raw_edges = 0;

  task automatic tap_cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    #0.5;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Every sequence starts and ends in Run-Test/Idle, except raw ones
  task automatic tap_sequence(input tap_request_t request, output bit [127:0] result);
    bit unused;
    result = '0;
    case (request.kind)
      TAP_IR: begin
        tap_cycle(1, 0, unused);
        tap_cycle(1, 0, unused);
        tap_cycle(0, 0, unused);
        tap_cycle(0, 0, unused);
        for (int i = 0; i < 4; i++) tap_cycle(i == 3, request.tdi_bits[i], result[i]);
        tap_cycle(1, 0, unused);
        tap_cycle(0, 0, unused);
      end
      TAP_DR: begin
        tap_cycle(1, 0, unused);
        -> tap_select_dr;
        tap_cycle(0, 0, unused);
        tap_cycle(0, 0, unused);
        tap_capture_time = $realtime;
        for (int i = 0; i < request.length; i++) tap_cycle(i == request.length - 1, request.tdi_bits[i], result[i]);
        tap_cycle(request.update, 0, unused);
        tap_cycle(0, 0, unused);
      end
      TAP_IDLE: begin
        repeat (request.length) tap_cycle(0, 0, unused);
      end
      TAP_RESET: begin
        repeat (6) tap_cycle(1, 0, unused);
        tap_cycle(0, 0, unused);
      end
      default: begin
        for (int i = 0; i < request.length; i++) begin
          tap_cycle(request.tms_bits[i], request.tdi_bits[i], result[i]);
          tap_raw_edges = i + 1;
          -> tap_raw_edge;
        end
      end
    endcase
  endtask

  initial begin
    forever begin
      tap_request_t request;
      bit [127:0]   result;
      while (tap_requests.size() == 0) @(posedge tck);
      request = tap_requests.pop_front();
      tap_sequence(request, result);
      tap_result[tap_completed] = result;
      tap_completed++;
    end
  end

  task automatic tap_request(input int kind, input int length, input bit [127:0] tdi_bits, input bit [127:0] tms_bits,
                             input bit update, output bit [127:0] result);
    tap_request_t request;
    int id = tap_issued;
    tap_issued++;
    request.kind     = kind;
    request.length   = length;
    request.tdi_bits = tdi_bits;
    request.tms_bits = tms_bits;
    request.update   = update;
    tap_requests.push_back(request);
    while (tap_completed <= id) @(posedge tck);
    #0.5;
    result = tap_result[id];
    tap_result.delete(id);
  endtask

  task automatic tap_idle(int count);
    bit [127:0] unused;
    tap_request(TAP_IDLE, count, '0, '0, 0, unused);
  endtask

  task automatic tap_reset_by_tms();
    bit [127:0] unused;
    tap_request(TAP_RESET, 0, '0, '0, 0, unused);
  endtask

  task automatic tap_ir(input bit [3:0] instruction, output bit [3:0] captured);
    bit [127:0] result;
    tap_request(TAP_IR, 4, {124'b0, instruction}, '0, 0, result);
    captured = result[3:0];
  endtask

  task automatic tap_dr(input int length, input bit [127:0] data_in, output bit [127:0] data_out,
                        input bit update = 1);
    tap_request(TAP_DR, length, data_in, '0, update, data_out);
  endtask

  task automatic tap_raw(input int length, input bit [127:0] tms_bits, input bit [127:0] tdi_bits);
    bit [127:0] unused;
    tap_request(TAP_RAW, length, tdi_bits, tms_bits, 0, unused);
  endtask

  task automatic tap_raw_read(input int length, input bit [127:0] tms_bits, input bit [127:0] tdi_bits,
                              output bit [127:0] tdo_bits);
    tap_request(TAP_RAW, length, tdi_bits, tms_bits, 0, tdo_bits);
  endtask

  task automatic tap_read_idcode(output bit [31:0] code);
    bit [127:0] out;
    tap_dr(32, '0, out);
    code = out[31:0];
  endtask

  task automatic tap_mbist_start();
    bit [3:0]   captured;
    bit [127:0] out;
    tap_ir(IR_MBIST_START, captured);
    tap_dr(1, 128'd1, out);
  endtask

  task automatic tap_mbist_status(output bit [87:0] status);
    bit [3:0]   captured;
    bit [127:0] out;
    tap_ir(IR_MBIST_STATUS, captured);
    tap_dr(88, '0, out);
    status = out[87:0];
  endtask

  // Raw TAP paths, built cycle by cycle
  typedef struct {
    int         length;
    bit [127:0] tms_bits;
    bit [127:0] tdi_bits;
  } tap_path_t;

  function automatic void path_cycle(inout tap_path_t path, input bit tms_value, input bit tdi_value = 0);
    if (path.length >= 128) begin
      fail("raw TAP path longer than 128 cycles");
      return;
    end
    path.tms_bits[path.length] = tms_value;
    path.tdi_bits[path.length] = tdi_value;
    path.length++;
  endfunction

  // From Run-Test/Idle or an Update state to Update-IR
  function automatic void path_ir(inout tap_path_t path, input bit [3:0] instruction);
    path_cycle(path, 1);
    path_cycle(path, 1);
    path_cycle(path, 0);
    path_cycle(path, 0);
    for (int i = 0; i < 4; i++) path_cycle(path, i == 3, instruction[i]);
    path_cycle(path, 1);
  endfunction

  // From Run-Test/Idle or an Update state to Update-DR. The result is the
  // cycle whose TDO sample holds bit 0 of the captured register.
  function automatic int path_dr(inout tap_path_t path, input int length);
    int first;
    path_cycle(path, 1);
    path_cycle(path, 0);
    path_cycle(path, 0);
    first = path.length;
    for (int i = 0; i < length; i++) path_cycle(path, i == length - 1);
    path_cycle(path, 1);
    return first;
  endfunction

  function automatic void path_idle(inout tap_path_t path, input int count);
    repeat (count) path_cycle(path, 0);
  endfunction

  // TDO may change only on a falling edge of TCK
  realtime tck_fall_time = 0;
  realtime trst_change_time = 0;

  always @(negedge tck) tck_fall_time = $realtime;
  always @(trst_n) trst_change_time = $realtime;

  always @(tdo) begin
    if ($realtime > 1.0 && $realtime != tck_fall_time && $realtime != trst_change_time && trst_n) begin
      fail("tdo changed away from a falling edge of tck");
    end
  end

  // ===========================================================================
  // Reference code sequence and the bench's own index builder
  // ===========================================================================

  int          reference [];
  int          reference_base;
  bit [255:0]  image [5][3072];

  localparam int IMAGE_A     = 0;
  localparam int IMAGE_B     = 1;
  localparam int IMAGE_GIANT = 2;
  localparam int IMAGE_FLAT  = 3;
  localparam int IMAGE_CRAFT = 4;

  function automatic bit [23:0] hash_of(bit [23:0] kmer);
    return kmer ^ {kmer[12:0], kmer[23:13]};
  endfunction

  function automatic void make_reference(int length, int base);
    reference = new[length];
    foreach (reference[i]) reference[i] = $urandom_range(0, 15);
    reference_base = base;
  endfunction

  function automatic bit [31:0] position_word(int position, bit strand);
    bit [31:0] word = '0;
    word[14:0] = 15'(position & 32767);
    word[15]   = strand;
    return word;
  endfunction

  function automatic void store_directory(int slot, int bucket, int first, int count);
    int beat = 2048 + bucket / 4;
    int lane = bucket % 4;
    bit [63:0] entry = '0;
    entry[13:0]  = 14'(first);
    entry[28:14] = 15'(count);
    image[slot][beat][64*lane +: 64] = entry;
  endfunction

  // Forward k-mers are stored at the position of their last code, reverse
  // k-mers (codes complemented, read backwards) at the position of their
  // first code, so both keep a constant diagonal along a read.
  function automatic void build_index(int slot, int pad_min, int pad_max);
    int         length = reference.size();
    int         entries = 2 * (length - 5);
    int         entry_bucket [];
    bit [31:0]  entry_word [];
    int         own [4096];
    int         first [4096];
    int         fill [4096];
    bit [31:0]  words [16384];
    int         next;
    entry_bucket = new[entries];
    entry_word   = new[entries];
    foreach (own[b]) own[b] = 0;
    for (int i = 0; i + 5 < length; i++) begin
      bit [23:0] forward = '0;
      bit [23:0] backward = '0;
      for (int j = 0; j < 6; j++) begin
        forward  = {forward[19:0], 4'(reference[i + j])};
        backward = {backward[19:0], 4'(15 - reference[i + 5 - j])};
      end
      entry_bucket[2*i]     = int'(hash_of(forward)) & 4095;
      entry_word[2*i]       = position_word(reference_base + i + 5, 0);
      entry_bucket[2*i + 1] = int'(hash_of(backward)) & 4095;
      entry_word[2*i + 1]   = position_word(reference_base + i, 1);
      own[entry_bucket[2*i]]++;
      own[entry_bucket[2*i + 1]]++;
    end
    next = 0;
    for (int b = 0; b < 4096; b++) begin
      first[b] = next;
      fill[b]  = next;
      next    += own[b];
    end
    foreach (entry_bucket[e]) begin
      words[fill[entry_bucket[e]]] = entry_word[e];
      fill[entry_bucket[e]]++;
    end
    for (int p = next; p < 16384; p++) words[p] = position_word($urandom_range(0, 32767), 1'($urandom_range(0, 1)));
    for (int row = 0; row < 2048; row++) begin
      for (int w = 0; w < 8; w++) image[slot][row][32*w +: 32] = words[8*row + w];
    end
    for (int b = 0; b < 4096; b++) begin
      int count = own[b] + $urandom_range(pad_min, pad_max);
      if (first[b] > 16383) count = 0;
      store_directory(slot, b, first[b] > 16383 ? 0 : first[b], count);
    end
  endfunction

  // Every position word is one forward position, and bucket b holds
  // 1 + (b * 7 mod 8) words in its own row, so each seed adds a known
  // number of votes to one bin.
  function automatic void build_flat_index(int slot, int position);
    for (int row = 0; row < 2048; row++) begin
      for (int w = 0; w < 8; w++) image[slot][row][32*w +: 32] = position_word(position, 0);
    end
    for (int b = 0; b < 4096; b++) store_directory(slot, b, (8 * b) % 16384, 1 + ((b * 7) % 8));
  endfunction

  // Bucket of the first seed of a code sequence, by the rules of the seeds
  function automatic int first_seed_bucket(int codes [$]);
    bit [23:0] kmer = '0;
    int        hashes [$];
    for (int offset = 0; offset < codes.size(); offset++) begin
      kmer = {kmer[19:0], 4'(codes[offset])};
      if (offset >= 5) hashes.push_back(int'(hash_of(kmer)));
      if (offset == 8) begin
        int pick = 0;
        for (int i = 1; i < 4; i++) if (hashes[i] < hashes[pick]) pick = i;
        return hashes[pick] & 4095;
      end
    end
    return -1;
  endfunction

  // ===========================================================================
  // Reads and traffic
  // ===========================================================================

  localparam int READ_FORWARD = 0;
  localparam int READ_REVERSE = 1;
  localparam int READ_NOISE   = 2;

  int next_read_id = 1;

  function automatic int level_for_code(int code);
    int low  = (code == 0)  ? 0     : thresholds[code - 1];
    int high = (code == 15) ? 65535 : thresholds[code] - 1;
    if ($urandom_range(0, 9) == 0) return low;
    return $urandom_range(low, high);
  endfunction

  function automatic bit [63:0] event_word(int level, int channel, bit start, int read_id);
    bit [63:0] word;
    word[15:0]  = 16'(level);
    word[24:16] = 9'(channel);
    word[25]    = start;
    word[41:26] = 16'(read_id);
    word[63:42] = 22'($urandom);
    return word;
  endfunction

  function automatic void read_codes(int kind, int where, int length, output int codes [$]);
    codes = {};
    for (int offset = 0; offset < length; offset++) begin
      case (kind)
        READ_FORWARD: codes.push_back(reference[where + offset]);
        READ_REVERSE: codes.push_back(15 - reference[where - offset]);
        default:      codes.push_back($urandom_range(0, 15));
      endcase
    end
  endfunction

  // A random read start that leaves room for the read on the reference
  function automatic int read_place(int kind, int length);
    if (kind == READ_REVERSE) return $urandom_range(length, reference.size() - 1);
    return $urandom_range(0, reference.size() - length - 1);
  endfunction

  function automatic void read_events(int channel, int codes [$], output bit [63:0] words [$], output int read_id);
    read_id = next_read_id;
    next_read_id++;
    words = {};
    foreach (codes[i]) words.push_back(event_word(level_for_code(codes[i]), channel, i == 0, read_id));
  endfunction

  // A read of its start event alone
  function automatic int start_only(int channel);
    int read_id = next_read_id;
    next_read_id++;
    ev_queue.push_back(event_word($urandom_range(0, 65535), channel, 1, read_id));
    return read_id;
  endfunction

  // A read without hits decides with an empty set and watch list, so its
  // bin, count and chain are all zero
  task automatic expect_hitless_decision(int channel, int read_id, int verdict, bit by_close, int limit, string what);
    bit [24:0] key    = {9'(channel), 16'(read_id)};
    int        waited = 0;
    bit [63:0] word;
    while (!decision_of.exists(key) && waited < limit) begin
      step();
      waited++;
    end
    if (!decision_of.exists(key)) begin
      fail($sformatf("no decision for %s (read %0d, channel %0d) within %0d cycles", what, read_id, channel, limit));
      return;
    end
    word = decision_of[key];
    expect_equal($sformatf("verdict for %s", what), word[26:25], verdict);
    expect_equal($sformatf("best_bin for %s", what), word[37:27], 0);
    expect_equal($sformatf("best_count for %s", what), word[45:38], 0);
    expect_equal($sformatf("chain for %s", what), word[50:46], 0);
    expect_equal($sformatf("by_close for %s", what), word[51], by_close);
  endtask

  // Random interleaving of per-channel event lists into the stream
  bit [63:0] plan [int][$];

  function automatic void plan_add(int channel, bit [63:0] words [$]);
    foreach (words[i]) plan[channel].push_back(words[i]);
  endfunction

  function automatic void plan_release();
    int channels [$];
    forever begin
      channels = {};
      foreach (plan[channel]) if (plan[channel].size() > 0) channels.push_back(channel);
      if (channels.size() == 0) break;
      begin
        int pick = channels[$urandom_range(0, channels.size() - 1)];
        ev_queue.push_back(plan[pick].pop_front());
      end
    end
    plan.delete();
  endfunction

  // Reads of mixed kinds on a list of channels, back to back on each channel
  function automatic void plan_reads(int channels [$], int reads_per_channel, int length_min, int length_max);
    foreach (channels[c]) begin
      for (int r = 0; r < reads_per_channel; r++) begin
        int        kind   = $urandom_range(0, 9) < 4 ? READ_FORWARD : ($urandom_range(0, 9) < 4 ? READ_REVERSE : READ_NOISE);
        int        length = $urandom_range(length_min, length_max);
        int        codes [$];
        bit [63:0] words [$];
        int        read_id;
        read_codes(kind, read_place(kind, length), length, codes);
        read_events(channels[c], codes, words, read_id);
        plan_add(channels[c], words);
      end
    end
  endfunction

  function automatic void spread_channels(int per_group, output int channels [$]);
    channels = {};
    for (int g = 0; g < 4; g++) begin
      int base = 128 * g + $urandom_range(0, 127 - per_group);
      for (int i = 0; i < per_group; i++) channels.push_back(base + i);
    end
  endfunction

  // ===========================================================================
  // Index loading
  // ===========================================================================

  task automatic load_image(int slot, int count = 3072);
    reg_write(REG_LOAD_ARM, count);
    model.arm(count);
    reg_expect(REG_STATUS, 32'h2, 32'h3);
    for (int n = 0; n < count; n++) refill_queue.push_back(image[slot][n]);
    wait_refill_sent();
    step(8);
    reg_expect(REG_LOAD_COUNT, count, 32'hFFF);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    if (!model.index_valid) fail("model index not valid after load");
  endtask

  // Arming for one beat makes the index valid again with the rest kept
  task automatic revalidate(int slot);
    load_image(slot, 1);
  endtask

  // ===========================================================================
  // Memory test helpers
  // ===========================================================================

  task automatic mbist_wait_done(input int limit_cycles, output longint done_cycle);
    bit [31:0] data;
    longint    begin_cycle = cycle;
    reg_read(REG_MBIST_STATUS, data);
    while (!(data[1] && !data[0]) && cycle - begin_cycle < limit_cycles) begin
      reg_read(REG_MBIST_STATUS, data);
    end
    done_cycle = axi_read_cycle;
    if (!(data[1] && !data[0])) fail($sformatf("memory test not done after %0d cycles (status 0x%08h)", limit_cycles, data));
  endtask

  // ===========================================================================
  // Start-up
  // ===========================================================================

  task automatic power_up();
    reset_bench_config();
    #10.3;
    rst_n = 1;
    core_edges    = 0;
    core_in_reset = 0;
    #0.6;
    axi_aresetn = 1;
    #1.2;
    trst_n = 1;
    step(300);
    wait_status(STATUS_CLEAR_DONE, 1, 50, "histogram clearing after power-up");
    tap_reset_by_tms();
  endtask

  task automatic drain_and_finish_reads(int limit = 60000);
    wait_decisions(limit);
    step(300);
    expect_all_decided();
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================

  task automatic test_workload();
    int     channels [$];
    longint begin_cycle;
    longint end_cycle;
    longint begin_events;
    make_reference(6000, 1000);
    build_index(IMAGE_A, 10, 30);
    configure(40, 150, 6, 2, 1);
    load_image(IMAGE_A);
    map_enable(1);

    spread_channels(8, channels);
    plan_reads(channels, 4, 150, 153);
    plan_release();
    dec_ready_percent = 90;
    begin_cycle  = cycle;
    begin_events = ev_accepted;
    wait_decisions(60000);
    end_cycle = cycle;
    dec_ready_percent = 100;
    step(300);
    expect_all_decided();

    $display("FIGURE cycles %0d", end_cycle - begin_cycle);
    $display("FIGURE workload_events %0d", ev_accepted - begin_events);
    $display("FIGURE workload_hit_beats %0d", model.hit_beats);
    $display("FIGURE workload_hits %0d", model.hits);
    note($sformatf("%0d decisions (%0d mapped), %0d seeds", decisions_seen, mapped_seen, model.seeds));
    if (mapped_seen == 0 || mapped_seen == decisions_seen) fail("workload gave no mix of mapped and unmapped reads");
    if (model.hit_beats < (end_cycle - begin_cycle) / 2) fail("workload read the index on fewer than half of its cycles");
  endtask

  // ===========================================================================
  // Test: mbist
  // ===========================================================================

  // Fail map of the fourth run: bits 0 and 1 for the directory models'
  // faults, bit 2 + N for position-list model N
  function automatic bit [81:0] fourth_fail_map();
    bit [81:0] map;
    int        faulty_macro;
    map = $test$plusargs("directory_faults") ? 82'b11 : 82'b0;
    if ($value$plusargs("position_faults=%d", faulty_macro)) begin
      if (faulty_macro < 0 || faulty_macro > 7) fail($sformatf("+position_faults=%0d names no position-list macro", faulty_macro));
      else map[2 + faulty_macro] = 1'b1;
    end
    return map;
  endfunction

  task automatic test_mbist();
    bit [31:0] data;
    bit [87:0] status;
    longint    start_cycle;
    longint    done_cycle;
    int        tries;
    int        channels [$];

    // Started from AXI
    make_reference(3000, 0);
    build_index(IMAGE_A, 0, 4);
    load_image(IMAGE_A);
    reg_write(REG_MBIST_CTRL, 1);
    start_cycle = axi_write_cycle;
    reg_read(REG_MBIST_STATUS, data);
    if (!data[0]) fail($sformatf("MBIST_STATUS 0x%08h not busy after an AXI start", data));
    expect_equal("run number after the first start", data[7:4], 1);
    reg_expect(REG_STATUS, 32'h4, 32'h5);
    mbist_wait_done(60000, done_cycle);
    $display("FIGURE mbist_cycles %0d", done_cycle - start_cycle);
    if (done_cycle - start_cycle >= 50000) fail("memory test took 50,000 cycles or more");
    reg_expect(REG_MBIST_STATUS, 32'h12, 32'hF7);
    reg_expect(REG_MBIST_FAIL0, 0);
    reg_expect(REG_MBIST_FAIL1, 0);
    reg_expect(REG_MBIST_FAIL2, 0, 32'h3FFFF);
    model.memory_test_passed();
    wait_status(STATUS_CLEAR_DONE, 1, 50, "histogram clearing after the memory test");

    // Started from the TAP, read through the TAP
    tap_mbist_start();
    tap_mbist_status(status);
    expect_equal("TAP run number during the second run", status[3:0], 2);
    expect_equal("TAP done during the second run", status[4], 0);
    tries = 0;
    while (!status[4] && tries < 20) begin
      tap_mbist_status(status);
      tries++;
    end
    if (status != {82'b0, 1'b0, 1'b1, 4'd2}) fail($sformatf("TAP MBIST_STATUS after the second run reads %022h", status));
    reg_expect(REG_MBIST_STATUS, 32'h22, 32'hF7);
    model.memory_test_passed();
    wait_status(STATUS_CLEAR_DONE, 1, 50, "histogram clearing after the second memory test");

    // Third and fourth runs from AXI, numbered alike on both sides. With
    // +directory_faults both directory models corrupt the last read of the
    // fourth run, and with +position_faults=N the position-list model N
    // corrupts the last read of its row 255 in that run. Each must still
    // reach the fail map, at bits 0 and 1 and at bit 2 + N. Writes are
    // untouched, so the memories end at zero all the same.
    for (int run_number = 3; run_number <= 4; run_number++) begin
      bit        faulty;
      bit [81:0] fail_map;
      fail_map = run_number == 4 ? fourth_fail_map() : 82'b0;
      faulty   = fail_map != 0;
      if (faulty) begin
        if (cycle >= MACRO_FAULT_FROM) fail($sformatf("fourth memory test starts in cycle %0d, after the macro fault windows open", cycle));
        while (cycle < MACRO_FAULT_FROM) @(posedge clk);
      end
      reg_write(REG_MBIST_CTRL, 1);
      reg_expect(REG_MBIST_STATUS, {24'd0, 4'(run_number), 4'h1}, 32'hF7);
      mbist_wait_done(60000, done_cycle);
      reg_expect(REG_MBIST_STATUS, {24'd0, 4'(run_number), 1'b0, faulty, 2'b10}, 32'hF7);
      reg_expect(REG_MBIST_FAIL0, 32'(fail_map));
      reg_expect(REG_MBIST_FAIL1, 0);
      reg_expect(REG_MBIST_FAIL2, 0, 32'h3FFFF);
      tap_mbist_status(status);
      if (status != {fail_map, faulty, 1'b1, 4'(run_number)}) fail($sformatf("TAP MBIST_STATUS after run %0d reads %022h", run_number, status));
      model.memory_test_passed();
      wait_status(STATUS_CLEAR_DONE, 1, 50, $sformatf("histogram clearing after run %0d", run_number));
    end

    // Core reset after the status handshake returns and before Capture-DR.
    // The TAP copy keeps the fourth run's result, and only the next request
    // sees the cleared one.
    begin
      tap_path_t  path;
      bit [127:0] tdo_bits;
      bit [127:0] out;
      int         first;
      int         release_edges;
      bit [81:0]  fourth_map = fourth_fail_map();
      bit [87:0]  fourth = {fourth_map, fourth_map != 0, 1'b1, 4'd4};

      path = '{0, '0, '0};
      path_ir(path, IR_MBIST_STATUS);
      path_idle(path, 1);
      first = path_dr(path, 88);
      path_idle(path, 1);
      fork
        begin
          // Raw cycle first - 2 enters Capture-DR, cycle first - 1 captures
          do @(tap_raw_edge); while (tap_raw_edges != first - 1);
          #2;
          core_reset_assert();
          step(10);
          core_reset_release();
          release_edges = tap_raw_edges;
        end
        tap_raw_read(path.length, path.tms_bits, path.tdi_bits, tdo_bits);
      join
      if (release_edges != first - 1) fail("core reset pulse did not end inside Capture-DR");
      if (tdo_bits[first +: 88] != fourth) begin
        fail($sformatf("TAP status with a core reset before Capture-DR reads %022h, not the fourth run's %022h",
                       tdo_bits[first +: 88], fourth));
      end
      wait_status(STATUS_CLEAR_DONE, 1, 50, "histogram clearing after the core reset");

      // Requested at the scan's Update-DR, then at Update-IR
      tap_dr(88, '0, out);
      if (out[87:0] != 0) fail($sformatf("TAP status requested at Update-DR after the core reset reads %022h", out[87:0]));
      tap_mbist_status(status);
      if (status != 0) fail($sformatf("TAP status requested at Update-IR after the core reset reads %022h", status));
      reg_expect(REG_MBIST_STATUS, 0);
      reg_expect(REG_MBIST_FAIL0, 0);
      reg_expect(REG_MBIST_FAIL1, 0);
      reg_expect(REG_MBIST_FAIL2, 0);
    end

    // A passing run leaves zero memories, so the directory gives no hits
    configure(16, 40, 6, 2, 0);
    revalidate(IMAGE_A);
    map_enable(1);
    spread_channels(2, channels);
    plan_reads(channels, 1, 40, 40);
    plan_release();
    drain_and_finish_reads();
  endtask

  // ===========================================================================
  // Test: regs
  // ===========================================================================

  task automatic test_regs();
    bit [31:0]  data;
    bit [1:0]   response;
    bit [3:0]   captured;
    bit [127:0] out;
    bit [87:0]  status;
    bit [11:0]  unlisted [$] = '{12'h018, 12'h01C, 12'h030, 12'h03C, 12'h07C, 12'h090, 12'h0FC, 12'h114, 12'h800, 12'hFFC};

    // Reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, 0);
    reg_expect(REG_STATUS, 32'h18);
    reg_expect(REG_LOAD_COUNT, 0);
    reg_expect(REG_ERROR, 0);
    reg_expect(REG_EVAL_EVENTS, 64);
    reg_expect(REG_EVENT_LIMIT, 2000);
    reg_expect(REG_CHAIN_LEN, 6);
    reg_expect(REG_DRIFT, 2);
    for (int k = 0; k < 15; k++) reg_expect(REG_THRESH0 + 12'(4 * k), 4096 * (k + 1));
    reg_expect(REG_DROP_EVENTS, 0);
    reg_expect(REG_DROP_REFILL, 0);
    reg_expect(REG_NO_SLOT, 0);
    reg_expect(REG_DROP_BEATS, 0);
    reg_expect(REG_MBIST_STATUS, 0);
    reg_expect(REG_MBIST_FAIL0, 0);
    reg_expect(REG_MBIST_FAIL1, 0);
    reg_expect(REG_MBIST_FAIL2, 0);

    // Read and write, with unused bits reading zero
    begin
      bit [11:0] address [$] = '{REG_EVAL_EVENTS, REG_EVENT_LIMIT, REG_CHAIN_LEN, REG_DRIFT};
      bit [31:0] mask    [$] = '{32'h7FF, 32'h7FF, 32'h1F, 32'h1F};
      for (int k = 0; k < 15; k++) begin
        address.push_back(REG_THRESH0 + 12'(4 * k));
        mask.push_back(32'hFFFF);
      end
      foreach (address[i]) begin
        bit [31:0] value = $urandom;
        reg_write(address[i], 32'hFFFF_FFFF);
        reg_expect(address[i], mask[i]);
        reg_write(address[i], value);
        reg_expect(address[i], value & mask[i]);
        reg_write(address[i], 0);
        reg_expect(address[i], 0);
      end
    end

    // Partial strobes are refused and write nothing
    reg_write(REG_DRIFT, 5);
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write(REG_DRIFT, 32'h0000_0011, response, 4'(strobe));
      expect_equal($sformatf("response to strobe %04b", strobe), response, RESP_SLVERR);
    end
    reg_expect(REG_DRIFT, 5);
    reg_write(REG_THRESH0, 32'h0000_1234);
    axi_write(REG_THRESH0, 32'h0000_5678, response, 4'b0011);
    expect_equal("response to a half-word strobe", response, RESP_SLVERR);
    reg_expect(REG_THRESH0, 32'h1234);

    // Unlisted addresses
    foreach (unlisted[i]) begin
      axi_read(unlisted[i], data, response);
      expect_equal($sformatf("read response at unlisted 0x%03h", unlisted[i]), response, RESP_OKAY);
      expect_equal($sformatf("read data at unlisted 0x%03h", unlisted[i]), data, 0);
      axi_write(unlisted[i], 32'hFFFF_FFFF, response);
      expect_equal($sformatf("write response at unlisted 0x%03h", unlisted[i]), response, RESP_SLVERR);
      axi_read(unlisted[i], data, response);
      expect_equal($sformatf("read data at unlisted 0x%03h after a write", unlisted[i]), data, 0);
    end

    // Read-only registers keep their values
    axi_write(REG_ID, 32'h1234_5678, response);
    reg_expect(REG_ID, ID_VALUE);
    axi_write(REG_LOAD_COUNT, 32'h0000_0ABC, response);
    reg_expect(REG_LOAD_COUNT, 0);
    axi_write(REG_DROP_REFILL, 32'h0000_0077, response);
    reg_expect(REG_DROP_REFILL, 0);
    clear_errors();

    // Enable refused without a valid index
    reg_write(REG_CONTROL, 1, RESP_ANY);
    reg_expect(REG_CONTROL, 0);
    reg_expect(REG_ERROR, 32'h2, 32'h1F);
    reg_write(REG_ERROR, 0);
    reg_expect(REG_ERROR, 32'h2, 32'h1F);
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h2, 32'h1F);
    reg_write(REG_ERROR, 32'h2);
    reg_expect(REG_ERROR, 32'h0, 32'h1F);

    // Refill beats while not armed are dropped and counted
    for (int n = 0; n < 3; n++) refill_queue.push_back({8{$urandom}});
    wait_refill_sent();
    step(8);
    reg_expect(REG_DROP_REFILL, 3);
    reg_expect(REG_LOAD_COUNT, 0);
    reg_expect(REG_STATUS, 0, 32'h3);

    // Arm for one beat, then enable
    reg_write(REG_LOAD_ARM, 32'hFFFF_F001);
    reg_expect(REG_STATUS, 32'h2, 32'h3);
    reg_expect(REG_LOAD_COUNT, 0);
    refill_queue.push_back({8{$urandom}});
    wait_refill_sent();
    step(8);
    reg_expect(REG_LOAD_COUNT, 1);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    reg_expect(REG_DROP_REFILL, 3);
    map_enable(1);
    reg_expect(REG_STATUS, 32'h19, 32'h3F);

    // Arming and memory test refused while mapping is enabled
    reg_write(REG_LOAD_ARM, 5, RESP_ANY);
    reg_expect(REG_ERROR, 32'h1, 32'h1F);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    reg_write(REG_MBIST_CTRL, 1, RESP_ANY);
    reg_expect(REG_ERROR, 32'h5, 32'h1F);
    reg_expect(REG_MBIST_STATUS, 0);
    reg_expect(REG_STATUS, 0, 32'h4);

    // Events without an open read are dropped and counted
    for (int n = 0; n < 4; n++) ev_queue.push_back(event_word($urandom_range(0, 65535), 100 * n + 3, 0, 77));
    wait_events_sent();
    step(20);
    reg_expect(REG_DROP_EVENTS, 4);
    expect_equal("model dropped events", model.drop_events, 4);
    reg_expect(REG_NO_SLOT, 0);
    reg_expect(REG_DROP_BEATS, 0);

    // Start event alone at event limits 1 and 0: closed after the start
    begin
      int read_id;
      read_rules(0, 1, 4);
      read_id = start_only(5);
      expect_hitless_decision(5, read_id, VERDICT_UNMAPPED, 1, 1000, "a lone start at event limit 1");
      step(20);
      reg_expect(REG_STATUS, 0, 32'h20);
      read_rules(0, 0, 4);
      read_id = start_only(6);
      expect_hitless_decision(6, read_id, VERDICT_UNMAPPED, 1, 1000, "a lone start at event limit 0");
      step(20);
      reg_expect(REG_STATUS, 0, 32'h20);
    end

    // Twenty lone starts in group 1, 20 cycles apart, so that several are
    // in flight at once and the later ones take slots freed by the closes
    begin
      int read_ids [20];
      read_rules(0, 1, 4);
      foreach (read_ids[r]) begin
        read_ids[r] = start_only(130 + r);
        step(20);
      end
      foreach (read_ids[r]) begin
        expect_hitless_decision(130 + r, read_ids[r], VERDICT_UNMAPPED, 1, 1000, $sformatf("lone start %0d of group 1", r));
      end
      wait_decisions(2000);
      expect_equal("no-slot decisions for lone starts", no_slot_seen, 0);
      reg_expect(REG_NO_SLOT, 0);
      step(20);
      reg_expect(REG_STATUS, 0, 32'h20);
    end

    // Start event alone at EVAL_EVENTS 1 and CHAIN_LEN 0: evaluated and
    // mapped after the start, then closed by the channel's next start
    begin
      int read_id;
      read_rules(1, 100, 0);
      read_id = start_only(300);
      expect_hitless_decision(300, read_id, VERDICT_MAPPED, 0, 1000, "a lone start at EVAL_EVENTS 1");
      step(40);
      read_rules(1, 1, 0);
      read_id = start_only(300);
      expect_hitless_decision(300, read_id, VERDICT_MAPPED, 1, 1000, "a lone start at EVAL_EVENTS 1 and event limit 1");
      wait_decisions(2000);
      step(20);
      reg_expect(REG_STATUS, 0, 32'h20);
    end

    map_enable(0);
    clear_errors();

    // TAP: identification after reset, with no instruction loaded
    trst_n = 0;
    #30;
    trst_n = 1;
    #25;
    tap_idle(1);
    tap_read_idcode(data);
    expect_equal("IDCODE after TAP reset", data, IDCODE_VALUE);

    // IR capture pattern and IDCODE by instruction
    tap_ir(IR_BYPASS, captured);
    expect_equal("IR capture bits 1:0", captured[1:0], 2'b01);
    tap_ir(IR_IDCODE, captured);
    tap_read_idcode(data);
    expect_equal("IDCODE by instruction", data, IDCODE_VALUE);

    // BYPASS for 1111 and for unlisted codes
    begin
      bit [3:0] codes [$] = '{IR_BYPASS, 4'b0000, 4'b0101, 4'b1110, 4'b0010};
      foreach (codes[i]) begin
        bit [15:0] pattern = 16'(($urandom & 16'hFFFE) | 16'h8001);
        tap_ir(codes[i], captured);
        tap_dr(16, {112'b0, pattern}, out);
        expect_equal($sformatf("BYPASS path for IR %04b", codes[i]), out[15:0], {pattern[14:0], 1'b0});
      end
    end

    // Memory test status through the TAP before any run
    tap_mbist_status(status);
    if (status != 0) fail($sformatf("TAP MBIST_STATUS before any run reads %022h", status));

    // Reset by TMS also selects IDCODE
    tap_ir(IR_BYPASS, captured);
    tap_reset_by_tms();
    tap_read_idcode(data);
    expect_equal("IDCODE after reset by TMS", data, IDCODE_VALUE);
  endtask

  // ===========================================================================
  // Test: refill
  // ===========================================================================

  task automatic test_refill();
    int        channels [$];
    bit [31:0] data;
    int        giant_bucket;
    int        codes [$];
    bit [63:0] words [$];
    int        read_id;
    longint    accepted_before;

    make_reference(6000, 2000);
    build_index(IMAGE_A, 0, 12);
    make_reference(6000, 2000);
    build_index(IMAGE_B, 0, 12);
    for (int n = 990; n < 1010; n++) image[IMAGE_B][n] = image[IMAGE_A][n];
    configure(32, 100, 5, 2, 1);

    // Dropped while not armed
    for (int n = 0; n < 20; n++) refill_queue.push_back(image[IMAGE_B][n]);
    wait_refill_sent();
    step(8);
    reg_expect(REG_DROP_REFILL, 20);
    reg_expect(REG_LOAD_COUNT, 0);
    reg_expect(REG_STATUS, 0, 32'h3);

    // Valid only at the end of the count
    reg_write(REG_LOAD_ARM, 3072);
    model.arm(3072);
    for (int n = 0; n < 3071; n++) refill_queue.push_back(image[IMAGE_A][n]);
    wait_refill_sent();
    step(8);
    reg_expect(REG_LOAD_COUNT, 3071);
    reg_expect(REG_STATUS, 32'h2, 32'h3);
    reg_write(REG_CONTROL, 1, RESP_ANY);
    reg_expect(REG_CONTROL, 0);
    reg_expect(REG_ERROR, 32'h2, 32'h1F);
    clear_errors();
    refill_queue.push_back(image[IMAGE_A][3071]);
    wait_refill_sent();
    step(8);
    reg_expect(REG_LOAD_COUNT, 3072);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    for (int n = 0; n < 5; n++) refill_queue.push_back(image[IMAGE_B][n]);
    wait_refill_sent();
    step(8);
    reg_expect(REG_DROP_REFILL, 25);
    reg_expect(REG_LOAD_COUNT, 3072);

    // Mapping on the loaded index
    map_enable(1);
    spread_channels(2, channels);
    plan_reads(channels, 2, 100, 100);
    plan_release();
    drain_and_finish_reads();

    // Arming refused while a 2,048-row bucket is fetched
    read_codes(READ_FORWARD, 100, 100, codes);
    giant_bucket = first_seed_bucket(codes);
    for (int n = 0; n < 3072; n++) image[IMAGE_GIANT][n] = image[IMAGE_A][n];
    store_directory(IMAGE_GIANT, giant_bucket, 0, 16384);
    map_enable(0);
    load_image(IMAGE_GIANT);
    map_enable(1);
    read_events(130, codes, words, read_id);
    for (int i = 0; i < 10; i++) ev_queue.push_back(words[i]);
    wait_events_sent();
    step(4);
    reg_write(REG_CONTROL, 0);
    reg_read(REG_STATUS, data);
    if (data[STATUS_SEED_IDLE]) fail("seed path idle during the fetch of a 2,048-row bucket");
    clear_errors();
    reg_write(REG_LOAD_ARM, 3072, RESP_ANY);
    reg_expect(REG_ERROR, 32'h1, 32'h1F);
    reg_read(REG_STATUS, data);
    if (data[STATUS_ARMED]) fail("loader armed during the fetch of a 2,048-row bucket");
    if (data[STATUS_SEED_IDLE]) fail("seed path idle too early; the refusal was not tested during the fetch");
    if (!data[STATUS_INDEX_VALID]) fail("index valid cleared by a refused arming");
    wait_status(STATUS_SEED_IDLE, 1, 2000, "after the 2,048-row fetch");
    map_enable(1);
    for (int i = 10; i < 100; i++) ev_queue.push_back(words[i]);
    drain_and_finish_reads();
    map_enable(0);
    clear_errors();

    // Core reset at refill beat 1,000 with the sender continuing
    reg_write(REG_LOAD_ARM, 3072);
    model.arm(3072);
    accepted_before = refill_accepted;
    for (int n = 0; n < 3072; n++) refill_queue.push_back(image[IMAGE_B][n]);
    while (refill_accepted - accepted_before < 1000) step();
    core_reset_assert();
    step(40);
    core_reset_release();
    refill_after_reset = 0;
    wait_refill_sent();
    step(8);
    note($sformatf("%0d beats taken after the core reset", refill_after_reset));
    if (refill_after_reset < 2000) fail("sender did not continue after the core reset");
    reg_expect(REG_DROP_REFILL, refill_after_reset);
    expect_equal("model dropped refill beats", model.drop_refill, refill_after_reset);
    reg_expect(REG_LOAD_COUNT, 0);
    reg_expect(REG_STATUS, 0, 32'h3);
    reg_write(REG_CONTROL, 1, RESP_ANY);
    reg_expect(REG_CONTROL, 0);
    clear_errors();

    // Beats 0 to 999 of B over A, nothing shifted
    wait_status(STATUS_CLEAR_DONE, 1, 50, "histogram clearing after the core reset");
    configure(32, 100, 5, 2, 1);
    revalidate(IMAGE_B);
    map_enable(1);
    spread_channels(3, channels);
    plan_reads(channels, 2, 100, 100);
    plan_release();
    drain_and_finish_reads();
  endtask

  // ===========================================================================
  // Test: resets
  // ===========================================================================

  task automatic resets_traffic(int per_group, int reads);
    int channels [$];
    spread_channels(per_group, channels);
    plan_reads(channels, reads, 60, 64);
    plan_release();
  endtask

  // AXI reset with nothing in flight, from which transfers are counted
  task automatic axi_reset_idle();
    step();
    axi_aresetn = 0;
    step(4);
    axi_aresetn = 1;
    step(10);
  endtask

  // A 50 ps AXI reset pulse centred in the given sixteenth of an axi_clk
  // period. Phases 0 to 7 fall before the clk edge in the middle.
  task automatic axi_reset_pulse(int phase);
    realtime edge_time;
    realtime period;
    @(posedge axi_clk);
    edge_time = $realtime;
    @(posedge axi_clk);
    period = $realtime - edge_time;
    #(period * (2 * phase + 1) / 32.0 - 0.025);
    axi_aresetn = 0;
    #0.05;
    axi_aresetn = 1;
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit [1:0]  response;
    bit [3:0]  captured;
    bit [127:0] out;
    bit        read_taken;

    make_reference(6000, 500);
    build_index(IMAGE_A, 2, 10);
    configure(24, 60, 5, 2, 1);
    load_image(IMAGE_A);
    map_enable(1);
    resets_traffic(6, 3);
    dec_ready_percent = 80;
    step(1500);

    // -------------------------------------------------------------------------
    // AXI reset alone, a read in flight left without its response
    // -------------------------------------------------------------------------
    axi_tick();
    axi_arvalid = 1;
    axi_araddr  = REG_CHAIN_LEN;
    axi_rready  = 0;
    read_taken  = 0;
    for (int i = 0; i < 50 && !read_taken; i++) begin
      read_taken = axi_arready;
      axi_tick();
    end
    axi_arvalid = 0;
    for (int i = 0; i < 10; i++) axi_tick();
    if (!axi_rvalid) fail("read response not pending before the AXI reset");
    axi_aresetn = 0;
    axi_tick();
    for (int i = 0; i < 10; i++) begin
      axi_tick();
      if (axi_rvalid || axi_bvalid || axi_arready || axi_awready || axi_wready) fail("AXI outputs high in AXI reset");
    end
    #0.3;
    axi_aresetn = 1;
    axi_edges   = 0;
    axi_rready  = 1;
    while (axi_edges < 3) begin
      axi_tick();
      if (axi_rvalid) fail("abandoned read answered after the AXI reset");
      if (axi_edges <= 2 && (axi_arready || axi_awready || axi_wready)) fail($sformatf("AXI ready high after edge %0d", axi_edges));
    end

    // Offered for edge 4 and accepted there
    if (!(axi_arready && axi_awready && axi_wready)) fail("AXI readies not high for edge 4");
    axi_awvalid = 1;
    axi_awaddr  = REG_DRIFT;
    axi_wvalid  = 1;
    axi_wdata   = 2;
    axi_wstrb   = 4'hF;
    axi_bready  = 1;
    axi_arvalid = 1;
    axi_araddr  = REG_CHAIN_LEN;
    axi_tick();
    expect_equal("AXI edge of the first accepted transfer", axi_edges, 4);
    axi_awvalid = 0;
    axi_wvalid  = 0;
    axi_arvalid = 0;
    begin
      bit got_b = 0;
      bit got_r = 0;
      for (int i = 0; i < 40 && !(got_b && got_r); i++) begin
        if (axi_bvalid && !got_b) begin
          got_b = 1;
          expect_equal("write response at edge 4", axi_bresp, RESP_OKAY);
        end
        if (axi_rvalid && !got_r) begin
          got_r = 1;
          expect_equal("read response at edge 4", axi_rresp, RESP_OKAY);
          expect_equal("read data at edge 4", axi_rdata, 5);
        end
        axi_tick();
      end
      if (!(got_b && got_r)) fail("no response to the transfers of edge 4");
    end
    axi_bready = 0;
    axi_rready = 0;
    reg_expect(REG_EVAL_EVENTS, 24);
    reg_expect(REG_EVENT_LIMIT, 60);
    reg_expect(REG_CHAIN_LEN, 5);
    reg_expect(REG_DRIFT, 2);
    reg_expect(REG_THRESH0 + 12'd28, thresholds[7]);
    reg_expect(REG_CONTROL, 1);
    reg_expect(REG_STATUS, 32'h1, 32'h7);

    // -------------------------------------------------------------------------
    // TAP reset alone, in the middle of a start request
    // -------------------------------------------------------------------------
    tap_ir(IR_MBIST_START, captured);
    // Select, Capture, Shift, then a 1 shifted in on the way to Exit1-DR
    tap_raw(4, 128'b1001, 128'b1000);
    #3;
    trst_n = 0;
    #47;
    trst_n = 1;
    #13;
    tap_idle(2);
    tap_read_idcode(data);
    expect_equal("IDCODE after trst_n in mid-traffic", data, IDCODE_VALUE);
    reg_expect(REG_ERROR, 0, 32'h1F);
    reg_expect(REG_MBIST_STATUS, 0, 32'hF7);
    reg_expect(REG_CONTROL, 1);
    wait_decisions(20000);

    // -------------------------------------------------------------------------
    // Core reset alone in mid-traffic
    // -------------------------------------------------------------------------
    resets_traffic(6, 3);
    for (int n = 0; n < 3000; n++) refill_queue.push_back({8{$urandom}});
    step(1200);
    core_reset_assert();
    dec_ready_percent = 100;
    step(4);
    ev_flush();
    refill_flush();
    ev_queue.push_back(event_word(1234, 300, 0, 4242));
    refill_queue.push_back({8{32'hA5A5_5A5A}});
    axi_write(REG_DRIFT, 7, response);
    expect_equal("write response while the core is in reset", response, RESP_SLVERR);
    axi_read(REG_ID, data, response);
    expect_equal("read response while the core is in reset", response, RESP_OKAY);
    tap_idle(1);
    tap_read_idcode(data);
    expect_equal("IDCODE while the core is in reset", data, IDCODE_VALUE);
    ev_take_edge     = 0;
    refill_take_edge = 0;
    core_reset_release();
    step(6);
    expect_equal("edge of the first accepted event", ev_take_edge, 4);
    expect_equal("edge of the first accepted refill beat", refill_take_edge, 4);
    reg_read(REG_STATUS, data);
    expect_equal("STATUS right after the core reset", data[5:0], 6'b001000);
    reg_expect(REG_CONTROL, 0);
    reg_expect(REG_EVAL_EVENTS, 64);
    reg_expect(REG_EVENT_LIMIT, 2000);
    reg_expect(REG_CHAIN_LEN, 6);
    reg_expect(REG_DRIFT, 2);
    for (int k = 0; k < 15; k++) reg_expect(REG_THRESH0 + 12'(4 * k), 4096 * (k + 1));
    reg_expect(REG_DROP_REFILL, 1);
    reg_expect(REG_DROP_EVENTS, 1);
    reg_expect(REG_LOAD_COUNT, 0);
    reg_expect(REG_MBIST_STATUS, 0);
    reg_expect(REG_ERROR, 32'h10, 32'h1F);
    clear_errors();
    wait_status(STATUS_CLEAR_DONE, 1, 50, "histogram clearing after the core reset");

    // Mapping again after the core reset
    configure(24, 60, 5, 2, 1);
    revalidate(IMAGE_A);
    map_enable(1);
    resets_traffic(4, 2);
    drain_and_finish_reads();
    map_enable(0);

    // -------------------------------------------------------------------------
    // AXI reset alone after an odd number of transfers, at 16 phases
    // -------------------------------------------------------------------------
    // The armed loader makes the core refuse the TAP start, which sets
    // ERROR[3] again after the write that cleared it, the last transfer
    for (int phase = 0; phase < 16; phase++) begin
      axi_reset_idle();
      reg_write(REG_LOAD_ARM, 2);
      model.arm(2);
      reg_read(REG_STATUS, data);
      if (!data[STATUS_ARMED]) fail("loader not armed ahead of the refused TAP start");
      reg_write(REG_ERROR, 32'h8);
      tap_mbist_start();
      step(1000);
      axi_reset_pulse(phase);
      step(60);
      reg_read(REG_ERROR, data);
      expect_equal($sformatf("ERROR after an AXI reset at phase %0d of 16, its clearing write last", phase), data[4:0], 5'h8);
    end

    // LOAD_ARM the only transfer, then the load finished
    for (int phase = 0; phase < 16; phase++) begin
      axi_reset_idle();
      reg_write(REG_LOAD_ARM, 2);
      model.arm(2);
      refill_queue.push_back(image[IMAGE_A][0]);
      refill_queue.push_back(image[IMAGE_A][1]);
      wait_refill_sent();
      step(8);
      axi_reset_pulse(phase);
      step(60);
      reg_read(REG_STATUS, data);
      expect_equal($sformatf("STATUS[1:0] after an AXI reset at phase %0d of 16, LOAD_ARM last", phase),
                   data[1:0], 2'b01);
    end
    reg_expect(REG_LOAD_COUNT, 2);
    reg_expect(REG_MBIST_STATUS, 0, 32'hF7);
  endtask

  // ===========================================================================
  // Test: dr04 (seed state forwarding)
  // ===========================================================================

  task automatic test_dr04();
    int        length = 32;

    build_flat_index(IMAGE_FLAT, 32 * 100 + 31);
    configure(2047, length, 6, 2, 1);
    load_image(IMAGE_FLAT);
    map_enable(1);
    ev_idle_percent = 0;

    // One channel alone, then two and three channels in turn
    for (int ways = 1; ways <= 3; ways++) begin
      bit [63:0] words [3][$];
      for (int w = 0; w < ways; w++) begin
        int        codes [$];
        int        read_id;
        bit [63:0] single [$];
        read_codes(READ_NOISE, 0, length, codes);
        read_events(8 * ways + w, codes, single, read_id);
        words[w] = single;
      end
      for (int i = 0; i < length; i++) for (int w = 0; w < ways; w++) ev_queue.push_back(words[w][i]);
      wait_decisions(5000);
    end

    // Slots 5 and 9 of group 0 in alternation; slots 0 to 9 are opened in order
    begin
      bit [63:0] words [10][$];
      for (int s = 0; s < 10; s++) begin
        int        codes [$];
        int        read_id;
        bit [63:0] single [$];
        read_codes(READ_NOISE, 0, length, codes);
        read_events(40 + s, codes, single, read_id);
        words[s] = single;
        ev_queue.push_back(words[s].pop_front());
      end
      for (int i = 1; i < length; i++) begin
        ev_queue.push_back(words[5][i - 1]);
        ev_queue.push_back(words[9][i - 1]);
      end
      for (int s = 0; s < 10; s++) begin
        if (s == 5 || s == 9) continue;
        foreach (words[s][i]) ev_queue.push_back(words[s][i]);
      end
      wait_decisions(5000);
    end

    // Slot 0 of groups 0 and 1 in alternation, then a mix of distances
    begin
      bit [63:0] words [2][$];
      for (int w = 0; w < 2; w++) begin
        int        codes [$];
        int        read_id;
        bit [63:0] single [$];
        read_codes(READ_NOISE, 0, length, codes);
        read_events(60 + 128 * w, codes, single, read_id);
        words[w] = single;
      end
      for (int i = 0; i < length; i++) for (int w = 0; w < 2; w++) ev_queue.push_back(words[w][i]);
      wait_decisions(5000);
    end
    begin
      int channels [$] = '{70, 71, 72, 200, 330, 460};
      foreach (channels[c]) begin
        for (int r = 0; r < 3; r++) begin
          int        codes [$];
          bit [63:0] words [$];
          int        read_id;
          read_codes(READ_NOISE, 0, length, codes);
          read_events(channels[c], codes, words, read_id);
          plan_add(channels[c], words);
        end
      end
      plan_release();
    end
    drain_and_finish_reads();

    note($sformatf("same-channel event distances seen: 1 cycle %0d, 2 cycles %0d, 3 cycles %0d",
                   ev_distance[1], ev_distance[2], ev_distance[3]));
    for (int d = 1; d <= 3; d++) begin
      if (ev_distance[d] < 20) fail($sformatf("events of one read at a distance of %0d cycles seen only %0d times", d, ev_distance[d]));
    end
  endtask

  // ===========================================================================
  // Test: dr05 (memory test start across resets and the TAP crossing)
  // ===========================================================================

  task automatic expect_no_new_run(int run_number, string what);
    bit [31:0] data;
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_MBIST_STATUS, data);
      if (data[0]) fail($sformatf("memory test started by %s", what));
      expect_equal($sformatf("run number after %s", what), data[7:4], run_number);
      step(60);
    end
  endtask

  task automatic capture_near_start(int delay_ns, int run_number);
    bit [31:0]  data;
    bit [87:0]  status;
    bit [3:0]   captured;
    bit [127:0] out;
    realtime    start_time;
    longint     done_cycle;
    tap_ir(IR_MBIST_STATUS, captured);
    fork
      begin
        @(tap_select_dr);
        #(delay_ns);
        reg_write(REG_MBIST_CTRL, 1);
        start_time = $realtime;
      end
      begin
        tap_dr(88, '0, out);
        status = out[87:0];
      end
    join
    note($sformatf("AXI start at %0.1f ns, TAP Capture-DR at %0.1f ns", start_time, tap_capture_time));
    if (start_time - tap_capture_time > 40.0 || tap_capture_time - start_time > 40.0) fail("AXI start not within 40 ns of Capture-DR");

    // Either the finished previous run or the new run not yet done
    if (status[3:0] == 4'(run_number - 1)) begin
      if (!status[4]) fail("TAP copy shows the previous run not done");
    end else if (status[3:0] == 4'(run_number)) begin
      if (status[4]) fail("TAP copy shows the new run done at its start");
    end else begin
      fail($sformatf("TAP copy shows run %0d around the start of run %0d", status[3:0], run_number));
    end
    if (status[87:5] != 0) fail("TAP copy shows a fail map or fail flag");
    mbist_wait_done(60000, done_cycle);
    tap_mbist_status(status);
    if (status != {82'b0, 1'b0, 1'b1, 4'(run_number)}) fail($sformatf("TAP copy after the run reads %022h", status));
    model.memory_test_passed();
    wait_status(STATUS_CLEAR_DONE, 1, 50, "histogram clearing after the memory test");
  endtask

  // Status copy on each path from an Update state to Capture-DR. Every path
  // ends in Run-Test/Idle, because TMS holds its last value between requests.
  task automatic check_status_paths(input bit [87:0] copy);
    tap_path_t  path;
    bit [127:0] tdo_bits;
    int         first;
    int         second;

    // Update-IR, Run-Test/Idle, Select-DR-Scan, Capture-DR
    path = '{0, '0, '0};
    path_ir(path, IR_MBIST_STATUS);
    path_idle(path, 1);
    first = path_dr(path, 88);
    path_idle(path, 1);
    tap_raw_read(path.length, path.tms_bits, path.tdi_bits, tdo_bits);
    if (tdo_bits[first +: 88] != copy) begin
      fail($sformatf("TAP status read through Run-Test/Idle after Update-IR reads %022h, not the copy %022h",
                     tdo_bits[first +: 88], copy));
    end

    // Update-IR straight to Select-DR-Scan
    path = '{0, '0, '0};
    path_ir(path, IR_MBIST_STATUS);
    first = path_dr(path, 88);
    path_idle(path, 1);
    tap_raw_read(path.length, path.tms_bits, path.tdi_bits, tdo_bits);
    if (tdo_bits[first +: 88] != 0) begin
      fail($sformatf("TAP status captured straight after Update-IR reads %022h, not zeros", tdo_bits[first +: 88]));
    end

    // Two scans, the second straight from Update-DR. The first scan shifts
    // only the low byte so that both fit in one raw request.
    tap_idle(4);
    path = '{0, '0, '0};
    first  = path_dr(path, 8);
    second = path_dr(path, 88);
    path_idle(path, 1);
    tap_raw_read(path.length, path.tms_bits, path.tdi_bits, tdo_bits);
    if (tdo_bits[first +: 8] != copy[7:0]) begin
      fail($sformatf("first of two TAP status scans reads %02h, not the copy's low byte %02h",
                     tdo_bits[first +: 8], copy[7:0]));
    end
    if (tdo_bits[second +: 88] != 0) begin
      fail($sformatf("TAP status captured straight after Update-DR reads %022h, not zeros", tdo_bits[second +: 88]));
    end

    // Two scans with one Run-Test/Idle cycle between them
    tap_idle(4);
    path = '{0, '0, '0};
    first  = path_dr(path, 8);
    path_idle(path, 1);
    second = path_dr(path, 88);
    path_idle(path, 1);
    tap_raw_read(path.length, path.tms_bits, path.tdi_bits, tdo_bits);
    if (tdo_bits[first +: 8] != copy[7:0]) begin
      fail($sformatf("first of two TAP status scans with an idle cycle reads %02h, not the copy's low byte %02h",
                     tdo_bits[first +: 8], copy[7:0]));
    end
    if (tdo_bits[second +: 88] != copy) begin
      fail($sformatf("TAP status read through Run-Test/Idle after Update-DR reads %022h, not the copy %022h",
                     tdo_bits[second +: 88], copy));
    end
  endtask

  task automatic test_dr05();
    longint done_cycle;

    // A run started from the TAP
    tap_mbist_start();
    mbist_wait_done(60000, done_cycle);
    reg_expect(REG_MBIST_STATUS, 32'h12, 32'hF7);
    model.memory_test_passed();
    wait_status(STATUS_CLEAR_DONE, 1, 50, "histogram clearing after the memory test");

    // TAP copy of the finished run
    check_status_paths({82'b0, 1'b0, 1'b1, 4'd1});

    // Mapping traffic on a fresh index
    make_reference(6000, 300);
    build_index(IMAGE_A, 2, 10);
    configure(24, 60, 5, 2, 1);
    load_image(IMAGE_A);
    map_enable(1);
    resets_traffic(4, 3);
    step(800);

    // TAP reset alone
    trst_n = 0;
    #37;
    trst_n = 1;
    expect_no_new_run(1, "a TAP reset");
    reg_expect(REG_ERROR, 0, 32'h1F);

    // AXI reset alone
    step(100);
    axi_aresetn = 0;
    step(30);
    axi_aresetn = 1;
    step(10);
    expect_no_new_run(1, "an AXI reset");
    reg_expect(REG_ERROR, 0, 32'h1F);
    drain_and_finish_reads();

    // An AXI start near a TAP Capture-DR
    map_enable(0);
    capture_near_start(15, 2);

    // Core reset alone: the memories must keep the index
    configure(24, 60, 5, 2, 1);
    load_image(IMAGE_A);
    map_enable(1);
    resets_traffic(4, 2);
    step(600);
    core_reset_assert();
    step(20);
    ev_flush();
    core_reset_release();
    step(10);
    expect_no_new_run(0, "a core reset");
    wait_status(STATUS_CLEAR_DONE, 1, 50, "histogram clearing after the core reset");
    configure(24, 60, 5, 2, 1);
    revalidate(IMAGE_A);
    map_enable(1);
    resets_traffic(4, 2);
    drain_and_finish_reads();
  endtask

  // ===========================================================================
  // Test: dr06 (no free slot, decisions held back)
  // ===========================================================================

  task automatic test_dr06();
    bit [63:0] words [17][$];
    int        channels [$];

    make_reference(6000, 700);
    build_index(IMAGE_A, 2, 10);
    configure(24, 30, 5, 2, 1);
    load_image(IMAGE_A);
    map_enable(1);

    // Seventeen reads in group 1 while decisions are held back
    dec_hold_low = 1;
    for (int r = 0; r < 17; r++) begin
      int        codes [$];
      int        read_id;
      bit [63:0] single [$];
      read_codes(READ_FORWARD, read_place(READ_FORWARD, 30), 30, codes);
      read_events(140 + r, codes, single, read_id);
      plan_add(140 + r, single[0:19]);
      words[r] = single[20:$];
    end

    // Reads in other groups finish and queue their decisions
    channels = '{10, 11, 12, 300, 301, 400, 401};
    foreach (channels[c]) begin
      for (int r = 0; r < 4; r++) begin
        int        codes [$];
        bit [63:0] more [$];
        int        read_id;
        read_codes(READ_NOISE, 0, 30, codes);
        read_events(channels[c], codes, more, read_id);
        plan_add(channels[c], more);
      end
    end
    plan_release();
    step(1000);
    if (decisions_seen != 0) fail("decision taken while dec_ready was low");
    dec_hold_low = 0;
    wait_decisions(20000);
    expect_equal("no-slot decisions seen", no_slot_seen, 1);
    reg_expect(REG_NO_SLOT, 1);

    // Finish half of the sixteen, then a core reset in mid-traffic
    for (int r = 0; r < 8; r++) plan_add(140 + r, words[r]);
    plan_release();
    wait_decisions(20000);
    for (int r = 8; r < 16; r++) plan_add(140 + r, words[r]);
    resets_traffic(4, 2);
    step(400);
    core_reset_assert();
    step(30);
    ev_flush();
    core_reset_release();
    step(10);
    reg_expect(REG_NO_SLOT, 0);
    wait_status(STATUS_CLEAR_DONE, 1, 50, "histogram clearing after the core reset");
    if (model.outstanding() != 0) fail("model kept reads over the core reset");

    // Seventeen reads again, with decisions flowing
    configure(24, 60, 5, 2, 1);
    revalidate(IMAGE_A);
    map_enable(1);
    for (int r = 0; r < 17; r++) begin
      int        codes [$];
      bit [63:0] more [$];
      int        read_id;
      read_codes(READ_FORWARD, read_place(READ_FORWARD, 60), 60, codes);
      read_events(140 + r, codes, more, read_id);
      plan_add(140 + r, more);
    end
    plan_release();
    drain_and_finish_reads();
  endtask

  // ===========================================================================
  // Test: dr12 (reverse strand on an independently built index)
  // ===========================================================================

  task automatic test_dr12();
    int        kinds  [$];
    int        places [$];
    int        channel_of [$];
    int        ids [$];
    int        length = 120;
    int        base   = 32768 - 2500;
    longint    mapped_before;

    make_reference(5000, base);
    build_index(IMAGE_A, 0, 2);
    configure(40, length, 6, 2, 1);
    load_image(IMAGE_A);
    map_enable(1);

    // Reverse reads, two of them across the top of the position range,
    // and forward reads across both ends of the diagonal range
    kinds  = '{READ_REVERSE, READ_REVERSE, READ_REVERSE, READ_REVERSE, READ_FORWARD, READ_FORWARD, READ_FORWARD};
    places = '{4000, 2600, 2480, 1500, 2550, 2400, 3000};
    foreach (kinds[i]) begin
      int        codes [$];
      bit [63:0] words [$];
      int        read_id;
      read_codes(kinds[i], places[i], length, codes);
      read_events(20 + 131 * i, codes, words, read_id);
      channel_of.push_back(20 + 131 * i);
      ids.push_back(read_id);
      plan_add(20 + 131 * i, words);
    end
    plan_release();
    mapped_before = mapped_seen;
    dr12_expect(kinds, places, channel_of, ids, base);
    drain_and_finish_reads();
    expect_equal("mapped reads", mapped_seen - mapped_before, kinds.size());
  endtask

  // Independent of the model: each read must map to the bin of its diagonal
  bit [63:0] dr12_expected [bit [24:0]];

  function automatic void dr12_expect(int kinds [$], int places [$], int channels [$], int ids [$], int base);
    foreach (kinds[i]) begin
      int diagonal = (base + places[i]) & 32767;
      bit [10:0] bin = {kinds[i] == READ_REVERSE, 10'(diagonal >> 5)};
      dr12_expected[{9'(channels[i]), 16'(ids[i])}] = {53'b0, bin};
    end
  endfunction

  function automatic void dr12_check(bit [63:0] word);
    bit [10:0] bin;
    if (!dr12_expected.exists(word[24:0])) return;
    bin = dr12_expected[word[24:0]][10:0];
    if (word[26:25] != 2'b01) fail($sformatf("read %0d on channel %0d not mapped: %016h", word[15:0], word[24:16], word));
    if (word[37:27] != bin)  fail($sformatf("read %0d mapped to bin %03h, expected %03h", word[15:0], word[37:27], bin));
    dr12_expected.delete(word[24:0]);
  endfunction

  // ===========================================================================
  // Test: dr13 (start on a channel with an undecided read)
  // ===========================================================================

  task automatic test_dr13();
    int        codes [$];
    bit [63:0] first [$];
    bit [63:0] second [$];
    int        first_id;
    int        second_id;
    bit [31:0] data;

    make_reference(6000, 100);
    build_index(IMAGE_A, 2, 8);
    configure(40, 150, 6, 2, 1);
    load_image(IMAGE_A);
    map_enable(1);

    // Quiet: the old read's seeds are all out before the new start
    for (int round = 0; round < 3; round++) begin
      int channel = 17 + 130 * round;
      read_codes(READ_FORWARD, read_place(READ_FORWARD, 150), 70 + 20 * round, codes);
      read_events(channel, codes, first, first_id);
      read_codes(round == 2 ? READ_NOISE : READ_REVERSE, read_place(READ_REVERSE, 150), 150, codes);
      read_events(channel, codes, second, second_id);
      foreach (first[i]) ev_queue.push_back(first[i]);
      wait_events_sent();
      wait_status(STATUS_SEED_IDLE, 1, 200, "before the new start");
      model.settled_cycle = cycle;
      foreach (second[i]) ev_queue.push_back(second[i]);
      wait_decisions(20000);
    end
    expect_all_decided();

    // Immediate: the new start follows the old read's last event
    for (int round = 0; round < 4; round++) begin
      int channel = 33 + 129 * round;
      read_codes(round == 3 ? READ_NOISE : READ_FORWARD, read_place(READ_FORWARD, 150), 50 + 25 * round, codes);
      read_events(channel, codes, first, first_id);
      read_codes(READ_REVERSE, read_place(READ_REVERSE, 150), 150, codes);
      read_events(channel, codes, second, second_id);
      foreach (first[i]) ev_queue.push_back(first[i]);
      foreach (second[i]) ev_queue.push_back(second[i]);
    end
    drain_and_finish_reads();
    note($sformatf("%0d decisions closed by a new start had more than one possible content, %0d of them had every earlier seed",
                   model.partial_closes, model.in_order_closes));

    // Three starts in a row on one channel
    for (int r = 0; r < 3; r++) begin
      read_codes(READ_FORWARD, read_place(READ_FORWARD, 150), r == 2 ? 150 : 1 + 5 * r, codes);
      read_events(99, codes, first, first_id);
      foreach (first[i]) ev_queue.push_back(first[i]);
    end
    drain_and_finish_reads();
  endtask

  // ===========================================================================
  // Test: restart (new read on a channel whose read is still open)
  // ===========================================================================

  // No channel sends twice in a row while another has events left
  function automatic void restart_release();
    int last = -1;
    forever begin
      int ready [$];
      foreach (plan[channel]) if (plan[channel].size() > 0 && channel != last) ready.push_back(channel);
      if (ready.size() == 0) foreach (plan[channel]) if (plan[channel].size() > 0) ready.push_back(channel);
      if (ready.size() == 0) break;
      last = ready[$urandom_range(0, ready.size() - 1)];
      ev_queue.push_back(plan[last].pop_front());
    end
    plan.delete();
  endfunction

  // Reads shorter than the limit follow each other on every channel, so each
  // start but the first finds its channel's read open. The last read of a
  // channel runs to the limit and is closed by it.
  task automatic restart_round(int per_group, int reads, int limit);
    for (int g = 0; g < 4; g++) begin
      int channels [$];
      while (channels.size() < per_group) begin
        int channel = 128 * g + $urandom_range(0, 127);
        bit fresh   = 1;
        foreach (channels[c]) if (channels[c] == channel) fresh = 0;
        if (fresh) channels.push_back(channel);
      end
      foreach (channels[c]) begin
        for (int r = 0; r <= reads; r++) begin
          int        kind   = $urandom_range(0, 9) < 6 ? READ_FORWARD : ($urandom_range(0, 1) ? READ_REVERSE : READ_NOISE);
          int        length = (r == reads) ? limit : $urandom_range(1, limit - 8);
          int        codes [$];
          bit [63:0] words [$];
          int        read_id;
          read_codes(kind, read_place(kind, length), length, codes);
          read_events(channels[c], codes, words, read_id);
          plan_add(channels[c], words);
        end
      end
      restart_release();
      drain_and_finish_reads(2000);
      reg_expect(REG_DROP_EVENTS, model.drop_events);
    end
  endtask

  // A chain length above the seed log's sixteen entries keeps every read
  // open until its close, so no event is dropped for a slot freed early.
  task automatic test_restart();
    make_reference(6000, 400);
    build_index(IMAGE_A, 2, 10);
    configure(16, 48, 31, 2, 1);
    load_image(IMAGE_A);
    map_enable(1);
    ev_idle_percent = 0;

    // Two, then three channels in turn in each group
    restart_round(2, 12, 48);
    restart_round(3, 8, 48);

    note($sformatf("%0d starts on an open read, %0d with the channel's next event 2 to 5 cycles later",
                   restarts, restart_near));
    if (restart_near < 100) fail($sformatf("only %0d new starts had the channel's next event 2 to 5 cycles later", restart_near));
  endtask

  // ===========================================================================
  // Test: dr15 (memory test start against loader, mapping and open slots)
  // ===========================================================================

  task automatic expect_start_refused(string what, bit check_copy);
    bit [31:0] data;
    bit [87:0] earlier;
    bit [87:0] later;
    if (check_copy) tap_mbist_status(earlier);
    clear_errors();
    reg_write(REG_MBIST_CTRL, 1, RESP_ANY);
    reg_read(REG_ERROR, data);
    if (!data[2]) fail($sformatf("AXI memory test start not flagged as refused %s", what));
    reg_read(REG_MBIST_STATUS, data);
    if (data[0]) fail($sformatf("memory test started from AXI %s", what));
    tap_mbist_start();
    tap_idle(4);
    reg_read(REG_ERROR, data);
    if (!data[3]) fail($sformatf("TAP memory test start not flagged as refused %s", what));
    reg_read(REG_MBIST_STATUS, data);
    if (data[0]) fail($sformatf("memory test started from the TAP %s", what));
    if (check_copy) begin
      tap_mbist_status(later);
      if (later != earlier) fail($sformatf("TAP copy changed by a refused start %s", what));
    end
    clear_errors();
  endtask

  task automatic test_dr15();
    int        codes [$];
    bit [63:0] words [$];
    int        read_id;
    bit [31:0] data;
    bit [87:0] status;
    longint    done_cycle;

    make_reference(4000, 100);
    build_index(IMAGE_A, 2, 8);
    configure(40, 20, 6, 2, 1);

    // While the loader is armed
    reg_write(REG_LOAD_ARM, 3072);
    model.arm(3072);
    expect_start_refused("while the loader is armed", 1);
    for (int n = 0; n < 3072; n++) refill_queue.push_back(image[IMAGE_A][n]);
    wait_refill_sent();
    step(8);
    reg_expect(REG_STATUS, 32'h1, 32'h3);

    // While mapping is enabled
    map_enable(1);
    expect_start_refused("while mapping is enabled", 0);

    // While a slot is open
    read_codes(READ_FORWARD, 500, 20, codes);
    read_events(260, codes, words, read_id);
    for (int i = 0; i < 5; i++) ev_queue.push_back(words.pop_front());
    wait_events_sent();
    step(40);
    map_enable(0);
    reg_expect(REG_STATUS, 32'h20, 32'h20);
    expect_start_refused("while a slot is open", 0);
    map_enable(1);
    foreach (words[i]) ev_queue.push_back(words[i]);
    drain_and_finish_reads();
    map_enable(0);
    step(20);
    reg_expect(REG_STATUS, 32'h09, 32'h2F);

    // Arming and enabling refused while the memory test is busy
    reg_expect(REG_MBIST_STATUS, 0, 32'hF7);
    reg_write(REG_MBIST_CTRL, 1);
    reg_expect(REG_STATUS, 32'h4, 32'h7);
    reg_write(REG_LOAD_ARM, 3072, RESP_ANY);
    reg_expect(REG_ERROR, 32'h1, 32'h1F);
    reg_expect(REG_STATUS, 32'h4, 32'h7);
    reg_write(REG_CONTROL, 1, RESP_ANY);
    reg_expect(REG_CONTROL, 0);
    reg_expect(REG_ERROR, 32'h3, 32'h1F);
    reg_write(REG_MBIST_CTRL, 1, RESP_ANY);
    reg_expect(REG_ERROR, 32'h7, 32'h1F);
    tap_mbist_start();
    tap_idle(4);
    reg_expect(REG_ERROR, 32'hF, 32'h1F);
    reg_expect(REG_MBIST_STATUS, 32'h11, 32'hF1);
    clear_errors();
    mbist_wait_done(60000, done_cycle);
    reg_expect(REG_MBIST_STATUS, 32'h12, 32'hF7);
    tap_mbist_status(status);
    if (status != {82'b0, 1'b0, 1'b1, 4'd1}) fail($sformatf("TAP copy after the only accepted run reads %022h", status));
    model.memory_test_passed();
  endtask

  // ===========================================================================
  // Test: crafted (reads on an index built for their own seeds)
  // ===========================================================================

  // A hit beat that one seed of a read must fetch, in the evaluation period
  // (phase) of the event that issues the seed. Words are {bin, in-bin offset}.
  typedef struct {
    int              phase;
    int              count;
    bit [7:0][15:0]  word;
  } craft_beat_t;

  localparam int ROLE_FREE  = 0;
  localparam int ROLE_EMPTY = 1;
  localparam int ROLE_HITS  = 2;

  int craft_role [4096];
  int craft_rows;
  int craft_draws = 0;

  function automatic void craft_begin();
    foreach (craft_role[b]) craft_role[b] = ROLE_FREE;
    craft_rows = 0;
    for (int n = 0; n < 3072; n++) image[IMAGE_CRAFT][n] = '0;
  endfunction

  // Seeds of a code sequence by the rules of the seeds
  function automatic void seeds_of(int codes [$], output int events [$], output int offsets [$], output int buckets [$]);
    bit [23:0] kmer = '0;
    int        window_hash [$];
    int        window_offset [$];
    int        last = -1;
    events  = {};
    offsets = {};
    buckets = {};
    for (int offset = 0; offset < codes.size(); offset++) begin
      kmer = {kmer[19:0], 4'(codes[offset])};
      if (offset >= 5) begin
        window_hash.push_back(int'(hash_of(kmer)));
        window_offset.push_back(offset);
        if (window_hash.size() > 4) begin
          void'(window_hash.pop_front());
          void'(window_offset.pop_front());
        end
      end
      if (offset >= 8) begin
        int pick = 0;
        for (int i = 1; i < window_hash.size(); i++) if (window_hash[i] < window_hash[pick]) pick = i;
        if (window_offset[pick] != last) begin
          last = window_offset[pick];
          events.push_back(offset);
          offsets.push_back(last);
          buckets.push_back(window_hash[pick] & 4095);
        end
      end
    end
  endfunction

  // Codes are drawn until every seed that must fetch a beat has a bucket of
  // its own and no other seed of the read meets such a bucket. The first
  // seeds of each phase take that phase's beats in order, the rest fetch
  // nothing.
  function automatic void craft_read(int channel, int length, int period, craft_beat_t beats [$],
                                     output bit [63:0] words [$]);
    int read_id;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      int codes [$];
      int events [$];
      int offsets [$];
      int buckets [$];
      int role [$];
      int claim [int];
      int next = 0;
      bit usable = 1;
      craft_draws++;
      for (int i = 0; i < length; i++) codes.push_back($urandom_range(0, 15));
      seeds_of(codes, events, offsets, buckets);
      foreach (events[i]) begin
        int phase = events[i] / period;
        if (next < beats.size() && beats[next].phase < phase) usable = 0;
        if (next < beats.size() && beats[next].phase == phase) begin
          role.push_back(next);
          next++;
        end else begin
          role.push_back(-1);
        end
      end
      if (next < beats.size()) usable = 0;
      foreach (buckets[i]) begin
        int bucket = buckets[i];
        int want   = role[i] >= 0 ? ROLE_HITS : ROLE_EMPTY;
        if (want == ROLE_HITS && (craft_role[bucket] != ROLE_FREE || claim.exists(bucket))) usable = 0;
        if (want == ROLE_EMPTY && (craft_role[bucket] == ROLE_HITS || (claim.exists(bucket) && claim[bucket] == ROLE_HITS))) usable = 0;
        if (!claim.exists(bucket) || want == ROLE_HITS) claim[bucket] = want;
      end
      if (!usable || craft_rows + beats.size() > 2048) continue;

      foreach (buckets[i]) begin
        int bucket = buckets[i];
        if (role[i] < 0) begin
          if (craft_role[bucket] == ROLE_FREE) craft_role[bucket] = ROLE_EMPTY;
        end else begin
          craft_beat_t beat = beats[role[i]];
          int          row  = craft_rows;
          craft_rows++;
          craft_role[bucket] = ROLE_HITS;
          for (int w = 0; w < beat.count; w++) begin
            int bin      = int'(beat.word[w]) >> 5;
            int diagonal = ((bin & 1023) << 5) | (int'(beat.word[w]) & 31);
            bit strand   = bin[10];
            int position = strand ? (diagonal - offsets[i]) & 32767 : (diagonal + offsets[i]) & 32767;
            image[IMAGE_CRAFT][row][32*w +: 32] = position_word(position, strand);
          end
          store_directory(IMAGE_CRAFT, bucket, 8 * row, beat.count);
        end
      end
      read_events(channel, codes, words, read_id);
      return;
    end
    fail($sformatf("no code sequence found for a crafted read on channel %0d", channel));
    words = {};
  endfunction

  function automatic void craft_bins(int count, output int picked [$]);
    picked = {};
    while (picked.size() < count) begin
      int bin   = $urandom_range(0, 2047);
      bit fresh = 1;
      foreach (picked[i]) if (picked[i] == bin) fresh = 0;
      if (fresh) picked.push_back(bin);
    end
  endfunction

  // Words in order, eight to a beat
  function automatic void craft_pack(int phase, int words [$], ref craft_beat_t beats [$]);
    craft_beat_t beat;
    beat.phase = phase;
    beat.count = 0;
    beat.word  = '0;
    foreach (words[i]) begin
      beat.word[beat.count] = 16'(words[i]);
      beat.count++;
      if (beat.count == 8 || i == words.size() - 1) begin
        beats.push_back(beat);
        beat.count = 0;
        beat.word  = '0;
      end
    end
  endfunction

  // Column plan: the target bin takes the given column at the first
  // evaluation, below bins of two votes, then gets one hit per seed with
  // in-bin offsets constant, falling or rising by the drift, or split by a
  // step of drift + 1. Interleaved hits on column 0 alternate their in-bin
  // offsets by 16, so they never chain.
  function automatic void plan_column(int column, int total, int first, int pattern, bit interleave, int drift,
                                      output craft_beat_t beats [$]);
    int picked [$];
    int words [$];
    int target;
    int start;
    craft_bins(column + 1, picked);
    target = picked[column];
    beats  = {};
    for (int i = 0; i < column; i++) begin
      words.push_back(picked[i] * 32);
      words.push_back(picked[i] * 32);
    end
    words.push_back(target * 32 + int'($urandom_range(0, 31)));
    craft_pack(0, words, beats);

    case (pattern)
      1:       start = drift * (total - 1) + 2 * int'($urandom_range(0, (31 - drift * (total - 1)) / 2));
      2:       start = 2 * int'($urandom_range(0, (31 - drift * (total - 1)) / 2));
      default: start = int'($urandom_range(0, 31));
    endcase
    for (int i = 0; i < total; i++) begin
      int phase = i < first ? 1 : 2;
      int inbin;
      case (pattern)
        0:       inbin = start;
        1:       inbin = start - drift * i;
        2:       inbin = start + drift * i;
        default: inbin = (i < total / 2) ? start : (start + drift + 1) % 32;
      endcase
      words = {target * 32 + inbin};
      craft_pack(phase, words, beats);
      if (interleave && column > 0) begin
        words = {picked[0] * 32 + 16 * (i % 2)};
        craft_pack(phase, words, beats);
      end
    end
  endfunction

  // Replacement plan: column 6 holds a bin with hits in the log until the
  // second evaluation drops it from the set, and a new bin takes the column.
  // The new bin's hits continue the old bin's in-bin offset, so only the
  // entries written after that evaluation may chain.
  function automatic void plan_replace(int after, output craft_beat_t beats [$]);
    int picked [$];
    int words [$];
    int raise [$];
    int old_bin;
    int low_bin;
    int new_bin;
    int inbin = int'($urandom_range(0, 31));
    craft_bins(9, picked);
    old_bin = picked[6];
    low_bin = picked[7];
    new_bin = picked[8];
    beats   = {};

    // Three votes on six bins, two on the old bin, one on a low bin
    for (int i = 0; i < 6; i++) repeat (3) words.push_back(picked[i] * 32);
    repeat (2) words.push_back(old_bin * 32 + inbin);
    words.push_back(low_bin * 32);
    craft_pack(0, words, beats);

    // The six bins and the low bin rise to five, the old bin to four, and
    // the new bin arrives with five
    for (int i = 0; i < 6; i++) repeat (2) raise.push_back(picked[i]);
    repeat (4) raise.push_back(low_bin);
    words = {};
    foreach (raise[i]) words.push_back(raise[i] * 32 + (i < 8 ? 5 : 25));
    craft_pack(1, words, beats);
    repeat (2) begin
      words = {old_bin * 32 + inbin};
      craft_pack(1, words, beats);
    end
    words = {};
    repeat (5) words.push_back(new_bin * 32 + inbin);
    craft_pack(1, words, beats);

    repeat (after) begin
      words = {new_bin * 32 + inbin};
      craft_pack(2, words, beats);
    end
  endfunction

  // Eight bins of four votes, which fill the set
  function automatic void plan_full(output craft_beat_t beats [$]);
    int picked [$];
    int words [$];
    craft_bins(8, picked);
    beats = {};
    foreach (picked[i]) begin
      int inbin = int'($urandom_range(0, 31));
      repeat (4) words.push_back(picked[i] * 32 + inbin);
    end
    craft_pack(0, words, beats);
  endfunction

  // One bin of three votes in the given histogram bank
  function automatic void plan_sparse(int bank, output craft_beat_t beats [$]);
    int bin = (int'($urandom_range(0, 127)) << 4) | bank;
    int words [$];
    beats = {};
    repeat (3) words.push_back(bin * 32 + int'($urandom_range(0, 31)));
    craft_pack(0, words, beats);
  endfunction

  // Eight reads in each group, read c in slot c: column plans, and the
  // replacement plan in slot 6. Evaluations come at events 24 and 48 and
  // the close at event 72.
  task automatic crafted_columns(int round, int chain_len, int drift);
    bit [63:0] words [32][$];
    map_enable(0);
    configure(24, 72, chain_len, drift, 1);
    craft_begin();
    for (int g = 0; g < 4; g++) begin
      for (int c = 0; c < 8; c++) begin
        craft_beat_t beats [$];
        bit [63:0]   single [$];
        int          total = chain_len - 2 + (g + c) % 3;
        int          first = total / 2 + c % 2;
        if (c == 6) plan_replace(2 + 2 * round, beats);
        else        plan_column(c, total, first, (g + c + round) % 4, c % 2 == 1, drift, beats);
        craft_read(128 * g + 20 + 10 * round + c, 72, 24, beats, single);
        words[8 * g + c] = single;
      end
    end
    load_image(IMAGE_CRAFT);
    map_enable(1);
    for (int c = 0; c < 8; c++) for (int g = 0; g < 4; g++) ev_queue.push_back(words[8 * g + c][0]);
    for (int i = 1; i < 72; i++) for (int r = 0; r < 32; r++) ev_queue.push_back(words[r][i]);
    drain_and_finish_reads();
  endtask

  // Sixteen reads in each group fill every set. Then slots 8 to 15 fill
  // their sets again while slots 0 to 7 take one bin of three votes, first
  // in banks 0 to 7, then in banks 8 to 15. Eighth entries left by the
  // earlier reads must not keep these bins out of the sets.
  task automatic crafted_sets();
    bit [63:0] words [3][64][$];
    map_enable(0);
    configure(2047, 40, 7, 2, 1);
    craft_begin();
    for (int batch = 0; batch < 3; batch++) begin
      for (int g = 0; g < 4; g++) begin
        for (int s = 0; s < 16; s++) begin
          craft_beat_t beats [$];
          bit [63:0]   single [$];
          if (batch == 0 || s >= 8) plan_full(beats);
          else                      plan_sparse(s + 8 * (batch - 1), beats);
          craft_read(128 * g + 60 + s, 40, 2047, beats, single);
          words[batch][16 * g + s] = single;
        end
      end
    end
    load_image(IMAGE_CRAFT);
    map_enable(1);
    for (int batch = 0; batch < 3; batch++) begin
      for (int s = 0; s < 16; s++) for (int g = 0; g < 4; g++) ev_queue.push_back(words[batch][16 * g + s][0]);
      for (int i = 1; i < 39; i++) begin
        for (int r = 0; r < 64; r++) if (batch == 0 || r % 16 >= 8) ev_queue.push_back(words[batch][r][i]);
      end
      for (int i = 1; i < 40; i++) begin
        for (int r = 0; r < 64; r++) if (batch != 0 && r % 16 < 8) ev_queue.push_back(words[batch][r][i]);
      end
      for (int r = 0; r < 64; r++) if (batch == 0 || r % 16 >= 8) ev_queue.push_back(words[batch][r][39]);
      drain_and_finish_reads();
    end
  endtask

  task automatic test_crafted();
    craft_beat_t none [$];
    bit [63:0]   earlier [$];
    bit [63:0]   held [$];
    bit [63:0]   other [$];

    // The first read of group 0 (slot 0, generation 1) is decided, then the
    // core is reset
    configure(24, 72, 7, 2, 0);
    craft_begin();
    craft_read(2, 72, 24, none, earlier);
    craft_read(2, 72, 24, none, held);
    craft_read(140, 72, 24, none, other);
    load_image(IMAGE_CRAFT);
    map_enable(1);
    foreach (earlier[i]) ev_queue.push_back(earlier[i]);
    drain_and_finish_reads();
    core_reset_assert();
    step(20);
    core_reset_release();
    step(10);
    wait_status(STATUS_CLEAR_DONE, 1, 50, "histogram clearing after the core reset");
    configure(24, 72, 7, 2, 0);

    // Loader armed for 45 beats: valid exactly after the last one
    reg_write(REG_LOAD_ARM, 45);
    model.arm(45);
    reg_expect(REG_STATUS, 32'h2, 32'h3);
    for (int n = 0; n < 44; n++) refill_queue.push_back(image[IMAGE_CRAFT][n]);
    wait_refill_sent();
    step(8);
    reg_expect(REG_LOAD_COUNT, 44, 32'hFFF);
    reg_expect(REG_STATUS, 32'h2, 32'h3);
    refill_queue.push_back(image[IMAGE_CRAFT][44]);
    wait_refill_sent();
    step(8);
    reg_expect(REG_LOAD_COUNT, 45, 32'hFFF);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    refill_queue.push_back(image[IMAGE_CRAFT][45]);
    wait_refill_sent();
    step(8);
    reg_expect(REG_LOAD_COUNT, 45, 32'hFFF);
    reg_expect(REG_DROP_REFILL, 1);
    expect_equal("model dropped refill beats", model.drop_refill, 1);
    map_enable(1);

    // Slot 0 of group 0 opens again with generation 1, and a decision of
    // group 1 passes while it is open
    for (int i = 0; i < 20; i++) ev_queue.push_back(held[i]);
    wait_events_sent();
    step(40);
    foreach (other[i]) ev_queue.push_back(other[i]);
    wait_decisions(5000);
    for (int i = 20; i < 72; i++) ev_queue.push_back(held[i]);
    drain_and_finish_reads();

    // Chains in every column of every partition, twice
    crafted_columns(0, 7, 2);
    crafted_columns(1, 5, 1);

    // Sets after full sets
    crafted_sets();
    note($sformatf("%0d crafted reads mapped, %0d code sequences drawn", mapped_seen, craft_draws));
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================

  // Each test runs from its own process, which keeps the compiled code of one
  // process small.
  string  test_name;
  bit     started  = 0;
  bit     finished = 0;

  initial begin
    realtime limit_ns;
    model = new();
    reset_bench_config();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    report.test_name = test_name;
    case (test_name)
      "workload": limit_ns = 60000;
      "mbist":    limit_ns = 160000;
      "resets":   limit_ns = 60000;
      "dr05":     limit_ns = 100000;
      "dr15":     limit_ns = 60000;
      "crafted":  limit_ns = 120000;
      "restart":  limit_ns = 60000;
      default:    limit_ns = 40000;
    endcase
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog expired after %0.0f ns", limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_up();
    started = 1;
    if (!(test_name inside {"workload", "mbist", "regs", "refill", "resets", "dr04", "dr05", "dr06", "dr12", "dr13", "dr15", "crafted", "restart"})) begin
      fail($sformatf("unknown test %s", test_name));
      finished = 1;
    end
    wait (finished);
    step(200);
    if (model.outstanding() != 0 && test_name != "regs") fail($sformatf("%0d reads left without a decision", model.outstanding()));
    note($sformatf("%0d events, %0d decisions checked, %0d hit beats in the model, %0d ambiguous starts",
                   model.events, model.decisions_checked, model.hit_beats, model.ambiguous_starts));
    if (report.errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d checks failed", report.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist") begin
      test_mbist();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "regs") begin
      test_regs();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "refill") begin
      test_refill();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "dr04") begin
      test_dr04();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "dr05") begin
      test_dr05();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "dr06") begin
      test_dr06();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "dr12") begin
      test_dr12();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "dr13") begin
      test_dr13();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "dr15") begin
      test_dr15();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "crafted") begin
      test_crafted();
      map_enable(0);
      core_reset_assert();
      step(20);
      core_reset_release();
      step(10);
      wait_status(STATUS_CLEAR_DONE, 1, 50, "histogram clearing ahead of the restart reads");
      test_restart();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "restart") begin
      test_restart();
      finished = 1;
    end
  end

endmodule
