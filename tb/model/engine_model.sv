// =============================================================================
// engine_model.sv : reference model of the mapping-engine partition
// =============================================================================

package engine_model_pkg;

  // ===========================================================================
  // Sizes and encodings
  // ===========================================================================

  localparam int SLOTS       = 16;
  localparam int BINS        = 2048;
  localparam int COLUMNS     = 8;
  localparam int LOG_ENTRIES = 16;

  localparam bit [1:0] COMMAND_NOP      = 2'b00;
  localparam bit [1:0] COMMAND_OPEN     = 2'b01;
  localparam bit [1:0] COMMAND_EVALUATE = 2'b10;
  localparam bit [1:0] COMMAND_CLOSE    = 2'b11;

  localparam bit [1:0] VERDICT_UNMAPPED = 2'b00;
  localparam bit [1:0] VERDICT_MAPPED   = 2'b01;

  // A slot is deciding from the command that decides its read until the
  // decision is taken at the port.
  typedef enum int {
    SLOT_CLOSED,
    SLOT_OPEN,
    SLOT_DECIDING
  } slot_state_t;

  typedef struct {
    int            offset;
    bit [7:0]      flag;
    bit [7:0][4:0] inbin;
    longint        seq;
  } log_entry_t;

  typedef struct {
    int verdict;
    int best_bin;
    int best_count;
    int chain;
    int by_close;
  } decision_t;

  // ===========================================================================
  // Word helpers
  // ===========================================================================

  function automatic bit [14:0] diagonal_of(bit [14:0] position, bit [10:0] offset, bit strand);
    if (strand) begin
      return position + 15'(offset);
    end
    return position - 15'(offset);
  endfunction

  function automatic bit [10:0] bin_of(bit [31:0] word);
    bit [14:0] diagonal;
    diagonal = diagonal_of(word[25:11], word[10:0], word[26]);
    return {word[26], diagonal[14:5]};
  endfunction

  function automatic bit [4:0] inbin_of(bit [31:0] word);
    bit [14:0] diagonal;
    diagonal = diagonal_of(word[25:11], word[10:0], word[26]);
    return diagonal[4:0];
  endfunction

  // Position that puts a hit of the given offset on bin and in-bin offset
  function automatic bit [14:0] position_for(bit [10:0] bin, bit [4:0] inbin, bit [10:0] offset);
    bit [14:0] diagonal;
    diagonal = {bin[9:0], inbin};
    if (bin[10]) begin
      return diagonal - 15'(offset);
    end
    return diagonal + 15'(offset);
  endfunction

  function automatic bit [31:0] hit_word(int slot, bit [10:0] offset, bit [10:0] bin, bit [4:0] inbin);
    bit [31:0] word;
    word        = '0;
    word[10:0]  = offset;
    word[25:11] = position_for(bin, inbin, offset);
    word[26]    = bin[10];
    word[30:27] = 4'(slot);
    word[31]    = 1'b1;
    return word;
  endfunction

  function automatic bit [255:0] command_beat(int slot, int generation, bit [1:0] command);
    bit [255:0] beat;
    beat        = '0;
    beat[24:23] = 2'(generation);
    beat[26:25] = command;
    beat[30:27] = 4'(slot);
    return beat;
  endfunction

  function automatic bit [63:0] decision_word(int slot, int generation, decision_t decision);
    bit [63:0] word;
    word        = '0;
    word[3:0]   = 4'(slot);
    word[5:4]   = 2'(generation);
    word[7:6]   = 2'(decision.verdict);
    word[18:8]  = 11'(decision.best_bin);
    word[26:19] = 8'(decision.best_count);
    word[31:27] = 5'(decision.chain);
    word[32]    = 1'(decision.by_close);
    return word;
  endfunction

  function automatic string decision_text(bit [63:0] word);
    return $sformatf("slot %0d gen %0d verdict %0d best_bin %0d best_count %0d chain %0d by_close %0d upper %h",
                     word[3:0], word[5:4], word[7:6], word[18:8], word[26:19], word[31:27], word[32],
                     word[63:33]);
  endfunction

  // ===========================================================================
  // Partition model
  // ===========================================================================

  class engine_model;

    // Configuration
    int              chain_len;
    int              drift;

    // Slot context
    slot_state_t     state      [SLOTS];
    int              generation [SLOTS];
    bit [7:0]        histogram  [SLOTS][BINS];
    bit              watch_valid[SLOTS][COLUMNS];
    bit [10:0]       watch_bin  [SLOTS][COLUMNS];
    longint          watch_from [SLOTS][COLUMNS];
    log_entry_t      seed_log   [SLOTS][$];
    longint          log_seq    [SLOTS];

    // Expected decisions, oldest first for each slot
    bit [63:0]       expected   [SLOTS][$];

    // Statistics
    int              beats_applied;
    int              beats_dropped;
    int              hits_applied;
    int              decisions_expected;
    int              decisions_matched;
    int              log_entries_written;
    int              evaluations;

    function new();
      chain_len = 6;
      drift     = 2;
      reset();
    endfunction

    // Core reset: every slot closed and cleared, pending decisions lost
    function void reset();
      for (int slot = 0; slot < SLOTS; slot++) begin
        state[slot]      = SLOT_CLOSED;
        generation[slot] = 0;
        clear_slot(slot);
        expected[slot].delete();
      end
    endfunction

    function void clear_slot(int slot);
      for (int bin = 0; bin < BINS; bin++) begin
        histogram[slot][bin] = 0;
      end
      for (int column = 0; column < COLUMNS; column++) begin
        watch_valid[slot][column] = 0;
        watch_bin[slot][column]   = 0;
        watch_from[slot][column]  = 0;
      end
      seed_log[slot].delete();
      log_seq[slot] = 0;
    endfunction

    function int pending_decisions();
      int total;
      total = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        total += expected[slot].size();
      end
      return total;
    endfunction

    // -------------------------------------------------------------------------
    // Top-8 set, rank order (higher count, then lower bin)
    // -------------------------------------------------------------------------

    function void top_set(int slot, output int ranked[$]);
      ranked.delete();
      for (int bin = 0; bin < BINS; bin++) begin
        int place;
        if (histogram[slot][bin] == 0) begin
          continue;
        end
        place = ranked.size();
        for (int rank = 0; rank < ranked.size(); rank++) begin
          if (histogram[slot][bin] > histogram[slot][ranked[rank]]) begin
            place = rank;
            break;
          end
        end
        if (place < COLUMNS) begin
          ranked.insert(place, bin);
          if (ranked.size() > COLUMNS) begin
            void'(ranked.pop_back());
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Colinear chains over the seed log
    // -------------------------------------------------------------------------

    function void find_chain(int slot, output int best_length, output int best_column);
      best_length = 0;
      best_column = -1;
      for (int column = 0; column < COLUMNS; column++) begin
        int  run;
        int  longest;
        bit  first;
        int  previous_offset;
        int  previous_inbin;
        if (!watch_valid[slot][column]) begin
          continue;
        end
        run     = 0;
        longest = 0;
        first   = 1;
        previous_offset = 0;
        previous_inbin  = 0;
        foreach (seed_log[slot][index]) begin
          log_entry_t entry;
          int         inbin;
          entry = seed_log[slot][index];
          if (entry.seq < watch_from[slot][column] || !entry.flag[column]) begin
            continue;
          end
          inbin = int'(entry.inbin[column]);
          if (!first && entry.offset > previous_offset &&
              (inbin - previous_inbin <= drift) && (previous_inbin - inbin <= drift)) begin
            run++;
          end else begin
            run = 1;
          end
          first           = 0;
          previous_offset = entry.offset;
          previous_inbin  = inbin;
          if (run > longest) begin
            longest = run;
          end
        end
        if (longest > best_length) begin
          best_length = longest;
          best_column = column;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Watch list update at an evaluation that does not map
    // -------------------------------------------------------------------------

    function void update_watch_list(int slot);
      int ranked[$];
      bit kept[COLUMNS];
      bit placed[COLUMNS];
      top_set(slot, ranked);
      for (int column = 0; column < COLUMNS; column++) begin
        kept[column] = 0;
        if (watch_valid[slot][column]) begin
          foreach (ranked[rank]) begin
            if (ranked[rank] == int'(watch_bin[slot][column])) begin
              kept[column] = 1;
            end
          end
        end
      end
      for (int rank = 0; rank < COLUMNS; rank++) begin
        placed[rank] = 0;
      end
      foreach (ranked[rank]) begin
        for (int column = 0; column < COLUMNS; column++) begin
          if (kept[column] && int'(watch_bin[slot][column]) == ranked[rank]) begin
            placed[rank] = 1;
          end
        end
      end

      // Columns that lose their bin become free and forget the log
      for (int column = 0; column < COLUMNS; column++) begin
        if (!kept[column]) begin
          if (watch_valid[slot][column]) begin
            watch_from[slot][column] = log_seq[slot];
          end
          watch_valid[slot][column] = 0;
        end
      end

      // New ranked in rank order take the lowest free columns
      foreach (ranked[rank]) begin
        if (placed[rank]) begin
          continue;
        end
        for (int column = 0; column < COLUMNS; column++) begin
          if (!watch_valid[slot][column] && !kept[column]) begin
            watch_valid[slot][column] = 1;
            watch_bin[slot][column]   = 11'(ranked[rank]);
            watch_from[slot][column]  = log_seq[slot];
            kept[column]              = 1;
            break;
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Decision at an evaluate or close command
    // -------------------------------------------------------------------------

    function bit decide(int slot, bit by_close, output decision_t decision);
      int ranked[$];
      int length;
      int column;
      bit mapped;
      top_set(slot, ranked);
      find_chain(slot, length, column);
      mapped = (length >= chain_len) && (column >= 0);
      decision.verdict    = mapped ? int'(VERDICT_MAPPED) : int'(VERDICT_UNMAPPED);
      decision.chain      = length;
      decision.by_close   = int'(by_close);
      decision.best_count = (ranked.size() > 0) ? int'(histogram[slot][ranked[0]]) : 0;
      if (mapped) begin
        decision.best_bin = int'(watch_bin[slot][column]);
      end else begin
        decision.best_bin = (ranked.size() > 0) ? ranked[0] : 0;
      end
      return mapped || by_close;
    endfunction

    // -------------------------------------------------------------------------
    // One beat accepted at the port, in acceptance order
    // -------------------------------------------------------------------------

    // Returns 0 when the beat breaks a rule the bench must keep.
    function bit apply_beat(bit [255:0] beat, output string message);
      bit [7:0] valid;
      int       slot;
      message = "";
      for (int word = 0; word < 8; word++) begin
        valid[word] = beat[32*word + 31];
      end

      if (valid == 0) begin
        bit [1:0] command;
        int       command_generation;
        decision_t decision;
        command            = beat[26:25];
        command_generation = int'(beat[24:23]);
        slot               = int'(beat[30:27]);
        case (command)
          COMMAND_OPEN: begin
            if (state[slot] == SLOT_DECIDING) begin
              message = $sformatf("open offered to slot %0d before its decision was taken", slot);
              return 0;
            end
            if (state[slot] == SLOT_OPEN) begin
              beats_dropped++;
              return 1;
            end
            clear_slot(slot);
            state[slot]      = SLOT_OPEN;
            generation[slot] = command_generation;
            beats_applied++;
          end
          COMMAND_EVALUATE, COMMAND_CLOSE: begin
            if (state[slot] != SLOT_OPEN || command_generation != generation[slot]) begin
              beats_dropped++;
              return 1;
            end
            beats_applied++;
            evaluations++;
            if (decide(slot, command == COMMAND_CLOSE, decision)) begin
              expected[slot].push_back(decision_word(slot, generation[slot], decision));
              decisions_expected++;
              state[slot] = SLOT_DECIDING;
            end else begin
              update_watch_list(slot);
            end
          end
          default: begin
            beats_dropped++;
          end
        endcase
        return 1;
      end

      // Hit beat: every valid word must carry the same slot and offset
      slot = -1;
      begin
        int beat_offset;
        log_entry_t entry;
        bit any;
        beat_offset = -1;
        for (int word = 0; word < 8; word++) begin
          if (!valid[word]) begin
            continue;
          end
          if (slot < 0) begin
            slot        = int'(beat[32*word + 27 +: 4]);
            beat_offset = int'(beat[32*word +: 11]);
          end else if (slot != int'(beat[32*word + 27 +: 4]) || beat_offset != int'(beat[32*word +: 11])) begin
            message = "hit beat with mixed slot or offset";
            return 0;
          end
        end
        if (state[slot] != SLOT_OPEN) begin
          beats_dropped++;
          return 1;
        end
        beats_applied++;

        // Seed log entry against the watch list in force
        entry.offset = beat_offset;
        entry.flag   = '0;
        entry.inbin  = '0;
        entry.seq    = log_seq[slot];
        any          = 0;
        for (int column = 0; column < COLUMNS; column++) begin
          if (!watch_valid[slot][column]) begin
            continue;
          end
          for (int word = 0; word < 8; word++) begin
            bit [31:0] hit;
            hit = beat[32*word +: 32];
            if (valid[word] && bin_of(hit) == watch_bin[slot][column]) begin
              entry.flag[column]  = 1'b1;
              entry.inbin[column] = inbin_of(hit);
              any                 = 1;
              break;
            end
          end
        end
        if (any) begin
          seed_log[slot].push_back(entry);
          if (seed_log[slot].size() > LOG_ENTRIES) begin
            void'(seed_log[slot].pop_front());
          end
          log_seq[slot]++;
          log_entries_written++;
        end

        // Counters
        for (int word = 0; word < 8; word++) begin
          if (valid[word]) begin
            int bin;
            bin = int'(bin_of(beat[32*word +: 32]));
            if (histogram[slot][bin] != 8'd255) begin
              histogram[slot][bin]++;
            end
            hits_applied++;
          end
        end
      end
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Decision taken at the port
    // -------------------------------------------------------------------------

    function bit take_decision(bit [63:0] word, output string message);
      int        slot;
      bit [63:0] wanted;
      slot    = int'(word[3:0]);
      message = "";
      if (expected[slot].size() == 0) begin
        message = $sformatf("unexpected decision: %s", decision_text(word));
        return 0;
      end
      wanted = expected[slot].pop_front();
      if (word != wanted) begin
        message = $sformatf("decision mismatch\n  expected %s\n  got      %s",
                            decision_text(wanted), decision_text(word));
        return 0;
      end
      decisions_matched++;
      if (state[slot] == SLOT_DECIDING && expected[slot].size() == 0) begin
        state[slot] = SLOT_CLOSED;
      end
      return 1;
    endfunction

  endclass

endpackage
