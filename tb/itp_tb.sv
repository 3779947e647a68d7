`timescale 1ns/1ps

interface itp_tb_if;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic req_valid = 0;
  logic [45:0] req_pc = 0;
  logic req_ready;
  logic pred_valid;
  logic [45:0] pred_target;
  logic pred_hit;
  logic pred_low_margin;
  logic [3:0] pred_id;
  logic rslv_valid = 0;
  logic [3:0] rslv_id = 0;
  logic [45:0] rslv_target = 0;
  logic rslv_mispredict = 0;
  logic rslv_ready;
  logic squash_valid = 0;
  logic [3:0] squash_id = 0;
  logic squash_next = 0;
  logic [7:0] ring_in = 0;
  logic [7:0] ring_out;
  logic scan_en = 0;
  logic [8:0] scan_in = 0;
  logic [8:0] scan_out;
endinterface

package itp_bench_pkg;
  import itp_model_pkg::*;

  localparam int NUM_TABLES = 14;
  localparam int SETTLE_RING_CYCLES = 40;
  localparam int SETTLE_CORE_CYCLES = 24;
  localparam int CROSSING_RING_CYCLES = 17;   // one more than the bound of the interface
  localparam int CROSSING_CORE_CYCLES = 12;
  localparam int READY_LIMIT_CYCLES = 300;
  localparam int READY_RING_CYCLES = 12;
  localparam int READY_CORE_CYCLES = 12;
  localparam int FIRST_COUNT_RING_CYCLES = 10;
  localparam int FIRST_COUNT_CORE_CYCLES = 6;
  localparam int BRANCHES = 256;
  localparam int COUNTERS = 7;
  localparam realtime NEVER = 1.0e15;
  localparam bit [7:0] SHARED_BASE = 8'h5c;   // base index of the saturation branches
  localparam bit [3:0] SHARED_PATH = 4'ha;    // their path bits
  localparam int SATURATING_UPDATES = 258;   // more than the 255 steps from one end to the other

  // COUNTER TRACES

  // The ring sees a counter through a shadow, so a read is judged against the values that the
  // model's counter held over a window of time.
  class counter_trace;
    realtime times[$];
    int unsigned values[$];
    realtime held_from[$];
    realtime held_to[$];
    int unsigned held_values[$];

    function void record(realtime now, int unsigned value);
      if (values.size() == 0 || values[$] != value) begin
        times.push_back(now);
        values.push_back(value);
      end
    endfunction

    function int unsigned latest();
      return values[$];
    endfunction

    function void hold_begin(realtime now);
      held_from.push_back(now);
      held_to.push_back(NEVER);
      held_values.push_back(values[$]);
    endfunction

    function void hold_end(realtime now);
      foreach (held_to[i])
        if (held_to[i] == NEVER)
          held_to[i] = now;
    endfunction

    function bit held_in(int unsigned value, realtime low, realtime high);
      for (int i = 0; i < values.size(); i++) begin
        realtime ends = (i + 1 < values.size()) ? times[i + 1] : NEVER;
        if (values[i] == value && times[i] <= high && ends >= low)
          return 1;
      end
      return 0;
    endfunction

    function string window(realtime low, realtime high);
      string text = "";
      for (int i = 0; i < values.size(); i++) begin
        realtime ends = (i + 1 < values.size()) ? times[i + 1] : NEVER;
        if (times[i] <= high && ends >= low)
          text = {text, $sformatf(" %0d", values[i])};
      end
      return text;
    endfunction

    // While the core is in reset the shadow keeps the last value it copied, which may be
    // any value that the counter held in the settling time before the reset.
    function bit allows(int unsigned value, realtime low, realtime high, realtime settle);
      if (held_in(value, low, high))
        return 1;
      foreach (held_values[i])
        if (held_from[i] <= high && held_to[i] >= low && held_in(value, held_from[i] - settle, held_from[i]))
          return 1;
      return 0;
    endfunction
  endclass

  typedef struct packed {
    int alloc;
    bit [3:0] id;
    bit hit;
    bit [45:0] target;
    bit [45:0] truth;
    int due;
  } outstanding_t;

  class itp_bench;
    virtual itp_tb_if vif;
    string test_name;
    int seed;
    real period_ns;
    itp_model model;
    itp_ring_model ring_model;

    real ring_period_ns;

    function new(virtual itp_tb_if vif, string test_name, int seed, real period_ns, real ring_period_ns);
      this.vif = vif;
      this.test_name = test_name;
      this.seed = seed;
      this.period_ns = period_ns;
      this.ring_period_ns = ring_period_ns;
      model = new(NUM_TABLES);
      ring_model = new();
      if ($value$plusargs("trace_from=%d", trace_from))
        if (!$value$plusargs("trace_to=%d", trace_to))
          trace_to = trace_from + 40;
      if (!$value$plusargs("model_verbose=%d", model.verbose) && $test$plusargs("model_verbose"))
        model.verbose = 1;
      if (!$value$plusargs("error_limit=%d", error_limit) || error_limit < 1)
        error_limit = 12;
      random_state ^= 64'(seed) * 64'h2545f4914f6cdd1d;
      void'(random32());
    endfunction

    // RANDOM NUMBERS

    bit [63:0] random_state = 64'h9e3779b97f4a7c15;

    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function bit [45:0] random46();
      return {random32(), random32()};
    endfunction

    // ERRORS

    int cycle = 0;
    int error_count = 0;
    int error_limit = 12;

    function void fail(string message);
      error_count++;
      if (error_count <= error_limit)
        $display("ERROR at %0t, cycle %0d: %s", $realtime, cycle, message);
      if (error_count == error_limit) begin
        $display("BENCH FAIL after %0d errors", error_count);
        $finish;
      end
    endfunction

    counter_trace traces[COUNTERS];

    function int unsigned model_counter(int index);
      case (index)
        0: return model.lookups;
        1: return model.hits;
        2: return model.low_margins;
        3: return model.mispredicts;
        4: return model.updates_issued;
        5: return model.allocations;
        default: return model.squashes;
      endcase
    endfunction

    // core reset timeline, for STATUS
    realtime core_fall_times[$];
    realtime core_rise_times[$];
    realtime core_ready_times[$];

    function bit core_in_reset_throughout(realtime low, realtime high);
      realtime last_fall = -1.0;
      foreach (core_fall_times[i])
        if (core_fall_times[i] <= low)
          last_fall = core_fall_times[i];
      if (last_fall < 0.0)
        return 0;
      foreach (core_rise_times[i])
        if (core_rise_times[i] > last_fall && core_rise_times[i] <= high)
          return 0;
      return 1;
    endfunction

    function bit core_running_throughout(realtime low, realtime high);
      realtime last_ready = -1.0;
      foreach (core_ready_times[i])
        if (core_ready_times[i] <= low)
          last_ready = core_ready_times[i];
      if (last_ready < 0.0)
        return 0;
      foreach (core_fall_times[i])
        if (core_fall_times[i] > last_ready && core_fall_times[i] <= high)
          return 0;
      return 1;
    endfunction

    // BRANCH PROGRAM

    // kind 0 has one target, kind 1 picks among its targets by the two previous branches,
    // kind 2 picks at random.
    bit [45:0] branch_pc[BRANCHES];
    bit [45:0] branch_target[BRANCHES][8];
    int branch_targets[BRANCHES];
    int branch_kind[BRANCHES];
    int branch_count = 0;
    int working_set[$];
    int loop_branches[$];
    int loop_position = 0;

    function int make_branch(int set, int tag, int kind, int targets);
      int b = branch_count;
      branch_count++;
      branch_pc[b] = {random32(), random32()};
      branch_pc[b][1:0] = 0;
      place_fields(b, set[6:0], tag[11:0]);
      branch_kind[b] = kind;
      branch_targets[b] = targets;
      for (int i = 0; i < 8; i++)
        branch_target[b][i] = {random32(), random32()} & ~46'h3;
      return b;
    endfunction

    // The set and tag are placed in the folded address, and the random bits 45:21 stay.
    function void place_fields(int branch, bit [6:0] set, bit [11:0] tag);
      branch_pc[branch][20:2] = {12'h0, set};
      branch_pc[branch][20:9] = tag ^ address_tag(branch_pc[branch]);
    endfunction

    // per-allocation bookkeeping, indexed by allocation number
    bit [45:0] alloc_pc[ALLOC_RING];
    bit [45:0] alloc_truth[ALLOC_RING];
    int alloc_accept_edge[ALLOC_RING];
    bit alloc_open[ALLOC_RING];
    int open_count = 0;

    function bit [45:0] truth_for(int branch, int alloc);
      bit [45:0] previous = (alloc >= 1) ? alloc_pc[(alloc - 1) % ALLOC_RING] : 46'h0;
      bit [45:0] second = (alloc >= 2) ? alloc_pc[(alloc - 2) % ALLOC_RING] : 46'h0;
      bit [7:0] mix;
      if (branch < 0)
        return random46();
      case (branch_kind[branch])
        0: return branch_target[branch][0];
        1: begin
          mix = previous[9:2] ^ previous[17:10] ^ {second[5:2], second[9:6]};
          return branch_target[branch][mix % branch_targets[branch]];
        end
        default: return branch_target[branch][random_range(0, branch_targets[branch] - 1)];
      endcase
    endfunction

    // BRANCH UNIT

    outstanding_t outstanding[$];

    // stimulus knobs
    int req_percent = 100;
    int resolve_percent = 100;
    int resolve_delay_max = 2;
    bit resolve_in_order = 1;
    bit hold_oldest = 0;
    int junk_percent = 0;
    int flip_percent = 0;
    bit mispredict_always = 0;
    int squash_percent = 0;
    int paused = 0;
    bit ring_traffic = 0;
    bit junk_since_reset = 0;

    // values driven for the next clock edge
    bit drv_rst_n = 0;
    bit drv_req_valid;
    bit [45:0] drv_req_pc;
    int drv_branch;
    bit drv_rslv_valid;
    bit [3:0] drv_rslv_id;
    bit [45:0] drv_rslv_target;
    bit drv_rslv_mispredict;
    bit drv_squash_valid;
    bit [3:0] drv_squash_id;
    bit drv_squash_next;
    bit drv_scan_en = 0;
    bit [8:0] drv_scan_in = 0;

    // reset pins as the module drives them
    bit rst_n_pin = 0;
    bit ring_rst_n_pin = 0;
    bit ring_rst_n_drive = 0;
    realtime core_reset_delay_ns;
    realtime ring_reset_delay_ns;

    function int pick_branch();
      if (loop_branches.size() > 0) begin
        loop_position = (loop_position + 1) % loop_branches.size();
        return loop_branches[loop_position];
      end
      return working_set[random_range(0, working_set.size() - 1)];
    endfunction

    // A loop of branches repeats its long histories, so every weight table is trained on the
    // same rows again and again.
    function void build_loop(int length);
      loop_branches.delete();
      for (int i = 0; i < length; i++)
        loop_branches.push_back(working_set[random_range(0, working_set.size() - 1)]);
      loop_position = 0;
    endfunction

    function void close_alloc(int alloc);
      if (alloc_open[alloc % ALLOC_RING]) begin
        alloc_open[alloc % ALLOC_RING] = 0;
        open_count--;
      end
    endfunction

    function void resolve_entry(int index);
      outstanding_t entry = outstanding[index];
      bit wrong = !(entry.hit && entry.target == entry.truth);
      drv_rslv_valid = 1;
      drv_rslv_id = entry.id;
      drv_rslv_target = entry.truth;
      drv_rslv_mispredict = wrong ^ (paused == 0 && chance(flip_percent));
      if (mispredict_always)
        drv_rslv_mispredict = 1;
      outstanding.delete(index);
      close_alloc(entry.alloc);
    endfunction

    function void choose_resolve();
      int candidates[$];
      foreach (outstanding[i]) begin
        bit due = paused != 0 || outstanding[i].due <= cycle;
        bit held = paused == 0 && hold_oldest && outstanding[i].alloc == model.head;
        if (due && !held)
          candidates.push_back(i);
      end
      if (candidates.size() == 0)
        return;
      if (paused == 0 && !chance(resolve_percent))
        return;
      if (resolve_in_order || paused != 0)
        resolve_entry(candidates[0]);
      else
        resolve_entry(candidates[random_range(0, candidates.size() - 1)]);
    endfunction

    function bit squash_allowed(bit [3:0] id, bit next);
      return !model.squash_ambiguous(id, next, drv_req_valid && model.req_ready);
    endfunction

    function void choose_squash();
      int tail = model.tail;
      int furthest = model.furthest_lo;
      int oldest = (furthest - RECORDS > 0) ? furthest - RECORDS : 0;
      int kind = random_range(0, 99);
      bit next = 0;
      bit [3:0] id;
      if (kind < 20) begin
        next = 1;
        id = random32();
      end else if (kind < 85 && tail > oldest) begin
        id = random_range(oldest, tail - 1);
      end else if (kind < 95 && furthest > tail) begin
        id = random_range(tail, furthest - 1);
      end else begin
        id = random32();
      end
      if (!squash_allowed(id, next))
        return;
      drv_squash_valid = 1;
      drv_squash_id = id;
      drv_squash_next = next;
    endfunction

    function void auto_stimulus();
      drv_req_valid = 0;
      drv_req_pc = random46();
      drv_branch = -1;
      drv_rslv_valid = 0;
      drv_rslv_id = random32();
      drv_rslv_target = random46();
      drv_rslv_mispredict = random32();
      drv_squash_valid = 0;
      drv_squash_id = random32();
      drv_squash_next = random32();
      drv_scan_in = drv_scan_en ? 9'(random32()) : 9'h0;

      if (paused == 0 && working_set.size() > 0 && chance(req_percent)) begin
        drv_branch = pick_branch();
        drv_req_valid = 1;
        drv_req_pc = branch_pc[drv_branch];
      end

      choose_resolve();
      if (!drv_rslv_valid && paused == 0 && chance(junk_percent)) begin
        drv_rslv_valid = 1;
        junk_since_reset = 1;
      end

      // No squash between the release of the core reset and the first rise of req_ready, since
      // the interface leaves open whether such a squash is counted.
      if (paused == 0 && squash_percent > 0 && model.active() && model.ready_enabled &&
          chance(squash_percent))
        choose_squash();
    endfunction

    // CORE CYCLE

    int core_rise_cycle = 0;
    int watched_alloc = -1;
    int trace_from = -1;
    int trace_to = -1;
    int watched_update_edge = 0;
    int max_latency = 0;
    int offered_requests = 0;
    int accepted_requests = 0;
    bit measuring = 0;

    // CROSSING BOUNDS

    function realtime crossing_ns();
      return CROSSING_RING_CYCLES * ring_period_ns + CROSSING_CORE_CYCLES * period_ns;
    endfunction

    function realtime settle_ns();
      return SETTLE_RING_CYCLES * ring_period_ns + SETTLE_CORE_CYCLES * period_ns;
    endfunction

    function int ready_limit_cycles();
      int transfer = int'((READY_RING_CYCLES * ring_period_ns) / period_ns + 0.5) + READY_CORE_CYCLES;
      return (transfer > READY_LIMIT_CYCLES) ? transfer : READY_LIMIT_CYCLES;
    endfunction

    // MACRO ENABLES

    bit macros_counted = 0;
    bit scan_at_edge = 0;
    int core_blind = 0;
    int port_hits = 0;

    // Every macro shares one enable and one write enable. Scan shift forces both low.
    function void macro_checks();
      bit expect_ce = model.mem_ce && !scan_at_edge;
      bit expect_we = model.mem_we && !scan_at_edge;
      if (!macros_counted) begin
        macros_counted = 1;
        if (fakeram_256x64_pins::instances != NUM_TABLES || fakeram7_128x64_pins::instances != WAYS)
          fail($sformatf("the probe found %0d weight and %0d target macros", fakeram_256x64_pins::instances,
                         fakeram7_128x64_pins::instances));
      end
      if (!scan_at_edge && (!model.access_known || core_blind > 0))
        return;
      for (int i = 0; i < fakeram_256x64_pins::instances; i++)
        if (fakeram_256x64_pins::ce[i] !== expect_ce || fakeram_256x64_pins::we[i] !== expect_we)
          fail($sformatf("%s: ce %b we %b, expected %b %b", fakeram_256x64_pins::names[i],
                         fakeram_256x64_pins::ce[i], fakeram_256x64_pins::we[i], expect_ce, expect_we));
      for (int i = 0; i < fakeram7_128x64_pins::instances; i++)
        if (fakeram7_128x64_pins::ce[i] !== expect_ce || fakeram7_128x64_pins::we[i] !== expect_we)
          fail($sformatf("%s: ce %b we %b, expected %b %b", fakeram7_128x64_pins::names[i],
                         fakeram7_128x64_pins::ce[i], fakeram7_128x64_pins::we[i], expect_ce, expect_we));
    endfunction

    function void core_checks();
      bit expect_req_ready;
      bit expect_rslv_ready;
      macro_checks();
      expect_rslv_ready = rst_n_pin && model.rslv_ready;
      if (vif.rslv_ready !== expect_rslv_ready)
        fail($sformatf("rslv_ready %b, expected %b", vif.rslv_ready, expect_rslv_ready));
      if (scan_at_edge || core_blind > 0)
        return;

      if (rst_n_pin && model.awaiting_ready() && vif.req_ready === 1'b1) begin
        if (cycle - core_rise_cycle > ready_limit_cycles())
          fail($sformatf("req_ready rose %0d cycles after rst_n", cycle - core_rise_cycle));
        if (model.edge_num <= model.release_edge + ROWS)
          fail($sformatf("req_ready rose %0d edges after rslv_ready, before the clearing sweep ended",
                         model.edge_num - model.release_edge));
        model.enable_ready();
        model.set_config(ring_model.control, ring_model.threshold);
        core_ready_times.push_back($realtime);
        foreach (traces[i])
          traces[i].hold_end($realtime);
      end
      if (rst_n_pin && model.awaiting_ready() && cycle - core_rise_cycle == ready_limit_cycles() + 1)
        fail($sformatf("req_ready did not rise within %0d cycles of rst_n", ready_limit_cycles()));

      expect_req_ready = rst_n_pin && model.req_ready;
      if (vif.req_ready !== expect_req_ready)
        fail($sformatf("req_ready %b, expected %b", vif.req_ready, expect_req_ready));
      if (vif.pred_valid !== model.pred_valid)
        fail($sformatf("pred_valid %b, expected %b (allocation %0d)", vif.pred_valid, model.pred_valid,
                       model.pred_alloc));
      else if (model.pred_valid) begin
        if (vif.pred_id !== model.pred_id)
          fail($sformatf("pred_id %0d, expected %0d", vif.pred_id, model.pred_id));
        if (vif.pred_hit !== model.pred_hit)
          fail($sformatf("pred_hit %b, expected %b (id %0d)", vif.pred_hit, model.pred_hit, model.pred_id));
        if (vif.pred_target !== model.pred_target)
          fail($sformatf("pred_target %h, expected %h (id %0d)", vif.pred_target, model.pred_target,
                         model.pred_id));
        if (vif.pred_low_margin !== model.pred_low_margin)
          fail($sformatf("pred_low_margin %b, expected %b (id %0d)", vif.pred_low_margin,
                         model.pred_low_margin, model.pred_id));
      end
      if (vif.pred_hit === 1'b0 && vif.pred_target !== 46'h0)
        fail($sformatf("pred_target %h with pred_hit low", vif.pred_target));
      if (vif.pred_valid === 1'b1 && vif.pred_hit === 1'b1)
        port_hits++;
    endfunction

    function void after_edge(realtime edge_time);
      if (model.ev_update && model.ev_update_alloc == watched_alloc)
        watched_update_edge = model.edge_num;
      if (model.ev_reset) begin
        outstanding.delete();
        foreach (alloc_open[i])
          alloc_open[i] = 0;
        open_count = 0;
        junk_since_reset = 0;
      end

      if (model.ev_accept) begin
        int slot_index = model.ev_accept_alloc % ALLOC_RING;
        alloc_pc[slot_index] = drv_req_pc;
        alloc_accept_edge[slot_index] = model.edge_num;
        alloc_truth[slot_index] = truth_for(drv_branch, model.ev_accept_alloc);
        alloc_open[slot_index] = 1;
        open_count++;
      end

      if (model.ev_removed) begin
        for (int i = outstanding.size() - 1; i >= 0; i--)
          if (outstanding[i].alloc >= model.ev_removed_from)
            outstanding.delete(i);
        for (int a = model.ev_removed_from; a < model.ev_removed_from + model.ev_removed_count; a++)
          close_alloc(a);
      end

      if (model.pred_valid) begin
        outstanding_t entry;
        int latency = model.edge_num - alloc_accept_edge[model.pred_alloc % ALLOC_RING];
        entry.alloc = model.pred_alloc;
        entry.id = model.pred_id;
        entry.hit = model.pred_hit;
        entry.target = model.pred_target;
        entry.truth = alloc_truth[model.pred_alloc % ALLOC_RING];
        entry.due = cycle + 1 + random_range(0, resolve_delay_max);
        outstanding.push_back(entry);
        if (latency > max_latency)
          max_latency = latency;
      end

      if (model.active())
        for (int i = 0; i < COUNTERS; i++)
          traces[i].record(edge_time, model_counter(i));
    endfunction

    // The module drives the pins 1 ps after the falling clock edge, and a reset pin later in
    // the same low phase.
    task tick();
      bit dut_accept;
      bit reset_change = drv_rst_n !== rst_n_pin;
      if (reset_change) begin
        int latest_ps = int'((period_ns / 2.0 - 0.08) * 1000.0);
        core_reset_delay_ns = random_range(50, latest_ps) / 1000.0;
      end
      #0.002;

      if (reset_change) begin
        #(core_reset_delay_ns - 0.002);
        rst_n_pin = drv_rst_n;
        if (!rst_n_pin) begin
          core_fall_times.push_back($realtime);
          foreach (traces[i])
            traces[i].hold_begin($realtime);
          #0.02;
          if (vif.req_ready !== 1'b0 || vif.rslv_ready !== 1'b0)
            fail($sformatf("req_ready %b or rslv_ready %b still high after rst_n fell (rst_n %b, clk %b)",
                           vif.req_ready, vif.rslv_ready, vif.rst_n, vif.clk));
        end else begin
          core_rise_times.push_back($realtime);
          core_rise_cycle = cycle;
        end
      end

      dut_accept = vif.req_valid && vif.req_ready;
      if (measuring) begin
        offered_requests += vif.req_valid;
        accepted_requests += dut_accept;
      end
      if (dut_accept && !junk_since_reset && open_count >= RECORDS && !drv_scan_en && core_blind == 0)
        fail("a request was accepted while 16 accepted requests were unresolved");

      if (trace_from >= 0 && cycle >= trace_from && cycle <= trace_to)
        $display("trace %0d: req %b pc %h ready %b | rslv %b id %0d mis %b | squash %b id %0d next %b | head %0d tail %0d F %0d/%0d shift %0d",
                 cycle, drv_req_valid, drv_req_pc, model.req_ready, drv_rslv_valid, drv_rslv_id,
                 drv_rslv_mispredict, drv_squash_valid, drv_squash_id, drv_squash_next, model.head,
                 model.tail, model.furthest_lo, model.furthest_hi, model.shift_pending);
      @(posedge vif.clk);
      ring_model.core_edge($realtime);
      scan_at_edge = drv_scan_en;
      if (scan_at_edge)
        core_blind = 2;
      else if (core_blind > 0)
        core_blind--;
      model.step(!rst_n_pin, drv_req_valid, drv_req_pc, drv_rslv_valid, drv_rslv_id, drv_rslv_target,
                 drv_rslv_mispredict, drv_squash_valid, drv_squash_id, drv_squash_next);
      after_edge($realtime);
      @(negedge vif.clk);
      cycle++;
      core_checks();
    endtask

    task run_cycles(int count);
      repeat (count) begin
        auto_stimulus();
        tick();
      end
    endtask

    function int ring_cycles_in_core_cycles(int ring_cycles);
      return int'(ring_cycles * ring_period_ns / period_ns) + 2;
    endfunction

    function int ns_in_core_cycles(realtime span);
      return int'(span / period_ns) + 2;
    endfunction

    task pause_and_drain();
      int guard = 0;
      paused++;
      while (!(model.idle() && outstanding.size() == 0)) begin
        auto_stimulus();
        tick();
        guard++;
        if (guard == 3000) begin
          fail($sformatf("the core did not drain: %0d live, %0d outstanding", model.live(),
                         outstanding.size()));
          break;
        end
      end
      run_cycles(8);
    endtask

    task resume();
      paused--;
    endtask

    // RING DRIVER AND CHECKER

    // A queue entry is a symbol, with RING_FALL or RING_RISE set when the reset pin is to fall
    // or rise in the low phase before the edge that samples it.
    localparam int RING_FALL = 'h100;
    localparam int RING_RISE = 'h200;
    int ring_queue[$];
    bit [7:0] ring_in_next = 8'h00;
    bit drv_ring_rst_n = 0;
    int ring_cycle = 0;
    int ring_reads_checked = 0;
    int status_reset_reads = 0;
    int status_running_reads = 0;
    int status_pending_reads = 0;
    int status_quiet_reads = 0;
    realtime ring_fall_time = 0.0;
    realtime status_clear_time = -1.0;    // address symbol of the last STATUS read with bit 1 clear
    realtime status_clear_write;          // the configuration write before it
    realtime ring_release_time = 0.0;
    bit [31:0] last_read_value[64];
    bit last_read_seen[64];

    // Symbols first to last - 1 of a frame: the header, the address and the data symbols, least
    // significant first.
    function void ring_frame_symbols(bit write, bit done, int hop, bit [5:0] address, bit [31:0] data,
                                     int first, int last);
      bit [7:0] symbols[8];
      symbols[0] = {1'b1, write, done, hop[4:0]};
      symbols[1] = {2'b01, address};
      for (int i = 0; i < RING_DATA_SYMBOLS; i++)
        symbols[2 + i] = {2'b01, ring_payload(data, i)};
      for (int i = first; i < last; i++)
        ring_queue.push_back(symbols[i]);
    endfunction

    function void ring_frame_part(bit write, bit done, int hop, bit [5:0] address, bit [31:0] data,
                                  int count);
      ring_frame_symbols(write, done, hop, address, data, 0, count);
    endfunction

    function void ring_frame(bit write, bit done, int hop, bit [5:0] address, bit [31:0] data);
      ring_frame_symbols(write, done, hop, address, data, 0, 8);
    endfunction

    function void ring_read(bit [5:0] address);
      ring_frame(0, 0, 0, address, random32());
    endfunction

    function void ring_write(bit [5:0] address, bit [31:0] data);
      ring_frame(1, 0, 0, address, data);
    endfunction

    function bit [7:0] gap_symbol();
      return chance(30) ? 8'(random_range(1, 63)) : 8'h00;
    endfunction

    function bit [7:0] stray_symbol();
      return 8'h40 | 8'(random_range(0, 63));
    endfunction

    function void ring_gap();
      int length = random_range(0, 3);
      for (int i = 0; i < length; i++)
        ring_queue.push_back(gap_symbol());
    endfunction

    // Stray body symbols go only behind a whole frame, where no frame is in progress.
    function void ring_strays();
      if (chance(15))
        repeat (random_range(1, 3))
          ring_queue.push_back(stray_symbol());
    endfunction

    // Background ring traffic never changes the configuration, because the core copy may only
    // change while the core is idle.
    function void ring_background();
      int kind = random_range(0, 99);
      bit [31:0] data = random32();
      ring_gap();
      if (kind < 35)
        ring_read(RING_COUNTERS + random_range(0, COUNTERS - 1));
      else if (kind < 45)
        ring_read(random_range(0, 2));
      else if (kind < 50)
        ring_read(chance(50) ? random_range(6'h03, 6'h0f) : random_range(6'h17, 6'h3f));
      else if (kind < 60)
        ring_write(chance(50) ? RING_STATUS : RING_COUNTERS + random_range(0, 8), data);
      else if (kind < 70) begin
        if (chance(50))
          ring_write(RING_CONTROL, {data[31:2], ring_model.control});
        else
          ring_write(RING_THRESHOLD, {data[31:8], ring_model.threshold});
        if (chance(50))
          ring_read(RING_STATUS);
      end else if (kind < 85)
        ring_frame(chance(50), 0, random_range(1, 31), random_range(0, 2), data);
      else
        ring_frame(chance(50), 1, random_range(0, 31), random_range(0, 2), data);
      ring_strays();
    endfunction

    function void evaluate_read(itp_ring_read read);
      realtime low = read.address_time - crossing_ns();
      realtime high = read.data_time;
      last_read_value[read.address] = read.value;
      last_read_seen[read.address] = 1;
      if (read.address != RING_STATUS && !ring_counter_address(read.address))
        return;
      ring_reads_checked++;
      if (read.address == RING_STATUS) begin
        if (core_in_reset_throughout(low, high)) begin
          status_reset_reads++;
          if (read.value[0] !== 1'b1)
            fail("STATUS bit 0 clear while the core is in reset");
        end
        if (core_running_throughout(low, high)) begin
          status_running_reads++;
          if (read.value[0] !== 1'b0)
            fail("STATUS bit 0 set while the core runs");
          if (read.address_time <= ring_model.transfer_earliest_ack(ring_model.config_write_time)) begin
            status_pending_reads++;
            if (read.value[1] !== 1'b1)
              fail($sformatf("STATUS bit 1 clear %0d ring cycles after a configuration write, before its acknowledge could return",
                             int'((read.address_time - ring_model.config_write_time) / ring_period_ns + 0.5)));
          end
          if (read.value[1] === 1'b0) begin
            status_clear_time = read.address_time;
            status_clear_write = ring_model.config_write_time;
          end else if (status_clear_time >= 0.0 && status_clear_write == ring_model.config_write_time &&
                       ring_fall_time < status_clear_time &&
                       core_running_throughout(status_clear_time - crossing_ns(), high)) begin
            fail("STATUS bit 1 set again with no configuration write since it read clear");
          end
          if (ring_model.config_write_time < low && ring_release_time < read.address_time - settle_ns() &&
              ring_fall_time <= ring_release_time) begin
            status_quiet_reads++;
            if (read.value[1] !== 1'b0)
              fail("STATUS bit 1 set with no configuration change within the crossing bound");
          end
        end
      end else begin
        int index = read.address - RING_COUNTERS;
        realtime first_count = ring_release_time + FIRST_COUNT_RING_CYCLES * ring_period_ns +
                               FIRST_COUNT_CORE_CYCLES * period_ns;
        if (read.value == 0 && read.address_time <= first_count)
          return;
        if (!traces[index].allows(read.value, low, high, read.address_time - low))
          fail($sformatf("counter 0x%02h read %0d, model held%s over the read's window", read.address,
                         read.value, traces[index].window(low, high)));
      end
    endfunction

    int ring_blind = 0;

    function void ring_checks();
      bit [7:0] expected = ring_model.out;
      bit [7:0] care = ring_model.out_care;
      if (ring_blind > 0)
        return;
      if (((vif.ring_out ^ expected) & care) !== 8'h00)
        fail($sformatf("ring_out %02h, expected %02h (mask %02h), ring cycle %0d", vif.ring_out, expected,
                       care, ring_cycle));
      if (ring_model.out_read != null) begin
        itp_ring_read read = ring_model.out_read;
        int index = ring_model.out_index;
        if (index < RING_DATA_SYMBOLS - 1)
          read.value[6 * index +: 6] = vif.ring_out[5:0];
        else
          read.value[31:30] = vif.ring_out[1:0];
        read.symbols_seen++;
        if (read.symbols_seen == RING_DATA_SYMBOLS)
          evaluate_read(read);
      end
    endfunction

    task ring_process();
      forever begin
        @(posedge vif.ring_clk);
        if (vif.scan_en)
          ring_blind = 2;
        else if (ring_blind > 0)
          ring_blind--;
        ring_model.step($realtime, !ring_rst_n_pin, vif.ring_in);
        @(negedge vif.ring_clk);
        ring_cycle++;
        ring_checks();
        if (ring_queue.size() == 0 && ring_traffic)
          ring_background();
        ring_in_next = 8'h00;
        if (ring_queue.size() > 0) begin
          int entry = ring_queue.pop_front();
          if (entry & RING_FALL)
            drv_ring_rst_n = 0;
          if (entry & RING_RISE)
            drv_ring_rst_n = 1;
          ring_in_next = entry[7:0];
        end
        // The core side may change drv_ring_rst_n in the time step in which ring_clk falls, so the
        // module drives the pin from the value latched here, never from drv_ring_rst_n itself.
        if (drv_ring_rst_n !== ring_rst_n_pin) begin
          ring_rst_n_drive = drv_ring_rst_n;
          ring_reset_delay_ns = random_range(50, int'(ring_period_ns * 450.0)) / 1000.0;
          #(ring_reset_delay_ns);
          ring_rst_n_pin = ring_rst_n_drive;
          if (ring_rst_n_pin)
            ring_release_time = $realtime;
          else
            ring_fall_time = $realtime;
        end
      end
    endtask

    // Background traffic is held off while waiting. With the two clocks locked in some phases, a
    // refilled queue would otherwise never be seen empty from the core side.
    task wait_ring_empty();
      bit background = ring_traffic;
      ring_traffic = 0;
      while (ring_queue.size() > 0 || ring_model.in_frame)
        run_cycles(1);
      run_cycles(ring_cycles_in_core_cycles(2));
      ring_traffic = background;
    endtask

    task change_config(bit [1:0] control, bit [7:0] threshold);
      bit background = ring_traffic;
      pause_and_drain();
      ring_traffic = 0;
      wait_ring_empty();
      ring_write(RING_CONTROL, {random32() & 32'hfffffffc, control});
      ring_write(RING_THRESHOLD, {random32() & 32'hffffff00, threshold});
      ring_read(RING_STATUS);
      wait_ring_empty();
      run_cycles(ns_in_core_cycles(crossing_ns()));
      model.set_config(ring_model.control, ring_model.threshold);
      ring_traffic = background;
      resume();
    endtask

    // TRANSFER PENDING

    // Each train is a write that keeps the configuration, a gap of 0 to 7 idle symbols and three
    // STATUS reads back to back, so that over eight trains a read's address symbol falls on every
    // ring cycle after the write. A random lead moves the write against the handshake rounds.
    task transfer_trains(int count);
      for (int train = 0; train < count; train++) begin
        repeat (random_range(0, 7))
          ring_queue.push_back(8'h00);
        if (chance(50))
          ring_write(RING_CONTROL, {random32() & 32'hfffffffc, ring_model.control});
        else
          ring_write(RING_THRESHOLD, {random32() & 32'hffffff00, ring_model.threshold});
        repeat (train % 8)
          ring_queue.push_back(8'h00);
        repeat (3)
          ring_read(RING_STATUS);
        wait_ring_empty();
      end
    endtask

    // REGISTER MAP

    // Every one of the 64 ring addresses is written with random data and read back, and every
    // register is read after each write. The core is idle, so every counter must read its settled
    // value.
    task register_sweep();
      bit [5:0] registers[10] = '{6'h00, 6'h01, 6'h02, 6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16};
      bit [1:0] control = ring_model.control;
      bit [7:0] threshold = ring_model.threshold;
      bit background = ring_traffic;
      int reads_before = ring_reads_checked;
      pause_and_drain();
      ring_traffic = 0;
      wait_ring_empty();
      run_cycles(ns_in_core_cycles(settle_ns()));
      for (int address = 0; address < 64; address++) begin
        ring_write(address[5:0], random32());
        ring_read(address[5:0]);
        foreach (registers[i])
          if (registers[i] != address[5:0])
            ring_read(registers[i]);
      end
      ring_write(RING_CONTROL, {random32() & 32'hfffffffc, control});
      ring_write(RING_THRESHOLD, {random32() & 32'hffffff00, threshold});
      wait_ring_empty();
      run_cycles(ns_in_core_cycles(crossing_ns()));
      model.set_config(control, threshold);
      $display("register sweep: 64 addresses written, %0d counter and STATUS reads judged",
               ring_reads_checked - reads_before);
      ring_traffic = background;
      resume();
    endtask

    // RESETS

    task wait_core_ready();
      int guard = 0;
      while (!model.ready_enabled && guard < ready_limit_cycles() + 10) begin
        run_cycles(1);
        guard++;
      end
    endtask

    task start_up();
      foreach (traces[i]) begin
        traces[i] = new();
        traces[i].record(0.0, 0);
      end
      drv_rst_n = 0;
      drv_ring_rst_n = 0;
      run_cycles(10);
      drv_ring_rst_n = 1;
      run_cycles(ring_cycles_in_core_cycles(4));
      drv_rst_n = 1;
      wait_core_ready();
    endtask

    // END OF A RUN

    task finish_run();
      pause_and_drain();
      ring_traffic = 0;
      wait_ring_empty();
      run_cycles(ns_in_core_cycles(settle_ns()));
      for (int i = 0; i < COUNTERS; i++)
        last_read_seen[RING_COUNTERS + i] = 0;
      ring_read(RING_CONTROL);
      ring_read(RING_THRESHOLD);
      ring_read(RING_STATUS);
      for (int i = 0; i < COUNTERS; i++)
        ring_read(RING_COUNTERS + i);
      wait_ring_empty();
      for (int i = 0; i < COUNTERS; i++)
        if (!last_read_seen[RING_COUNTERS + i] || last_read_value[RING_COUNTERS + i] != model_counter(i))
          fail($sformatf("counter 0x%02h reads %0d at rest, model %0d", RING_COUNTERS + i,
                         last_read_value[RING_COUNTERS + i], model_counter(i)));
      if (model.ambiguous_squashes != 0)
        fail($sformatf("%0d squashes depended on an open point of the interface",
                       model.ambiguous_squashes));
      resume();

      $display("counts: lookups %0d hits %0d low margins %0d mispredicts %0d updates %0d allocations %0d squashes %0d",
               model.lookups, model.hits, model.low_margins, model.mispredicts, model.updates_issued,
               model.allocations, model.squashes);
      $display("ring: %0d counter and STATUS reads, STATUS in reset %0d, running %0d, pending %0d, settled %0d",
               ring_reads_checked, status_reset_reads, status_running_reads, status_pending_reads,
               status_quiet_reads);
      $display("ring frames: %0d reads and %0d writes served, %0d cut, %0d cut by the ring reset, %0d stray body symbols",
               ring_model.served_reads, ring_model.served_writes, ring_model.frames_cut, ring_model.frames_reset,
               ring_model.stray_symbols);
      $display("FIGURE cycles %0d", cycle);
      $display("FIGURE latency_cycles %0d", max_latency);
      if (max_latency != 5)
        fail($sformatf("largest latency %0d cycles, expected 5", max_latency));
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL with %0d errors", error_count);
      $finish;
    endtask

    // PROGRAMS

    int fixed_branches[$];
    int path_branches[$];

    // Fixed branches sit alone in sets 0 to 63. Path-correlated branches share sets 64 to 111
    // two by two, and random-target branches use sets 112 to 127. The first branch of each kind
    // has tag 0, the tag of a cleared entry.
    function void build_program(int fixed, int correlated, int random_targets);
      for (int i = 0; i < fixed; i++)
        fixed_branches.push_back(make_branch(i % 64, 16 * i, 0, 1));
      for (int i = 0; i < correlated; i++)
        path_branches.push_back(make_branch(64 + (i / 2) % 48, (i == 0) ? 0 : 16 * i + 2, 1,
                                            random_range(2, 6)));
      working_set = {fixed_branches, path_branches};
      for (int i = 0; i < random_targets; i++)
        working_set.push_back(make_branch(112 + i % 16, 16 * i, 2, random_range(2, 8)));
    endfunction

    task offer_request(int branch);
      int guard = 0;
      forever begin
        auto_stimulus();
        drv_req_valid = 1;
        drv_req_pc = branch_pc[branch];
        drv_branch = branch;
        if (model.req_ready)
          break;
        tick();
        guard++;
        if (guard == 100) begin
          fail("req_ready stayed low for a directed request");
          break;
        end
      end
    endtask

    task squash_now(bit [3:0] id, bit next);
      if (!squash_allowed(id, next)) begin
        $display("note: cycle %0d, squash of id %0d skipped, its outcome depends on an open point", cycle, id);
        tick();
        return;
      end
      drv_squash_valid = 1;
      drv_squash_id = id;
      drv_squash_next = next;
      tick();
    endtask

    function int oldest_nameable();
      return (model.furthest_lo - RECORDS > 0) ? model.furthest_lo - RECORDS : 0;
    endfunction

    task release_core();
      bit resolved_first = 0;
      int saved_squash = squash_percent;
      int saved_delay = resolve_delay_max;
      int saved_request = req_percent;
      squash_percent = 0;
      req_percent = 100;
      resolve_delay_max = 0;
      drv_rst_n = 1;
      while (!model.ready_enabled) begin
        auto_stimulus();
        if (!resolved_first && rst_n_pin && model.rslv_ready) begin
          drv_rslv_valid = 1;
          resolved_first = 1;
        end
        tick();
        if (cycle - core_rise_cycle > ready_limit_cycles() + 5)
          break;
      end
      run_cycles(12);
      squash_percent = saved_squash;
      resolve_delay_max = saved_delay;
      req_percent = saved_request;
    endtask

    // SCAN SHIFT

    // The block returns to mission mode as at power-up: both resets fall while scan_en is high
    // and rise once it has been low for a while.
    task scan_shift(int shift_cycles);
      bit background = ring_traffic;
      ring_traffic = 0;
      wait_ring_empty();
      drv_scan_en = 1;
      run_cycles(shift_cycles);
      drv_rst_n = 0;
      drv_ring_rst_n = 0;
      run_cycles(ring_cycles_in_core_cycles(2));
      drv_scan_en = 0;
      run_cycles(ring_cycles_in_core_cycles(4) + 4);
      drv_ring_rst_n = 1;
      run_cycles(ring_cycles_in_core_cycles(4));
      release_core();
      run_cycles(ns_in_core_cycles(settle_ns()));
      ring_traffic = background;
    endtask

    // LOCKED RING CLOCK

    // The module runs the ring clock free until a lock is requested. A locked ring clock has three
    // cycles in two clk cycles, and its first rising edge comes ring_lock_phase_ns after a rising
    // clk edge, so the phase between the clocks repeats every two clk cycles.
    int ring_lock_request = 0;
    int ring_lock_taken = 0;
    real ring_lock_phase_ns;

    task lock_ring_clock(real phase_ns);
      bit background = ring_traffic;
      int guard = 0;
      pause_and_drain();
      ring_traffic = 0;
      wait_ring_empty();
      ring_lock_phase_ns = phase_ns;
      ring_lock_request++;
      while (ring_lock_taken != ring_lock_request && guard < 100) begin
        run_cycles(1);
        guard++;
      end
      if (ring_lock_taken != ring_lock_request)
        fail("bench: the ring clock was not locked");
      ring_period_ns = 2.0 * period_ns / 3.0;
      run_cycles(ns_in_core_cycles(settle_ns()));
      ring_traffic = background;
      resume();
    endtask

    // At each of six phases spread over a third of a clk cycle, the core is reset for one to three
    // cycles and the configuration is changed. With the clocks locked, a request that the core
    // domain cannot sample is never sampled, where a drifting ring clock would soon be.
    task locked_ring_phases();
      for (int phase = 0; phase < 6; phase++) begin
        lock_ring_clock((phase + 0.5) * period_ns / 18.0);
        for (int hold = 1; hold <= 3; hold++) begin
          drv_rst_n = 0;
          run_cycles(hold);
          release_core();
          run_cycles(random_range(20, 60));
        end
        change_config(2'b11, (phase % 2 == 0) ? 8'h0c : 8'h50);
        run_cycles(100);
        transfer_trains(6);
        run_cycles(100);
      end
    endtask

    // DIRECTED TRAINING

    task directed_request(int branch);
      offer_request(branch);
      tick();
      pause_and_drain();
      resume();
    endtask

    // Requests follow each other as fast as req_ready allows. With forced set, every one is
    // resolved with the mispredict bit, so every one issues an update.
    task request_burst(int branch, int count, bit forced);
      mispredict_always = forced;
      repeat (count) begin
        offer_request(branch);
        tick();
      end
      pause_and_drain();
      resume();
      mispredict_always = 0;
    endtask

    function void expect_entry(int branch, int way);
      bit [6:0] set = branch_pc[branch][8:2];
      if (!model.entry_valid[way][set] || model.entry_tag[way][set] != address_tag(branch_pc[branch]) ||
          model.entry_target[way][set] != branch_target[branch][0])
        fail($sformatf("bench: set %0d way %0d does not hold the entry of branch %0d", set, way, branch));
    endfunction

    // SHARED WEIGHT ROWS

    // Branches with one base index and one set of path bits read the same row of every table once
    // the history holds nothing but those path bits, whatever their sets and tags. Each group of
    // eight sets has one set with these path bits, and the top three tag bits stay free.
    function int shared_branch(bit [3:0] group, bit [2:0] variant);
      int b = make_branch(0, 0, 0, 1);
      bit [6:0] set = {group, group[3:1] ^ SHARED_PATH[2:0]};
      bit tag_low = group[0] ^ SHARED_PATH[3];
      place_fields(b, set, {variant, SHARED_BASE ^ {tag_low, set}, tag_low});
      if (path_bits(branch_pc[b]) != SHARED_PATH || base_index(branch_pc[b]) != SHARED_BASE)
        fail($sformatf("bench: branch %h leaves the shared rows", branch_pc[b]));
      return b;
    endfunction

    function int twin_branch(int branch);
      int twin = make_branch(0, 0, 0, 1);
      branch_pc[twin] = branch_pc[branch];
      return twin;
    endfunction

    int solo[WAYS];            // its tag in this way alone
    int pair_toward[WAYS];     // ways 0-1, 2-3, 4-5 and 6-7 share a tag, resolved to this way
    int demote_toward[WAYS];   // ways 0-2, 1-3, 4-6 and 5-7 share a tag, resolved to this way

    task push_up(int way, int count);
      request_burst(solo[way], count, 1);
    endtask

    task push_down(int way, int count);
      request_burst(demote_toward[way ^ 2], count, 1);
    endtask

    function void expect_weight(int way, int value);
      itp_record probe = new();
      probe.alloc = model.tail;
      probe.pc = branch_pc[solo[0]];
      model.compute_index(probe);
      for (int t = 0; t < NUM_TABLES; t++)
        if (int'(model.weight[t][probe.index[t]][way]) != value)
          fail($sformatf("bench: way %0d of table %0d holds %0d in the shared row, intended %0d", way, t,
                         model.weight[t][probe.index[t]][way], value));
    endfunction

    task look(int best, int other, int best_weight, int other_weight);
      expect_weight(best, best_weight);
      expect_weight(other, other_weight);
      directed_request(pair_toward[best]);
    endtask

    // One way is held at a saturated weight and stepped three more times, each step followed by a
    // lookup of its pair. The other way of the pair stays one step behind the best, so the margin
    // equals the threshold of NUM_TABLES. A weight that moves off saturation by one in any table
    // turns the prediction into a low margin or into the other way.
    task saturation_turn(int way, int other, bit top);
      if (top) begin
        push_up(way, 1);
        push_down(other, 1);
      end else begin
        push_down(way, 1);
        push_up(other, 1);
      end
      repeat (3)
        if (top) begin
          push_up(way, 1);
          look(way, other, 127, 126);
        end else begin
          push_down(way, 1);
          look(other, way, -127, -128);
        end
    endtask

    // Each way of the pair set is saturated at +127 and at -128 in every table. Updates are forced
    // by the mispredict bit, because the margins soon exceed any threshold.
    task saturation_phase();
      working_set.delete();
      flip_percent = 0;
      resolve_in_order = 1;
      resolve_delay_max = 0;
      change_config(2'b11, NUM_TABLES);

      for (int way = 0; way < WAYS; way++)
        solo[way] = shared_branch(4'hc, way);
      for (int way = 0; way < WAYS; way += 2) begin
        pair_toward[way] = shared_branch(4'hd, way / 2);
        pair_toward[way + 1] = twin_branch(pair_toward[way]);
      end
      for (int way = 0; way < WAYS; way++)
        if (!way[1]) begin
          demote_toward[way] = shared_branch(4'hf, {way[2], way[0]});
          demote_toward[way + 2] = twin_branch(demote_toward[way]);
        end

      // settle the history, then allocate every set in way order
      request_burst(solo[0], HISTORY_NIBBLES + 10, 0);
      for (int way = 0; way < WAYS; way++) begin
        directed_request(solo[way]);
        directed_request(pair_toward[way]);
        directed_request(demote_toward[way]);
        expect_entry(solo[way], way);
        expect_entry(pair_toward[way], way);
        expect_entry(demote_toward[way], way);
      end

      for (int first = 0; first < WAYS; first += 2) begin
        push_up(first, SATURATING_UPDATES);
        push_up(first + 1, SATURATING_UPDATES);
        saturation_turn(first, first + 1, 1);
        saturation_turn(first + 1, first, 1);
        push_down(first, SATURATING_UPDATES);
        push_down(first + 1, SATURATING_UPDATES);
        saturation_turn(first, first + 1, 0);
        saturation_turn(first + 1, first, 0);
      end
    endtask

    // After the clearing sweep every entry of set 0 holds tag 0 and target 0 with its valid bit
    // clear, so a branch of tag 0 that resolves to target 0 must still allocate. Two branches of one
    // set with different tags and one target must each allocate their own entry.
    task correct_way_cases();
      int stale = make_branch(0, 0, 0, 1);
      int first = make_branch(60, 401, 0, 1);
      int second = make_branch(60, 402, 0, 1);
      branch_target[stale][0] = 0;
      branch_target[second][0] = branch_target[first][0];
      directed_request(stale);
      expect_entry(stale, 0);
      directed_request(stale);
      directed_request(first);
      directed_request(second);
      expect_entry(first, 0);
      expect_entry(second, 1);
      directed_request(second);
      directed_request(first);
    endtask

    // ADDRESS FOLD

    task expect_prediction(int branch, bit [45:0] intended, string what);
      int alloc;
      int guard = 0;
      bit hit;
      bit [45:0] target;
      offer_request(branch);
      tick();
      alloc = model.ev_accept_alloc;
      paused++;
      while (!(model.pred_valid && model.pred_alloc == alloc) && guard < 20) begin
        run_cycles(1);
        guard++;
      end
      hit = vif.pred_hit;
      target = vif.pred_target;
      if (vif.pred_valid !== 1'b1 || hit !== 1'b1 || target !== intended)
        fail($sformatf("fold: %s predicted valid %b hit %b target %h, intended a hit on %h", what,
                       vif.pred_valid, hit, target, intended));
      paused--;
      pause_and_drain();
      resume();
    endtask

    // Each pair differs in one of bits 45:21 alone, so its tags differ and each branch keeps an
    // entry of its own in the shared set. Bits 21 and 33 land on the same bit of the fold, so a
    // pair that differs in both has one folded address, and the second branch looked up hits the
    // entry that the first allocated.
    task fold_cases();
      int first;
      int second;
      for (int bit_number = 21; bit_number <= 45; bit_number++) begin
        first = make_branch(64 + bit_number - 21, random32(), 0, 1);
        second = twin_branch(first);
        branch_pc[second][bit_number] = ~branch_pc[second][bit_number];
        if (branch_target[second][0] == branch_target[first][0])
          branch_target[second][0] ^= 46'h4;
        directed_request(first);
        directed_request(second);
        expect_entry(first, 0);
        expect_entry(second, 1);
        expect_prediction(first, branch_target[first][0], $sformatf("bit %0d pair, first", bit_number));
        expect_prediction(second, branch_target[second][0], $sformatf("bit %0d pair, second", bit_number));
      end

      first = make_branch(89, random32(), 0, 1);
      second = twin_branch(first);
      branch_pc[second][21] = ~branch_pc[second][21];
      branch_pc[second][33] = ~branch_pc[second][33];
      if (branch_target[second][0] == branch_target[first][0])
        branch_target[second][0] ^= 46'h4;
      if (fold_pc(branch_pc[first]) != fold_pc(branch_pc[second]))
        fail("bench: the bits 21 and 33 pair has two folded addresses");
      directed_request(first);
      expect_entry(first, 0);
      expect_prediction(second, branch_target[first][0], "bits 21 and 33 pair, second");
      expect_entry(second, 1);
      directed_request(first);
      directed_request(second);
      $display("fold: 25 single-bit pairs and one folded pair checked");
    endtask

    // TESTS

    task test_workload();
      int updates_before;
      int mispredicts_before;
      int low_margins_before;
      int rate;
      start_up();
      build_program(24, 8, 0);
      ring_traffic = 1;
      resolve_delay_max = 3;
      squash_percent = 1;
      flip_percent = 2;
      run_cycles(1500);

      // measured window: trained fixed branches only, so no update is due
      working_set = fixed_branches;
      squash_percent = 0;
      flip_percent = 0;
      run_cycles(150);
      updates_before = model.updates_issued;
      mispredicts_before = model.mispredicts;
      low_margins_before = model.low_margins;
      measuring = 1;
      run_cycles(1200);
      measuring = 0;
      if (model.updates_issued != updates_before || model.mispredicts != mispredicts_before ||
          model.low_margins != low_margins_before)
        fail("an update, mispredict or low margin fell in the measured window");
      rate = (offered_requests > 0) ? accepted_requests * 100 / offered_requests : 0;
      $display("measured window: %0d requests offered, %0d accepted", offered_requests, accepted_requests);
      $display("FIGURE lookup_rate_pct %0d", rate);
      if (rate != 100)
        fail($sformatf("lookup rate %0d%%, expected 100%%", rate));
    endtask

    task test_backpressure();
      start_up();
      build_program(16, 4, 0);
      ring_traffic = 1;
      flip_percent = 10;
      run_cycles(100);
      for (int round = 0; round < 8; round++) begin
        int guard = 0;
        hold_oldest = 1;
        while (model.live() < RECORDS && guard < 300) begin
          run_cycles(1);
          guard++;
        end
        if (model.live() < RECORDS)
          fail("the record table did not fill while the oldest record was held");
        run_cycles(random_range(20, 40));
        hold_oldest = 0;
        req_percent = random_range(30, 100);
        run_cycles(random_range(3, 25));
        req_percent = 100;
      end
    endtask

    task test_mispredict();
      start_up();
      change_config(2'b11, 8'd8);
      ring_traffic = 1;
      fold_cases();
      correct_way_cases();
      for (int i = 0; i < 12; i++)
        working_set.push_back(make_branch(5, 100 + i, 0, 1));
      for (int i = 0; i < 3; i++)
        working_set.push_back(make_branch(9, 7, 1, 8));
      for (int i = 0; i < 4; i++)
        working_set.push_back(make_branch(20 + i, 200 + i, 2, 6));
      for (int i = 0; i < 6; i++)
        working_set.push_back(make_branch(40 + i / 2, 300 + i, 1, 3));
      resolve_delay_max = 0;
      run_cycles(1200);
      resolve_in_order = 0;
      resolve_delay_max = 4;
      flip_percent = 5;
      run_cycles(500);
      build_loop(9);
      run_cycles(600);
      loop_branches.delete();
      saturation_phase();
    endtask

    task squash_after_accept(int offset, int variant);
      int named;
      int guard = 0;
      forever begin
        auto_stimulus();
        if (drv_req_valid && model.req_ready)
          break;
        tick();
        guard++;
        if (guard == 100) begin
          fail("no request was taken before a directed squash");
          return;
        end
      end
      named = model.tail;
      if (offset == 0) begin
        if (variant % 2 == 0 || named - 1 < oldest_nameable())
          squash_now(random32(), 1);
        else
          squash_now(named - 1, 0);
        return;
      end
      tick();
      repeat (offset - 1)
        run_cycles(1);
      auto_stimulus();
      squash_now(named, 0);
    endtask

    task test_squash_offsets();
      start_up();
      change_config(2'b11, 8'd4);
      build_program(6, 14, 0);
      ring_traffic = 1;
      run_cycles(400);
      build_loop(11);
      run_cycles(500);
      for (int round = 0; round < 4; round++)
        for (int offset = 0; offset <= 5; offset++) begin
          run_cycles(random_range(6, 14));
          squash_after_accept(offset, round);
          run_cycles(random_range(10, 24));
        end
    endtask

    task fill_table();
      int guard = 0;
      hold_oldest = 1;
      while (model.live() < RECORDS && guard < 300) begin
        run_cycles(1);
        guard++;
      end
      if (model.live() < RECORDS)
        fail("the record table did not fill while the oldest record was held");
    endtask

    function void expect_removed(int count, string what);
      int seen = model.ev_removed ? model.ev_removed_count : 0;
      if (seen != count)
        fail($sformatf("bench: %s removed %0d allocations, intended %0d", what, seen, count));
    endfunction

    task wait_ready();
      int guard = 0;
      while (!model.req_ready && guard < 100) begin
        run_cycles(1);
        guard++;
      end
    endtask

    task test_squash_depth();
      int tail;
      int retired;
      start_up();
      change_config(2'b11, 8'd2);
      build_program(6, 10, 0);
      ring_traffic = 1;

      // names an allocation not made since reset, then one that was
      req_percent = 0;
      for (int i = 0; i < 3; i++) begin
        offer_request(fixed_branches[i]);
        tick();
      end
      offer_request(path_branches[0]);
      squash_now(model.furthest_lo + 5, 0);
      expect_removed(0, "a squash of an allocation not made since reset");
      run_cycles(10);
      offer_request(path_branches[1]);
      squash_now(model.furthest_lo, 0);
      expect_removed(0, "a squash of allocation furthest - 16");
      run_cycles(10);
      offer_request(path_branches[2]);
      squash_now(1, 0);
      expect_removed(5, "a squash of allocation 1");
      req_percent = 100;
      run_cycles(300);

      // one allocation, no request at the squash edge
      auto_stimulus();
      drv_req_valid = 0;
      squash_now(model.tail - 1, 0);
      expect_removed(1, "a squash of one allocation");
      run_cycles(40);

      // sixteen live records, IDs wrapped at several places
      for (int round = 0; round < 3; round++) begin
        fill_table();
        auto_stimulus();
        squash_now(model.head, 0);
        expect_removed(RECORDS, "a squash of a full table");
        hold_oldest = 0;
        run_cycles(random_range(30, 50));
      end

      // sixteen allocations, most of them retired, with and without a request at the squash edge
      for (int round = 0; round < 2; round++) begin
        run_cycles(40);
        wait_ready();
        auto_stimulus();
        drv_req_valid = round == 0;
        drv_req_pc = branch_pc[path_branches[0]];
        drv_branch = path_branches[0];
        squash_now(model.tail - RECORDS, 0);
        expect_removed(RECORDS + (round == 0), "a squash of sixteen allocations");
        run_cycles(60);
      end

      // a retired record that had resolved correct
      run_cycles(40);
      begin
        int guard = 0;
        do begin
          run_cycles(1);
          guard++;
        end while (!(model.ev_retire && !model.ev_update && model.live() > 0 && model.live() < RECORDS) &&
                   guard < 300);
        retired = model.ev_retire_alloc;
      end
      auto_stimulus();
      drv_req_valid = 0;
      tail = model.tail;
      squash_now(retired, 0);
      expect_removed(tail - retired, "a squash from a retired record");
      run_cycles(40);

      // squash_next with and without a request at the same edge
      wait_ready();
      auto_stimulus();
      drv_req_valid = 1;
      squash_now(random32(), 1);
      expect_removed(1, "squash_next with a request");
      run_cycles(20);
      auto_stimulus();
      drv_req_valid = 0;
      squash_now(random32(), 1);
      expect_removed(0, "squash_next without a request");
      run_cycles(20);

      // two squashes at consecutive edges, the second named from the furthest tail
      run_cycles(40);
      wait_ready();
      tail = model.tail;
      auto_stimulus();
      squash_now(tail - 6, 0);
      expect_removed(6 + model.ev_accept, "the first of two squashes");
      auto_stimulus();
      squash_now(tail - 4, 0);
      expect_removed(0, "a second squash of removed allocations");
      run_cycles(30);
      wait_ready();
      tail = model.tail;
      auto_stimulus();
      squash_now(tail - 4, 0);
      expect_removed(4 + model.ev_accept, "the first of two squashes");
      auto_stimulus();
      squash_now(tail - 9, 0);
      expect_removed(5, "a second, deeper squash");
      run_cycles(30);
      tail = model.tail;
      auto_stimulus();
      drv_req_valid = 0;
      squash_now(tail - 7, 0);
      expect_removed(7, "the first of two squashes");
      auto_stimulus();
      squash_now(model.tail + 2, 0);
      expect_removed(0, "a second squash beyond the tail");
      run_cycles(30);

      // storm of random squashes
      squash_percent = 15;
      run_cycles(400);
      squash_percent = 0;
    endtask

    task test_repeat_resolve();
      start_up();
      change_config(2'b11, 8'd6);
      build_program(8, 8, 0);
      ring_traffic = 1;
      run_cycles(600);
      for (int round = 0; round < 2; round++)
        for (int offset = -3; offset <= 2; offset++) begin
          int branch = (round == 0) ? make_branch(112 + offset + 3, 900 + offset, 0, 1)
                                    : path_branches[offset + 3];
          int alloc;
          int found;
          int resolve_edge;
          pause_and_drain();
          resume();
          req_percent = 0;
          resolve_percent = 0;
          offer_request(branch);
          tick();
          alloc = model.ev_accept_alloc;
          found = -1;
          while (found < 0) begin
            foreach (outstanding[i])
              if (outstanding[i].alloc == alloc)
                found = i;
            if (found < 0)
              run_cycles(1);
          end
          auto_stimulus();
          resolve_entry(found);
          drv_rslv_mispredict = 1;
          if (round == 0)
            drv_rslv_target = random46();
          tick();
          resolve_edge = model.edge_num;
          watched_alloc = alloc;
          watched_update_edge = -1;
          repeat (3 + offset)
            run_cycles(1);
          auto_stimulus();
          drv_rslv_valid = 1;
          drv_rslv_id = alloc[3:0];
          drv_rslv_target = random46();
          drv_rslv_mispredict = random32();
          tick();
          run_cycles(4);
          if (watched_update_edge != resolve_edge + 2)
            fail($sformatf("directed update issued at edge %0d, its resolve taken at %0d", watched_update_edge,
                           resolve_edge));
          req_percent = 100;
          resolve_percent = 100;
          working_set.push_back(branch);
          run_cycles(60);
          void'(working_set.pop_back());
        end
    endtask

    task test_core_reset();
      start_up();
      build_program(12, 10, 2);
      ring_traffic = 1;
      change_config(2'b11, 8'h50);
      squash_percent = 2;
      flip_percent = 3;
      junk_percent = 2;
      run_cycles(600);
      register_sweep();

      // Long reset, with STATUS and counter reads while it lasts. Training is switched off
      // just before the release, so a stale configuration copy would show at once as updates.
      drv_rst_n = 0;
      run_cycles(ring_cycles_in_core_cycles(20));
      ring_write(RING_THRESHOLD, 32'h0c);
      run_cycles(ring_cycles_in_core_cycles(25));
      ring_read(RING_CONTROL);
      ring_read(RING_THRESHOLD);
      ring_read(RING_STATUS);
      for (int i = 0; i < COUNTERS; i++)
        ring_read(RING_COUNTERS + i);
      wait_ring_empty();
      ring_write(RING_CONTROL, 32'h1);
      wait_ring_empty();
      release_core();
      ring_read(RING_STATUS);
      run_cycles(300);
      change_config(2'b11, 8'h0c);
      run_cycles(300);

      // short reset
      drv_rst_n = 0;
      run_cycles(3);
      release_core();
      run_cycles(500);

      // scan shift with lookups and updates due, then during the clearing sweep
      scan_shift(24);
      run_cycles(300);
      drv_rst_n = 0;
      run_cycles(4);
      drv_rst_n = 1;
      run_cycles(40);
      scan_shift(16);
      run_cycles(300);

      // short resets with the ring clock locked to the core clock
      locked_ring_phases();
    endtask

    // With frame_at_release set, the header of a CONTROL read is taken at the third ring edge
    // after the pin rises, behind two headers that the hop must drop. Whatever was queued, the
    // rest of a frame cut by the reset among it, is sent on behind the reads.
    task ring_reset_pulse(int hold_ring_cycles, bit frame_at_release);
      drv_ring_rst_n = 0;
      run_cycles(ring_cycles_in_core_cycles(hold_ring_cycles));
      if (frame_at_release) begin
        int rest[$] = ring_queue;
        ring_traffic = 0;
        ring_queue.delete();
        ring_queue.push_back(8'h80 | random_range(0, 63));
        ring_queue.push_back(8'hc0 | random_range(0, 63));
        ring_read(RING_CONTROL);
        ring_read(RING_COUNTERS);
        ring_read(RING_THRESHOLD);
        ring_queue = {ring_queue, rest};
      end
      drv_ring_rst_n = 1;
    endtask

    task test_ring_reset();
      int guard = 0;
      int cut_before;
      start_up();
      build_program(12, 10, 2);
      ring_traffic = 1;
      squash_percent = 2;
      flip_percent = 3;
      run_cycles(400);

      // fall in the middle of a served frame, with core traffic going on
      while (!(ring_model.in_frame && ring_model.serve && ring_model.body_count == 2) && guard < 1000) begin
        run_cycles(1);
        guard++;
      end
      cut_before = ring_model.frames_reset;
      ring_reset_pulse(12, 1);
      wait_ring_empty();
      if (ring_model.frames_reset != cut_before + 1)
        fail("bench: the ring reset found no frame in progress");
      if (ring_model.first_symbol != 8'h80)
        fail($sformatf("bench: the first symbol taken after the ring reset was %02h, not the header",
                       ring_model.first_symbol));
      ring_traffic = 1;
      run_cycles(400);

      // a ring reset alone returns the configuration to its reset values
      change_config(2'b01, 8'h08);
      run_cycles(300);
      pause_and_drain();
      ring_traffic = 0;
      wait_ring_empty();
      ring_reset_pulse(5, 0);
      run_cycles(ns_in_core_cycles(settle_ns() + 3 * ring_period_ns));
      model.set_config(2'b11, 8'h20);
      ring_read(RING_CONTROL);
      ring_read(RING_THRESHOLD);
      wait_ring_empty();
      resume();
      ring_traffic = 1;
      run_cycles(400);
    endtask

    task test_ring();
      bit [5:0] unknown_addresses[5] = '{6'h03, 6'h0f, 6'h17, 6'h20, 6'h3f};
      start_up();
      build_program(12, 10, 2);
      flip_percent = 3;
      run_cycles(200);

      // back-to-back frames with the core running
      ring_read(RING_CONTROL);
      ring_read(RING_THRESHOLD);
      ring_read(RING_STATUS);
      for (int i = 0; i < COUNTERS; i++)
        ring_read(RING_COUNTERS + i);
      foreach (unknown_addresses[i])
        ring_read(unknown_addresses[i]);
      ring_write(RING_STATUS, random32());
      for (int i = 0; i < COUNTERS; i++)
        ring_write(RING_COUNTERS + i, random32());
      ring_write(6'h20, random32());
      ring_write(6'h3f, random32());
      ring_write(RING_CONTROL, {random32() & 32'hfffffffc, 2'b11});
      ring_write(RING_THRESHOLD, {random32() & 32'hffffff00, 8'h20});
      ring_frame(1, 0, 1, RING_CONTROL, 32'h0);
      ring_frame(0, 0, 5, RING_COUNTERS, random32());
      ring_frame(1, 0, 31, RING_THRESHOLD, 32'h0);
      ring_frame(0, 0, 2, RING_STATUS, random32());
      ring_queue.push_back(8'h5a);
      ring_queue.push_back(8'h01);
      ring_frame(1, 1, 0, RING_CONTROL, 32'h0);
      ring_frame(0, 1, 0, RING_COUNTERS, random32());
      ring_frame(1, 1, 3, RING_THRESHOLD, 32'h0);
      ring_read(RING_CONTROL);
      ring_read(RING_THRESHOLD);
      for (int i = 0; i < COUNTERS; i++)
        ring_read(RING_COUNTERS + i);
      wait_ring_empty();
      transfer_trains(48);
      ring_traffic = 1;
      squash_percent = 2;
      run_cycles(600);

      // configuration effects on predictions and training
      change_config(2'b10, 8'h20);
      run_cycles(300);
      change_config(2'b01, 8'h20);
      run_cycles(300);
      change_config(2'b00, 8'h20);
      run_cycles(200);
      change_config(2'b11, 8'h00);
      run_cycles(300);
      change_config(2'b11, 8'hff);
      run_cycles(300);
      change_config(2'b11, 8'h20);
      run_cycles(200);
    endtask

    // RING CUTS

    // Reads CONTROL and THRESHOLD back once the ring is empty.
    task read_back(bit [1:0] control, bit [7:0] threshold, string what);
      last_read_seen[RING_CONTROL] = 0;
      last_read_seen[RING_THRESHOLD] = 0;
      ring_read(RING_CONTROL);
      ring_read(RING_THRESHOLD);
      wait_ring_empty();
      if (!last_read_seen[RING_CONTROL] || !last_read_seen[RING_THRESHOLD])
        fail($sformatf("bench: CONTROL or THRESHOLD was not read back after %s", what));
      else if (last_read_value[RING_CONTROL] != 32'(control) || last_read_value[RING_THRESHOLD] != 32'(threshold))
        fail($sformatf("ring_cut: CONTROL %0h and THRESHOLD %02h after %s, intended %0h and %02h", last_read_value[RING_CONTROL],
                       last_read_value[RING_THRESHOLD], what, control, threshold));
    endtask

    // The window is longer than a configuration transfer, so a register that a cut frame had
    // written would reach the core copy within it.
    task predictions_run(string what);
      int hits_before = port_hits;
      int updates_before = model.updates_issued;
      int window = ns_in_core_cycles(crossing_ns()) + 150;
      run_cycles(window);
      if (port_hits == hits_before)
        fail($sformatf("ring_cut: no prediction hit on the port in %0d cycles after %s", window, what));
      if (model.updates_issued == updates_before)
        fail($sformatf("bench: no update issued in %0d cycles after %s", window, what));
    endtask

    function void expect_cuts(int cut_before, int served_before, int cuts, int served, string what);
      if (ring_model.frames_cut != cut_before + cuts || ring_model.served_cut != served_before + served)
        fail($sformatf("bench: %s cut %0d frames, %0d of them served here, intended %0d and %0d", what,
                       ring_model.frames_cut - cut_before, ring_model.served_cut - served_before, cuts, served));
    endfunction

    // The previous hop is reset after it has sent the first symbols of a frame for this hop, and
    // sends 0x00 in place of the rest. No configuration write has been served for a transfer
    // time, so the STATUS read right behind must show no transfer pending.
    task previous_hop_cut(bit write, bit [5:0] address, bit [31:0] data, int bodies, string what);
      int cut_before;
      int served_before;
      int quiet_before;
      ring_traffic = 0;
      wait_ring_empty();
      run_cycles(ns_in_core_cycles(crossing_ns()));
      cut_before = ring_model.frames_cut;
      served_before = ring_model.served_cut;
      quiet_before = status_quiet_reads;
      ring_frame_part(write, 0, 0, address, data, 1 + bodies);
      repeat (RING_DATA_SYMBOLS + 1 - bodies)
        ring_queue.push_back(8'h00);
      ring_read(RING_STATUS);
      read_back(2'b11, 8'h20, what);
      expect_cuts(cut_before, served_before, 1, 1, what);
      if (status_quiet_reads != quiet_before + 1)
        fail($sformatf("bench: the STATUS read behind %s was not judged as settled", what));
      ring_traffic = 1;
      predictions_run(what);
    endtask

    function string cut_place(int bodies);
      if (bodies == 0)
        return "the header";
      if (bodies == 1)
        return "the address";
      return $sformatf("data symbol %0d", bodies - 2);
    endfunction

    // Frames for other hops, frames already served and frames for this hop, each cut by a gap
    // symbol or by the header of the next frame, which must be served whole. The last write is
    // cut by a gap with the rest of its body symbols behind it, which must be ignored.
    task mixed_cuts(int bodies);
      int cut_before;
      int served_before;
      int reads_before;
      int writes_before;
      int strays_before;
      bit [31:0] data = {random32() & 32'hffffff00, 8'h40};
      string what = $sformatf("the mixed cuts after %s", cut_place(bodies));
      ring_traffic = 0;
      wait_ring_empty();
      cut_before = ring_model.frames_cut;
      served_before = ring_model.served_cut;
      reads_before = ring_model.served_reads;
      writes_before = ring_model.served_writes;
      strays_before = ring_model.stray_symbols;
      ring_frame_part(chance(50), 0, random_range(1, 31), random_range(0, 63), random32(), 1 + bodies);
      ring_queue.push_back(8'(random_range(1, 63)));
      ring_frame_part(chance(50), 1, random_range(0, 31), random_range(0, 63), random32(), 1 + bodies);
      ring_read(RING_CONTROL);
      ring_frame_part(0, 0, 0, random_range(0, 2), random32(), 1 + bodies);
      ring_write(RING_THRESHOLD, {random32() & 32'hffffff00, 8'h20});
      ring_frame_part(1, 0, 0, RING_CONTROL, 32'h0, 1 + bodies);
      ring_queue.push_back(gap_symbol());
      ring_read(RING_COUNTERS + random_range(0, COUNTERS - 1));
      ring_frame_part(1, 0, 0, RING_THRESHOLD, data, 1 + bodies);
      ring_queue.push_back(gap_symbol());
      ring_frame_symbols(1, 0, 0, RING_THRESHOLD, data, 1 + bodies, 8);
      wait_ring_empty();
      expect_cuts(cut_before, served_before, 5, 3, what);
      if (ring_model.served_reads != reads_before + 2 || ring_model.served_writes != writes_before + 1 ||
          ring_model.stray_symbols != strays_before + RING_DATA_SYMBOLS + 1 - bodies)
        fail($sformatf("bench: %0d reads, %0d writes and %0d strays in %s, intended 2, 1 and %0d",
                       ring_model.served_reads - reads_before, ring_model.served_writes - writes_before,
                       ring_model.stray_symbols - strays_before, what, RING_DATA_SYMBOLS + 1 - bodies));
      read_back(2'b11, 8'h20, what);
      ring_traffic = 1;
    endtask

    // This hop's reset is held over low_edges ring edges from the edge that samples symbol
    // fall_at of the frame. The two edges after the pin rises drop two more, and the symbols
    // from there on are sent with the rest of the frame, then the strays.
    task own_reset_cut(bit [7:0] frame[8], int fall_at, int low_edges, bit [7:0] strays[$], string what);
      int cut_before;
      int strays_before;
      int first_taken = fall_at + low_edges + 2;
      ring_traffic = 0;
      wait_ring_empty();
      cut_before = ring_model.frames_reset;
      strays_before = ring_model.stray_symbols;
      for (int i = 0; i < 8; i++)
        ring_queue.push_back(frame[i] | (i == fall_at ? RING_FALL : 0) | (i == fall_at + low_edges ? RING_RISE : 0));
      foreach (strays[i])
        ring_queue.push_back(strays[i]);
      wait_ring_empty();
      if (ring_model.frames_reset != cut_before + (fall_at > 0))
        fail($sformatf("bench: the ring reset in %s cut %0d frames", what, ring_model.frames_reset - cut_before));
      if (ring_model.first_symbol != ((first_taken < 8) ? frame[first_taken] : strays[first_taken - 8]))
        fail($sformatf("bench: the first symbol taken after the ring reset in %s was %02h", what,
                       ring_model.first_symbol));
      if (ring_model.stray_symbols != strays_before + 8 + strays.size() - first_taken)
        fail($sformatf("bench: %0d stray body symbols in %s", ring_model.stray_symbols - strays_before, what));
      read_back(2'b11, 8'h20, what);
      ring_traffic = 1;
      predictions_run(what);
    endtask

    // A read that a hop two ahead has served passes this hop while its reset drops the header and
    // the address. The data symbols taken after the release carry the bytes C0 00 01 00 as body
    // symbols (0x40 0x40 0x41 0x40), and none of them may start or complete a frame.
    task own_reset_served_read(int low_edges);
      bit [7:0] frame[8];
      bit [7:0] strays[$];
      bit [7:0] issue[4] = '{8'h40, 8'h40, 8'h41, 8'h40};
      int first_taken = low_edges + 2;
      frame[0] = 8'ha2;
      frame[1] = {2'b01, RING_COUNTERS};
      for (int i = 2; i < 8; i++)
        frame[i] = stray_symbol();
      for (int i = 0; i < 4; i++)
        if (first_taken + i < 8)
          frame[first_taken + i] = issue[i];
        else
          strays.push_back(issue[i]);
      own_reset_cut(frame, 0, low_edges, strays, $sformatf("a served read cut by a ring reset over %0d edges", low_edges));
    endtask

    // The header of a frame for this hop falls on the third ring edge after the release, behind
    // two dropped symbols that would start a write for this hop if they were taken.
    function void frame_after_reset();
      ring_queue.push_back(random_range(0, 255) | RING_FALL);
      ring_queue.push_back(random_range(0, 255));
      ring_queue.push_back(8'hc0 | RING_RISE);
      ring_queue.push_back(8'hc0);
    endfunction

    task test_ring_cut();
      bit [7:0] frame[8];
      bit [7:0] strays[$];
      string what;
      // The ring is drained first, because the reset below starts the counter traces again and a
      // counter read still on the ring would be judged against them.
      ring_traffic = 0;
      wait_ring_empty();
      start_up();
      build_program(12, 10, 4);
      ring_traffic = 1;
      flip_percent = 3;
      squash_percent = 1;
      run_cycles(600);

      // the previous hop's reset, at every place of the cut
      for (int bodies = 0; bodies <= RING_DATA_SYMBOLS; bodies++) begin
        bit [5:0] read_addresses[5] = '{RING_CONTROL, RING_THRESHOLD, RING_STATUS, RING_COUNTERS + 6'(bodies % COUNTERS), 6'h2a};
        previous_hop_cut(1, RING_CONTROL, random32() & 32'hfffffffc, bodies,
                         $sformatf("a CONTROL write cut after %s", cut_place(bodies)));
        previous_hop_cut(1, RING_THRESHOLD, {random32() & 32'hffffff00, 8'h40}, bodies,
                         $sformatf("a THRESHOLD write cut after %s", cut_place(bodies)));
        previous_hop_cut(0, read_addresses[bodies % 5], random32(), bodies,
                         $sformatf("a read of %02h cut after %s", read_addresses[bodies % 5], cut_place(bodies)));
        mixed_cuts(bodies);
      end

      // this hop's reset: a write cut after its first data symbol, the rest taken after the
      // release and followed by strays enough to complete it
      frame[0] = 8'hc0;
      frame[1] = {2'b01, RING_THRESHOLD};
      for (int i = 0; i < RING_DATA_SYMBOLS; i++)
        frame[2 + i] = {2'b01, ring_payload(32'h40, i)};
      strays = {8'h40, 8'h40, 8'h41, 8'h40};
      own_reset_cut(frame, 3, 2, strays, "a THRESHOLD write cut by a ring reset");
      own_reset_served_read(2);
      own_reset_served_read(3);

      // a read whose header falls on the third ring edge after the release, with the core running
      ring_traffic = 0;
      wait_ring_empty();
      frame_after_reset();
      ring_read(RING_CONTROL);
      ring_read(RING_THRESHOLD);
      wait_ring_empty();
      if (ring_model.first_symbol != 8'h80)
        fail($sformatf("bench: the first symbol taken after the ring reset was %02h, not the read header",
                       ring_model.first_symbol));
      ring_traffic = 1;
      predictions_run("a read on the third ring edge after the release");

      // With the core idle, each cut write is followed by a write that must be served, and a
      // write lands on the third ring edge after a release.
      pause_and_drain();
      ring_traffic = 0;
      wait_ring_empty();
      for (int bodies = 0; bodies <= RING_DATA_SYMBOLS; bodies++) begin
        bit [7:0] value = 8'h30 + 8'(bodies);
        what = $sformatf("a THRESHOLD write cut after %s", cut_place(bodies));
        ring_frame_part(1, 0, 0, RING_THRESHOLD, {random32() & 32'hffffff00, 8'h40}, 1 + bodies);
        if (bodies % 2 == 1)
          ring_queue.push_back(gap_symbol());
        ring_write(RING_THRESHOLD, {random32() & 32'hffffff00, value});
        read_back(2'b11, value, $sformatf("a THRESHOLD write of %02h behind %s", value, what));
      end
      frame_after_reset();
      ring_write(RING_THRESHOLD, {random32() & 32'hffffff00, 8'h40});
      read_back(2'b11, 8'h40, "a THRESHOLD write on the third ring edge after the release");
      if (ring_model.first_symbol != 8'hc0)
        fail($sformatf("bench: the first symbol taken after the ring reset was %02h, not the write header",
                       ring_model.first_symbol));
      ring_write(RING_THRESHOLD, 32'h20);
      wait_ring_empty();
      run_cycles(ns_in_core_cycles(crossing_ns()));
      model.set_config(2'b11, 8'h20);
      resume();
      ring_traffic = 1;
      predictions_run("the writes behind cut frames");
      $display("ring_cut: %0d frames cut, %0d of them served here, %0d cut by the ring reset, %0d stray body symbols",
               ring_model.frames_cut, ring_model.served_cut, ring_model.frames_reset, ring_model.stray_symbols);
    endtask

    task test_random();
      int request_choices[5] = '{20, 60, 90, 100, 100};
      int resolve_choices[3] = '{30, 70, 100};
      bit [7:0] threshold_choices[6] = '{8'h00, 8'h08, 8'h20, 8'h60, 8'hff, 8'h00};
      start_up();
      threshold_choices[5] = random32();
      build_program(random_range(4, 24), random_range(4, 20), random_range(0, 6));
      ring_traffic = 1;
      while (cycle < 4500) begin
        int kind = random_range(0, 99);
        if (kind < 50) begin
          req_percent = request_choices[random_range(0, 4)];
          resolve_percent = resolve_choices[random_range(0, 2)];
          resolve_delay_max = random_range(0, 8);
          resolve_in_order = chance(50);
          junk_percent = random_range(0, 4);
          flip_percent = random_range(0, 10);
          squash_percent = random_range(0, 8);
          if (chance(40))
            build_loop(random_range(3, 14));
          else
            loop_branches.delete();
          run_cycles(random_range(80, 300));
        end else if (kind < 58) begin
          change_config(random32(), threshold_choices[random_range(0, 5)]);
        end else if (kind < 65) begin
          drv_rst_n = 0;
          run_cycles(random_range(1, 30));
          release_core();
        end else if (kind < 72) begin
          if (ring_model.control == 2'b11 && ring_model.threshold == 8'h20) begin
            ring_reset_pulse(random_range(1, 8), chance(50));
            wait_ring_empty();
            ring_traffic = 1;
          end else begin
            pause_and_drain();
            ring_traffic = 0;
            wait_ring_empty();
            ring_reset_pulse(random_range(1, 8), 0);
            run_cycles(ns_in_core_cycles(settle_ns() + 3 * ring_period_ns));
            model.set_config(2'b11, 8'h20);
            resume();
            ring_traffic = 1;
          end
        end else if (kind < 86) begin
          hold_oldest = 1;
          run_cycles(random_range(30, 80));
          hold_oldest = 0;
        end else begin
          int saved = squash_percent;
          squash_percent = 25;
          run_cycles(random_range(40, 100));
          squash_percent = saved;
        end
      end
    endtask


    task run();
      fork
        ring_process();
      join_none
      @(negedge vif.clk);
      case (test_name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "mispredict": test_mispredict();
        "squash_offsets": test_squash_offsets();
        "squash_depth": test_squash_depth();
        "repeat_resolve": test_repeat_resolve();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "ring": begin
          test_ring();
          test_ring_cut();
        end
        "random": test_random();
        default: begin
          $display("BENCH FAIL: unknown test %s", test_name);
          $finish;
        end
      endcase
      finish_run();
    endtask
  endclass

endpackage

module itp_tb;
  import itp_bench_pkg::*;

  itp_tb_if bus ();

  itp dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .req_valid(bus.req_valid),
    .req_pc(bus.req_pc),
    .req_ready(bus.req_ready),
    .pred_valid(bus.pred_valid),
    .pred_target(bus.pred_target),
    .pred_hit(bus.pred_hit),
    .pred_low_margin(bus.pred_low_margin),
    .pred_id(bus.pred_id),
    .rslv_valid(bus.rslv_valid),
    .rslv_id(bus.rslv_id),
    .rslv_target(bus.rslv_target),
    .rslv_mispredict(bus.rslv_mispredict),
    .rslv_ready(bus.rslv_ready),
    .squash_valid(bus.squash_valid),
    .squash_id(bus.squash_id),
    .squash_next(bus.squash_next),
    .ring_clk(bus.ring_clk),
    .ring_rst_n(bus.ring_rst_n),
    .ring_in(bus.ring_in),
    .ring_out(bus.ring_out),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  // CLOCKS

  string test_name;
  int seed;
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  // By default the ring clock starts 3.3 ns late, so that its edges drift across the core clock.
  // A lock request is taken after a whole ring cycle, and the locked clock starts at the second
  // rising clk edge after it, so no ring phase is cut short. Each locked edge is placed from the
  // start of the lock, so rounding to the time step never accumulates into drift.
  initial begin
    realtime lock_start;
    real lock_phase_ns;
    int locked_cycles = -1;
    if (!$value$plusargs("ring_ns=%f", ring_period_ns))
      ring_period_ns = 10.0;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns))
      ring_phase_ns = 3.3;
    #(ring_phase_ns);
    forever begin
      if (bench != null && bench.ring_lock_taken != bench.ring_lock_request) begin
        lock_phase_ns = bench.ring_lock_phase_ns;
        @(posedge bus.clk);
        @(posedge bus.clk);
        lock_start = $realtime;
        locked_cycles = 0;
        bench.ring_lock_taken = bench.ring_lock_request;
      end
      if (locked_cycles < 0) begin
        #(ring_period_ns / 2.0) bus.ring_clk = 1;
        #(ring_period_ns / 2.0) bus.ring_clk = 0;
      end else begin
        #(lock_start + lock_phase_ns + (2 * locked_cycles) * period_ns / 3.0 - $realtime) bus.ring_clk = 1;
        #(lock_start + lock_phase_ns + (2 * locked_cycles + 1) * period_ns / 3.0 - $realtime) bus.ring_clk = 0;
        locked_cycles++;
      end
    end
  end

  // RUN

  itp_bench bench;

  // Every input is driven here, from module code, and never through the virtual interface.
  // A net of the netlist that depends only on a signal written through the interface was
  // evaluated at start-up alone by the simulator (release 5.046) where clock-gated logic read
  // it, so every ring symbol decoded as 00.
  always @(negedge bus.clk) begin
    #0.001;
    if (bench != null) begin
      bus.req_valid = bench.drv_req_valid;
      bus.req_pc = bench.drv_req_pc;
      bus.rslv_valid = bench.drv_rslv_valid;
      bus.rslv_id = bench.drv_rslv_id;
      bus.rslv_target = bench.drv_rslv_target;
      bus.rslv_mispredict = bench.drv_rslv_mispredict;
      bus.squash_valid = bench.drv_squash_valid;
      bus.squash_id = bench.drv_squash_id;
      bus.squash_next = bench.drv_squash_next;
      bus.scan_en = bench.drv_scan_en;
      bus.scan_in = bench.drv_scan_in;
      if (bench.drv_rst_n !== bus.rst_n) begin
        #(bench.core_reset_delay_ns - 0.001);
        bus.rst_n = bench.drv_rst_n;
      end
    end
  end

  always @(negedge bus.ring_clk) begin
    #0.001;
    if (bench != null) begin
      bus.ring_in = bench.ring_in_next;
      if (bench.ring_rst_n_drive !== bus.ring_rst_n) begin
        #(bench.ring_reset_delay_ns - 0.001);
        bus.ring_rst_n = bench.ring_rst_n_drive;
      end
    end
  end

  // Both resets fall before the first clock edge, so they act at once from any start.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #0.1;
    bus.rst_n = 0;
    bus.ring_rst_n = 0;
    bench = new(bus, test_name, seed, period_ns, ring_period_ns);
    bench.run();
  end

  // The watchdog grows with a ring clock slower than 10 ns, for runs repeated by hand.
  initial begin
    real ring_ns;
    if (!$value$plusargs("ring_ns=%f", ring_ns) || ring_ns < 10.0)
      ring_ns = 10.0;
    #(200000.0 * ring_ns / 10.0);
    $display("BENCH FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
