// S stage: the score of each way as the sum of its weights.
module itp_score #(
  parameter int NUM_TABLES = 12
) (
  input  logic                         clk,
  input  logic [NUM_TABLES-1:0][63:0]  weight_q,
  input  logic [7:0]                   candidate_q,
  input  logic [7:0][59:0]             entry_q,
  output logic [7:0][11:0]             score_q,
  output logic [7:0]                   candidate_s_q,
  output logic [7:0][45:0]             target_s_q
);

  // A column holds tables 3c to 3c+2, so its sum is formed beside its macros.
  localparam int NUM_COLUMNS = (NUM_TABLES + 2) / 3;
  localparam int NUM_PAIRS = NUM_COLUMNS / 2;

  always_ff @(posedge clk) begin
    candidate_s_q <= candidate_q;
  end

  for (genvar way = 0; way < 8; way++) begin : g_way

    // COLUMN SUMS
    logic [NUM_COLUMNS-1:0][9:0] column_sum;

    for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_column
      logic [2:0][9:0] weight;

      for (genvar row = 0; row < 3; row++) begin : g_row
        if (3 * column + row < NUM_TABLES) begin : g_table
          assign weight[row] = 10'(signed'(weight_q[3 * column + row][8 * way +: 8]));
        end else begin : g_absent
          assign weight[row] = 10'd0;
        end
      end

      assign column_sum[column] = weight[0] + weight[1] + weight[2];
    end

    // PAIR SUMS
    logic [NUM_PAIRS-1:0][10:0] pair_sum;

    for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_pair
      assign pair_sum[pair] = 11'(signed'(column_sum[2 * pair])) + 11'(signed'(column_sum[2 * pair + 1]));
    end

    // FINAL ADD
    logic [11:0] score;

    if (NUM_COLUMNS == 5) begin : g_five
      assign score = 12'(signed'(pair_sum[0])) + 12'(signed'(pair_sum[1])) + 12'(signed'(column_sum[4]));
    end else begin : g_four
      assign score = 12'(signed'(pair_sum[0])) + 12'(signed'(pair_sum[1]));
    end

    // SCORE REGISTERS
    always_ff @(posedge clk) begin
      score_q[way] <= score;
      target_s_q[way] <= entry_q[way][58:13];
    end

  end

endmodule
