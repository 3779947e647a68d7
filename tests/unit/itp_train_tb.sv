// Testbench for the training datapath against the training rule, with random rows.
module itp_train_tb;

  parameter int NUM_TABLES = 12;
  parameter int NUM_CASES = 20000;

  // DEVICE UNDER TEST
  logic [NUM_TABLES-1:0][63:0] weight_q;
  logic [7:0][59:0]            entry_q;
  logic                        clk = 1'b0;
  logic [7:0][63:0]            target_rdata;
  logic                        allocate_q;
  logic [7:0]                  trained_q;
  logic [7:0]                  demoted_q;
  logic [11:0]                 tag;
  logic [45:0]                 resolved_target;
  logic                        hit;
  logic [2:0]                  best_way;
  logic                        has_runner;
  logic [2:0]                  runner_way;
  logic [NUM_TABLES-1:0][63:0] weight_wdata;
  logic [7:0][63:0]            target_wdata;
  logic                        allocate;

  for (genvar way = 0; way < 8; way++) begin : g_rdata
    assign target_rdata[way] = {4'd0, entry_q[way]};
  end

  itp_train_select u_train_select (
    .clk             (clk),
    .target_rdata    (target_rdata),
    .tag             (tag),
    .resolved_target (resolved_target),
    .hit             (hit),
    .best_way        (best_way),
    .has_runner      (has_runner),
    .runner_way      (runner_way),
    .allocate_q      (allocate_q),
    .trained_q       (trained_q),
    .demoted_q       (demoted_q)
  );

  itp_train #(.NUM_TABLES(NUM_TABLES)) u_train (
    .weight_q        (weight_q),
    .entry_q         (entry_q),
    .allocate_q      (allocate_q),
    .trained_q       (trained_q),
    .demoted_q       (demoted_q),
    .tag             (tag),
    .resolved_target (resolved_target),
    .weight_wdata    (weight_wdata),
    .target_wdata    (target_wdata),
    .allocate        (allocate)
  );

  // REFERENCE
  logic [NUM_TABLES-1:0][63:0] expected_weight;
  logic [7:0][63:0]            expected_entry;
  bit                          expected_allocate;
  int                          trained_way;
  int                          demoted_way;
  string                       victim_reason;
  bit                          recent_cleared;

  task automatic reference_train();
    int correct_way;
    int victim_way;

    correct_way = -1;
    for (int way = 7; way >= 0; way--) begin
      if (entry_q[way][0] && entry_q[way][12:1] == tag && entry_q[way][58:13] == resolved_target) begin
        correct_way = way;
      end
    end

    victim_way = -1;
    victim_reason = "invalid";
    for (int way = 7; way >= 0; way--) begin
      if (!entry_q[way][0]) victim_way = way;
    end
    if (victim_way < 0) begin
      victim_reason = "recent";
      for (int way = 7; way >= 0; way--) begin
        if (!entry_q[way][59]) victim_way = way;
      end
    end
    if (victim_way < 0) begin
      victim_reason = "default";
      victim_way = 0;
    end

    expected_allocate = correct_way < 0;
    trained_way = expected_allocate ? victim_way : correct_way;

    demoted_way = -1;
    if (hit && int'(best_way) != trained_way) begin
      demoted_way = int'(best_way);
    end else if (has_runner && int'(runner_way) != trained_way) begin
      demoted_way = int'(runner_way);
    end

    for (int table_index = 0; table_index < NUM_TABLES; table_index++) begin
      for (int way = 0; way < 8; way++) begin
        int weight;
        weight = int'($signed(weight_q[table_index][8 * way +: 8]));
        if (way == trained_way) begin
          weight = expected_allocate ? 1 : (weight < 127 ? weight + 1 : 127);
        end else if (way == demoted_way) begin
          weight = weight > -128 ? weight - 1 : -128;
        end
        expected_weight[table_index][8 * way +: 8] = 8'(weight);
      end
    end

    for (int way = 0; way < 8; way++) begin
      expected_entry[way] = {4'd0, entry_q[way]};
    end
    if (expected_allocate) begin
      expected_entry[victim_way][58:0] = {resolved_target, tag, 1'b1};
    end
    expected_entry[trained_way][59] = 1'b1;
    recent_cleared = 1'b1;
    for (int way = 0; way < 8; way++) begin
      recent_cleared &= expected_entry[way][59];
    end
    if (recent_cleared) begin
      for (int way = 0; way < 8; way++) begin
        expected_entry[way][59] = (way == trained_way);
      end
    end
  endtask

  // RANDOM INPUTS
  // Entries often hold the record's tag and target, and recent bits are often
  // nearly all set, so that every branch of the rule is taken.
  task automatic drive_random();
    int recent_mode;
    tag = 12'($urandom);
    resolved_target = {14'($urandom), $urandom};
    recent_mode = $urandom_range(0, 2);
    for (int way = 0; way < 8; way++) begin
      entry_q[way] = {$urandom, $urandom};
      entry_q[way][0] = ($urandom_range(0, 4) != 0);
      if ($urandom_range(0, 1) == 1) begin
        entry_q[way][12:1] = tag;
      end
      if ($urandom_range(0, 5) == 0) begin
        entry_q[way][58:13] = resolved_target;
      end
      if (recent_mode == 1) begin
        entry_q[way][59] = 1'b1;
      end
    end
    if (recent_mode == 2) begin
      entry_q[$urandom_range(0, 7)][59] = 1'b0;
    end
    for (int table_index = 0; table_index < NUM_TABLES; table_index++) begin
      for (int way = 0; way < 8; way++) begin
        case ($urandom_range(0, 3))
          0: weight_q[table_index][8 * way +: 8] = 8'h7f;
          1: weight_q[table_index][8 * way +: 8] = 8'h80;
          default: weight_q[table_index][8 * way +: 8] = 8'($urandom);
        endcase
      end
    end
    hit = ($urandom_range(0, 3) != 0);
    best_way = 3'($urandom);
    has_runner = hit && ($urandom_range(0, 2) != 0);
    runner_way = has_runner ? best_way + 3'($urandom_range(1, 7)) : 3'd0;
    if (!hit) begin
      best_way = 3'd0;
    end
  endtask

  // CHECKS
  int errors = 0;
  int count_allocate = 0;
  int count_correct = 0;
  int count_demote_best = 0;
  int count_demote_runner = 0;
  int count_no_demote = 0;
  int count_recent_clear = 0;
  int count_victim_recent = 0;
  int count_victim_default = 0;

  task automatic require(string what, int count);
    if (count == 0) begin
      $display("FAIL: no case exercised %s", what);
      errors++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int index = 0; index < NUM_CASES; index++) begin
      drive_random();
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      reference_train();

      if (allocate !== expected_allocate) begin
        if (errors < 10) $display("FAIL: case %0d allocate is %0d, expected %0d", index, allocate, expected_allocate);
        errors++;
      end
      for (int way = 0; way < 8; way++) begin
        if (target_wdata[way] !== expected_entry[way]) begin
          if (errors < 10) $display("FAIL: case %0d entry of way %0d is %h, expected %h", index, way, target_wdata[way], expected_entry[way]);
          errors++;
        end
      end
      for (int table_index = 0; table_index < NUM_TABLES; table_index++) begin
        if (weight_wdata[table_index] !== expected_weight[table_index]) begin
          if (errors < 10) $display("FAIL: case %0d weights of table %0d are %h, expected %h", index, table_index, weight_wdata[table_index], expected_weight[table_index]);
          errors++;
        end
      end

      if (expected_allocate) count_allocate++;
      else count_correct++;
      if (demoted_way < 0) count_no_demote++;
      else if (hit && int'(best_way) == demoted_way) count_demote_best++;
      else count_demote_runner++;
      if (recent_cleared) count_recent_clear++;
      if (expected_allocate && victim_reason == "recent") count_victim_recent++;
      if (expected_allocate && victim_reason == "default") count_victim_default++;
    end

    require("an allocation", count_allocate);
    require("a correct way", count_correct);
    require("a demoted best way", count_demote_best);
    require("a demoted runner-up", count_demote_runner);
    require("no demoted way", count_no_demote);
    require("clearing of the recent bits", count_recent_clear);
    require("a victim by recent bit", count_victim_recent);
    require("a victim by default", count_victim_default);

    $display("itp_train_tb NUM_TABLES=%0d seed=%0d: %0d cases, %0d allocations, %0d recent clears, %0d default victims",
             NUM_TABLES, seed, NUM_CASES, count_allocate, count_recent_clear, count_victim_default);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
