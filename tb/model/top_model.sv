// =============================================================================
// top_model.sv : transaction model of rsm_top decisions
// =============================================================================

package top_model_pkg;

  // ===========================================================================
  // Constants and records
  // ===========================================================================

  localparam int COMMAND_EVALUATE = 2;
  localparam int COMMAND_CLOSE    = 3;

  localparam int VERDICT_UNMAPPED = 0;
  localparam int VERDICT_MAPPED   = 1;
  localparam int VERDICT_NO_SLOT  = 2;

  // One beat as the partition sees it, or one evaluate or close command
  typedef struct {
    bit               is_command;
    int               command;
    int               offset;
    bit [7:0]         valid;
    bit [7:0][14:0]   position;
    bit [7:0]         strand;
    longint           cycle;
  } action_t;

  typedef struct {
    int               offset;
    bit [7:0]         flag;
    bit [7:0][4:0]    inbin;
    longint           seq;
  } log_entry_t;

  typedef struct {
    int               verdict;
    int               best_bin;
    int               best_count;
    int               chain;
    bit               by_close;
  } outcome_t;

  // ===========================================================================
  // Partition slot: histogram, top-8 set, watch list, seed log, chains
  // ===========================================================================

  class slot_model;

    int unsigned  histogram [int];
    bit           watch_valid [8];
    int           watch_bin   [8];
    longint       watch_since [8];
    log_entry_t   seed_log [$];
    longint       next_seq;
    bit           decided;
    outcome_t     outcome;

    function new();
      for (int column = 0; column < 8; column++) begin
        watch_valid[column] = 0;
        watch_bin[column]   = 0;
        watch_since[column] = 0;
      end
      next_seq = 0;
      decided  = 0;
    endfunction

    // Set in rank order (higher count, then lower bin), nonzero ranked_bins only
    function void top_set(output int ranked_bins [$], output int ranked_counts [$]);
      int all_bins [$];
      bit taken [int];
      ranked_bins   = {};
      ranked_counts = {};
      foreach (histogram[bin]) begin
        all_bins.push_back(bin);
      end
      for (int rank = 0; rank < 8; rank++) begin
        int best      = -1;
        int best_cnt  = 0;
        foreach (all_bins[i]) begin
          int bin = all_bins[i];
          if (taken.exists(bin)) continue;
          if (best < 0 || histogram[bin] > best_cnt || (histogram[bin] == best_cnt && bin < best)) begin
            best     = bin;
            best_cnt = histogram[bin];
          end
        end
        if (best < 0) break;
        taken[best] = 1;
        ranked_bins.push_back(best);
        ranked_counts.push_back(best_cnt);
      end
    endfunction

    function void hit_beat(action_t beat);
      bit [7:0]       flag;
      bit [7:0][4:0]  inbin;
      log_entry_t     entry;
      flag  = '0;
      inbin = '0;
      for (int word = 0; word < 8; word++) begin
        int diagonal;
        int bin;
        if (!beat.valid[word]) continue;
        if (beat.strand[word]) diagonal = (int'(beat.position[word]) + beat.offset) & 32767;
        else                   diagonal = (int'(beat.position[word]) - beat.offset) & 32767;
        bin = (int'(beat.strand[word]) << 10) | (diagonal >> 5);
        for (int column = 0; column < 8; column++) begin
          if (watch_valid[column] && watch_bin[column] == bin && !flag[column]) begin
            flag[column]  = 1;
            inbin[column] = diagonal[4:0];
          end
        end
        if (!histogram.exists(bin)) histogram[bin] = 1;
        else if (histogram[bin] < 255) histogram[bin] = histogram[bin] + 1;
      end
      if (flag != 0) begin
        entry.offset = beat.offset;
        entry.flag   = flag;
        entry.inbin  = inbin;
        entry.seq    = next_seq;
        next_seq++;
        seed_log.push_back(entry);
        if (seed_log.size() > 16) void'(seed_log.pop_front());
      end
    endfunction

    function void find_chain(input int drift, output int best, output int best_column);
      best        = 0;
      best_column = 0;
      for (int column = 0; column < 8; column++) begin
        int  run;
        int  longest;
        bit  have_previous;
        int  previous_offset;
        int  previous_inbin;
        if (!watch_valid[column]) continue;
        run           = 0;
        longest       = 0;
        have_previous = 0;
        previous_offset = 0;
        previous_inbin  = 0;
        foreach (seed_log[i]) begin
          int inbin;
          int distance;
          if (seed_log[i].seq < watch_since[column]) continue;
          if (!seed_log[i].flag[column]) continue;
          inbin    = int'(seed_log[i].inbin[column]);
          distance = inbin > previous_inbin ? inbin - previous_inbin : previous_inbin - inbin;
          if (have_previous && seed_log[i].offset > previous_offset && distance <= drift) run++;
          else run = 1;
          if (run > longest) longest = run;
          have_previous   = 1;
          previous_offset = seed_log[i].offset;
          previous_inbin  = inbin;
        end
        if (longest > best) begin
          best        = longest;
          best_column = column;
        end
      end
    endfunction

    function void update_watch();
      int  ranked_bins [$];
      int  ranked_counts [$];
      bit  kept [8];
      bit  placed [int];
      top_set(ranked_bins, ranked_counts);
      for (int column = 0; column < 8; column++) begin
        kept[column] = 0;
        if (!watch_valid[column]) continue;
        foreach (ranked_bins[i]) begin
          if (ranked_bins[i] == watch_bin[column]) begin
            kept[column]          = 1;
            placed[ranked_bins[i]]       = 1;
          end
        end
      end

      // Columns that lose their bin become empty and ignore older entries
      for (int column = 0; column < 8; column++) begin
        if (watch_valid[column] && !kept[column]) begin
          watch_valid[column] = 0;
          watch_since[column] = next_seq;
        end
      end

      // New ranked_bins in rank order to the lowest free columns
      foreach (ranked_bins[i]) begin
        if (placed.exists(ranked_bins[i])) continue;
        for (int column = 0; column < 8; column++) begin
          if (!watch_valid[column]) begin
            watch_valid[column] = 1;
            watch_bin[column]   = ranked_bins[i];
            watch_since[column] = next_seq;
            break;
          end
        end
      end
    endfunction

    function void decide(int verdict, int chain, int best_column, bit by_close);
      int ranked_bins [$];
      int ranked_counts [$];
      top_set(ranked_bins, ranked_counts);
      decided            = 1;
      outcome.verdict    = verdict;
      outcome.chain      = chain;
      outcome.by_close   = by_close;
      outcome.best_count = ranked_bins.size() > 0 ? ranked_counts[0] : 0;
      if (verdict == VERDICT_MAPPED) outcome.best_bin = watch_bin[best_column];
      else                           outcome.best_bin = ranked_bins.size() > 0 ? ranked_bins[0] : 0;
    endfunction

    // Returns 1 when the action produces the slot's decision
    function bit apply(action_t action, int chain_len, int drift);
      int chain;
      int column;
      if (decided) return 0;
      if (!action.is_command) begin
        hit_beat(action);
        return 0;
      end
      find_chain(drift, chain, column);
      if (action.command == COMMAND_EVALUATE) begin
        if (chain >= chain_len) begin
          decide(VERDICT_MAPPED, chain, column, 0);
          return 1;
        end
        update_watch();
        return 0;
      end
      decide(chain >= chain_len ? VERDICT_MAPPED : VERDICT_UNMAPPED, chain, column, 1);
      return 1;
    endfunction

  endclass

  // ===========================================================================
  // Read: top-level read state, its partition slot and its action history
  // ===========================================================================

  class read_model;

    int           read_id;
    int           channel;
    int           group;
    int           event_count;
    bit [23:0]    kmer;
    int           window_hash [$];
    int           window_offset [$];
    int           last_seed_offset;
    action_t      actions [$];
    slot_model    slot;
    bit           open;
    bit           no_slot;
    bit           may_be_no_slot;
    bit           decided;
    bit [63:0]    acceptable [$];
    bit           partial;

    function new(int id, int chan);
      read_id          = id;
      channel          = chan;
      group            = (chan >> 7) & 3;
      event_count      = 0;
      kmer             = '0;
      last_seed_offset = -1;
      slot             = new();
      open             = 1;
      no_slot          = 0;
      may_be_no_slot   = 0;
      decided          = 0;
      partial          = 0;
    endfunction

    function bit [24:0] key();
      return {channel[8:0], read_id[15:0]};
    endfunction

  endclass

  // ===========================================================================
  // Top model: quantizer, seed path, index, loader and read table
  // ===========================================================================

  class top_model;

    // Configuration registers
    int           threshold [15];
    int           eval_events;
    int           event_limit;
    int           chain_len;
    int           drift;

    // Index memories and loader
    bit [38:0]    directory [2][2048];
    bit [255:0]   positions [8][256];
    bit           armed;
    int           load_target;
    int           load_count;
    bit           index_valid;

    // Read table
    read_model    open_read [int];
    read_model    reads [bit [24:0]];

    // Counters
    int unsigned  drop_events;
    int unsigned  drop_refill;
    int unsigned  no_slot_count;

    // Statistics
    int unsigned  events;
    int unsigned  seeds;
    int unsigned  hit_beats;
    int unsigned  hits;
    int unsigned  ambiguous_starts;
    int unsigned  partial_closes;
    int unsigned  in_order_closes;
    int unsigned  decisions_checked;
    int unsigned  decisions_mapped;

    // Cycles before a new start in which a seed may still trail its close,
    // and the cycle before which the bench saw the seed path idle
    int           close_window;
    longint       settled_cycle;
    string        message;

    function new();
      close_window  = 2000;
      settled_cycle = 0;
      reset_config();
      armed       = 0;
      load_target = 0;
      load_count  = 0;
      index_valid = 0;
      drop_events = 0;
      drop_refill = 0;
      no_slot_count = 0;
      events = 0;
      seeds = 0;
      hit_beats = 0;
      hits = 0;
      ambiguous_starts = 0;
      partial_closes = 0;
      in_order_closes = 0;
      decisions_checked = 0;
      decisions_mapped = 0;
    endfunction

    function void reset_config();
      for (int k = 0; k < 15; k++) threshold[k] = 4096 * (k + 1);
      eval_events = 64;
      event_limit = 2000;
      chain_len   = 6;
      drift       = 2;
    endfunction

    // -------------------------------------------------------------------------
    // Resets and memory test
    // -------------------------------------------------------------------------

    function void core_reset();
      reset_config();
      open_read.delete();
      reads.delete();
      armed         = 0;
      load_target   = 0;
      load_count    = 0;
      index_valid   = 0;
      drop_events   = 0;
      drop_refill   = 0;
      no_slot_count = 0;
    endfunction

    function void memory_test_passed();
      for (int m = 0; m < 2; m++) for (int row = 0; row < 2048; row++) directory[m][row] = '0;
      for (int m = 0; m < 8; m++) for (int row = 0; row < 256; row++) positions[m][row] = '0;
      index_valid = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Loader
    // -------------------------------------------------------------------------

    function void arm(int count);
      armed       = 1;
      load_target = count;
      load_count  = 0;
      index_valid = 0;
    endfunction

    function void write_beat(int beat, bit [255:0] data);
      if (beat < 2048) begin
        positions[beat >> 8][beat & 255] = data;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          int bucket = 4 * (beat - 2048) + lane;
          directory[bucket >> 11][bucket & 2047] = data[64*lane +: 39];
        end
      end
    endfunction

    function void refill_beat(bit [255:0] data);
      if (!armed) begin
        drop_refill++;
        return;
      end
      write_beat(load_count, data);
      load_count++;
      if (load_count == load_target) begin
        armed       = 0;
        index_valid = 1;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Seed path
    // -------------------------------------------------------------------------

    function int quantize(int level);
      int code = 0;
      for (int k = 0; k < 15; k++) if (threshold[k] <= level) code++;
      return code;
    endfunction

    function bit [63:0] decision_word(read_model read, outcome_t outcome);
      bit [63:0] word = '0;
      word[15:0]  = read.read_id[15:0];
      word[24:16] = read.channel[8:0];
      word[26:25] = outcome.verdict[1:0];
      word[37:27] = outcome.best_bin[10:0];
      word[45:38] = outcome.best_count[7:0];
      word[50:46] = outcome.chain[4:0];
      word[51]    = outcome.by_close;
      return word;
    endfunction

    function void apply_live(read_model read, action_t action);
      read.actions.push_back(action);
      if (read.slot.apply(action, chain_len, drift) && !read.decided) begin
        read.decided = 1;
        read.acceptable = {decision_word(read, read.slot.outcome)};
        if (read.slot.outcome.verdict == VERDICT_MAPPED) decisions_mapped++;
      end
    endfunction

    function void issue_seed(read_model read, int hash, int offset, longint cycle);
      int        bucket;
      bit [38:0] entry;
      int        first;
      int        count;
      int        last;
      bucket = hash & 4095;
      entry  = directory[bucket >> 11][bucket & 2047];
      first  = int'(entry[13:0]);
      count  = int'(entry[28:14]);
      seeds++;
      if (count == 0) return;
      last = first + count - 1;
      if (last > 16383) last = 16383;
      for (int row = first >> 3; row <= (last >> 3); row++) begin
        action_t beat;
        beat.is_command = 0;
        beat.command    = 0;
        beat.offset     = offset;
        beat.cycle      = cycle;
        beat.valid      = '0;
        beat.position   = '0;
        beat.strand     = '0;
        for (int word = 0; word < 8; word++) begin
          int        position = 8 * row + word;
          bit [31:0] value;
          if (position < first || position > last) continue;
          value = positions[position >> 11][(position >> 3) & 255][32*word +: 32];
          beat.valid[word]    = 1;
          beat.position[word] = value[14:0];
          beat.strand[word]   = value[15];
          hits++;
        end
        hit_beats++;
        apply_live(read, beat);
      end
    endfunction

    function void command(read_model read, int kind, longint cycle);
      action_t action;
      action.is_command = 1;
      action.command    = kind;
      action.offset     = 0;
      action.valid      = '0;
      action.position   = '0;
      action.strand     = '0;
      action.cycle      = cycle;
      apply_live(read, action);
    endfunction

    function void read_event(read_model read, int level, longint cycle);
      int code;
      int offset;
      code   = quantize(level);
      offset = read.event_count;
      if (read.event_count < 2047) read.event_count++;
      read.kmer = {read.kmer[19:0], code[3:0]};

      // k-mer hash into the four-entry window
      if (offset >= 5) begin
        bit [23:0] hash = read.kmer ^ {read.kmer[12:0], read.kmer[23:13]};
        read.window_hash.push_back(int'(hash));
        read.window_offset.push_back(offset);
        if (read.window_hash.size() > 4) begin
          void'(read.window_hash.pop_front());
          void'(read.window_offset.pop_front());
        end
      end

      // Minimizer, the older entry on a tie
      if (offset >= 8) begin
        int pick = 0;
        for (int i = 1; i < read.window_hash.size(); i++) begin
          if (read.window_hash[i] < read.window_hash[pick]) pick = i;
        end
        if (read.window_offset[pick] != read.last_seed_offset) begin
          read.last_seed_offset = read.window_offset[pick];
          issue_seed(read, read.window_hash[pick], read.window_offset[pick], cycle);
        end
      end

      // Close at or above the event limit, else evaluate at each multiple.
      // The start event counts, so a limit of 0 or 1 closes the read at once.
      if (read.event_count >= event_limit) begin
        command(read, COMMAND_CLOSE, cycle);
        read.open = 0;
        open_read.delete(read.channel);
      end else if (eval_events != 0 && read.event_count % eval_events == 0) begin
        command(read, COMMAND_EVALUATE, cycle);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Read table
    // -------------------------------------------------------------------------

    function void slot_use(int group, output int minimum, output int maximum);
      minimum = 0;
      maximum = 0;
      foreach (reads[key]) begin
        read_model read = reads[key];
        if (read.group != group || read.no_slot) continue;
        maximum++;
        if (!read.decided && !read.may_be_no_slot) minimum++;
      end
    endfunction

    // The close of a start may overtake seeds of the old read that are still
    // in flight, so every cut inside the close window is an accepted outcome.
    // The first option is the one with every earlier seed applied.
    function void close_by_start(read_model read, longint cycle);
      int first_cut;
      action_t close;
      close.is_command = 1;
      close.command    = COMMAND_CLOSE;
      close.offset     = 0;
      close.valid      = '0;
      close.position   = '0;
      close.strand     = '0;
      close.cycle      = cycle;
      first_cut = read.actions.size();
      while (first_cut > 0 && read.actions[first_cut - 1].cycle >= cycle - close_window
             && read.actions[first_cut - 1].cycle >= settled_cycle) first_cut--;
      if (first_cut < read.actions.size()) begin
        bit [63:0] options [$];
        for (int cut = read.actions.size(); cut >= first_cut; cut--) begin
          slot_model trial = new();
          bit        done  = 0;
          bit [63:0] word;
          for (int i = 0; i < cut && !done; i++) done = trial.apply(read.actions[i], chain_len, drift);
          if (!done) void'(trial.apply(close, chain_len, drift));
          word = decision_word(read, trial.outcome);
          if (!contains(options, word)) options.push_back(word);
        end
        apply_live(read, close);
        read.acceptable = options;
        read.partial    = options.size() > 1;
        if (read.partial) partial_closes++;
      end else begin
        apply_live(read, close);
      end
      read.open = 0;
    endfunction

    function void event_in(bit [63:0] word, longint cycle);
      int        level   = int'(word[15:0]);
      int        channel = int'(word[24:16]);
      bit        start   = word[25];
      int        read_id = int'(word[41:26]);
      int        group   = channel >> 7;
      read_model read;
      events++;

      if (!start) begin
        if (open_read.exists(channel)) read_event(open_read[channel], level, cycle);
        else drop_events++;
        return;
      end

      if (open_read.exists(channel)) begin
        close_by_start(open_read[channel], cycle);
        open_read.delete(channel);
      end

      read = new(read_id, channel);
      if (reads.exists(read.key())) begin
        message = $sformatf("bench reused read id %0d on channel %0d", read_id, channel);
        return;
      end
      reads[read.key()] = read;
      begin
        int minimum;
        int maximum;
        slot_use(group, minimum, maximum);
        // The new read is already in the table, so it is counted once here.
        if (minimum > 16) begin
          outcome_t none;
          none.verdict    = VERDICT_NO_SLOT;
          none.best_bin   = 0;
          none.best_count = 0;
          none.chain      = 0;
          none.by_close   = 0;
          read.no_slot    = 1;
          read.open       = 0;
          read.decided    = 1;
          read.acceptable = {decision_word(read, none)};
          no_slot_count++;
          return;
        end
        // The group is full only if decisions still on their way have not
        // freed their slots yet, so a slot and a no-slot decision are both
        // accepted for this read.
        if (maximum > 16) begin
          read.may_be_no_slot = 1;
          ambiguous_starts++;
        end
      end
      open_read[channel] = read;
      read_event(read, level, cycle);
    endfunction

    function bit contains(bit [63:0] list [$], bit [63:0] word);
      foreach (list[i]) if (list[i] == word) return 1;
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Decision check
    // -------------------------------------------------------------------------

    function bit check_decision(bit [63:0] word);
      bit [24:0] key = word[24:0];
      read_model read;
      decisions_checked++;
      if (!reads.exists(key)) begin
        message = $sformatf("unexpected decision %016h (no such read in flight)", word);
        return 0;
      end
      read = reads[key];
      if (read.may_be_no_slot && word[26:25] == 2'b10 && word[63:27] == '0) begin
        reads.delete(key);
        if (open_read.exists(read.channel) && open_read[read.channel] == read) open_read.delete(read.channel);
        return 1;
      end
      if (!read.decided) begin
        message = $sformatf("decision %016h for read %0d channel %0d before the model decides it", word, read.read_id, read.channel);
        return 0;
      end
      if (!contains(read.acceptable, word)) begin
        message = $sformatf("decision %016h for read %0d channel %0d, expected %s", word, read.read_id, read.channel, options_text(read));
        return 0;
      end
      if (read.partial && word == read.acceptable[0]) in_order_closes++;
      reads.delete(key);
      return 1;
    endfunction

    function string options_text(read_model read);
      string text = "";
      foreach (read.acceptable[i]) text = {text, (i == 0) ? "" : " or ", $sformatf("%016h", read.acceptable[i])};
      if (text == "") text = "nothing";
      return text;
    endfunction

    // Reads whose decision is due (decided in the model, not yet seen)
    function int due();
      int count = 0;
      foreach (reads[key]) if (reads[key].decided) count++;
      return count;
    endfunction

    function int outstanding();
      return reads.num();
    endfunction

    function string due_text();
      string text = "";
      int shown = 0;
      foreach (reads[key]) begin
        if (!reads[key].decided || shown >= 6) continue;
        text = {text, $sformatf(" [read %0d channel %0d: %s]", reads[key].read_id, reads[key].channel, options_text(reads[key]))};
        shown++;
      end
      return text;
    endfunction

  endclass

  // ===========================================================================
  // Check report of a run
  // ===========================================================================

  class bench_report;

    string   test_name;
    int      errors;
    longint  cycle;

    function new();
      errors = 0;
      cycle  = 0;
    endfunction

    function void fail(string text);
      errors++;
      $display("[cycle %0d] CHECK FAILED %s: %s", cycle, test_name, text);
    endfunction

    function void expect_equal(string what, longint got, longint expected);
      if (got != expected) fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, expected, got));
    endfunction

    function void note(string text);
      $display("[cycle %0d] %s: %s", cycle, test_name, text);
    endfunction

  endclass

endpackage
