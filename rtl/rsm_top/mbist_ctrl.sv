// =============================================================================
// mbist_ctrl.sv : March C- on the top macros, run control
// =============================================================================

module mbist_ctrl (
  input  logic              clk,
  input  logic              rst_n,

  // start conditions
  input  logic              axi_start,
  input  logic              armed,
  input  logic              map_enable,
  input  logic              any_slot_open,

  // TAP requests, start four-phase and status two-phase
  input  logic              tap_start_req,
  output logic              tap_start_ack,
  input  logic              tap_status_req,
  output logic              tap_status_ack,
  output logic              tap_refused,

  // run state and result copies
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic [3:0]        run,
  input  logic              axi_copy_load,
  output logic [81:0]       axi_fail_copy,
  output logic [87:0]       tap_copy,
  output logic              start,

  // partition sequencers
  output logic              part_start,
  input  logic [3:0]        part_done,
  input  logic [3:0][17:0]  part_fail,

  // macro test ports
  output logic              test_en,
  output logic              test_we,
  output logic [10:0]       test_addr,
  output logic              test_bit,
  output logic              test_dir_ce,
  output logic              test_pos_ce,
  input  logic [1:0][38:0]  dir_rdata,
  input  logic [7:0][255:0] pos_rdata
);

  // ---------------------------------------------------------------------------
  // TAP handshakes
  // ---------------------------------------------------------------------------
  logic start_req_sync;
  logic status_req_sync;
  logic tap_start_event;
  logic tap_status_event;

  sync_2ff u_sync_start (
    .clk      (clk),
    .data_in  (tap_start_req),
    .data_out (start_req_sync)
  );

  sync_2ff u_sync_status (
    .clk      (clk),
    .data_in  (tap_status_req),
    .data_out (status_req_sync)
  );

  // Each acknowledge follows its request, also in reset, so a request that
  // is high across a core reset is absorbed and never starts a run. The
  // start request is four-phase and acts on its rising edge; the status
  // request is two-phase and acts on either edge. The status event loads
  // the TAP copy in reset too, since the copy changes only through its
  // handshake.
  always_ff @(posedge clk) begin
    tap_start_ack  <= start_req_sync;
    tap_status_ack <= status_req_sync;
  end

  assign tap_start_event  = rst_n & start_req_sync & ~tap_start_ack;
  assign tap_status_event = status_req_sync ^ tap_status_ack;

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  logic can_start;
  logic tap_accept;

  assign can_start   = ~busy & ~armed & ~map_enable & ~any_slot_open;
  assign tap_accept  = tap_start_event & can_start & ~axi_start;
  assign tap_refused = tap_start_event & ~tap_accept;
  assign start       = axi_start | tap_accept;

  // ---------------------------------------------------------------------------
  // March C- sequencer, ones background first so memories end at zero
  // ---------------------------------------------------------------------------
  logic        running;
  logic        background;
  logic [2:0]  element;
  logic        second_op;
  logic [10:0] address;
  logic        element_down;
  logic        single_op;
  logic        op_write;
  logic        op_value;
  logic        last_address;
  logic        step_address;

  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign single_op    = (element == 3'd0) | (element == 3'd5);
  assign op_write     = (element == 3'd0) | second_op;
  assign last_address = element_down ? (address == 11'd0) : (address == 11'd2047);
  assign step_address = single_op | second_op;

  // elements 1 and 3 read the background and write its inverse, 2 and 4
  // the other way round
  always_comb begin
    case (element)
      3'd1, 3'd3: op_value = background ^ second_op;
      3'd2, 3'd4: op_value = ~background ^ second_op;
      default:    op_value = background;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      background <= 1'b1;
      element    <= 3'd0;
      second_op  <= 1'b0;
      address    <= 11'd0;
    end else if (start) begin
      running    <= 1'b1;
      background <= 1'b1;
      element    <= 3'd0;
      second_op  <= 1'b0;
      address    <= 11'd0;
    end else if (running) begin
      second_op <= ~step_address;
      if (step_address) begin
        if (!last_address) begin
          address <= element_down ? address - 11'd1 : address + 11'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) || (element == 3'd3)) ? 11'd2047 : 11'd0;
        end else if (background) begin
          background <= 1'b0;
          element    <= 3'd0;
          address    <= 11'd0;
        end else begin
          running <= 1'b0;
        end
      end
    end
  end

  assign test_en     = busy;
  assign test_we     = op_write;
  assign test_addr   = address;
  assign test_bit    = op_value;
  assign test_dir_ce = running;
  assign test_pos_ce = running & (address[10:8] == 3'd0);

  // ---------------------------------------------------------------------------
  // Compare: read data against the expected bit in 16-bit groups, then the
  // groups are combined a cycle later, to keep the macro output path short
  // ---------------------------------------------------------------------------
  logic             check_dir;
  logic             check_pos;
  logic             check_value;
  logic [1:0][2:0]  dir_group_fail;
  logic [7:0][15:0] pos_group_fail;
  logic             late_dir;
  logic             late_pos;
  logic [9:0]       top_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_dir <= 1'b0;
      check_pos <= 1'b0;
      late_dir  <= 1'b0;
      late_pos  <= 1'b0;
    end else begin
      check_dir <= running & ~op_write;
      check_pos <= running & ~op_write & (address[10:8] == 3'd0);
      late_dir  <= check_dir;
      late_pos  <= check_pos;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= op_value;
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < 3; k++) begin
        dir_group_fail[m][k] <= dir_rdata[m][13*k +: 13] != {13{check_value}};
      end
    end
    for (int m = 0; m < 8; m++) begin
      for (int k = 0; k < 16; k++) begin
        pos_group_fail[m][k] <= pos_rdata[m][16*k +: 16] != {16{check_value}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_fail <= 10'd0;
    end else if (start) begin
      top_fail <= 10'd0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (late_dir && (dir_group_fail[m] != 3'd0)) begin
          top_fail[m] <= 1'b1;
        end
      end
      for (int m = 0; m < 8; m++) begin
        if (late_pos && (pos_group_fail[m] != 16'd0)) begin
          top_fail[2+m] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run control, partition results
  // ---------------------------------------------------------------------------
  logic [3:0]       part_done_q;
  logic [3:0][17:0] part_fail_q;
  logic [81:0]      fail_map;
  logic             finish;

  always_ff @(posedge clk) begin
    part_done_q <= part_done;
    part_fail_q <= part_fail;
  end

  // the top sequence outlasts every partition run by far, so a partition's
  // done flag seen after it belongs to this run
  assign finish = busy & ~start & ~running & ~check_dir & ~late_dir & (&part_done_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      run        <= 4'd0;
      fail_map   <= 82'd0;
      part_start <= 1'b0;
    end else begin
      part_start <= start;
      if (start) begin
        busy     <= 1'b1;
        done     <= 1'b0;
        run      <= run + 4'd1;
        fail_map <= 82'd0;
      end else if (finish) begin
        busy     <= 1'b0;
        done     <= 1'b1;
        fail_map <= {part_fail_q[3], part_fail_q[2], part_fail_q[1], part_fail_q[0], top_fail};
      end
    end
  end

  assign fail = |fail_map;

  // ---------------------------------------------------------------------------
  // Result copies
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_fail_copy <= 82'd0;
    end else if (axi_copy_load) begin
      axi_fail_copy <= fail_map;
    end
  end

  // The TAP reads its copy at Capture-DR once the synchronized acknowledge
  // equals the request, whatever the core reset does, so the copy changes
  // only when a status request is answered: a core reset leaves it as it is,
  // and a request answered in reset copies the result as the reset leaves it.
  always_ff @(posedge clk) begin
    if (tap_status_event) begin
      tap_copy <= {fail_map, fail, done, run};
    end
  end

endmodule
