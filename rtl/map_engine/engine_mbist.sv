// =============================================================================
// engine_mbist.sv : March C- over the partition's 18 macros
// =============================================================================

module engine_mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,

  output logic              busy,
  output logic              run_end,
  output logic              done,
  output logic [17:0]       fail,

  // Shared test port of every macro
  output logic              hist_ce,
  output logic              log_ce,
  output logic              test_we,
  output logic [7:0]        test_addr,
  output logic [63:0]       test_wd,
  input  logic [15:0][63:0] hist_rd,
  input  logic [1:0][63:0]  log_rd
);

  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  // Background ones runs first, so a passing run leaves every row zero.
  logic       background;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;
  logic       finishing;
  logic [1:0] finish_count;

  logic element_reads;
  logic element_writes;
  logic element_down;
  logic read_value;
  logic write_value;

  always_comb begin
    element_reads  = element != 3'd0;
    element_writes = element != 3'd5;
    element_down   = (element == 3'd3) || (element == 3'd4);
    case (element)
      3'd1:    read_value = background;
      3'd2:    read_value = !background;
      3'd3:    read_value = background;
      3'd4:    read_value = !background;
      default: read_value = background;
    endcase
    case (element)
      3'd1:    write_value = !background;
      3'd3:    write_value = !background;
      default: write_value = background;
    endcase
  end

  logic issue_read;
  logic issue_write;
  logic address_last;
  logic step_address;

  assign issue_read   = busy && !finishing && element_reads && !write_phase;
  assign issue_write  = busy && !finishing && element_writes && (write_phase || !element_reads);
  assign address_last = element_down ? (address == 8'd0) : (address == 8'd255);
  assign step_address = issue_write || (issue_read && !element_writes);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      run_end      <= 1'b0;
      done         <= 1'b0;
      background   <= 1'b1;
      element      <= 3'd0;
      address      <= 8'd0;
      write_phase  <= 1'b0;
      finishing    <= 1'b0;
      finish_count <= 2'd0;
    end else begin
      run_end <= 1'b0;
      if (start && !busy) begin
        busy        <= 1'b1;
        done        <= 1'b0;
        background  <= 1'b1;
        element     <= 3'd0;
        address     <= 8'd0;
        write_phase <= 1'b0;
        finishing   <= 1'b0;
      end else if (finishing) begin
        finish_count <= finish_count - 2'd1;
        if (finish_count == 2'd0) begin
          busy      <= 1'b0;
          finishing <= 1'b0;
          done      <= 1'b1;
          run_end   <= 1'b1;
        end
      end else if (busy) begin
        if (issue_read && element_writes)
          write_phase <= 1'b1;
        if (step_address) begin
          write_phase <= 1'b0;
          if (!address_last) begin
            address <= element_down ? address - 8'd1 : address + 8'd1;
          end else if (element != 3'd5) begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
          end else if (background) begin
            background <= 1'b0;
            element    <= 3'd0;
            address    <= 8'd0;
          end else begin
            finishing    <= 1'b1;
            finish_count <= 2'd2;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro drive
  // ---------------------------------------------------------------------------
  // The seed logs have 128 rows and take part only in the lower half.
  assign hist_ce   = issue_read || issue_write;
  assign log_ce    = (issue_read || issue_write) && !address[7];
  assign test_we   = issue_write;
  assign test_addr = address;
  assign test_wd   = {64{write_value}};

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  logic check_hist;
  logic check_log;
  logic expect_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_hist <= 1'b0;
      check_log  <= 1'b0;
    end else begin
      check_hist <= issue_read;
      check_log  <= issue_read && !address[7];
    end
  end

  always_ff @(posedge clk) begin
    expect_value <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 18'b0;
    end else if (start && !busy) begin
      fail <= 18'b0;
    end else begin
      for (int m = 0; m < 16; m++) begin
        if (check_hist && (hist_rd[m] != {64{expect_value}}))
          fail[m] <= 1'b1;
      end
      for (int m = 0; m < 2; m++) begin
        if (check_log && (log_rd[m] != {64{expect_value}}))
          fail[16 + m] <= 1'b1;
      end
    end
  end

endmodule
