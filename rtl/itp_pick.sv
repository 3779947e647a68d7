// P stage: best and runner-up candidate ways and the low-margin flag.
module itp_pick (
  input  logic                  clk,
  input  logic [7:0][11:0]      score_q,
  input  logic [7:0]            candidate_s_q,
  input  logic [7:0][45:0]      target_s_q,
  input  logic [7:0]            threshold,
  output logic                  hit_q,
  output logic [2:0]            best_way_q,
  output logic                  has_runner_q,
  output logic [2:0]            runner_way_q,
  output logic                  low_margin_q,
  output logic [7:0][45:0]      target_p_q
);

  // PAIRWISE COMPARES
  // All 28 compares run in parallel instead of a tournament, which would chain three
  // compares and three score muxes ahead of the margin test. A way ranks ahead of a
  // higher way on equal scores.
  logic [7:0][7:0] ahead;

  for (genvar way = 0; way < 8; way++) begin : g_row
    for (genvar other = 0; other < 8; other++) begin : g_column
      if (way < other) begin : g_lower
        assign ahead[way][other] = signed'(score_q[way]) >= signed'(score_q[other]);
      end else if (way > other) begin : g_upper
        assign ahead[way][other] = ~ahead[other][way];
      end else begin : g_self
        assign ahead[way][other] = 1'b0;
      end
    end
  end

  // RANKS
  // The best way is ranked behind no candidate, and the runner-up only behind the best.
  logic [7:0] best_onehot;
  logic [7:0] runner_onehot;

  for (genvar way = 0; way < 8; way++) begin : g_rank
    logic [7:0] beaten_by;

    for (genvar other = 0; other < 8; other++) begin : g_other
      assign beaten_by[other] = candidate_s_q[other] & ahead[other][way];
    end

    assign best_onehot[way] = candidate_s_q[way] & (beaten_by == 8'd0);
    assign runner_onehot[way] = candidate_s_q[way] & ~best_onehot[way] & ((beaten_by & ~best_onehot) == 8'd0);
  end

  // WAY NUMBERS
  logic [2:0] best_way;
  logic [2:0] runner_way;

  always_comb begin
    best_way = 3'd0;
    runner_way = 3'd0;
    for (int way = 0; way < 8; way++) begin
      best_way = best_way | (best_onehot[way] ? 3'(way) : 3'd0);
      runner_way = runner_way | (runner_onehot[way] ? 3'(way) : 3'd0);
    end
  end

  // MARGIN
  // The threshold is taken off every score while the ranks are formed, so that the
  // test best - runner < threshold becomes a two-input compare after the selects.
  logic [7:0][13:0] lowered_score;
  logic [13:0] best_lowered;
  logic [13:0] runner_score;
  logic low_margin;

  for (genvar way = 0; way < 8; way++) begin : g_lowered
    assign lowered_score[way] = 14'(signed'(score_q[way])) - 14'({1'b0, threshold});
  end

  always_comb begin
    best_lowered = 14'd0;
    runner_score = 14'd0;
    for (int way = 0; way < 8; way++) begin
      best_lowered = best_lowered | (best_onehot[way] ? lowered_score[way] : 14'd0);
      runner_score = runner_score | (runner_onehot[way] ? 14'(signed'(score_q[way])) : 14'd0);
    end
  end

  assign low_margin = (runner_onehot != 8'd0) & (signed'(best_lowered) < signed'(runner_score));

  // PICK REGISTERS
  always_ff @(posedge clk) begin
    hit_q <= candidate_s_q != 8'd0;
    best_way_q <= best_way;
    has_runner_q <= runner_onehot != 8'd0;
    runner_way_q <= runner_way;
    low_margin_q <= low_margin;
    target_p_q <= target_s_q;
  end

endmodule
