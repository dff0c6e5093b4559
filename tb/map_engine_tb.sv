// =============================================================================
// map_engine_tb.sv : self-checking testbench of the mapping engine
// =============================================================================

`timescale 1ns / 1ps

// =============================================================================
// Partition ports
// =============================================================================

interface engine_ports (input logic clk);
  logic          rst_n;
  logic          hit_valid;
  logic          hit_ready;
  logic [255:0]  hit_data;
  logic          dec_valid;
  logic          dec_ready;
  logic [63:0]   dec_data;
  logic [4:0]    cfg_chain_len;
  logic [4:0]    cfg_drift;
  logic          mbist_start;
  logic          mbist_done;
  logic [17:0]   mbist_fail;
  logic          clear_done;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
endinterface

// =============================================================================
// Bench
// =============================================================================

import engine_model_pkg::*;

// The bench is a class so that the simulator keeps its tasks as functions
// instead of copying them into every caller.
class engine_bench;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // The bench never overrides LANES and cannot read it from the instance, so
  // the RTL default is restated here for the printed figure.
  localparam int LANES              = 5;

  localparam int BANKS              = 16;
  localparam int FIRST_ACCEPT_EDGE  = 260;
  localparam int MAX_ERRORS         = 20;

  // One March C- pass is ten operations on each of a bank's 256 rows, and the
  // top's run must end within 50,000 cycles.
  localparam int MBIST_MIN_CYCLES   = 2560;
  localparam int MBIST_MAX_CYCLES   = 49999;

  // Fault windows of the macro models under +macro_faults, in cycles
  localparam int FAULT_BANKS_FROM   = 12000;
  localparam int FAULT_LOGS_FROM    = 20000;
  localparam int FAULT_NONE_FROM    = 28000;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [255:0] data;
    longint     not_before;
  } offer_t;

  virtual engine_ports port;
  engine_model         model;

  string      test_name;
  real        period_ns;
  longint     cycle_limit;

  longint     cycle;
  longint     edge_after_reset;
  int         errors;
  int         rule_broken[string];

  offer_t     offers[$];
  longint     accept_history[$];
  longint     hits_accepted;
  longint     beats_accepted;

  int         dec_ready_percent;
  bit         dec_ready_hold_low;
  bit         junk_when_idle;
  bit         junk_in_empty_words;

  bit         dec_was_stalled;
  bit [63:0]  dec_stalled_data;
  longint     decision_cycle[SLOTS];
  bit [63:0]  decision_seen[$];

  bit         mbist_since_reset;
  bit         expect_clear_done;
  bit         expect_mbist_done;
  bit [17:0]  expected_mbist_fail;

  int         bench_generation[SLOTS];

  int         read_offset[SLOTS];
  int         read_bin   [SLOTS][2];
  int         read_inbin [SLOTS][2];
  int         read_noise [SLOTS][8];
  int         hits_sent  [SLOTS];

  function new(virtual engine_ports port, string test_name, real period_ns);
    this.port      = port;
    this.test_name = test_name;
    this.period_ns = period_ns;
    model          = new();
    cycle_limit    = 60000;
    for (int slot = 0; slot < SLOTS; slot++) begin
      bench_generation[slot] = 0;
      decision_cycle[slot]   = 0;
    end
    dec_ready_percent = 100;
    junk_when_idle    = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // A port rule broken every cycle is printed once and counted
  function void fail_rule(string rule, string message);
    if (!rule_broken.exists(rule)) begin
      rule_broken[rule] = 0;
      fail({message, " (printed once)"});
    end
    rule_broken[rule]++;
  endfunction

  task finish_run();
    foreach (rule_broken[rule]) begin
      $display("bench %s: rule %s broken in %0d cycles", test_name, rule, rule_broken[rule]);
    end
    $display("bench %s: %0d cycles, %0d beats accepted (%0d applied, %0d dropped), %0d hits, %0d decisions, %0d log entries",
             test_name, cycle, beats_accepted, model.beats_applied, model.beats_dropped, hits_accepted,
             model.decisions_matched, model.log_entries_written);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // One clock cycle
  // ---------------------------------------------------------------------------

  // Inputs change after the falling edge and are sampled with the outputs at
  // the rising edge, so every handshake is seen exactly as the design sees it.
  task step();
    bit         fire_hit;
    bit         fire_decision;
    bit [255:0] beat;

    if (offers.size() > 0 && offers[0].not_before <= cycle + 1) begin
      port.hit_valid = 1'b1;
      port.hit_data  = offers[0].data;
    end else begin
      port.hit_valid = 1'b0;
      if (junk_when_idle) begin
        for (int word = 0; word < 8; word++) begin
          port.hit_data[32*word +: 32] = $urandom;
        end
      end
    end
    port.dec_ready = !dec_ready_hold_low && ($urandom_range(99) < dec_ready_percent);

    @(posedge port.clk);
    cycle++;
    if (port.rst_n) begin
      edge_after_reset++;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
      finish_run();
    end

    // Reset and clearing rules, once the reset has acted
    if (!port.rst_n) begin
      if (cycle > 2) begin
        if (port.hit_ready)  fail_rule("reset_ready", "hit_ready is 1 while rst_n is low");
        if (port.dec_valid)  fail_rule("reset_valid", "dec_valid is 1 while rst_n is low");
        if (port.clear_done) fail_rule("reset_clear_done", "clear_done is 1 while rst_n is low");
      end
    end else begin
      if (edge_after_reset < FIRST_ACCEPT_EDGE && port.hit_ready) begin
        fail($sformatf("hit_ready is 1 at edge %0d after reset, the first accepting edge is %0d",
                       edge_after_reset, FIRST_ACCEPT_EDGE));
      end
      if (edge_after_reset == FIRST_ACCEPT_EDGE && !port.hit_ready && !mbist_since_reset) begin
        fail($sformatf("hit_ready is 0 at edge %0d after reset", FIRST_ACCEPT_EDGE));
      end
      if (edge_after_reset <= FIRST_ACCEPT_EDGE - 2 && port.clear_done) begin
        fail($sformatf("clear_done is 1 at edge %0d after reset, before clearing can end", edge_after_reset));
      end
      if (((edge_after_reset > FIRST_ACCEPT_EDGE && !mbist_since_reset) || expect_clear_done) &&
          !port.clear_done) begin
        fail_rule("clear_done_held", "clear_done is 0 after clearing ended, without a reset or a memory test start");
      end
      if (expect_mbist_done && (!port.mbist_done || port.mbist_fail != expected_mbist_fail)) begin
        fail($sformatf("mbist_done %0d mbist_fail %h changed without a start", port.mbist_done, port.mbist_fail));
      end
    end

    // An offered decision stays unchanged until taken
    if (port.rst_n && dec_was_stalled) begin
      if (!port.dec_valid) begin
        fail_rule("decision_held", "dec_valid fell before the decision was taken");
      end else if (port.dec_data != dec_stalled_data) begin
        fail_rule("decision_stable", $sformatf("dec_data changed while not taken: %s then %s",
                  decision_text(dec_stalled_data), decision_text(port.dec_data)));
      end
    end
    dec_was_stalled  = port.rst_n && port.dec_valid && !port.dec_ready;
    dec_stalled_data = port.dec_data;

    fire_hit      = port.rst_n && port.hit_valid && port.hit_ready;
    fire_decision = port.rst_n && port.dec_valid && port.dec_ready;

    if (fire_decision) begin
      string message;
      decision_cycle[port.dec_data[3:0]] = cycle;
      decision_seen.push_back(port.dec_data);
      if (!model.take_decision(port.dec_data, message)) begin
        fail(message);
      end
    end

    if (fire_hit) begin
      string message;
      beat = offers[0].data;
      void'(offers.pop_front());
      accept_history.push_back(cycle);
      beats_accepted++;
      for (int word = 0; word < 8; word++) begin
        hits_accepted += beat[32*word + 31];
      end
      if (!model.apply_beat(beat, message)) begin
        fail($sformatf("bench sequencing: %s", message));
      end
    end

    if (errors >= MAX_ERRORS) begin
      finish_run();
    end

    @(negedge port.clk);
  endtask

  // ---------------------------------------------------------------------------
  // Port helpers
  // ---------------------------------------------------------------------------

  task idle(int cycles);
    repeat (cycles) step();
  endtask

  function void offer(bit [255:0] data, longint not_before = 0);
    offer_t entry;
    entry.data       = data;
    entry.not_before = not_before;
    offers.push_back(entry);
  endfunction

  // Offer one beat behind the queued ones and wait for its acceptance
  task offer_wait(bit [255:0] data, output longint accepted_at, input longint not_before = 0);
    int     depth;
    int     taken;
    longint start;
    offer(data, not_before);
    depth = offers.size();
    taken = accept_history.size();
    start = cycle;
    while (accept_history.size() < taken + depth) begin
      step();
      if (cycle - start > 20000) begin
        fail("hit port took no beat for 20000 cycles");
        finish_run();
      end
    end
    accepted_at = accept_history[accept_history.size() - 1];
  endtask

  task wait_offers(int timeout = 20000);
    longint start;
    start = cycle;
    while (offers.size() > 0) begin
      step();
      if (cycle - start > timeout) begin
        fail($sformatf("%0d beats still not accepted after %0d cycles", offers.size(), timeout));
        finish_run();
      end
    end
  endtask

  // Every queued beat accepted and every expected decision taken
  task drain(int timeout = 20000);
    longint start;
    start = cycle;
    while (offers.size() > 0 || model.pending_decisions() > 0) begin
      step();
      if (cycle - start > timeout) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          for (int index = 0; index < model.expected[slot].size(); index++) begin
            fail($sformatf("expected decision never arrived: %s", decision_text(model.expected[slot][index])));
          end
        end
        fail($sformatf("drain timed out with %0d beats not accepted", offers.size()));
        finish_run();
      end
    end
  endtask

  task wait_closed(int slot, int timeout = 20000);
    longint start;
    start = cycle;
    while (model.state[slot] != SLOT_CLOSED || offers.size() > 0) begin
      step();
      if (cycle - start > timeout) begin
        fail($sformatf("slot %0d not decided after %0d cycles", slot, timeout));
        finish_run();
      end
    end
  endtask

  function bit [255:0] open_beat(int slot);
    bench_generation[slot] = (bench_generation[slot] + 1) % 4;
    return command_beat(slot, bench_generation[slot], COMMAND_OPEN);
  endfunction

  function bit [255:0] evaluate_beat(int slot);
    return command_beat(slot, bench_generation[slot], COMMAND_EVALUATE);
  endfunction

  function bit [255:0] close_beat(int slot);
    return command_beat(slot, bench_generation[slot], COMMAND_CLOSE);
  endfunction

  // Hit beat from bins and in-bin offsets, word k in lane k unless given
  function bit [255:0] hit_beat(int slot, int offset, int bin_list[$], int inbins[$], int lanes[$]);
    bit [255:0] beat;
    beat = '0;
    foreach (bin_list[index]) begin
      int lane;
      lane = (lanes.size() > index) ? lanes[index] : index;
      beat[32*lane +: 32] = hit_word(slot, 11'(offset), 11'(bin_list[index]), 5'(inbins[index]));
    end
    return beat;
  endfunction

  // One word, or the same bin and in-bin offset in several lanes
  function bit [255:0] single_hit(int slot, int offset, int bin, int inbin, int lane = 0);
    int bin_list[$];
    int inbins[$];
    int lanes[$];
    bin_list.push_back(bin);
    inbins.push_back(inbin);
    lanes.push_back(lane);
    return hit_beat(slot, offset, bin_list, inbins, lanes);
  endfunction

  function bit [255:0] pair_hit(int slot, int offset, int bin_a, int inbin_a, int bin_b, int inbin_b);
    int bin_list[$];
    int inbins[$];
    int lanes[$];
    bin_list.push_back(bin_a);
    bin_list.push_back(bin_b);
    inbins.push_back(inbin_a);
    inbins.push_back(inbin_b);
    return hit_beat(slot, offset, bin_list, inbins, lanes);
  endfunction

  function void configure(int chain_len, int drift);
    port.cfg_chain_len = 5'(chain_len);
    port.cfg_drift     = 5'(drift);
    model.chain_len    = chain_len;
    model.drift        = drift;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // rst_n falls and rises inside the low half of the clock, at the given
  // fractions of it. A length of zero gives a pulse with no rising edge inside.
  task apply_reset(int low_edges, real fall_at, real rise_at);
    real half;
    half = period_ns / 2.0;
    #(half * fall_at);
    port.rst_n = 1'b0;
    model.reset();
    offers.delete();
    dec_was_stalled   = 0;
    edge_after_reset  = 0;
    mbist_since_reset = 0;
    expect_clear_done = 0;
    expect_mbist_done = 0;
    if (low_edges == 0) begin
      #(half * (rise_at - fall_at));
      port.rst_n = 1'b1;
      return;
    end
    repeat (low_edges) step();
    #(half * rise_at);
    port.rst_n = 1'b1;
  endtask

  task wait_ready_after_reset();
    while (edge_after_reset < FIRST_ACCEPT_EDGE + 1) begin
      step();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  function void new_read_plan(int slot);
    read_offset[slot] = $urandom_range(40);
    for (int chain = 0; chain < 2; chain++) begin
      read_bin[slot][chain]   = $urandom_range(BINS - 1);
      read_inbin[slot][chain] = $urandom_range(2, 29);
    end
    for (int noise = 0; noise < 8; noise++) begin
      read_noise[slot][noise] = $urandom_range(BINS - 1);
    end
  endfunction

  // Two colinear diagonals, a few recurring bins and some scatter
  function bit [255:0] read_hit_beat(int slot);
    bit [255:0] beat;
    bit [7:0]   used;
    int         words;
    read_offset[slot] += $urandom_range(1, 3);
    if (read_offset[slot] > 2047) begin
      read_offset[slot] = 2047;
    end
    beat  = '0;
    used  = '0;
    words = $urandom_range(1, 8);
    for (int lane = 0; lane < 8; lane++) begin
      int pick;
      int bin;
      int inbin;
      if ($urandom_range(7) >= words && !(lane == 7 && used == 0)) begin
        if (junk_in_empty_words) begin
          beat[32*lane +: 31] = 31'($urandom);
        end
        continue;
      end
      pick = $urandom_range(99);
      if (pick < 45) begin
        bin   = read_bin[slot][0];
        inbin = read_inbin[slot][0] + $urandom_range(2) - 1;
      end else if (pick < 60) begin
        bin   = read_bin[slot][1];
        inbin = read_inbin[slot][1] + $urandom_range(4) - 2;
      end else if (pick < 90) begin
        bin   = read_noise[slot][$urandom_range(7)];
        inbin = $urandom_range(31);
      end else begin
        bin   = $urandom_range(BINS - 1);
        inbin = $urandom_range(31);
      end
      beat[32*lane +: 32] = hit_word(slot, 11'(read_offset[slot]), 11'(bin), 5'(inbin));
      used[lane] = 1'b1;
    end
    return beat;
  endfunction

  // Next beat of a random mix, from the model's view of every slot
  function bit [255:0] random_beat();
    int slot;
    int pick;
    slot = $urandom_range(SLOTS - 1);
    pick = $urandom_range(999);
    case (model.state[slot])
      SLOT_CLOSED: begin
        if (pick < 700) begin
          new_read_plan(slot);
          return command_beat(slot, (model.generation[slot] + 1) % 4, COMMAND_OPEN);
        end else if (pick < 850) begin
          return read_hit_beat(slot);
        end
        return command_beat(slot, $urandom_range(3), 2'($urandom_range(2, 3)));
      end
      SLOT_DECIDING: begin
        if (pick < 600) begin
          return read_hit_beat(slot);
        end
        return command_beat(slot, $urandom_range(3), 2'($urandom_range(2, 3)));
      end
      default: begin
        if (pick < 860) begin
          return read_hit_beat(slot);
        end else if (pick < 910) begin
          return command_beat(slot, model.generation[slot], COMMAND_EVALUATE);
        end else if (pick < 930) begin
          return command_beat(slot, model.generation[slot], COMMAND_CLOSE);
        end else if (pick < 960) begin
          return command_beat(slot, (model.generation[slot] + $urandom_range(1, 3)) % 4,
                              2'($urandom_range(2, 3)));
        end else if (pick < 980) begin
          return command_beat(slot, $urandom_range(3), COMMAND_OPEN);
        end
        return command_beat(slot, $urandom_range(3), COMMAND_NOP);
      end
    endcase
  endfunction

  task random_traffic(int cycles);
    repeat (cycles) begin
      if (offers.size() == 0) begin
        offer(random_beat());
      end
      step();
    end
  endtask

  // Close every open read with its own generation and take every decision
  task close_all();
    wait_offers();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (model.state[slot] == SLOT_OPEN) begin
        longint accepted;
        offer_wait(command_beat(slot, model.generation[slot], COMMAND_CLOSE), accepted);
      end
    end
    drain();
    for (int slot = 0; slot < SLOTS; slot++) begin
      bench_generation[slot] = model.generation[slot];
    end
  endtask

  // ===========================================================================
  // workload: full beats of uniform bins, hits per cycle
  // ===========================================================================

  function bit [255:0] uniform_beat(int slot);
    bit [255:0] beat;
    bit [10:0]  offset;
    offset = 11'($urandom);
    for (int lane = 0; lane < 8; lane++) begin
      bit [31:0] word;
      word        = $urandom;
      word[10:0]  = offset;
      word[30:27] = 4'(slot);
      word[31]    = 1'b1;
      beat[32*lane +: 32] = word;
    end
    return beat;
  endfunction

  // Reads close after 2,000 hits and open again once decided
  function bit [255:0] workload_beat();
    int open_slots[$];
    int slot;
    for (slot = 0; slot < SLOTS; slot++) begin
      if (model.state[slot] == SLOT_CLOSED) begin
        hits_sent[slot] = 0;
        return command_beat(slot, (model.generation[slot] + 1) % 4, COMMAND_OPEN);
      end
      if (model.state[slot] == SLOT_OPEN) begin
        open_slots.push_back(slot);
      end
    end
    if (open_slots.size() == 0) begin
      return uniform_beat($urandom_range(SLOTS - 1));
    end
    slot = open_slots[$urandom_range(open_slots.size() - 1)];
    if (hits_sent[slot] >= 2000) begin
      return command_beat(slot, model.generation[slot], COMMAND_CLOSE);
    end
    hits_sent[slot] += 8;
    return uniform_beat(slot);
  endfunction

  task test_workload();
    localparam int WARM_UP = 2000;
    localparam int WINDOW  = 20000;
    longint hits_start;
    longint window_start;
    real    rate;

    configure(6, 2);
    junk_when_idle    = 0;
    dec_ready_percent = 100;
    for (int slot = 0; slot < SLOTS; slot++) begin
      hits_sent[slot] = 0;
    end

    hits_start   = 0;
    window_start = 0;
    for (int count = 0; count < WARM_UP + WINDOW; count++) begin
      if (count == WARM_UP) begin
        hits_start   = hits_accepted;
        window_start = cycle;
        $display("workload: window from %0d ns", longint'($realtime));
      end
      if (offers.size() == 0) begin
        offer(workload_beat());
      end
      step();
      if (!port.hit_valid) begin
        fail("workload: hit_valid fell");
      end
    end
    $display("workload: window to %0d ns", longint'($realtime));
    rate = real'(hits_accepted - hits_start) / real'(cycle - window_start);
    $display("FIGURE hits_per_cycle %0.3f", rate);
    $display("FIGURE lanes %0d", LANES);
    $display("workload: %0d hits in %0d cycles, %0.3f hits per lane and cycle, %0d decisions",
             hits_accepted - hits_start, cycle - window_start, rate / LANES, model.decisions_matched);
    close_all();
  endtask

  // ===========================================================================
  // latency: hit acceptance to counter write, seen at the ports
  // ===========================================================================

  // A slot gets eight bins at count 2 and settles. A close then takes effect
  // two edges after its acceptance and gives E. A hit to a new bin is no
  // candidate, so its in-flight count falls at its counter write in cycle W
  // and a close accepted right behind it takes effect at W + 1. A hit to a
  // bin of the set is a candidate and falls when the tracker has handled it.
  localparam int WRITE_CYCLE = 7;

  function int latency_bin(int slot, int word);
    return 128 * slot + 16 * word + (word * 3 + slot) % BANKS;
  endfunction

  task prepare_latency_slot(int slot);
    int bin_list[$];
    int inbins[$];
    int lanes[$];
    longint accepted;
    for (int word = 0; word < 8; word++) begin
      bin_list.push_back(latency_bin(slot, word));
      inbins.push_back(word);
    end
    offer(open_beat(slot));
    offer(hit_beat(slot, 10, bin_list, inbins, lanes));
    offer_wait(hit_beat(slot, 11, bin_list, inbins, lanes), accepted);
    idle(60);
  endtask

  // Time from a hit's acceptance to the fall of its in-flight count, found
  // from the decision of a close accepted right behind it
  task timed_close(int slot, int bin, int lane, longint effect, output longint retired);
    longint close_at;
    longint hit_at;
    offer(single_hit(slot, 40, bin, 3, lane));
    offer_wait(close_beat(slot), close_at);
    hit_at = accept_history[accept_history.size() - 2];
    if (close_at != hit_at + 1) begin
      fail($sformatf("latency: close accepted %0d edges after the hit, not 1", close_at - hit_at));
    end
    wait_closed(slot);
    retired = decision_cycle[slot] - hit_at - 1 - effect;
  endtask

  task test_latency();
    longint effect;
    longint worst;
    longint close_at;
    int     slot;

    configure(6, 2);
    dec_ready_percent = 100;

    // Close to decision with nothing in flight
    effect = -1;
    for (int trial = 0; trial < 4; trial++) begin
      slot = trial;
      prepare_latency_slot(slot);
      offer_wait(close_beat(slot), close_at);
      wait_closed(slot);
      if (effect < 0) begin
        effect = decision_cycle[slot] - close_at - 2;
      end else if (decision_cycle[slot] - close_at - 2 != effect) begin
        fail($sformatf("latency: decision %0d edges after a settled close, %0d before",
                       decision_cycle[slot] - close_at, effect + 2));
      end
    end
    $display("latency: E = %0d, decision %0d edges after a settled close", effect, effect + 2);

    // A new bin in every lane and every bank, a close right behind. Each new
    // bin lies below the set's eighth bin, but its lower count keeps it out.
    worst = 0;
    for (int trial = 0; trial < 16; trial++) begin
      int lane;
      int bin;
      longint written;
      slot = (4 + trial) % SLOTS;
      lane = trial % 8;
      bin  = 128 * slot + 16 * (trial % 4) + trial;
      prepare_latency_slot(slot);
      timed_close(slot, bin, lane, effect, written);
      if (written != WRITE_CYCLE) begin
        fail($sformatf("latency: hit to bin %0d of slot %0d written in cycle %0d, not %0d",
                       bin, slot, written, WRITE_CYCLE));
      end
      if (written > worst) begin
        worst = written;
      end
    end
    $display("FIGURE hit_to_write_cycles %0d", worst);

    saturated_candidates(effect);
  endtask

  // A bin of a full set at 255 stays in the set, so one more hit to it is
  // still a candidate and retires as late as a hit to an unsaturated bin of
  // the set. Slot s saturates bin 0 of its set, which lies in bank s.
  task saturated_candidates(longint effect);
    longint candidate;
    longint retired;

    // Unsaturated bin of the set
    prepare_latency_slot(0);
    timed_close(0, latency_bin(0, 0), 0, effect, candidate);
    $display("latency: a candidate retires in cycle %0d", candidate);

    // Eight bins at count 2, then bin 0 to 255
    for (int slot = 0; slot < SLOTS; slot++) begin
      int bin_list[$];
      int inbins[$];
      int lanes[$];
      for (int word = 0; word < 8; word++) begin
        bin_list.push_back(latency_bin(slot, word));
        inbins.push_back(word);
      end
      offer(open_beat(slot));
      offer(hit_beat(slot, 10, bin_list, inbins, lanes));
      offer(hit_beat(slot, 11, bin_list, inbins, lanes));
    end
    for (int count = 2; count < 255; count += 8) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        int bin_list[$];
        int inbins[$];
        int lanes[$];
        for (int word = 0; word < 8 && count + word < 255; word++) begin
          bin_list.push_back(latency_bin(slot, 0));
          inbins.push_back(word);
        end
        offer(hit_beat(slot, 12 + count / 8, bin_list, inbins, lanes));
      end
      if (offers.size() > 32) begin
        wait_offers();
      end
    end
    wait_offers();
    idle(300);

    // One more hit to each saturated bin
    for (int slot = 0; slot < SLOTS; slot++) begin
      timed_close(slot, latency_bin(slot, 0), slot % 8, effect, retired);
      if (retired != candidate) begin
        fail($sformatf("latency: hit to saturated bin %0d of slot %0d retired in cycle %0d, a candidate in %0d",
                       latency_bin(slot, 0), slot, retired, candidate));
      end
    end
  endtask

  // ===========================================================================
  // row_forwarding: one row at distances of 1 to 4 cycles
  // ===========================================================================

  task test_row_forwarding();
    int distance_seen[5];
    configure(6, 2);
    for (int distance = 0; distance < 5; distance++) begin
      distance_seen[distance] = 0;
    end

    for (int round = 0; round < 4; round++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        int     bank;
        int     row;
        int     other_row;
        int     target;
        int     mode;
        int     offset;
        longint accepted;
        longint previous;

        bank      = (slot * 5 + round * 3) % BANKS;
        row       = (slot + round * 7) % 16;
        other_row = (row + 5) % 16;
        target    = (slot + round) % 8;
        mode      = (slot + round) % 5;

        if (model.state[slot] != SLOT_CLOSED) begin
          wait_closed(slot);
        end
        offer_wait(open_beat(slot), previous);
        offset = 1;
        for (int index = 0; index < 28; index++) begin
          int bin_list[$];
          int inbins[$];
          int lanes[$];
          int free_lanes[$];
          int distance;
          int pick;

          distance = (mode < 4) ? mode + 1 : (index % 4) + 1;
          for (int lane = 0; lane < 8; lane++) begin
            free_lanes.push_back(lane);
          end
          free_lanes.shuffle();

          // Target counter most often, a row mate or another row of the bank otherwise
          pick = $urandom_range(99);
          if (pick < 60 || index % 7 == 0) begin
            bin_list.push_back(128 * row + 16 * target + bank);
          end
          if (pick >= 40) begin
            bin_list.push_back(128 * row + 16 * ((target + $urandom_range(1, 7)) % 8) + bank);
          end
          if (pick % 5 == 0) begin
            bin_list.push_back(128 * other_row + 16 * $urandom_range(7) + bank);
          end
          if (index == 20) begin
            bin_list.delete();
            for (int counter = 0; counter < 8; counter++) begin
              bin_list.push_back(128 * row + 16 * counter + bank);
            end
          end
          foreach (bin_list[word]) begin
            inbins.push_back($urandom_range(31));
            lanes.push_back(free_lanes[word]);
          end
          offset += $urandom_range(1, 4);
          offer_wait(hit_beat(slot, offset, bin_list, inbins, lanes), accepted, previous + distance);
          if (index > 0 && accepted - previous <= 4) begin
            distance_seen[accepted - previous]++;
          end
          previous = accepted;
        end
        offer(close_beat(slot));
      end
    end
    drain();
    for (int distance = 1; distance <= 4; distance++) begin
      $display("row_forwarding: %0d beat pairs on one row at distance %0d", distance_seen[distance], distance);
      if (distance_seen[distance] < 100) begin
        fail($sformatf("only %0d beat pairs on one row at distance %0d", distance_seen[distance], distance));
      end
    end
  endtask

  // ===========================================================================
  // reopen: decision with parked beats and a queued close, then reopen
  // ===========================================================================

  // Variant 0: the second evaluate maps, so the parked beats and the close are
  // stale. Variant 1: the same, with the decision held until the port has
  // taken every stale beat, so the reopen lands in the cycle after it.
  // Variant 2: the evaluate does not map, the parked beats count and the
  // close decides.
  task reopen_variant(int variant);
    int     slot;
    int     other;
    int     bin_x;
    int     inbin_x;
    int     offset;
    longint accepted;
    longint decided_at;
    longint reopen_at;
    int     seen_before;

    slot    = 3;
    other   = 5;
    bin_x   = 600 + variant * 40;
    inbin_x = 7 + variant;

    if (model.state[other] == SLOT_CLOSED) begin
      offer(open_beat(other));
    end
    offer_wait(open_beat(slot), accepted);

    // Count on bin X and a few others, then a first evaluate
    for (int index = 0; index < 3; index++) begin
      offer(pair_hit(slot, 1 + index, bin_x, inbin_x, bin_x + 1 + index, 3));
    end
    offer(evaluate_beat(slot));

    // Colinear hits on X, logged in its column
    offset = 10;
    for (int index = 0; index < (variant == 2 ? 2 : 4); index++) begin
      offer(single_hit(slot, offset, bin_x, inbin_x, index));
      offer(pair_hit(other, 100 + index, bin_x, inbin_x, 1500, 0));
      offset++;
    end

    // Back to back: a hit in flight, the evaluate, two parked beats, the close
    // and stale beats behind it
    offer(pair_hit(slot, offset, bin_x, inbin_x, 200, 1));
    offset++;
    offer(evaluate_beat(slot));
    offer(pair_hit(slot, offset, bin_x, inbin_x, 300, 5));
    offer(pair_hit(slot, offset + 1, bin_x, inbin_x, bin_x, inbin_x));
    offer(close_beat(slot));
    offer(pair_hit(slot, offset + 2, bin_x, inbin_x, 302, 6));
    offer(single_hit(other, 200, 1501, 4));
    offer(pair_hit(slot, offset + 3, bin_x, inbin_x, bin_x, inbin_x));
    offer(evaluate_beat(slot));
    offer(single_hit(slot, offset + 4, bin_x, inbin_x));

    // Variant 1 holds the decision until the port has taken every beat
    seen_before = decision_seen.size();
    if (variant == 1) begin
      longint start;
      dec_ready_hold_low = 1;
      start = cycle;
      while (offers.size() > 0 && cycle - start < 400) begin
        step();
      end
      idle(20);
      dec_ready_hold_low = 0;
    end
    while (model.state[slot] != SLOT_CLOSED) begin
      if (offers.size() == 0 && variant != 1) begin
        offer(pair_hit(slot, offset + 5, bin_x, inbin_x, 304, 7));
      end
      step();
      if (decision_seen.size() - seen_before > 4 || cycle > cycle_limit - 100) begin
        fail("reopen: no decision for the parked read");
        finish_run();
      end
    end
    decided_at = decision_cycle[slot];

    // Open again in the cycle after the decision is taken
    offer_wait(open_beat(slot), reopen_at, decided_at + 1);
    $display("reopen %0d: decision taken at edge %0d, open accepted at edge %0d", variant, decided_at, reopen_at);

    // The new read shares bin X with the old one
    for (int index = 0; index < 5; index++) begin
      offer(pair_hit(slot, 1 + index, bin_x, inbin_x, 900 + index, 2));
    end
    offer(evaluate_beat(slot));
    for (int index = 0; index < 3; index++) begin
      offer(single_hit(slot, 20 + index, bin_x, inbin_x));
    end
    offer(close_beat(slot));
    wait_closed(slot);
  endtask

  task test_reopen();
    configure(4, 2);
    reopen_variant(0);
    reopen_variant(1);
    reopen_variant(2);
    dec_ready_percent = 60;
    reopen_variant(0);
    reopen_variant(2);
    close_all();
  endtask

  // ===========================================================================
  // bank_order: one set of hits in two bank orders
  // ===========================================================================

  function bit [255:0] flood_beat(int slot, int bank, int offset);
    int bin_list[$];
    int inbins[$];
    int lanes[$];
    for (int word = 0; word < 8; word++) begin
      bin_list.push_back(128 * ((word + offset) % 16) + 16 * (word % 8) + bank);
      inbins.push_back(word);
    end
    return hit_beat(slot, offset, bin_list, inbins, lanes);
  endfunction

  // Four reads get bins base to base + 6 at count 1, then late and early in
  // different orders, one of the bins' banks held busy by other slots. The
  // set must hold early and base to base + 6 for all four.
  task bank_order_round(int base, int late, int early, bit map_early);
    int        slots[4];
    int        flood_slots[2];
    bit [63:0] first;
    int        found;
    int        seen_before;

    slots       = '{1, 2, 3, 4};
    flood_slots = '{8, 9};
    seen_before = decision_seen.size();
    foreach (slots[index]) begin
      offer(open_beat(slots[index]));
    end
    foreach (flood_slots[index]) begin
      offer(open_beat(flood_slots[index]));
    end
    foreach (slots[index]) begin
      int bin_list[$];
      int inbins[$];
      int lanes[$];
      for (int bin = base; bin < base + 7; bin++) begin
        bin_list.push_back(bin);
        inbins.push_back(bin % 32);
      end
      offer(hit_beat(slots[index], 1, bin_list, inbins, lanes));
    end
    wait_offers();
    idle(30);

    // Slot 1: early's bank flooded, so late is written first
    for (int count = 0; count < 6; count++) begin
      offer(flood_beat(flood_slots[0], early % BANKS, 10 + count));
    end
    offer(pair_hit(slots[0], 2, late, 4, early, 4));
    // Slot 2: late's bank flooded, so early is written first
    for (int count = 0; count < 6; count++) begin
      offer(flood_beat(flood_slots[1], late % BANKS, 20 + count));
    end
    offer(pair_hit(slots[1], 2, early, 4, late, 4));
    // Slots 3 and 4: separate beats in both orders
    offer(single_hit(slots[2], 2, late, 4));
    offer(single_hit(slots[2], 3, early, 4));
    offer(single_hit(slots[3], 2, early, 4));
    offer(single_hit(slots[3], 3, late, 4));
    foreach (slots[index]) begin
      offer(evaluate_beat(slots[index]));
    end

    // Six colinear hits on late, three or six on early
    for (int index = 0; index < 6; index++) begin
      foreach (slots[slot_index]) begin
        if (index < 3 || map_early) begin
          offer(pair_hit(slots[slot_index], 10 + 2 * index, late, 10, early, 20));
        end else begin
          offer(single_hit(slots[slot_index], 10 + 2 * index, late, 10));
        end
      end
    end
    foreach (slots[index]) begin
      offer(close_beat(slots[index]));
    end
    foreach (flood_slots[index]) begin
      offer(close_beat(flood_slots[index]));
    end
    drain();

    // The four reads decide alike
    found = 0;
    first = '0;
    for (int index = seen_before; index < decision_seen.size(); index++) begin
      bit [63:0] word;
      word = decision_seen[index];
      if (word[3:0] >= 1 && word[3:0] <= 4) begin
        if (found == 0) begin
          first = word;
        end else if (word[32:6] != first[32:6]) begin
          fail($sformatf("bank_order: decisions differ: %s against %s",
                         decision_text(word), decision_text(first)));
        end
        found++;
      end
    end
    if (found != 4) begin
      fail($sformatf("bank_order: %0d decisions of the four reads", found));
    end
    $display("bank_order: %s", decision_text(first));
  endtask

  task test_bank_order();
    configure(6, 2);
    bank_order_round(100, 107, 50, 0);
    bank_order_round(200, 207, 150, 1);
    bank_order_round(1030, 1037, 1001, 0);
    bank_order_round(1030, 1037, 1001, 1);
  endtask

  // ===========================================================================
  // power_up: histograms start from random memory
  // ===========================================================================

  // Every bin of every slot once, an evaluate and short chains on the lowest
  // bins: counts and logs must start from zero.
  task full_coverage_reads();
    for (int slot = 0; slot < SLOTS; slot++) begin
      offer(open_beat(slot));
    end
    for (int group = 0; group < BINS / 8; group++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        int bin_list[$];
        int inbins[$];
        int lanes[$];
        for (int word = 0; word < 8; word++) begin
          bin_list.push_back(8 * ((group + slot * 16) % (BINS / 8)) + word);
          inbins.push_back((word + slot) % 32);
        end
        offer(hit_beat(slot, group, bin_list, inbins, lanes));
      end
      if (offers.size() > 32) begin
        wait_offers();
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      offer(evaluate_beat(slot));
    end
    for (int index = 0; index < 4; index++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        offer(pair_hit(slot, 300 + index, slot % 8, 5, (slot + 3) % 8, 9));
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      offer(close_beat(slot));
    end
    drain();
  endtask

  task test_power_up();
    configure(4, 1);
    dec_ready_percent = 80;
    full_coverage_reads();

    // Core reset in mid-traffic, then every slot again
    random_traffic(1500);
    apply_reset(6, 0.2, 0.7);
    wait_ready_after_reset();
    full_coverage_reads();
    random_traffic(400);
    close_all();
  endtask

  // ===========================================================================
  // column_change: watch-list columns across evaluations
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Column sweep: each column of each slot takes a new bin and holds the
  // longest chain of its read
  // ---------------------------------------------------------------------------

  bit [255:0] script[SLOTS][$];
  int         bins_taken[$];

  function int fresh_bin();
    int bin;
    do begin
      bin = $urandom_range(BINS - 1);
    end while (bin inside {bins_taken});
    bins_taken.push_back(bin);
    return bin;
  endfunction

  function void shuffled_lanes(output int lanes[$]);
    lanes.delete();
    for (int lane = 0; lane < 8; lane++) begin
      lanes.push_back(lane);
    end
    lanes.shuffle();
  endfunction

  function bit [255:0] with_word(bit [255:0] beat, int slot, int offset, int lane, int bin, int inbin);
    beat[32*lane +: 32] = hit_word(slot, 11'(offset), 11'(bin), 5'(inbin));
    return beat;
  endfunction

  // In-bin offset one step along a chain, never more than the drift
  function int chain_step(int index, int drift);
    case (index % 5)
      0:       return drift;
      1:       return -drift;
      2:       return 0;
      3:       return (drift > 0) ? 1 : 0;
      default: return (drift > 0) ? -1 : 0;
    endcase
  endfunction

  // Variant 0: eight bins fill the columns, two new bins replace the column
  // and a partner, and the higher-ranked new bin takes the lower column. The
  // last entries before the change lie on the old bin of the column, in line
  // with the eight colinear entries that its new bin then gets, which must
  // not join them.
  // Variant 1: one new bin replaces the column, 25 entries on other columns
  // wrap the log twice over, and the column then ties with the next column's
  // chain, so the lower column gives best_bin.
  // Both end with an entry that must break the chain: a step of drift + 1,
  // a step of 16 or more, or an offset that does not rise.
  function void sweep_script(int slot, int column, int variant, int drift);
    int         old_bins[$];
    int         new_bins[$];
    int         lanes[$];
    int         chain_bin;
    int         pair_bin;
    int         partner;
    int         chain_inbin;
    int         pair_inbin;
    int         offset;
    int         breaker;
    int         step;
    bit [255:0] beat;

    bins_taken.delete();
    for (int index = 0; index < 8; index++) begin
      old_bins.push_back(fresh_bin());
    end
    old_bins.sort();
    script[slot].push_back(open_beat(slot));

    // Eight bins at count 2 take columns 0 to 7 in bin order
    for (int round = 0; round < 2; round++) begin
      shuffled_lanes(lanes);
      beat = '0;
      for (int index = 0; index < 8; index++) begin
        beat = with_word(beat, slot, 1 + round, lanes[index], old_bins[index], $urandom_range(31));
      end
      script[slot].push_back(beat);
    end
    script[slot].push_back(evaluate_beat(slot));
    chain_inbin = $urandom_range(8, 23);
    pair_inbin  = $urandom_range(8, 23);

    if (variant == 0) begin
      int counts[2];
      int mode;
      partner = (column + 3) % 8;
      script[slot].push_back(single_hit(slot, 11, old_bins[partner], $urandom_range(31), $urandom_range(7)));

      new_bins.push_back(fresh_bin());
      new_bins.push_back(fresh_bin());
      new_bins.sort();
      chain_bin = (column < partner) ? new_bins[0] : new_bins[1];
      pair_bin  = (column < partner) ? new_bins[1] : new_bins[0];

      // Counts of the higher- and lower-ranked new bin: last, among the
      // kept bins by bin order, or first
      mode = $urandom_range(3);
      case (mode)
        0:       counts = '{5, 5};
        1:       counts = '{7, 7};
        2:       counts = '{9, 8};
        default: counts = '{8, 6};
      endcase
      if (column > partner) begin
        counts = '{counts[1], counts[0]};
      end

      for (int round = 0; round < 5; round++) begin
        int word;
        shuffled_lanes(lanes);
        beat = '0;
        word = 0;
        for (int index = 0; index < 8; index++) begin
          if (index != column && index != partner) begin
            beat = with_word(beat, slot, 3, lanes[word], old_bins[index], $urandom_range(31));
            word++;
          end
        end
        beat = with_word(beat, slot, 3, lanes[6], chain_bin, $urandom_range(31));
        beat = with_word(beat, slot, 3, lanes[7], pair_bin, $urandom_range(31));
        script[slot].push_back(beat);
      end
      if (counts[0] + counts[1] > 10) begin
        int word;
        shuffled_lanes(lanes);
        beat = '0;
        word = 0;
        for (int count = 5; count < counts[0]; count++) begin
          beat = with_word(beat, slot, 3, lanes[word], chain_bin, $urandom_range(31));
          word++;
        end
        for (int count = 5; count < counts[1]; count++) begin
          beat = with_word(beat, slot, 3, lanes[word], pair_bin, $urandom_range(31));
          word++;
        end
        script[slot].push_back(beat);
      end

      // The last two entries before the change lie on the column's chain
      script[slot].push_back(single_hit(slot, 10, old_bins[column], chain_inbin, $urandom_range(7)));
      script[slot].push_back(single_hit(slot, 12, old_bins[column], chain_inbin, $urandom_range(7)));
      script[slot].push_back(evaluate_beat(slot));
    end else begin
      partner   = (column < 7) ? column + 1 : -1;
      chain_bin = fresh_bin();
      pair_bin  = (partner >= 0) ? old_bins[partner] : -1;

      shuffled_lanes(lanes);
      beat = '0;
      for (int index = 0; index < 8; index++) begin
        beat = with_word(beat, slot, 3, lanes[index], (index == column) ? chain_bin : old_bins[index],
                         $urandom_range(31));
      end
      script[slot].push_back(beat);
      shuffled_lanes(lanes);
      beat = with_word('0, slot, 3, lanes[0], chain_bin, $urandom_range(31));
      beat = with_word(beat, slot, 3, lanes[1], chain_bin, $urandom_range(31));
      script[slot].push_back(beat);
      script[slot].push_back(evaluate_beat(slot));

      for (int index = 0; index < 25; index++) begin
        int other;
        do begin
          other = $urandom_range(7);
        end while (other == column || other == partner);
        script[slot].push_back(single_hit(slot, 15, old_bins[other], $urandom_range(31), $urandom_range(7)));
      end
    end

    // Eight colinear entries, the chain's word in every lane
    offset = 20;
    for (int index = 0; index < 8; index++) begin
      int chain_lane;
      int decoy;
      if (index > 0) begin
        chain_inbin += chain_step(index + slot + column, drift);
        pair_inbin  += chain_step(index + slot, drift);
        offset      += 1 + (index % 3 == 0);
      end
      chain_lane = (index + slot) % 8;
      shuffled_lanes(lanes);
      lanes = lanes.find(lane) with (lane != chain_lane);
      beat = with_word('0, slot, offset, chain_lane, chain_bin, chain_inbin);
      if (pair_bin >= 0 && (variant == 1 || index < 5)) begin
        beat = with_word(beat, slot, offset, lanes.pop_front(), pair_bin, pair_inbin);
      end

      // A kept bin far from its last entry, and a later word of the
      // chain's bin that the column must not take
      do begin
        decoy = $urandom_range(7);
      end while (decoy == column || decoy == partner);
      beat = with_word(beat, slot, offset, lanes.pop_front(), old_bins[decoy], (index % 2) ? 3 : 28);
      if (index % 3 == 1 && chain_lane < 7) begin
        int later[$];
        later = lanes.find(lane) with (lane > chain_lane);
        if (later.size() > 0) begin
          beat = with_word(beat, slot, offset, later[0], chain_bin, (chain_inbin + 16) % 32);
        end
      end
      script[slot].push_back(beat);
    end

    // Breaking entry
    breaker = (slot + 3 * column + variant) % 4;
    case (breaker)
      0: begin
        step = (chain_inbin + drift + 1 <= 31) ? drift + 1 : -(drift + 1);
        offset++;
      end
      1: begin
        step = (chain_inbin - drift - 1 >= 0) ? -(drift + 1) : drift + 1;
        offset++;
      end
      2: begin
        step = 16;
        for (int extra = drift; extra >= 0; extra--) begin
          if (chain_inbin + 16 + extra <= 31 || chain_inbin - 16 - extra >= 0) begin
            step = 16 + extra;
            break;
          end
        end
        if (chain_inbin + step > 31) begin
          step = -step;
        end
        offset++;
      end
      default: begin
        step = 0;
      end
    endcase
    script[slot].push_back(single_hit(slot, offset, chain_bin, chain_inbin + step, $urandom_range(7)));

    if (variant == 1 && slot % 2 == 0) begin
      script[slot].push_back(evaluate_beat(slot));
    end else begin
      script[slot].push_back(close_beat(slot));
    end
  endfunction

  // Sixteen rounds give every slot both variants in every column, all
  // slots at once with their beats interleaved
  task column_sweep();
    int expected_before;
    dec_ready_percent = 85;
    for (int round = 0; round < 16; round++) begin
      int drift;
      bit left;
      drift = round % 4;
      configure(8, drift);
      expected_before = model.decisions_expected;
      for (int slot = 0; slot < SLOTS; slot++) begin
        script[slot].delete();
        sweep_script(slot, ((round >> 1) + slot) % 8, (slot + round) % 2, drift);
      end
      do begin
        left = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (script[slot].size() > 0) begin
            offer(script[slot].pop_front());
            left = 1;
          end
        end
        if (offers.size() > 24) begin
          wait_offers();
        end
      end while (left);
      drain();
      if (model.decisions_expected - expected_before != SLOTS) begin
        fail($sformatf("column sweep round %0d gave %0d decisions", round,
                       model.decisions_expected - expected_before));
      end
    end
  endtask

  task test_column_change();
    cycle_limit = 120000;
    configure(6, 1);

    // Slot 6: A in column 0, then B takes column 0; the chains must not join
    offer(open_beat(6));
    offer(single_hit(6, 1, 300, 12));
    offer(evaluate_beat(6));
    for (int index = 0; index < 3; index++) begin
      offer(single_hit(6, 10 + 2 * index, 300, 12));
    end
    for (int bin = 310; bin < 318; bin++) begin
      for (int count = 0; count < 5; count++) begin
        offer(single_hit(6, 3, bin, count));
      end
    end
    offer(evaluate_beat(6));
    for (int index = 0; index < 3; index++) begin
      offer(single_hit(6, 16 + 2 * index, 310, 12));
    end
    offer(close_beat(6));

    // Slot 7: C stays in column 0 and its chain goes on
    offer(open_beat(7));
    offer(single_hit(7, 1, 400, 20));
    offer(evaluate_beat(7));
    for (int index = 0; index < 3; index++) begin
      offer(single_hit(7, 10 + 2 * index, 400, 20));
    end
    for (int bin = 401; bin < 408; bin++) begin
      offer(single_hit(7, 3, bin, 1));
    end
    offer(evaluate_beat(7));
    for (int index = 0; index < 3; index++) begin
      offer(single_hit(7, 16 + 2 * index, 400, 20));
    end
    offer(close_beat(7));

    // Slot 8: ranks change but bins keep their columns, the lower column wins
    offer(open_beat(8));
    for (int bin = 500; bin < 508; bin++) begin
      offer(single_hit(8, 1, bin, 0));
    end
    offer(evaluate_beat(8));
    for (int count = 0; count < 4; count++) begin
      offer(pair_hit(8, 2, 507, 30, 503, 30));
      offer(single_hit(8, 2, 507, 30));
    end
    offer(evaluate_beat(8));
    for (int index = 0; index < 6; index++) begin
      int bin_list[$];
      int inbins[$];
      int lanes[$];
      bin_list = '{507, 503, 505};
      inbins   = '{3, 17, 9};
      offer(hit_beat(8, 10 + index, bin_list, inbins, lanes));
    end
    offer(close_beat(8));

    // Slot 10: a ninth bin pushes the last one out and takes its column
    offer(open_beat(10));
    for (int bin = 800; bin < 808; bin++) begin
      offer(single_hit(10, 1, bin, 4));
    end
    offer(evaluate_beat(10));
    for (int index = 0; index < 4; index++) begin
      offer(single_hit(10, 10 + index, 807, 4));
    end
    offer(single_hit(10, 15, 790, 4));
    offer(single_hit(10, 16, 790, 4));
    offer(evaluate_beat(10));
    for (int index = 0; index < 3; index++) begin
      offer(pair_hit(10, 20 + index, 790, 4, 806, 4));
    end
    offer(close_beat(10));

    // Slot 11: the set grows between evaluations into empty columns
    offer(open_beat(11));
    offer(evaluate_beat(11));
    offer(single_hit(11, 1, 900, 6));
    offer(single_hit(11, 2, 900, 6));
    offer(evaluate_beat(11));
    for (int index = 0; index < 3; index++) begin
      offer(pair_hit(11, 5 + index, 900, 6, 901, 6));
    end
    offer(evaluate_beat(11));
    for (int index = 0; index < 3; index++) begin
      offer(pair_hit(11, 8 + index, 900, 6, 901, 6));
    end
    offer(close_beat(11));
    drain();

    // Slot 9: a chain partly overwritten in the 16-entry log
    configure(7, 1);
    offer(open_beat(9));
    offer(pair_hit(9, 1, 700, 8, 701, 8));
    offer(evaluate_beat(9));
    for (int index = 0; index < 10; index++) begin
      offer(single_hit(9, 10 + index, 700, 8));
    end
    for (int index = 0; index < 10; index++) begin
      offer(single_hit(9, 40 + 3 * index, 701, (index * 11) % 32));
    end
    offer(close_beat(9));

    // Slot 12: a wrapped log still maps on its last entries
    offer(open_beat(12));
    offer(single_hit(12, 1, 1200, 0));
    offer(evaluate_beat(12));
    for (int index = 0; index < 30; index++) begin
      offer(single_hit(12, 10 + index, 1200, (index < 20) ? (index * 7) % 32 : 16));
    end
    offer(close_beat(12));
    drain();

    // The same chains under a random mix of other slots
    configure(6, 1);
    dec_ready_percent = 70;
    random_traffic(3000);
    close_all();

    column_sweep();
  endtask

  // ===========================================================================
  // reset: core reset in mid-traffic, first accepting edge
  // ===========================================================================

  task test_reset();
    real fall_at[4];
    real rise_at[4];
    int  low_edges[4];
    int  offer_from[4];
    fall_at    = '{0.1, 0.5, 0.2, 0.05};
    rise_at    = '{0.3, 0.9, 0.6, 0.95};
    low_edges  = '{5, 2, 0, 20};
    offer_from = '{250, 260, 1, 259};
    configure(5, 2);
    dec_ready_percent = 70;

    for (int trial = 0; trial < 4; trial++) begin
      int     slot;
      longint first_accept;
      random_traffic(400 + 150 * trial);
      apply_reset(low_edges[trial], fall_at[trial], rise_at[trial]);
      slot = (trial * 5) % SLOTS;

      // Offered from edge offer_from on, taken exactly at the first accepting edge
      if (trial == 2) begin
        offer(single_hit(slot, 1, 5, 5), cycle + offer_from[trial]);
      end
      offer(open_beat(slot), cycle + offer_from[trial]);
      first_accept = 0;
      while (offers.size() > 0) begin
        int taken;
        taken = accept_history.size();
        step();
        if (accept_history.size() > taken && first_accept == 0) begin
          first_accept = edge_after_reset;
          if (first_accept != FIRST_ACCEPT_EDGE) begin
            fail($sformatf("reset %0d: first beat accepted at edge %0d after the release", trial, first_accept));
          end
        end
        if (edge_after_reset > FIRST_ACCEPT_EDGE + 10) begin
          fail($sformatf("reset %0d: beat not accepted by edge %0d", trial, edge_after_reset));
          finish_run();
        end
      end
      $display("reset %0d: first beat accepted at edge %0d after the release", trial, first_accept);
      for (int index = 0; index < 4; index++) begin
        offer(pair_hit(slot, 2 + index, (trial * 64 + index) % BINS, 3, 77, 3));
      end
      offer(close_beat(slot));
      wait_closed(slot);
    end
    random_traffic(500);
    close_all();
  endtask

  // ===========================================================================
  // commands: dropped beats and commands, generations, saturation
  // ===========================================================================

  task test_commands();
    longint accepted;
    configure(4, 2);
    dec_ready_percent = 75;

    // Beats and commands for slots never opened
    offer(single_hit(4, 1, 44, 4));
    offer(command_beat(5, 0, COMMAND_EVALUATE));
    offer(command_beat(5, 0, COMMAND_CLOSE));
    offer(command_beat(5, 1, COMMAND_CLOSE));
    offer(command_beat(6, 2, COMMAND_NOP));

    // Slot 2: a second open is dropped, so are commands of other generations
    offer(open_beat(2));
    offer(single_hit(2, 1, 20, 1));
    offer(command_beat(2, (bench_generation[2] + 1) % 4, COMMAND_OPEN));
    offer(single_hit(2, 2, 20, 1));
    offer(command_beat(2, (bench_generation[2] + 1) % 4, COMMAND_EVALUATE));
    offer(command_beat(2, (bench_generation[2] + 2) % 4, COMMAND_CLOSE));
    offer(command_beat(2, (bench_generation[2] + 3) % 4, COMMAND_CLOSE));
    offer(command_beat(2, bench_generation[2], COMMAND_NOP));
    offer(single_hit(2, 3, 21, 1));
    offer(close_beat(2));

    // Slot 4: the hit before its open must not count
    offer(open_beat(4));
    offer(single_hit(4, 2, 44, 4));
    offer(close_beat(4));
    drain();

    // Stale close of the old generation after a reopen
    offer(open_beat(2));
    offer(single_hit(2, 1, 30, 1));
    offer(command_beat(2, (bench_generation[2] + 3) % 4, COMMAND_CLOSE));
    offer(single_hit(2, 2, 31, 1));
    offer(close_beat(2));
    drain();

    // Every generation of one slot in turn, an evaluate that maps
    for (int round = 0; round < 6; round++) begin
      offer(open_beat(7));
      offer(single_hit(7, 1, 70 + round, 2));
      offer(evaluate_beat(7));
      for (int index = 0; index < 4; index++) begin
        offer(single_hit(7, 5 + index, 70 + round, 2, index));
      end
      offer(evaluate_beat(7));
      offer(single_hit(7, 20, 70 + round, 2));
      offer(close_beat(7));
      wait_closed(7);
    end

    // Saturation: 300 hits stop at 255; a lower bin at exactly 255 ties and wins
    offer(open_beat(9));
    for (int count = 0; count < 300; count += 8) begin
      int bin_list[$];
      int inbins[$];
      int lanes[$];
      for (int word = 0; word < 8 && count + word < 300; word++) begin
        bin_list.push_back(1900);
        inbins.push_back(word);
      end
      offer(hit_beat(9, 1 + count / 8, bin_list, inbins, lanes));
    end
    offer(evaluate_beat(9));
    for (int count = 0; count < 255; count++) begin
      offer(single_hit(9, 100, 1800, 5, count % 8));
    end
    offer(close_beat(9));

    // A bin at 256 hits must neither wrap nor leave the set
    offer(open_beat(10));
    for (int count = 0; count < 256; count++) begin
      offer(pair_hit(10, 1, 1000, 5, (count < 200) ? 1001 : 1002, 5));
    end
    offer(close_beat(10));
    drain();

    saturate_every_bank();
    queued_behind_command();
    chain_len_after_close();

    random_traffic(3000);
    close_all();
  endtask

  // Slot s drives one bin of bank s to 264 hits, which must stop at 255
  task saturate_every_bank();
    int saturated[SLOTS];
    for (int slot = 0; slot < SLOTS; slot++) begin
      saturated[slot] = 16 * $urandom_range(127) + slot;
      offer(open_beat(slot));
    end
    for (int count = 0; count < 33; count++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        int bin_list[$];
        int inbins[$];
        int lanes[$];
        for (int word = 0; word < 8; word++) begin
          bin_list.push_back(saturated[slot]);
          inbins.push_back((word + count) % 32);
        end
        offer(hit_beat(slot, 1 + count, bin_list, inbins, lanes));
      end
      if (offers.size() > 32) begin
        wait_offers();
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      offer(close_beat(slot));
    end
    drain();
  endtask

  // Two reads with a chain of 3 under chain_len 4 close unmapped. Eight edges
  // before the second one's decision is due, long after its close took
  // effect, chain_len falls to 3. That applies only to later commands, so the
  // decision stays unmapped.
  task chain_len_after_close();
    longint close_at;
    longint took;
    int     ready_percent;

    ready_percent     = dec_ready_percent;
    dec_ready_percent = 100;
    took              = 0;
    for (int read = 0; read < 2; read++) begin
      int slot;
      slot = 11 + read;
      offer(open_beat(slot));
      offer(single_hit(slot, 1, 1500 + read, 2));
      offer(evaluate_beat(slot));
      for (int index = 0; index < 3; index++) begin
        offer(single_hit(slot, 5 + index, 1500 + read, 2, index));
      end
      offer_wait(close_beat(slot), close_at);
      if (read == 1) begin
        while (cycle < close_at + took - 8) begin
          step();
        end
        port.cfg_chain_len = 5'd3;
      end
      wait_closed(slot);
      took = decision_cycle[slot] - close_at;
      configure(4, 2);
    end
    dec_ready_percent = ready_percent;
  endtask

  // A command waits behind another slot's command while beats of six reads
  // queue behind it. Each read has one valid word, in a lane of its own, so
  // its decision gives that word's bin.
  task queued_behind_command();
    for (int trial = 0; trial < 8; trial++) begin
      int first;
      int second;
      first  = 8 * (trial % 2);
      second = first + 1;
      offer(open_beat(first));
      offer(open_beat(second));
      for (int index = 0; index < 6; index++) begin
        offer(pair_hit(first, 1 + index, $urandom_range(BINS - 1), 3, $urandom_range(BINS - 1), 4));
      end
      for (int read = 0; read < 6; read++) begin
        offer(open_beat((first + 2 + read) % SLOTS));
      end
      wait_offers();
      offer(close_beat(first));
      offer(close_beat(second));
      for (int read = 0; read < 6; read++) begin
        int slot;
        int lane;
        bit [255:0] beat;
        slot = (first + 2 + read) % SLOTS;
        lane = (read + trial) % 8;
        beat = single_hit(slot, 5, $urandom_range(BINS - 1), $urandom_range(31), lane);
        for (int word = 0; word < 8; word++) begin
          if (word != lane) begin
            beat[32*word +: 31] = 31'($urandom);
          end
        end
        offer(beat);
      end
      for (int read = 0; read < 6; read++) begin
        offer(close_beat((first + 2 + read) % SLOTS));
      end
      drain();
    end
  endtask

  // ===========================================================================
  // memory_test: memory test, fail map, clearing after the run
  // ===========================================================================

  task run_mbist(bit [17:0] expected_fail, longint start_edge);
    longint started;
    longint took;
    longint done_at;
    longint ready_at;
    while (cycle + 1 < start_edge) begin
      step();
    end
    port.mbist_start = 1'b1;
    step();
    started           = cycle;
    port.mbist_start  = 1'b0;
    mbist_since_reset = 1;
    expect_clear_done = 0;
    expect_mbist_done = 0;
    do begin
      step();
      if (cycle - started == 3 && port.mbist_done) begin
        fail("mbist_done still high three edges after the start");
      end
      if (cycle - started >= 3 && port.hit_ready) begin
        fail_rule("mbist_ready", "hit_ready is 1 during the memory test");
      end
      if (cycle - started > MBIST_MAX_CYCLES) begin
        fail("mbist_done never rose");
        finish_run();
      end
    end while (!(port.mbist_done && cycle - started > 3));
    took = cycle - started;
    $display("memory_test: start to done %0d cycles, fail map %h", took, port.mbist_fail);
    if (took < MBIST_MIN_CYCLES) begin
      fail($sformatf("memory test took %0d cycles, fewer than March C- needs (%0d)", took, MBIST_MIN_CYCLES));
    end
    if (port.mbist_fail != expected_fail) begin
      fail($sformatf("mbist_fail %h, expected %h", port.mbist_fail, expected_fail));
    end
    expect_mbist_done   = 1;
    expected_mbist_fail = port.mbist_fail;

    // Clearing after the run, with a read offered at once that must count
    // from zero whenever the port takes it
    done_at = cycle;
    offer(open_beat(15));
    for (int index = 0; index < 8; index++) begin
      offer(pair_hit(15, 1 + index, 16 * index + 90 % 16, 1, 1440 + index, 2));
    end
    offer(close_beat(15));
    ready_at = 0;
    while (!(port.clear_done && port.hit_ready)) begin
      step();
      if (port.hit_ready && !port.clear_done) begin
        fail_rule("mbist_clear_ready", "hit_ready is 1 before clear_done after the memory test");
      end
      if (port.hit_ready && ready_at == 0) begin
        ready_at = cycle;
      end
      if (cycle - done_at > 2000) begin
        fail("clear_done and hit_ready not back 2000 cycles after the memory test");
        finish_run();
      end
    end
    $display("memory_test: hit_ready %0d and clear_done %0d cycles after done", ready_at - done_at, cycle - done_at);
    expect_clear_done = 1;
    wait_closed(15);
  endtask

  task test_memory_test();
    bit faults;
    faults = $test$plusargs("macro_faults");
    configure(5, 2);
    dec_ready_percent = 90;

    random_traffic(800);
    close_all();
    run_mbist(18'h0, 0);
    random_traffic(1500);
    close_all();

    // Row 90, bit 7 reads 1 in every bank, then in both seed logs
    if (faults) begin
      if (cycle > FAULT_BANKS_FROM) fail("memory_test: traffic ran into the fault windows");
      run_mbist(18'h0ffff, FAULT_BANKS_FROM + 200);
      if (cycle > FAULT_LOGS_FROM - 100) fail("memory_test: run too long for the fault windows");
      run_mbist(18'h30000, FAULT_LOGS_FROM + 200);
      if (cycle > FAULT_NONE_FROM - 100) fail("memory_test: run too long for the fault windows");
      run_mbist(18'h0, FAULT_NONE_FROM + 200);
      random_traffic(1500);
      close_all();
    end

    // A start straight after a run's clearing repeats it
    run_mbist(18'h0, 0);
    random_traffic(500);
    close_all();
  endtask

  // ===========================================================================
  // random: mixed slots, commands and hits with decision back-pressure
  // ===========================================================================

  task test_random();
    configure($urandom_range(3, 7), $urandom_range(0, 3));
    $display("random: chain_len %0d drift %0d", port.cfg_chain_len, port.cfg_drift);
    junk_in_empty_words = 1;
    for (int burst = 0; burst < 12; burst++) begin
      dec_ready_percent = $urandom_range(40, 100);
      random_traffic(1000);
      dec_ready_hold_low = 1;
      random_traffic($urandom_range(50, 300));
      dec_ready_hold_low = 0;
    end
    close_all();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  task run();
    port.rst_n         = 1'b0;
    port.hit_valid     = 1'b0;
    port.hit_data      = '0;
    port.dec_ready     = 1'b0;
    port.mbist_start   = 1'b0;
    port.test_mode     = 1'b0;
    port.scan_en       = 1'b0;
    port.scan_in       = '0;
    configure(6, 2);

    @(negedge port.clk);
    apply_reset(4, 0.0, 0.4);
    wait_ready_after_reset();

    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "row_forwarding": test_row_forwarding();
      "reopen":         test_reopen();
      "bank_order":     test_bank_order();
      "power_up":       test_power_up();
      "column_change":  test_column_change();
      "reset":          test_reset();
      "commands":       test_commands();
      "memory_test":    test_memory_test();
      "random":         test_random();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    idle(100);
    if (model.pending_decisions() != 0) begin
      fail("decisions still expected at the end");
    end
    finish_run();
  endtask

endclass

// =============================================================================
// Top
// =============================================================================

module map_engine_tb;

  logic clk;
  real  period_ns;

  engine_ports port (.clk(clk));

  map_engine dut (
    .clk           (clk),
    .rst_n         (port.rst_n),
    .hit_valid     (port.hit_valid),
    .hit_ready     (port.hit_ready),
    .hit_data      (port.hit_data),
    .dec_valid     (port.dec_valid),
    .dec_ready     (port.dec_ready),
    .dec_data      (port.dec_data),
    .cfg_chain_len (port.cfg_chain_len),
    .cfg_drift     (port.cfg_drift),
    .mbist_start   (port.mbist_start),
    .mbist_done    (port.mbist_done),
    .mbist_fail    (port.mbist_fail),
    .clear_done    (port.clear_done),
    .test_mode     (port.test_mode),
    .scan_en       (port.scan_en),
    .scan_in       (port.scan_in),
    .scan_out      (port.scan_out)
  );

  // Clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7143;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    engine_bench bench;
    string       test_name;
    int          seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #0;
    bench = new(port, test_name, period_ns);

    // Watchdog in simulated time, behind the cycle limit of the bench
    fork
      begin
        #(period_ns * 130000.0);
        $display("BENCH FAIL %s watchdog: simulated time limit reached", test_name);
        $finish;
      end
    join_none
    bench.run();
  end

endmodule
