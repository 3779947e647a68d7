// Cycle-exact bench of the core-domain control of itp against a model of the port rules.
module itp_control_tb;

  import itp_pkg::*;

  parameter int NUM_TABLES = 12;
  parameter int NUM_CYCLES = 40000;

  localparam int WINDOW = 4096;        // model arrays are indexed by allocation number modulo this
  localparam int SWEEP_LIMIT = 300;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = ~clk;
  always #43 ring_clk = ~ring_clk;

  // PORTS
  logic                    rst_n;
  logic                    ring_rst_n;
  logic                    req_valid;
  logic [PC_WIDTH-1:0]     req_pc;
  logic [PC_WIDTH-1:0]     accepted_pc;      // folded as the specification states
  logic                    req_ready;
  logic                    pred_valid;
  logic [TARGET_WIDTH-1:0] pred_target;
  logic                    pred_hit;
  logic                    pred_low_margin;
  logic [ID_WIDTH-1:0]     pred_id;
  logic                    rslv_valid;
  logic [ID_WIDTH-1:0]     rslv_id;
  logic [TARGET_WIDTH-1:0] rslv_target;
  logic                    rslv_mispredict;
  logic                    rslv_ready;
  logic                    squash_valid;
  logic [ID_WIDTH-1:0]     squash_id;
  logic                    squash_next;
  logic [7:0]              ring_in;
  logic [7:0]              ring_out;
  logic                    scan_en;
  logic [8:0]              scan_in;
  logic [8:0]              scan_out;

  itp #(
    .NUM_TABLES (NUM_TABLES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_pc          (req_pc),
    .req_ready       (req_ready),
    .pred_valid      (pred_valid),
    .pred_target     (pred_target),
    .pred_hit        (pred_hit),
    .pred_low_margin (pred_low_margin),
    .pred_id         (pred_id),
    .rslv_valid      (rslv_valid),
    .rslv_id         (rslv_id),
    .rslv_target     (rslv_target),
    .rslv_mispredict (rslv_mispredict),
    .rslv_ready      (rslv_ready),
    .squash_valid    (squash_valid),
    .squash_id       (squash_id),
    .squash_next     (squash_next),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // MODEL STATE
  typedef logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0] index_t;

  typedef struct {
    int     number;
    int     accept_edge;
    bit     killed;
  } lookup_t;

  typedef enum int {IDLE, LOOKUP, UPDATE_READ, UPDATE_WRITE} port_use_t;

  // Record fields that the training datapath takes from the update's copy.
  typedef struct packed {
    logic [TAG_WIDTH-1:0]    tag;
    logic [TARGET_WIDTH-1:0] target;
    logic                    hit;
    logic [WAY_WIDTH-1:0]    best_way;
    logic                    has_runner;
    logic [WAY_WIDTH-1:0]    runner_way;
  } train_fields_t;

  int         edge_count;
  int         failures;
  int         checks;
  bit         in_reset;
  bit         init_done;
  int         release_edge;
  int         sweep_rows;

  int         tail;
  int         head;
  int         furthest;
  int         pending_shifts;
  int         last_issue;
  int         previous_issue;
  bit         squash_last_edge;

  logic [PATH_BITS-1:0]  path_of [WINDOW];
  int                    load_edge_of [WINDOW];
  int                    resolved_edge_of [WINDOW];
  bit                    low_margin_of [WINDOW];
  bit                    mispredict_of [WINDOW];
  index_t                index_of [WINDOW];
  logic [SET_WIDTH-1:0]  set_of [WINDOW];
  train_fields_t         train_of [WINDOW];

  lookup_t    in_flight [$];
  index_t     copy_index [8];
  logic [SET_WIDTH-1:0] copy_set [8];
  train_fields_t copy_train [8];

  // Expected outputs in the cycle after the latest edge.
  bit                    expect_ready;
  bit                    expect_pred_valid;
  logic [ID_WIDTH-1:0]   expect_pred_id;
  port_use_t             expect_port;
  index_t                expect_index;
  logic [SET_WIDTH-1:0]  expect_set;
  train_fields_t         expect_train;

  // Event counts, model against the pulses into the counter block.
  int model_updates;
  int model_mispredicts;
  int model_squashes;
  int model_lookups;
  int seen_updates;
  int seen_mispredicts;
  int seen_squashes;
  int seen_lookups;

  // Statistics of what the run covered.
  int stat_accepts;
  int stat_full;
  int stat_squash_removed;
  int stat_resolves_applied;
  int stat_resolves_ignored;
  int stat_updates;
  int stat_kills;
  int stat_squash_ignored;
  int stat_resets;

  // ADDRESS FOLD
  function automatic logic [PC_WIDTH-1:0] fold_address(input logic [PC_WIDTH-1:0] pc);
    fold_address = pc;
    fold_address[20:9] = pc[20:9] ^ pc[32:21] ^ pc[44:33] ^ {11'd0, pc[45]};
  endfunction

  function automatic int slot(int number);
    return ((number % WINDOW) + WINDOW) % WINDOW;
  endfunction

  function automatic index_t model_index(int number, logic [PC_WIDTH-1:0] pc);
    logic [HISTORY_BITS-1:0] history;
    logic [INDEX_WIDTH-1:0]  base;
    logic [INDEX_WIDTH-1:0]  folded;
    index_t                  index;
    history = '0;
    for (int older = 0; older < HISTORY_BITS / PATH_BITS; older++) begin
      if (number - 1 - older >= 0) begin
        history[PATH_BITS * older +: PATH_BITS] = path_of[slot(number - 1 - older)];
      end
    end
    base = pc[9:2] ^ pc[17:10];
    for (int t = 0; t < NUM_TABLES; t++) begin
      folded = '0;
      for (int position = 0; position < history_length(NUM_TABLES, t); position++) begin
        folded[position % INDEX_WIDTH] = folded[position % INDEX_WIDTH] ^ history[position];
      end
      index[t] = base ^ folded;
    end
    return index;
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL edge %0d: %s", edge_count, message);
    end
  endtask

  task automatic model_clear();
    tail = 0;
    head = 0;
    furthest = 0;
    pending_shifts = 0;
    last_issue = -100;
    previous_issue = -100;
    squash_last_edge = 1'b0;
    in_flight.delete();
    init_done = 1'b0;
    sweep_rows = 0;
  endtask

  // MODEL STEP
  // Runs at every edge on the inputs of the cycle before it, in the order of
  // the port rules: retirement, accept, squash, resolve, prediction load.
  always @(posedge clk) begin
    bit                      accepted;
    bit                      squash_taken;
    int                      tail_before;
    int                      furthest_before;
    int                      named;
    int                      number;
    bit                      needs;
    bit                      issued_now;
    lookup_t                 kept [$];

    edge_count++;
    expect_pred_valid = 1'b0;
    expect_pred_id = '0;
    expect_port = IDLE;

    seen_updates += int'(dut.event_update);
    seen_mispredicts += int'(dut.event_mispredict);
    seen_squashes += int'(dut.event_squash);
    seen_lookups += int'(pred_valid);

    if (!dut.reset_n) begin
      if (!in_reset) begin
        stat_resets++;
      end
      in_reset = 1'b1;
      model_clear();
      model_updates = 0;
      model_mispredicts = 0;
      model_squashes = 0;
      model_lookups = 0;
      seen_updates = 0;
      seen_mispredicts = 0;
      seen_squashes = 0;
      seen_lookups = 0;
      expect_ready = 1'b0;
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_edge = edge_count;
      end

      // Retirement and update issue.
      issued_now = 1'b0;
      if (init_done && !squash_last_edge && head < tail && resolved_edge_of[slot(head)] >= 0
          && resolved_edge_of[slot(head)] <= edge_count - 1) begin
        needs = (mispredict_of[slot(head)] | low_margin_of[slot(head)]) & dut.train_enable;
        if (!needs) begin
          head++;
        end else if (last_issue != edge_count - 1 && last_issue != edge_count - 2) begin
          issued_now = 1'b1;
          copy_index[edge_count % 8] = index_of[slot(head)];
          copy_set[edge_count % 8] = set_of[slot(head)];
          copy_train[edge_count % 8] = train_of[slot(head)];
          previous_issue = last_issue;
          last_issue = edge_count;
          model_updates++;
          stat_updates++;
          head++;
        end
      end

      // Accept.
      accepted = req_valid & req_ready;
      tail_before = tail;
      furthest_before = furthest;
      if (accepted) begin
        number = tail;
        accepted_pc = fold_address(req_pc);
        index_of[slot(number)] = model_index(number, accepted_pc);
        set_of[slot(number)] = accepted_pc[8:2];
        train_of[slot(number)].tag = accepted_pc[20:9];
        path_of[slot(number)] = accepted_pc[5:2] ^ accepted_pc[9:6];
        load_edge_of[slot(number)] = -1;
        resolved_edge_of[slot(number)] = -1;
        expect_port = LOOKUP;
        expect_index = index_of[slot(number)];
        expect_set = accepted_pc[8:2];
        in_flight.push_back('{number: number, accept_edge: edge_count, killed: 1'b0});
        tail++;
        stat_accepts++;
      end

      // Squash, with the shift back of an earlier one first.
      if (pending_shifts > 0) begin
        pending_shifts--;
      end
      squash_taken = 1'b0;
      if (squash_valid) begin
        model_squashes++;
        named = furthest_before - 16 + (((int'(squash_id) - furthest_before) % 16 + 16) % 16);
        squash_taken = squash_next || named >= 0;
        if (!squash_taken) begin
          stat_squash_ignored++;
        end
        if (squash_taken && accepted) begin
          tail = tail_before;
          in_flight[$].killed = 1'b1;
        end
        if (squash_taken && !squash_next && named < tail_before) begin
          pending_shifts += tail_before - named;
          stat_squash_removed += tail_before - named;
          tail = named;
          if (named < head) begin
            head = named;
          end
          foreach (in_flight[i]) begin
            if (in_flight[i].number >= named && in_flight[i].accept_edge + 5 > edge_count) begin
              in_flight[i].killed = 1'b1;
            end
          end
        end
      end
      if (tail > furthest) begin
        furthest = tail;
      end
      squash_last_edge = squash_valid;

      // Resolve, after the squash.
      if (rslv_valid) begin
        bit applied;
        applied = 1'b0;
        for (int candidate = head; candidate < tail; candidate++) begin
          if (candidate % 16 == int'(rslv_id) && resolved_edge_of[slot(candidate)] < 0
              && load_edge_of[slot(candidate)] >= 0 && load_edge_of[slot(candidate)] <= edge_count - 1) begin
            resolved_edge_of[slot(candidate)] = edge_count + 1;
            mispredict_of[slot(candidate)] = rslv_mispredict;
            train_of[slot(candidate)].target = rslv_target;
            applied = 1'b1;
            if (rslv_mispredict) begin
              model_mispredicts++;
            end
          end
        end
        if (applied) begin
          stat_resolves_applied++;
        end else begin
          stat_resolves_ignored++;
        end
      end

      // Prediction load and the pick results of the lookup.
      foreach (in_flight[i]) begin
        if (in_flight[i].accept_edge + 5 == edge_count) begin
          if (in_flight[i].killed) begin
            stat_kills++;
          end else begin
            expect_pred_valid = 1'b1;
            expect_pred_id = ID_WIDTH'(in_flight[i].number % 16);
            load_edge_of[slot(in_flight[i].number)] = edge_count;
            low_margin_of[slot(in_flight[i].number)] = dut.low_margin_q;
            train_of[slot(in_flight[i].number)].hit = dut.hit_q;
            train_of[slot(in_flight[i].number)].best_way = dut.best_way_q;
            train_of[slot(in_flight[i].number)].has_runner = dut.has_runner_q;
            train_of[slot(in_flight[i].number)].runner_way = dut.runner_way_q;
            model_lookups++;
          end
        end
      end
      kept.delete();
      foreach (in_flight[i]) begin
        if (in_flight[i].accept_edge + 5 > edge_count) begin
          kept.push_back(in_flight[i]);
        end
      end
      in_flight = kept;

      // Port use of updates.
      if (last_issue == edge_count - 1 || previous_issue == edge_count - 1) begin
        expect_port = UPDATE_READ;
        expect_index = copy_index[(edge_count - 1) % 8];
        expect_set = copy_set[(edge_count - 1) % 8];
      end
      if (last_issue == edge_count - 3 || previous_issue == edge_count - 3) begin
        expect_port = UPDATE_WRITE;
        expect_index = copy_index[(edge_count - 3) % 8];
        expect_set = copy_set[(edge_count - 3) % 8];
        expect_train = copy_train[(edge_count - 3) % 8];
      end

      // Ready after this edge.
      if (tail - head == 16) begin
        stat_full++;
      end
      expect_ready = init_done && !squash_valid && pending_shifts == 0 && !issued_now
                     && last_issue != edge_count - 2 && previous_issue != edge_count - 2
                     && tail - head <= 15;
    end
  end

  // CHECKS
  // Outputs are compared in the middle of the cycle after each edge.
  always @(negedge clk) begin
    if (edge_count > 2) begin
      checks++;
      if (rslv_ready !== dut.reset_n) begin
        fail($sformatf("rslv_ready %b with the synchronized reset at %b", rslv_ready, dut.reset_n));
      end

      // Ready and the end of the clearing sweep.
      if (!in_reset && !init_done) begin
        if (req_ready === 1'b1) begin
          init_done = 1'b1;
          if (edge_count - release_edge + 2 > SWEEP_LIMIT) begin
            fail($sformatf("req_ready rose %0d cycles after rst_n", edge_count - release_edge + 2));
          end
          if (sweep_rows < 256) begin
            fail($sformatf("req_ready rose after %0d sweep rows", sweep_rows));
          end
        end else if (edge_count - release_edge + 2 > SWEEP_LIMIT) begin
          fail("req_ready did not rise after the reset");
          init_done = 1'b1;
        end
      end else if (req_ready !== expect_ready) begin
        fail($sformatf("req_ready %b, expected %b (tail %0d head %0d shifts %0d)",
                       req_ready, expect_ready, tail, head, pending_shifts));
      end

      // Predictions.
      if (pred_valid !== expect_pred_valid || (expect_pred_valid && pred_id !== expect_pred_id)) begin
        fail($sformatf("prediction %b id %0d, expected %b id %0d",
                       pred_valid, pred_id, expect_pred_valid, expect_pred_id));
      end

      // Macro ports. The sweep starts in the cycle in which the synchronized reset releases.
      if (dut.reset_n && !init_done) begin
        if (dut.memory_ce) begin
          if (!dut.memory_we || dut.weight_addr[0] !== INDEX_WIDTH'(sweep_rows) || dut.weight_wdata !== '0
              || dut.target_wdata !== '0) begin
            fail($sformatf("sweep row %0d written wrongly: we %b row %0d", sweep_rows, dut.memory_we, dut.weight_addr[0]));
          end
          sweep_rows++;
        end
      end else if (!in_reset) begin
        case (expect_port)
          IDLE: begin
            if (dut.memory_ce !== 1'b0) begin
              fail("macros enabled in an idle cycle");
            end
          end
          LOOKUP, UPDATE_READ, UPDATE_WRITE: begin
            if (dut.memory_ce !== 1'b1 || dut.memory_we !== (expect_port == UPDATE_WRITE)) begin
              fail($sformatf("macro enables ce %b we %b in a %s cycle", dut.memory_ce, dut.memory_we,
                             expect_port.name()));
            end
            for (int t = 0; t < NUM_TABLES; t++) begin
              if (dut.weight_addr[t] !== expect_index[t]) begin
                fail($sformatf("%s weight table %0d row %0d, expected %0d", expect_port.name(), t,
                               dut.weight_addr[t], expect_index[t]));
              end
            end
            if (expect_port == UPDATE_WRITE && {dut.update_tag, dut.update_target, dut.update_hit, dut.update_best_way,
                dut.update_has_runner, dut.update_runner_way} !== expect_train) begin
              fail($sformatf("update copy %h, expected %h", {dut.update_tag, dut.update_target, dut.update_hit,
                             dut.update_best_way, dut.update_has_runner, dut.update_runner_way}, expect_train));
            end
            for (int w = 0; w < WAYS; w++) begin
              if (dut.target_addr[w] !== expect_set) begin
                fail($sformatf("%s way %0d set %0d, expected %0d", expect_port.name(), w,
                               dut.target_addr[w], expect_set));
              end
            end
          end
          default: ;
        endcase
      end
    end
  end

  // STIMULUS
  logic [PC_WIDTH-1:0] pc_pool [24];
  logic [TARGET_WIDTH-1:0] target_pool [6];
  int request_rate;
  int resolve_rate;
  int squash_rate;
  int seed;

  task automatic drive_idle();
    req_valid = 1'b0;
    req_pc = '0;
    rslv_valid = 1'b0;
    rslv_id = '0;
    rslv_target = '0;
    rslv_mispredict = 1'b0;
    squash_valid = 1'b0;
    squash_id = '0;
    squash_next = 1'b0;
  endtask

  task automatic drive_random();
    int live;
    req_valid = ($urandom % 100) < request_rate;
    req_pc = pc_pool[$urandom % 24];

    rslv_valid = ($urandom % 100) < resolve_rate;
    live = tail - head;
    if (live > 0 && ($urandom % 10) < 8) begin
      rslv_id = ID_WIDTH'((head + ($urandom % live)) % 16);
    end else begin
      rslv_id = ID_WIDTH'($urandom);
    end
    rslv_target = target_pool[$urandom % 6];
    rslv_mispredict = ($urandom % 100) < 40;

    // Until 16 allocations have been made, squashes come often and may name
    // allocations that do not exist yet.
    if (furthest < 16) begin
      squash_valid = ($urandom % 100) < 10;
    end else begin
      squash_valid = ($urandom % 1000) < squash_rate;
    end
    squash_next = ($urandom % 5) == 0;
    if (($urandom % 4) != 0 && furthest >= 16) begin
      squash_id = ID_WIDTH'((tail - 1 - ($urandom % 8)) % 16);
    end else begin
      squash_id = ID_WIDTH'($urandom);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < 24; i++) begin
      pc_pool[i] = {$urandom, $urandom};
    end
    for (int i = 0; i < 6; i++) begin
      target_pool[i] = {$urandom, $urandom};
    end

    ring_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model_clear();
    in_reset = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    for (int cycle = 0; cycle < NUM_CYCLES; cycle++) begin
      @(negedge clk);
      // Phases: steady traffic, a full table, squash storms, and core resets in mid-traffic.
      case ((cycle / 2000) % 5)
        0: begin request_rate = 80; resolve_rate = 60; squash_rate = 20; end
        1: begin request_rate = 100; resolve_rate = 10; squash_rate = 5; end
        2: begin request_rate = 90; resolve_rate = 70; squash_rate = 150; end
        3: begin request_rate = 60; resolve_rate = 90; squash_rate = 0; end
        default: begin request_rate = 95; resolve_rate = 50; squash_rate = 40; end
      endcase
      drive_random();
      if (cycle % 7919 == 7000) begin
        rst_n = 1'b0;
      end else if (!rst_n && ($urandom % 4) == 0) begin
        rst_n = 1'b1;
      end
    end
    @(negedge clk);
    drive_idle();
    repeat (20) @(negedge clk);

    if (seen_updates != model_updates || seen_mispredicts != model_mispredicts || seen_squashes != model_squashes
        || seen_lookups != model_lookups) begin
      fail($sformatf("events: updates %0d/%0d mispredicts %0d/%0d squashes %0d/%0d lookups %0d/%0d",
                     seen_updates, model_updates, seen_mispredicts, model_mispredicts,
                     seen_squashes, model_squashes, seen_lookups, model_lookups));
    end

    $display("accepts %0d, full-table cycles %0d, squashed allocations %0d, killed lookups %0d",
             stat_accepts, stat_full, stat_squash_removed, stat_kills);
    $display("resolves applied %0d, ignored %0d, updates %0d, core resets %0d, squashes of no allocation %0d",
             stat_resolves_applied, stat_resolves_ignored, stat_updates, stat_resets, stat_squash_ignored);
    if (failures == 0 && stat_accepts > 0 && stat_updates > 0 && stat_squash_removed > 0) begin
      $display("PASS itp_control_tb: %0d cycles checked", checks);
    end else begin
      $display("FAIL itp_control_tb: %0d failures in %0d cycles", failures, checks);
    end
    $finish;
  end

endmodule
