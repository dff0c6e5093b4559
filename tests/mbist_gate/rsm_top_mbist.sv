// =============================================================================
// rsm_top_mbist.sv : March C- from AXI on the routed top netlist
// =============================================================================

`timescale 1ns/1ps

module tb;

  localparam real PERIOD_NS      = 0.7143;
  localparam real TCK_NS         = 20.0;
  localparam real SCAN_CLK_NS    = 5.0;
  localparam int  RESET_CYCLES   = 32;
  localparam int  CLEAR_LIMIT    = 100;
  localparam int  AXI_LIMIT      = 64;
  localparam int  MBIST_LIMIT    = 60000;
  localparam int  MACROS         = 82;

  localparam bit [11:0] REG_STATUS       = 12'h008;
  localparam bit [11:0] REG_MBIST_CTRL   = 12'h100;
  localparam bit [11:0] REG_MBIST_STATUS = 12'h104;
  localparam bit [11:0] REG_MBIST_FAIL0  = 12'h108;
  localparam bit [11:0] REG_MBIST_FAIL1  = 12'h10C;
  localparam bit [11:0] REG_MBIST_FAIL2  = 12'h110;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk          = 1'b0;
  logic         axi_clk      = 1'b0;
  logic         tck          = 1'b0;
  logic         scan_clk     = 1'b0;
  logic         rst_n        = 1'b0;
  logic         axi_aresetn  = 1'b0;
  logic         trst_n       = 1'b0;

  logic         ev_valid     = 1'b0;
  logic [63:0]  ev_data      = '0;
  logic         refill_valid = 1'b0;
  logic [255:0] refill_data  = '0;
  logic         dec_ready    = 1'b0;
  logic         axi_awvalid  = 1'b0;
  logic [11:0]  axi_awaddr   = '0;
  logic         axi_wvalid   = 1'b0;
  logic [31:0]  axi_wdata    = '0;
  logic [3:0]   axi_wstrb    = '0;
  logic         axi_bready   = 1'b0;
  logic         axi_arvalid  = 1'b0;
  logic [11:0]  axi_araddr   = '0;
  logic         axi_rready   = 1'b0;
  logic         tms          = 1'b1;
  logic         tdi          = 1'b0;
  logic         test_mode    = 1'b0;
  logic         scan_en      = 1'b0;
  logic [71:0]  scan_in      = '0;

  wire          ev_ready;
  wire          refill_ready;
  wire          dec_valid;
  wire  [63:0]  dec_data;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          tdo;
  wire  [71:0]  scan_out;

  rsm_top dut (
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
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_aresetn  (axi_aresetn),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // axi_clk toggles on every rising edge of clk, so its rising edges fall on
  // every second one. tck and scan_clk run unrelated to clk, and scan_clk
  // stops at the root multiplexers while test_mode is 0.
  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    if (clk) axi_clk = ~axi_clk;
  end

  initial begin
    #3.217;
    forever begin
      tck = 1'b1;
      #(TCK_NS / 2.0);
      tck = 1'b0;
      #(TCK_NS / 2.0);
    end
  end

  initial begin
    #1.113;
    forever begin
      scan_clk = 1'b1;
      #(SCAN_CLK_NS / 2.0);
      scan_clk = 1'b0;
      #(SCAN_CLK_NS / 2.0);
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  // Inputs change at the falling edge of axi_clk and are sampled by the
  // design at the rising one.
  int errors = 0;

  task automatic error(input string text);
    errors++;
    $display("mbist_gate: error: %s", text);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, output longint done_cycle);
    int  waited = 0;
    bit  address_done = 0;
    bit  data_done = 0;
    @(negedge axi_clk);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_bready  = 1'b1;
    while (!(address_done && data_done) && waited < AXI_LIMIT) begin
      @(posedge axi_clk);
      if (axi_awready === 1'b1) address_done = 1;
      if (axi_wready === 1'b1) data_done = 1;
      @(negedge axi_clk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      waited++;
    end
    while (axi_bvalid !== 1'b1 && waited < AXI_LIMIT) begin
      @(negedge axi_clk);
      waited++;
    end
    done_cycle = cycle;
    if (waited >= AXI_LIMIT) begin
      error($sformatf("write to 0x%03h got no response", address));
    end else if (axi_bresp !== 2'b00) begin
      error($sformatf("write to 0x%03h answered %b", address, axi_bresp));
    end
    @(posedge axi_clk);
    @(negedge axi_clk);
    axi_bready = 1'b0;
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    int waited = 0;
    bit taken = 0;
    @(negedge axi_clk);
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    axi_rready  = 1'b1;
    while (!taken && waited < AXI_LIMIT) begin
      @(posedge axi_clk);
      taken = axi_arready === 1'b1;
      @(negedge axi_clk);
      waited++;
    end
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && waited < AXI_LIMIT) begin
      @(negedge axi_clk);
      waited++;
    end
    data = axi_rdata;
    if (waited >= AXI_LIMIT) begin
      error($sformatf("read of 0x%03h got no response", address));
    end else if (axi_rresp !== 2'b00 || $isunknown(axi_rdata)) begin
      error($sformatf("read of 0x%03h answered %b with data %h", address, axi_rresp, axi_rdata));
    end
    @(posedge axi_clk);
    @(negedge axi_clk);
    axi_rready = 1'b0;
  endtask

  // ===========================================================================
  // Fail map
  // ===========================================================================

  // Bit order of the interface datasheet, section 6
  function automatic string macro_name(input int index);
    if (index < 2) return $sformatf("directory macro %0d", index);
    if (index < 10) return $sformatf("position-list macro %0d", index - 2);
    if ((index - 10) % 18 < 16) return $sformatf("u_engine%0d histogram bank %0d", (index - 10) / 18, (index - 10) % 18);
    return $sformatf("u_engine%0d seed log %0d", (index - 10) / 18, (index - 10) % 18 - 16);
  endfunction

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    bit [31:0]      data;
    bit [MACROS-1:0] fail_map;
    longint         start_cycle;
    longint         done_cycle;
    int             tries;
    int             failing;
    realtime        started;

    // Resets
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n       = 1'b1;
    axi_aresetn = 1'b1;
    trst_n      = 1'b1;
    $display("mbist_gate: resets released at clk cycle %0d", cycle);

    // Histogram clearing after reset
    tries = 0;
    reg_read(REG_STATUS, data);
    while (!data[4] && tries < CLEAR_LIMIT) begin
      reg_read(REG_STATUS, data);
      tries++;
    end
    if (!data[4]) error($sformatf("histogram clearing not done, STATUS 0x%08h", data));
    $display("mbist_gate: STATUS 0x%08h at clk cycle %0d", data, cycle);

    // Start
    reg_write(REG_MBIST_CTRL, 32'h1, start_cycle);
    started = $realtime;
    reg_read(REG_MBIST_STATUS, data);
    $display("mbist_gate: MBIST_STATUS 0x%08h after the start", data);
    if (!data[0] || data[7:4] != 4'd1) error($sformatf("MBIST_STATUS 0x%08h is not busy in run 1", data));

    // Done
    while (!(data[1] && !data[0]) && cycle - start_cycle < MBIST_LIMIT) begin
      reg_read(REG_MBIST_STATUS, data);
    end
    done_cycle = cycle;
    $display("mbist_gate: MBIST_STATUS 0x%08h at clk cycle %0d", data, done_cycle);
    if (!(data[1] && !data[0])) error($sformatf("memory test not done after %0d cycles", MBIST_LIMIT));
    if (data[7:4] != 4'd1) error($sformatf("run number %0d, expected 1", data[7:4]));
    if (data[2]) error("MBIST_STATUS reports a failing macro");

    // Fail map, loaded into the AXI copy by the status read above
    reg_read(REG_MBIST_FAIL0, data);
    fail_map[31:0] = data;
    reg_read(REG_MBIST_FAIL1, data);
    fail_map[63:32] = data;
    reg_read(REG_MBIST_FAIL2, data);
    fail_map[81:64] = data[17:0];
    $display("mbist_gate: fail map %021h", fail_map);

    failing = 0;
    for (int index = 0; index < MACROS; index++) begin
      if (fail_map[index]) begin
        failing++;
        $display("mbist_gate: fail map bit %0d: %s", index, macro_name(index));
      end
    end
    if (failing != 0) error($sformatf("failing macros: %0d", failing));

    $display("mbist_gate: March C- took %0d clk cycles from the write response to done (%0.1f us)",
             done_cycle - start_cycle, ($realtime - started) / 1000.0);
    if (errors == 0) begin
      $display("PASS mbist_gate: %0d macros pass March C- in %0d cycles", MACROS, done_cycle - start_cycle);
    end else begin
      $display("FAIL mbist_gate: %0d errors, fail map %021h", errors, fail_map);
      $error("mbist_gate failed");
    end
    $finish;
  end

endmodule
