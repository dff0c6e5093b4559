// =============================================================================
// map_engine_reset.sv : four-state reset check of the partition netlist
// =============================================================================

`timescale 1ns/1ps

module tb;

  localparam real PERIOD_NS    = 0.7143;
  localparam int  RESET_CYCLES = 16;
  localparam int  KNOWN_FROM   = 4;
  localparam int  AFTER_CYCLES = 320;
  localparam int  CONTROLS     = 4;

  // ===========================================================================
  // Ports
  // ===========================================================================

  // Every input stays idle. Ready inputs are held low, so that an output
  // valid without its reset would keep its unknown value.
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         hit_valid     = 1'b0;
  logic [255:0] hit_data      = '0;
  logic         dec_ready     = 1'b0;
  logic [4:0]   cfg_chain_len = 5'd6;
  logic [4:0]   cfg_drift     = 5'd2;
  logic         mbist_start   = 1'b0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;

  wire          hit_ready;
  wire          dec_valid;
  wire  [63:0]  dec_data;
  wire          mbist_done;
  wire  [17:0]  mbist_fail;
  wire          clear_done;
  wire  [15:0]  scan_out;

  map_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .cfg_chain_len (cfg_chain_len),
    .cfg_drift     (cfg_drift),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .clear_done    (clear_done),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  wire   [CONTROLS-1:0] control = {hit_ready, dec_valid, mbist_done, clear_done};
  string                names [CONTROLS] = '{"hit_ready", "dec_valid", "mbist_done", "clear_done"};

  // ===========================================================================
  // Run
  // ===========================================================================

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Edges are counted from the assertion of rst_n at time 0. Every control
  // output is sampled at each falling edge from edge KNOWN_FROM on, through
  // the reset and AFTER_CYCLES edges past its release.
  int edge_count = 0;
  int first_unknown [CONTROLS];
  int unknown_count [CONTROLS];
  int known_since   [CONTROLS];
  int ready_edge = -1;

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
    if (ready_edge < 0 && hit_ready === 1'b1 && edge_count > RESET_CYCLES) begin
      ready_edge = edge_count - RESET_CYCLES;
    end
  end

  initial begin
    int    failed;
    string unknown_names;

    #(PERIOD_NS / 4.0);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[CONTROLS-1-i])) begin
        known_since[i] = 1;
        $display("xcheck map_engine: %-10s unknown before the first edge", names[i]);
      end
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (AFTER_CYCLES) @(negedge clk);
    #(PERIOD_NS / 4.0);

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (known_since[i] > edge_count) begin
        $display("xcheck map_engine: %-10s still unknown at the end", names[i]);
      end else if (known_since[i] == 0) begin
        $display("xcheck map_engine: %-10s known from time 0", names[i]);
      end else begin
        $display("xcheck map_engine: %-10s known from edge %0d", names[i], known_since[i]);
      end
      if (unknown_count[i] != 0) begin
        failed++;
        unknown_names = {unknown_names, " ", names[i]};
        $display("xcheck map_engine: %s unknown at %0d samples, first at edge %0d",
                 names[i], unknown_count[i], first_unknown[i]);
      end
    end

    // A run whose hit port never opens has not exercised the reset, so it
    // cannot pass.
    if (ready_edge < 0) begin
      failed++;
      $display("xcheck map_engine: hit_ready never rose within %0d edges of the release", AFTER_CYCLES);
    end else begin
      $display("xcheck map_engine: hit_ready high after edge %0d past the release", ready_edge);
    end

    if (failed == 0) begin
      $display("PASS xcheck map_engine: %0d control outputs known from edge %0d after reset assertion to edge %0d after release",
               CONTROLS, KNOWN_FROM, AFTER_CYCLES);
    end else begin
      $display("FAIL xcheck map_engine: %0d of %0d checks failed, unknown:%s", failed, CONTROLS + 1, unknown_names.len() ? unknown_names : " none");
      $error("xcheck map_engine failed");
    end
    $finish;
  end

endmodule
