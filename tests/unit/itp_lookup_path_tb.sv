// Testbench for the lookup datapath from the read registers to the prediction registers.
module itp_lookup_path_tb;

  parameter int NUM_TABLES = 12;
  parameter int NUM_CYCLES = 20000;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS
  logic [NUM_TABLES-1:0][63:0] weight_rdata;
  logic [7:0][63:0]            target_rdata;
  logic [11:0]                 lookup_tag;
  logic [7:0]                  threshold;
  logic                        reset_n;
  logic                        load_valid;
  logic [3:0]                  load_id;
  logic                        predict_enable;

  // STAGE OUTPUTS
  logic [NUM_TABLES-1:0][63:0] weight_q;
  logic [7:0][59:0]            entry_q;
  logic [7:0]                  candidate_q;
  logic [7:0][11:0]            score_q;
  logic [7:0]                  candidate_s_q;
  logic [7:0][45:0]            target_s_q;
  logic                        hit_q;
  logic [2:0]                  best_way_q;
  logic                        has_runner_q;
  logic [2:0]                  runner_way_q;
  logic                        low_margin_q;
  logic [7:0][45:0]            target_p_q;
  logic                        pred_valid;
  logic [45:0]                 pred_target;
  logic                        pred_hit;
  logic                        pred_low_margin;
  logic [3:0]                  pred_id;

  itp_read_stage #(.NUM_TABLES(NUM_TABLES)) u_read_stage (
    .clk          (clk),
    .weight_rdata (weight_rdata),
    .target_rdata (target_rdata),
    .lookup_tag   (lookup_tag),
    .weight_q     (weight_q),
    .entry_q      (entry_q),
    .candidate_q  (candidate_q)
  );

  itp_score #(.NUM_TABLES(NUM_TABLES)) u_score (
    .clk           (clk),
    .weight_q      (weight_q),
    .candidate_q   (candidate_q),
    .entry_q       (entry_q),
    .score_q       (score_q),
    .candidate_s_q (candidate_s_q),
    .target_s_q    (target_s_q)
  );

  itp_pick u_pick (
    .clk           (clk),
    .score_q       (score_q),
    .candidate_s_q (candidate_s_q),
    .target_s_q    (target_s_q),
    .threshold     (threshold),
    .hit_q         (hit_q),
    .best_way_q    (best_way_q),
    .has_runner_q  (has_runner_q),
    .runner_way_q  (runner_way_q),
    .low_margin_q  (low_margin_q),
    .target_p_q    (target_p_q)
  );

  itp_output_stage u_output_stage (
    .clk             (clk),
    .reset_n         (reset_n),
    .load_valid      (load_valid),
    .load_id         (load_id),
    .predict_enable  (predict_enable),
    .hit_q           (hit_q),
    .best_way_q      (best_way_q),
    .low_margin_q    (low_margin_q),
    .target_p_q      (target_p_q),
    .pred_valid      (pred_valid),
    .pred_target     (pred_target),
    .pred_hit        (pred_hit),
    .pred_low_margin (pred_low_margin),
    .pred_id         (pred_id)
  );

  // REFERENCE
  typedef struct {
    int          score [8];
    bit          candidate [8];
    logic [45:0] target [8];
  } lookup_t;

  typedef struct {
    bit hit;
    int best_way;
    bit has_runner;
    int runner_way;
    bit low_margin;
    int margin;
  } pick_t;

  lookup_t lookup_at [NUM_CYCLES];
  bit [7:0] threshold_at [NUM_CYCLES];
  bit reset_n_at [NUM_CYCLES];
  bit load_valid_at [NUM_CYCLES];
  bit [3:0] load_id_at [NUM_CYCLES];
  bit predict_enable_at [NUM_CYCLES];

  function automatic lookup_t reference_lookup();
    lookup_t result;
    for (int way = 0; way < 8; way++) begin
      result.score[way] = 0;
      for (int table_index = 0; table_index < NUM_TABLES; table_index++) begin
        result.score[way] += int'($signed(weight_rdata[table_index][8 * way +: 8]));
      end
      result.candidate[way] = target_rdata[way][0] && target_rdata[way][12:1] == lookup_tag;
      result.target[way] = target_rdata[way][58:13];
    end
    return result;
  endfunction

  // Highest score first, then the lower way.
  function automatic pick_t reference_pick(lookup_t lookup, bit [7:0] limit);
    pick_t result;
    result.best_way = -1;
    result.runner_way = -1;
    for (int way = 0; way < 8; way++) begin
      if (lookup.candidate[way] && (result.best_way < 0 || lookup.score[way] > lookup.score[result.best_way])) begin
        result.best_way = way;
      end
    end
    for (int way = 0; way < 8; way++) begin
      if (way != result.best_way && lookup.candidate[way]
          && (result.runner_way < 0 || lookup.score[way] > lookup.score[result.runner_way])) begin
        result.runner_way = way;
      end
    end
    result.hit = result.best_way >= 0;
    result.has_runner = result.runner_way >= 0;
    result.margin = result.has_runner ? lookup.score[result.best_way] - lookup.score[result.runner_way] : -1;
    result.low_margin = result.hit && result.has_runner && result.margin < int'(limit);
    if (!result.hit) begin
      result.best_way = 0;
    end
    if (!result.has_runner) begin
      result.runner_way = 0;
    end
    return result;
  endfunction

  // RANDOM INPUTS
  // Weight modes favour ties, near-equal scores and sums at the ends of the range.
  function automatic logic [7:0] random_weight(int mode, bit high);
    case (mode)
      0: return 8'($urandom);
      1: return 8'($urandom_range(0, 4) - 2);
      2: return high ? 8'h7f - 8'($urandom_range(0, 1)) : 8'h80 + 8'($urandom_range(0, 1));
      default: return 8'($urandom_range(0, 16) - 8);
    endcase
  endfunction

  task automatic drive_random(int cycle);
    int weight_mode;
    int threshold_mode;
    bit [7:0] high;
    weight_mode = $urandom_range(0, 3);
    high = 8'($urandom);
    for (int table_index = 0; table_index < NUM_TABLES; table_index++) begin
      for (int way = 0; way < 8; way++) begin
        weight_rdata[table_index][8 * way +: 8] = random_weight(weight_mode, high[way]);
      end
    end
    lookup_tag = 12'($urandom);
    for (int way = 0; way < 8; way++) begin
      target_rdata[way] = {$urandom, $urandom};
      target_rdata[way][0] = ($urandom_range(0, 3) != 0);
      if ($urandom_range(0, 1) == 1) begin
        target_rdata[way][12:1] = lookup_tag;
      end
    end
    threshold_mode = $urandom_range(0, 3);
    case (threshold_mode)
      0: threshold = 8'($urandom);
      1: threshold = 8'($urandom_range(0, 6));
      2: threshold = 8'hff;
      default: threshold = 8'($urandom_range(0, 40));
    endcase
    reset_n = ($urandom_range(0, 31) != 0);
    load_valid = ($urandom_range(0, 7) != 0);
    load_id = 4'($urandom);
    predict_enable = ($urandom_range(0, 7) != 0);

    lookup_at[cycle] = reference_lookup();
    threshold_at[cycle] = threshold;
    reset_n_at[cycle] = reset_n;
    load_valid_at[cycle] = load_valid;
    load_id_at[cycle] = load_id;
    predict_enable_at[cycle] = predict_enable;
  endtask

  // CHECKS
  int errors = 0;
  int checked = 0;
  int count_tie = 0;
  int count_runner = 0;
  int count_low_margin = 0;
  int count_margin_at_threshold = 0;
  int count_extreme_score = 0;
  int count_miss = 0;

  task automatic report(string what, longint got, longint expected, int cycle);
    if (errors < 10) begin
      $display("FAIL: cycle %0d %s is %0d, expected %0d", cycle, what, got, expected);
    end
    errors++;
  endtask

  // Registers after edge c hold scores of the read sampled at c-1, picks of the read at
  // c-2 with the threshold of edge c, and predictions of the read at c-3.
  task automatic check_edge(int cycle);
    lookup_t scored;
    lookup_t picked;
    lookup_t predicted;
    pick_t expected_pick;
    pick_t expected_prediction_pick;
    bit valid;
    bit hit;

    scored = lookup_at[cycle - 1];
    for (int way = 0; way < 8; way++) begin
      if (int'($signed(score_q[way])) != scored.score[way]) begin
        report($sformatf("score of way %0d", way), int'($signed(score_q[way])), scored.score[way], cycle);
      end
      if (scored.score[way] >= 126 * NUM_TABLES || scored.score[way] <= -127 * NUM_TABLES) begin
        count_extreme_score++;
      end
    end

    picked = lookup_at[cycle - 2];
    expected_pick = reference_pick(picked, threshold_at[cycle]);
    if (hit_q != expected_pick.hit) report("hit_q", hit_q, expected_pick.hit, cycle);
    if (best_way_q != 3'(expected_pick.best_way)) report("best_way_q", best_way_q, expected_pick.best_way, cycle);
    if (has_runner_q != expected_pick.has_runner) report("has_runner_q", has_runner_q, expected_pick.has_runner, cycle);
    if (runner_way_q != 3'(expected_pick.runner_way)) report("runner_way_q", runner_way_q, expected_pick.runner_way, cycle);
    if (low_margin_q != expected_pick.low_margin) report("low_margin_q", low_margin_q, expected_pick.low_margin, cycle);
    if (expected_pick.has_runner) begin
      count_runner++;
      if (expected_pick.margin == 0) count_tie++;
      if (expected_pick.margin == int'(threshold_at[cycle])) count_margin_at_threshold++;
      if (expected_pick.low_margin) count_low_margin++;
    end
    if (!expected_pick.hit) count_miss++;

    predicted = lookup_at[cycle - 3];
    expected_prediction_pick = reference_pick(predicted, threshold_at[cycle - 1]);
    valid = reset_n_at[cycle] && load_valid_at[cycle];
    hit = valid && expected_prediction_pick.hit && predict_enable_at[cycle];
    if (pred_valid !== valid) report("pred_valid", pred_valid, valid, cycle);
    if (pred_hit !== hit) report("pred_hit", pred_hit, hit, cycle);
    if (pred_low_margin !== (valid && expected_prediction_pick.low_margin && predict_enable_at[cycle])) begin
      report("pred_low_margin", pred_low_margin, valid && expected_prediction_pick.low_margin && predict_enable_at[cycle], cycle);
    end
    if (pred_id !== (valid ? load_id_at[cycle] : 4'd0)) report("pred_id", pred_id, valid ? load_id_at[cycle] : 4'd0, cycle);
    if (pred_target !== (hit ? predicted.target[expected_prediction_pick.best_way] : 46'd0)) begin
      report("pred_target", pred_target, hit ? predicted.target[expected_prediction_pick.best_way] : 46'd0, cycle);
    end
    checked++;
  endtask

  // Every corner that the checks rely on must have been exercised.
  task automatic require(string what, int count);
    if (count == 0) begin
      $display("FAIL: no cycle exercised %s", what);
      errors++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int cycle = 0; cycle < NUM_CYCLES; cycle++) begin
      drive_random(cycle);
      @(posedge clk);
      #1;
      if (cycle >= 3) begin
        check_edge(cycle);
      end
      @(negedge clk);
    end

    require("a runner-up", count_runner);
    require("a tie between best and runner-up", count_tie);
    require("a margin equal to the threshold", count_margin_at_threshold);
    require("a low margin", count_low_margin);
    require("a score near saturation", count_extreme_score);
    require("a lookup without a candidate", count_miss);

    $display("itp_lookup_path_tb NUM_TABLES=%0d seed=%0d: %0d edges checked, %0d runner-ups, %0d ties, %0d at threshold, %0d low margins",
             NUM_TABLES, seed, checked, count_runner, count_tie, count_margin_at_threshold, count_low_margin);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
