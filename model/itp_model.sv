`timescale 1ns/1ps

package itp_model_pkg;

  localparam int MAX_TABLES = 14;
  localparam int WAYS = 8;
  localparam int SETS = 128;
  localparam int ROWS = 256;
  localparam int RECORDS = 16;
  localparam int HISTORY_NIBBLES = 240;
  localparam int ALLOC_RING = 1024;
  localparam int EDGE_LOG = 256;              // clock edges kept for the transfer window
  localparam realtime LATER = 1.0e15;         // a time not reached yet

  // HISTORY LENGTHS

  function automatic int history_length(int num_tables, int table_index);
    int lengths[MAX_TABLES];
    case (num_tables)
      10: lengths = '{0, 4, 8, 16, 32, 60, 124, 244, 484, 960, 0, 0, 0, 0};
      11: lengths = '{0, 4, 8, 12, 24, 44, 84, 156, 284, 524, 960, 0, 0, 0};
      12: lengths = '{0, 4, 8, 12, 20, 36, 60, 108, 184, 320, 556, 960, 0, 0};
      13: lengths = '{0, 4, 8, 12, 16, 28, 48, 80, 132, 216, 356, 584, 960, 0};
      14: lengths = '{0, 4, 8, 12, 16, 24, 40, 60, 96, 156, 244, 384, 608, 960};
      default: $fatal(1, "itp_model: NUM_TABLES %0d is outside 10 to 14", num_tables);
    endcase
    return lengths[table_index];
  endfunction

  // ADDRESS FIELDS

  // Every field is taken from the folded address, whose bits 45:21 and 1:0 are 0, so folding
  // it again changes nothing.
  function automatic bit [45:0] fold_pc(bit [45:0] pc);
    bit [45:0] folded = {25'h0, pc[20:2], 2'b00};
    for (int i = 0; i < 12; i++)
      folded[9 + i] = pc[9 + i] ^ pc[21 + i] ^ pc[33 + i];
    folded[9] = folded[9] ^ pc[45];
    return folded;
  endfunction

  function automatic bit [6:0] address_set(bit [45:0] pc);
    bit [45:0] folded = fold_pc(pc);
    return folded[8:2];
  endfunction

  function automatic bit [11:0] address_tag(bit [45:0] pc);
    bit [45:0] folded = fold_pc(pc);
    return folded[20:9];
  endfunction

  function automatic bit [3:0] path_bits(bit [45:0] pc);
    bit [45:0] folded = fold_pc(pc);
    return folded[5:2] ^ folded[9:6];
  endfunction

  function automatic bit [7:0] base_index(bit [45:0] pc);
    bit [45:0] folded = fold_pc(pc);
    return folded[9:2] ^ folded[17:10];
  endfunction

  function automatic byte saturate_up(byte weight);
    return (weight == 8'sd127) ? weight : byte'(weight + 8'sd1);
  endfunction

  function automatic byte saturate_down(byte weight);
    return (weight == -8'sd128) ? weight : byte'(weight - 8'sd1);
  endfunction

  // RECORD

  class itp_record;
    int alloc;
    int accept_edge;
    bit [45:0] pc;
    bit [6:0] set;
    bit [11:0] tag;
    bit [7:0] index[MAX_TABLES];
    bit looked_up;
    bit hit;
    int best;
    int runner;
    int margin;
    bit low_margin;
    bit [45:0] best_target;
    bit killed;
    bit resolved;
    bit [45:0] resolved_target;
    bit mispredict;

    function itp_record copy();
      itp_record twin = new();
      twin.alloc = alloc;
      twin.accept_edge = accept_edge;
      twin.pc = pc;
      twin.set = set;
      twin.tag = tag;
      twin.index = index;
      twin.looked_up = looked_up;
      twin.hit = hit;
      twin.best = best;
      twin.runner = runner;
      twin.margin = margin;
      twin.low_margin = low_margin;
      twin.best_target = best_target;
      twin.killed = killed;
      twin.resolved = resolved;
      twin.resolved_target = resolved_target;
      twin.mispredict = mispredict;
      return twin;
    endfunction
  endclass

  // UPDATE IN FLIGHT

  class itp_update;
    int issue_edge;
    itp_record rec;
    bit allocated;
    int trained;
    int demoted;
    byte new_weight[MAX_TABLES][WAYS];
    bit new_valid[WAYS];
    bit [11:0] new_tag[WAYS];
    bit [45:0] new_target[WAYS];
    bit new_recent[WAYS];
  endclass

  // CORE DOMAIN

  class itp_model;
    int num_tables;
    int lengths[MAX_TABLES];
    int verbose;

    // memories
    byte weight[MAX_TABLES][ROWS][WAYS];
    bit entry_valid[WAYS][SETS];
    bit [11:0] entry_tag[WAYS][SETS];
    bit [45:0] entry_target[WAYS][SETS];
    bit entry_recent[WAYS][SETS];

    // configuration copy
    bit predict_enable;
    bit train_enable;
    bit [7:0] threshold;

    // reset and start-up
    int reset_count;
    bit ready_enabled;
    bit in_reset;
    int release_edge;
    int sweep_left;

    // macro enables at the last edge, the same for every macro
    bit access_known;
    bit mem_ce;
    bit mem_we;

    // records and allocations
    itp_record slot[RECORDS];
    itp_record inflight[$];
    itp_update updates[$];
    int head;
    int tail;
    int furthest_lo;   // furthest tail, not counting a removed request taken at its squash edge
    int furthest_hi;   // furthest tail, counting it
    bit [3:0] path_of[ALLOC_RING];
    int edge_num = 0;
    int last_issue_edge;
    bit squash_reg;
    int shift_pending;
    bit resolve_pending;
    bit [3:0] resolve_id;
    bit [45:0] resolve_target;
    bit resolve_mispredict;
    int resolve_edge;

    // counters
    int unsigned lookups;
    int unsigned hits;
    int unsigned low_margins;
    int unsigned mispredicts;
    int unsigned updates_issued;
    int unsigned allocations;
    int unsigned squashes;

    // outputs for the cycle after the last edge
    bit req_ready;
    bit rslv_ready;
    bit pred_valid;
    bit [45:0] pred_target;
    bit pred_hit;
    bit pred_low_margin;
    bit [3:0] pred_id;
    int pred_alloc;

    // events of the last edge
    bit ev_reset;
    bit ev_release;
    bit ev_accept;
    int ev_accept_alloc;
    bit ev_squash;
    bit ev_removed;
    int ev_removed_from;
    int ev_removed_count;
    bit ev_update;
    int ev_update_alloc;
    bit ev_retire;
    int ev_retire_alloc;
    bit ev_resolve_applied;
    int ev_resolve_alloc;
    int ambiguous_squashes = 0;

    function new(int num_tables);
      this.num_tables = num_tables;
      for (int t = 0; t < MAX_TABLES; t++)
        lengths[t] = (t == 0 || t >= num_tables) ? 0 : history_length(num_tables, t);
      verbose = 0;
      reset_count = 0;
      in_reset = 0;
      clear_state();
    endfunction

    // STATE CLEARING

    function void clear_state();
      for (int t = 0; t < MAX_TABLES; t++)
        for (int r = 0; r < ROWS; r++)
          for (int w = 0; w < WAYS; w++)
            weight[t][r][w] = 0;
      for (int w = 0; w < WAYS; w++)
        for (int s = 0; s < SETS; s++) begin
          entry_valid[w][s] = 0;
          entry_tag[w][s] = 0;
          entry_target[w][s] = 0;
          entry_recent[w][s] = 0;
        end
      for (int i = 0; i < RECORDS; i++)
        slot[i] = null;
      inflight.delete();
      updates.delete();
      head = 0;
      tail = 0;
      furthest_lo = 0;
      furthest_hi = 0;
      last_issue_edge = -100;
      squash_reg = 0;
      shift_pending = 0;
      resolve_pending = 0;
      ready_enabled = 0;
      sweep_left = 0;
      lookups = 0;
      hits = 0;
      low_margins = 0;
      mispredicts = 0;
      updates_issued = 0;
      allocations = 0;
      squashes = 0;
      predict_enable = 1;
      train_enable = 1;
      threshold = 8'h20;
      req_ready = 0;
      rslv_ready = 0;
      pred_valid = 0;
      pred_target = 0;
      pred_hit = 0;
      pred_low_margin = 0;
      pred_id = 0;
      pred_alloc = -1;
    endfunction

    // QUERIES

    function bit active();
      return reset_count == 2;
    endfunction

    function bit awaiting_ready();
      return active() && !ready_enabled;
    endfunction

    function int live();
      return tail - head;
    endfunction

    function bit idle();
      return live() == 0 && inflight.size() == 0 && updates.size() == 0 && shift_pending == 0;
    endfunction

    function itp_record live_record(bit [3:0] id);
      itp_record r = slot[id];
      if (r == null)
        return null;
      if (r.alloc < head || r.alloc >= tail)
        return null;
      return r;
    endfunction

    function void set_config(bit [1:0] control, bit [7:0] new_threshold);
      predict_enable = control[0];
      train_enable = control[1];
      threshold = new_threshold;
    endfunction

    // The bench holds req_ready low until the block raises it after a reset, because the
    // sweep and configuration transfer times are not fixed by the interface.
    function void enable_ready();
      ready_enabled = 1;
      req_ready = compute_req_ready();
    endfunction

    function bit compute_req_ready();
      return ready_enabled && !squash_reg && shift_pending == 0 &&
             last_issue_edge != edge_num && last_issue_edge != edge_num - 2 &&
             live() <= RECORDS - 1;
    endfunction

    // SQUASH WINDOW

    function int named_allocation(int furthest, bit [3:0] id);
      int low = furthest - RECORDS;
      return low + (((int'(id) - low) % RECORDS) + RECORDS) % RECORDS;
    endfunction

    // Returns the tail after the squash, and whether the request taken at its edge is removed.
    function void squash_effect(int furthest, int tail_now, bit [3:0] id, bit next, bit taken,
                                output int new_tail, output bit remove_taken);
      int named;
      new_tail = tail_now;
      remove_taken = 0;
      if (next) begin
        remove_taken = taken;
        return;
      end
      named = named_allocation(furthest, id);
      if (named < 0)
        return;
      remove_taken = taken;
      if (named < tail_now)
        new_tail = named;
    endfunction

    // A removed request taken at the squash edge may or may not count towards the furthest
    // tail, so the bench avoids a squash whose outcome depends on it. Called before the edge.
    function bit squash_ambiguous(bit [3:0] id, bit next, bit taken);
      int tail_lo, tail_hi;
      bit taken_lo, taken_hi;
      squash_effect(furthest_lo, tail, id, next, taken, tail_lo, taken_lo);
      squash_effect(furthest_hi, tail, id, next, taken, tail_hi, taken_hi);
      return tail_lo != tail_hi || taken_lo != taken_hi;
    endfunction

    // LOOKUP

    function void compute_index(itp_record r);
      bit [7:0] base = base_index(r.pc);
      bit [7:0] folded = 0;
      r.index = '{default: 0};
      r.index[0] = base;
      for (int i = 0; i < HISTORY_NIBBLES; i++) begin
        int older = r.alloc - 1 - i;
        bit [3:0] nibble = (older >= 0) ? path_of[older % ALLOC_RING] : 4'h0;
        if (i % 2 == 0)
          folded[3:0] = folded[3:0] ^ nibble;
        else
          folded[7:4] = folded[7:4] ^ nibble;
        for (int t = 1; t < num_tables; t++)
          if (lengths[t] == 4 * (i + 1))
            r.index[t] = base ^ folded;
      end
    endfunction

    function void do_lookup(itp_record r);
      int score[WAYS];
      bit candidate[WAYS];
      int best = -1;
      int runner = -1;
      for (int w = 0; w < WAYS; w++) begin
        candidate[w] = entry_valid[w][r.set] && entry_tag[w][r.set] == r.tag;
        score[w] = 0;
        for (int t = 0; t < num_tables; t++)
          score[w] += int'(weight[t][r.index[t]][w]);
      end
      for (int w = 0; w < WAYS; w++)
        if (candidate[w] && (best < 0 || score[w] > score[best]))
          best = w;
      for (int w = 0; w < WAYS; w++)
        if (candidate[w] && w != best && (runner < 0 || score[w] > score[runner]))
          runner = w;
      r.looked_up = 1;
      r.hit = best >= 0;
      r.best = best;
      r.runner = runner;
      r.margin = (best >= 0 && runner >= 0) ? score[best] - score[runner] : 0;
      r.low_margin = r.hit && runner >= 0 && r.margin < int'(threshold);
      r.best_target = r.hit ? entry_target[best][r.set] : 46'h0;
      if (verbose > 1)
        $display("model %0d: lookup alloc %0d set %0d tag %h hit %0d best %0d runner %0d margin %0d",
                 edge_num, r.alloc, r.set, r.tag, r.hit, best, runner, r.margin);
      if (verbose > 2)
        for (int w = 0; w < WAYS; w++)
          if (candidate[w])
            $display("model %0d:   way %0d score %0d target %h", edge_num, w, score[w],
                     entry_target[w][r.set]);
    endfunction

    // UPDATE

    function void update_read(itp_update u);
      itp_record r = u.rec;
      int correct = -1;
      int victim = -1;
      int recent_count = 0;
      for (int w = 0; w < WAYS; w++)
        if (correct < 0 && entry_valid[w][r.set] && entry_tag[w][r.set] == r.tag &&
            entry_target[w][r.set] == r.resolved_target)
          correct = w;
      u.allocated = correct < 0;
      if (u.allocated) begin
        for (int w = 0; w < WAYS; w++)
          if (victim < 0 && !entry_valid[w][r.set])
            victim = w;
        for (int w = 0; w < WAYS; w++)
          if (victim < 0 && !entry_recent[w][r.set])
            victim = w;
        if (victim < 0)
          victim = 0;
      end
      u.trained = u.allocated ? victim : correct;
      u.demoted = -1;
      if (r.hit && r.best != u.trained)
        u.demoted = r.best;
      else if (r.runner >= 0 && r.runner != u.trained)
        u.demoted = r.runner;

      for (int t = 0; t < num_tables; t++)
        for (int w = 0; w < WAYS; w++) begin
          byte value = weight[t][r.index[t]][w];
          if (w == u.trained)
            value = u.allocated ? 8'sd1 : saturate_up(value);
          else if (w == u.demoted)
            value = saturate_down(value);
          u.new_weight[t][w] = value;
        end

      for (int w = 0; w < WAYS; w++) begin
        u.new_valid[w] = entry_valid[w][r.set];
        u.new_tag[w] = entry_tag[w][r.set];
        u.new_target[w] = entry_target[w][r.set];
        u.new_recent[w] = entry_recent[w][r.set];
      end
      if (u.allocated) begin
        u.new_valid[victim] = 1;
        u.new_tag[victim] = r.tag;
        u.new_target[victim] = r.resolved_target;
      end
      u.new_recent[u.trained] = 1;
      for (int w = 0; w < WAYS; w++)
        recent_count += u.new_recent[w];
      if (recent_count == WAYS)
        for (int w = 0; w < WAYS; w++)
          u.new_recent[w] = (w == u.trained);

      if (u.allocated)
        allocations++;
      if (verbose > 0)
        $display("model %0d: update read alloc %0d set %0d trained %0d demoted %0d allocated %0d",
                 edge_num, r.alloc, r.set, u.trained, u.demoted, u.allocated);
    endfunction

    function void update_write(itp_update u);
      itp_record r = u.rec;
      for (int t = 0; t < num_tables; t++)
        for (int w = 0; w < WAYS; w++)
          weight[t][r.index[t]][w] = u.new_weight[t][w];
      for (int w = 0; w < WAYS; w++) begin
        entry_valid[w][r.set] = u.new_valid[w];
        entry_tag[w][r.set] = u.new_tag[w];
        entry_target[w][r.set] = u.new_target[w];
        entry_recent[w][r.set] = u.new_recent[w];
      end
    endfunction

    // ONE CLOCK EDGE

    function void step(bit rst_low, bit req_valid_in, bit [45:0] req_pc_in,
                       bit rslv_valid_in, bit [3:0] rslv_id_in, bit [45:0] rslv_target_in,
                       bit rslv_mispredict_in, bit squash_valid_in, bit [3:0] squash_id_in,
                       bit squash_next_in);
      bit accept;
      bit squash;
      bit prior_squash;
      bit load;
      int tail_before;
      int furthest_lo_before;
      int furthest_hi_before;
      int removed;
      int shifted;

      ev_reset = 0;
      ev_release = 0;
      ev_accept = 0;
      ev_squash = 0;
      ev_removed = 0;
      ev_removed_count = 0;
      ev_update = 0;
      ev_retire = 0;
      ev_resolve_applied = 0;
      edge_num++;
      access_known = 1;
      mem_ce = 0;
      mem_we = 0;

      // Reset and its synchronizer. An access that was due at the first edge of a reset may
      // still take place.
      if (rst_low) begin
        access_known = in_reset;
        in_reset = 1;
        ev_reset = 1;
        reset_count = 0;
        clear_state();
        return;
      end
      in_reset = 0;
      if (reset_count < 2) begin
        reset_count++;
        squash_reg = 0;
        resolve_pending = 0;
        req_ready = 0;
        pred_valid = 0;
        rslv_ready = reset_count == 2;
        ev_release = reset_count == 2;
        if (ev_release) begin
          release_edge = edge_num;
          sweep_left = ROWS;
        end
        return;
      end

      // macro enables: clearing sweep, update read and write, lookup read
      if (sweep_left > 0) begin
        mem_ce = 1;
        mem_we = 1;
        sweep_left--;
      end
      foreach (updates[i]) begin
        if (updates[i].issue_edge + 2 == edge_num)
          mem_ce = 1;
        if (updates[i].issue_edge + 4 == edge_num) begin
          mem_ce = 1;
          mem_we = 1;
        end
      end
      foreach (inflight[i])
        if (inflight[i].accept_edge + 1 == edge_num)
          mem_ce = 1;

      accept = req_valid_in && req_ready;
      squash = squash_valid_in;
      prior_squash = squash_reg;
      squash_reg = squash;

      // update write and read
      foreach (updates[i]) begin
        if (updates[i].issue_edge + 4 == edge_num)
          update_write(updates[i]);
        if (updates[i].issue_edge + 2 == edge_num)
          update_read(updates[i]);
      end
      while (updates.size() > 0 && updates[0].issue_edge + 4 <= edge_num)
        void'(updates.pop_front());

      // lookup read and prediction load
      load = 0;
      foreach (inflight[i]) begin
        itp_record r = inflight[i];
        if (r.accept_edge + 1 == edge_num && !r.killed) begin
          if (updates.size() > 0 && updates[0].issue_edge + 4 == edge_num)
            $fatal(1, "itp_model: lookup read meets an update write at edge %0d", edge_num);
          do_lookup(r);
        end
        if (r.accept_edge + 5 == edge_num && !r.killed) begin
          load = 1;
          pred_alloc = r.alloc;
          pred_id = r.alloc[3:0];
          pred_hit = r.hit && predict_enable;
          pred_target = pred_hit ? r.best_target : 46'h0;
          pred_low_margin = pred_hit && r.low_margin;
        end
      end
      while (inflight.size() > 0 && inflight[0].accept_edge + 5 <= edge_num)
        void'(inflight.pop_front());
      pred_valid = load;
      if (load) begin
        lookups++;
        hits += pred_hit;
        low_margins += pred_low_margin;
      end

      // retirement and update issue, judged on the state before this edge
      if (!prior_squash && ready_enabled && live() > 0) begin
        itp_record r = slot[head % RECORDS];
        if (r.resolved) begin
          bit needs_update = (r.mispredict || r.low_margin) && train_enable;
          if (!needs_update || (last_issue_edge != edge_num - 1 && last_issue_edge != edge_num - 2)) begin
            if (needs_update) begin
              itp_update u = new();
              u.issue_edge = edge_num;
              u.rec = r.copy();
              updates.push_back(u);
              last_issue_edge = edge_num;
              updates_issued++;
              ev_update = 1;
              ev_update_alloc = r.alloc;
            end
            ev_retire = 1;
            ev_retire_alloc = r.alloc;
            slot[head % RECORDS] = null;
            head++;
          end
        end
      end

      // resolve accepted at the previous edge
      if (resolve_pending) begin
        itp_record r = live_record(resolve_id);
        bit eligible = 0;
        if (r != null)
          eligible = !r.resolved && r.accept_edge + 5 <= resolve_edge - 1;
        if (eligible) begin
          r.resolved = 1;
          r.resolved_target = resolve_target;
          r.mispredict = resolve_mispredict;
          mispredicts += resolve_mispredict;
          ev_resolve_applied = 1;
          ev_resolve_alloc = r.alloc;
        end
      end
      resolve_pending = rslv_valid_in;
      resolve_id = rslv_id_in;
      resolve_target = rslv_target_in;
      resolve_mispredict = rslv_mispredict_in;
      resolve_edge = edge_num;

      // accept
      tail_before = tail;
      furthest_lo_before = furthest_lo;
      furthest_hi_before = furthest_hi;
      if (accept) begin
        itp_record r = new();
        r.alloc = tail;
        r.accept_edge = edge_num;
        r.pc = req_pc_in;
        r.set = address_set(req_pc_in);
        r.tag = address_tag(req_pc_in);
        compute_index(r);
        path_of[tail % ALLOC_RING] = path_bits(req_pc_in);
        if (slot[tail % RECORDS] != null)
          $fatal(1, "itp_model: slot %0d still live at accept, edge %0d", tail % RECORDS, edge_num);
        slot[tail % RECORDS] = r;
        inflight.push_back(r);
        tail++;
        if (furthest_lo < tail) furthest_lo = tail;
        if (furthest_hi < tail) furthest_hi = tail;
        ev_accept = 1;
        ev_accept_alloc = r.alloc;
      end

      // squash, against the tail and furthest tail from before this edge
      removed = 0;
      shifted = 0;
      if (squash) begin
        int new_tail;
        bit remove_taken;
        int cut;
        squashes++;
        ev_squash = 1;
        begin
          int tail_hi;
          bit taken_hi;
          squash_effect(furthest_lo_before, tail_before, squash_id_in, squash_next_in, accept,
                        new_tail, remove_taken);
          squash_effect(furthest_hi_before, tail_before, squash_id_in, squash_next_in, accept,
                        tail_hi, taken_hi);
          if (tail_hi != new_tail || taken_hi != remove_taken)
            ambiguous_squashes++;
        end
        cut = (remove_taken || new_tail < tail_before) ? new_tail : tail;
        removed = tail - cut;
        shifted = tail_before > cut ? tail_before - cut : 0;
        if (removed > 0) begin
          for (int a = (head > cut ? head : cut); a < tail; a++)
            slot[a % RECORDS] = null;
          foreach (inflight[i])
            if (inflight[i].alloc >= cut)
              inflight[i].killed = 1;
          tail = cut;
          if (head > cut)
            head = cut;
          if (remove_taken)
            furthest_lo = furthest_lo_before;
          ev_removed = 1;
          ev_removed_from = cut;
          ev_removed_count = removed;
        end
        if (verbose > 0)
          $display("model %0d: squash id %0d next %0d taken %0d removes %0d from %0d",
                   edge_num, squash_id_in, squash_next_in, accept, removed, cut);
      end

      // History shift-back, one allocation an edge from the edge after the squash. A removed
      // request taken at the squash edge never enters the history, so it needs no shift.
      shift_pending = (shift_pending > 0 ? shift_pending - 1 : 0) + shifted;

      rslv_ready = 1;
      req_ready = compute_req_ready();
    endfunction
  endclass

  // RING DOMAIN

  localparam bit [5:0] RING_CONTROL   = 6'h00;
  localparam bit [5:0] RING_THRESHOLD = 6'h01;
  localparam bit [5:0] RING_STATUS    = 6'h02;
  localparam bit [5:0] RING_COUNTERS  = 6'h10;
  localparam int RING_DATA_SYMBOLS = 6;

  // Payload of data symbol index of a frame, least significant bits first.
  function automatic bit [5:0] ring_payload(bit [31:0] value, int index);
    return (index < RING_DATA_SYMBOLS - 1) ? value[6 * index +: 6] : {4'h0, value[31:30]};
  endfunction

  function automatic bit ring_counter_address(bit [5:0] address);
    return address >= RING_COUNTERS && address < RING_COUNTERS + 7;
  endfunction

  class itp_ring_read;
    bit [5:0] address;
    realtime address_time;
    realtime data_time;
    bit [31:0] value;
    int symbols_seen;
  endclass

  class itp_ring_model;
    int reset_count;
    bit [1:0] control;
    bit [7:0] threshold;

    // frame in progress
    bit in_frame;
    int body_count;           // body symbols taken, the address first
    bit serve;
    bit write;
    bit [5:0] address;
    bit [31:0] holding;
    bit [31:0] write_data;
    bit [31:0] care;
    itp_ring_read pending_read;

    // frame counts since time 0
    int frames_cut;           // ended early by a gap or a header
    int frames_reset;         // in progress when this hop's reset took effect
    int served_cut;           // of those two, frames that this hop served
    int served_reads;
    int served_writes;
    int stray_symbols;        // body symbols with no frame in progress

    // output for the cycle after the last ring edge
    bit fresh;
    bit [7:0] first_symbol;   // first symbol taken after the last reset
    realtime config_write_time = -1.0e6;
    bit [7:0] out;
    bit [7:0] out_care;
    itp_ring_read out_read;
    int out_index;

    // rising edges of both clocks, for the transfer window
    realtime ring_edges[$];
    realtime core_edges[$];

    function new();
      reset_count = 0;
      frames_cut = 0;
      frames_reset = 0;
      served_cut = 0;
      served_reads = 0;
      served_writes = 0;
      stray_symbols = 0;
      clear_state();
    endfunction

    function void core_edge(realtime edge_time);
      core_edges.push_back(edge_time);
      if (core_edges.size() > EDGE_LOG)
        void'(core_edges.pop_front());
    endfunction

    // TRANSFER WINDOW

    // A copy of the written value can only be taken at a ring edge after the write. Its request
    // then passes two clk flops and the acknowledge two ring flops, so STATUS bit 1 cannot have
    // cleared before the second of those ring edges. Returns that edge, LATER while it lies
    // ahead, and 0 when the write is older than the edges kept.
    function realtime transfer_earliest_ack(realtime write_time);
      realtime copy_time = -1.0;
      realtime request_time = -1.0;
      int count = 0;
      if (ring_edges.size() == 0 || ring_edges[0] > write_time)
        return 0.0;
      foreach (ring_edges[i])
        if (copy_time < 0.0 && ring_edges[i] > write_time)
          copy_time = ring_edges[i];
      if (copy_time < 0.0)
        return LATER;
      if (core_edges.size() == 0 || core_edges[0] > copy_time)
        return 0.0;
      foreach (core_edges[i])
        if (request_time < 0.0 && core_edges[i] >= copy_time) begin
          count++;
          if (count == 2)
            request_time = core_edges[i];
        end
      if (request_time < 0.0)
        return LATER;
      count = 0;
      foreach (ring_edges[i])
        if (ring_edges[i] >= request_time) begin
          count++;
          if (count == 2)
            return ring_edges[i];
        end
      return LATER;
    endfunction

    function void clear_state();
      control = 2'b11;
      threshold = 8'h20;
      in_frame = 0;
      body_count = 0;
      serve = 0;
      write = 0;
      pending_read = null;
      out = 0;
      out_care = 8'hff;
      out_read = null;
    endfunction

    function bit active();
      return reset_count == 2;
    endfunction

    // FRAME TRACKING

    function void end_frame_early();
      if (!in_frame)
        return;
      frames_cut++;
      served_cut += serve;
      in_frame = 0;
      pending_read = null;
    endfunction

    function void take_header(bit [7:0] symbol);
      end_frame_early();
      in_frame = 1;
      body_count = 0;
      write = symbol[6];
      serve = !symbol[5] && symbol[4:0] == 0;
      if (serve)
        out[5] = 1;
      else if (!symbol[5])
        out[4:0] = symbol[4:0] - 5'd1;
    endfunction

    function void take_address(realtime edge_time, bit [5:0] payload);
      address = payload;
      if (!serve || write)
        return;
      care = 32'hffffffff;
      holding = 0;
      if (address == RING_CONTROL)
        holding = {30'h0, control};
      else if (address == RING_THRESHOLD)
        holding = {24'h0, threshold};
      else if (address == RING_STATUS)
        care = 32'hfffffffc;
      else if (ring_counter_address(address))
        care = 0;
      pending_read = new();
      pending_read.address = address;
      pending_read.address_time = edge_time;
      pending_read.symbols_seen = 0;
    endfunction

    // Only the payload of a served read's data symbol is replaced. Bits 5:2 of the last one
    // must be 0, whatever the register.
    function void take_data(realtime edge_time, int index, bit [5:0] payload);
      if (serve && !write) begin
        out[5:0] = ring_payload(holding, index);
        out_care = {2'b11, ring_payload(care, index)};
        if (index == RING_DATA_SYMBOLS - 1)
          out_care[5:2] = 4'hf;
        if (index == 0)
          pending_read.data_time = edge_time;
        out_read = pending_read;
        out_index = index;
      end
      if (serve && write) begin
        if (index < RING_DATA_SYMBOLS - 1)
          write_data[6 * index +: 6] = payload;
        else
          write_data[31:30] = payload[1:0];
        if (index == RING_DATA_SYMBOLS - 1 && (address == RING_CONTROL || address == RING_THRESHOLD)) begin
          config_write_time = edge_time;
          if (address == RING_CONTROL)
            control = write_data[1:0];
          else
            threshold = write_data[7:0];
        end
      end
    endfunction

    function void step(realtime edge_time, bit rst_low, bit [7:0] symbol);
      out_care = 8'hff;
      out_read = null;
      ring_edges.push_back(edge_time);
      if (ring_edges.size() > EDGE_LOG)
        void'(ring_edges.pop_front());
      if (rst_low) begin
        if (in_frame) begin
          frames_reset++;
          served_cut += serve;
        end
        reset_count = 0;
        clear_state();
        return;
      end
      if (reset_count < 2) begin
        reset_count++;
        clear_state();
        fresh = reset_count == 2;
        return;
      end
      if (fresh)
        first_symbol = symbol;
      fresh = 0;

      out = symbol;
      if (symbol[7]) begin
        take_header(symbol);
        return;
      end
      if (!symbol[6]) begin
        end_frame_early();
        return;
      end
      if (!in_frame) begin
        stray_symbols++;
        return;
      end

      if (body_count == 0)
        take_address(edge_time, symbol[5:0]);
      else
        take_data(edge_time, body_count - 1, symbol[5:0]);
      body_count++;
      if (body_count == RING_DATA_SYMBOLS + 1) begin
        in_frame = 0;
        pending_read = null;
        if (serve && write)
          served_writes++;
        else if (serve)
          served_reads++;
      end
    endfunction
  endclass

endpackage
