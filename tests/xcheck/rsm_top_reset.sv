// =============================================================================
// rsm_top_reset.sv : four-state reset check of the top netlist
// =============================================================================

`timescale 1ns/1ps

module tb;

  localparam real PERIOD_NS    = 0.7143;
  localparam real TCK_NS       = 20.0;
  localparam int  RESET_CYCLES = 64;
  localparam int  KNOWN_FROM   = 4;
  localparam int  AFTER_CYCLES = 320;
  localparam int  CONTROLS     = 9;

  // ===========================================================================
  // Ports
  // ===========================================================================

  // Every input stays idle. Ready inputs are held low, so that an output
  // valid without its reset would keep its unknown value.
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
  // Control outputs
  // ===========================================================================

  wire   [CONTROLS-1:0] control = {ev_ready, refill_ready, dec_valid, axi_awready, axi_wready,
                                   axi_bvalid, axi_arready, axi_rvalid, tdo};
  string                names [CONTROLS] = '{"ev_ready", "refill_ready", "dec_valid", "axi_awready",
                                             "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
                                             "tdo"};

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // axi_clk toggles on every rising edge of clk, so its rising edges fall on
  // every second one. TCK runs with an offset unrelated to clk.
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

  // ===========================================================================
  // Run
  // ===========================================================================

  // Edges of clk are counted from the assertion of every reset at time 0.
  // Every control output is sampled at each falling edge of clk from edge
  // KNOWN_FROM on, through the reset and AFTER_CYCLES edges past its release.
  int edge_count = 0;
  int first_unknown [CONTROLS];
  int unknown_count [CONTROLS];
  int known_since   [CONTROLS];
  int ev_ready_edge  = -1;
  int awready_edge   = -1;

  always @(posedge clk) edge_count <= edge_count + 1;

  always @(negedge clk) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[CONTROLS-1-i])) begin
        known_since[i] = edge_count + 1;
        if (edge_count >= KNOWN_FROM) begin
          if (unknown_count[i] == 0) first_unknown[i] = edge_count;
          unknown_count[i]++;
        end
      end
    end
    if (ev_ready_edge < 0 && ev_ready === 1'b1 && edge_count > RESET_CYCLES) begin
      ev_ready_edge = edge_count - RESET_CYCLES;
    end
    if (awready_edge < 0 && axi_awready === 1'b1 && edge_count > RESET_CYCLES) begin
      awready_edge = edge_count - RESET_CYCLES;
    end
  end

  initial begin
    int    failed;
    string unknown_names;

    #(PERIOD_NS / 4.0);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[CONTROLS-1-i])) begin
        known_since[i] = 1;
        $display("xcheck rsm_top: %-12s unknown before the first edge", names[i]);
      end
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n       = 1'b1;
    axi_aresetn = 1'b1;
    trst_n      = 1'b1;
    repeat (AFTER_CYCLES) @(negedge clk);
    #(PERIOD_NS / 4.0);

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (known_since[i] > edge_count) begin
        $display("xcheck rsm_top: %-12s still unknown at the end", names[i]);
      end else if (known_since[i] == 0) begin
        $display("xcheck rsm_top: %-12s known from time 0", names[i]);
      end else begin
        $display("xcheck rsm_top: %-12s known from edge %0d", names[i], known_since[i]);
      end
      if (unknown_count[i] != 0) begin
        failed++;
        unknown_names = {unknown_names, " ", names[i]};
        $display("xcheck rsm_top: %s unknown at %0d samples, first at edge %0d",
                 names[i], unknown_count[i], first_unknown[i]);
      end
    end

    // A run in which neither the event port nor the AXI front end opens has
    // not exercised the reset, so it cannot pass.
    if (ev_ready_edge < 0 || awready_edge < 0) begin
      failed++;
      $display("xcheck rsm_top: ev_ready or axi_awready never rose within %0d edges of the release",
               AFTER_CYCLES);
    end else begin
      $display("xcheck rsm_top: ev_ready high after clk edge %0d, axi_awready after clk edge %0d past the release",
               ev_ready_edge, awready_edge);
    end

    if (failed == 0) begin
      $display("PASS xcheck rsm_top: %0d control outputs known from edge %0d after reset assertion to edge %0d after release",
               CONTROLS, KNOWN_FROM, AFTER_CYCLES);
    end else begin
      $display("FAIL xcheck rsm_top: %0d of %0d checks failed, unknown:%s", failed, CONTROLS + 1, unknown_names.len() ? unknown_names : " none");
      $error("xcheck rsm_top failed");
    end
    $finish;
  end

endmodule
