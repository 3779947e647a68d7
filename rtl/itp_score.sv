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

  // The weights are added in carry-save form, three to two at every level, and
  // only the last two vectors go through a carry-propagate adder. Written as
  // plus signs, synthesis merges the sums into one adder with a ripple-carry end
  // that misses the S-stage budget.

  // A column holds tables 3c to 3c+2, so its first carry-save level is formed
  // beside its macros.
  localparam int NUM_COLUMNS = (NUM_TABLES + 2) / 3;
  localparam int FIRST_COUNT = first_count(NUM_TABLES);
  localparam int LEVELS = levels_to_two(FIRST_COUNT);

  function automatic int first_count(int tables);
    int count = 0;
    for (int column = 0; column < (tables + 2) / 3; column++) begin
      count += (tables - 3 * column >= 3) ? 2 : tables - 3 * column;
    end
    return count;
  endfunction

  function automatic int next_count(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(int level);
    int count = FIRST_COUNT;
    for (int step = 0; step < level; step++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int levels_to_two(int count);
    int levels = 0;
    while (count > 2) begin
      count = next_count(count);
      levels++;
    end
    return levels;
  endfunction

  always_ff @(posedge clk) begin
    candidate_s_q <= candidate_q;
  end

  for (genvar way = 0; way < 8; way++) begin : g_way

    // COLUMN LEVEL
    logic [LEVELS:0][FIRST_COUNT-1:0][11:0] vector;

    for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_column
      localparam int SIZE = (NUM_TABLES - 3 * column >= 3) ? 3 : NUM_TABLES - 3 * column;
      localparam int FIRST = 2 * column;
      logic [SIZE-1:0][11:0] weight;

      for (genvar row = 0; row < SIZE; row++) begin : g_row
        assign weight[row] = 12'(signed'(weight_q[3 * column + row][8 * way +: 8]));
      end

      if (SIZE == 3) begin : g_full
        assign vector[0][FIRST] = weight[0] ^ weight[1] ^ weight[2];
        assign vector[0][FIRST + 1] = {(weight[0][10:0] & weight[1][10:0]) | (weight[0][10:0] & weight[2][10:0]) | (weight[1][10:0] & weight[2][10:0]), 1'b0};
      end else begin : g_short
        for (genvar row = 0; row < SIZE; row++) begin : g_pass
          assign vector[0][FIRST + row] = weight[row];
        end
      end
    end

    // CARRY-SAVE LEVELS
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = count_at(level);
      localparam int GROUPS = COUNT / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [11:0] first;
        logic [11:0] second;
        logic [11:0] third;

        assign first = vector[level][3 * group];
        assign second = vector[level][3 * group + 1];
        assign third = vector[level][3 * group + 2];
        assign vector[level + 1][2 * group] = first ^ second ^ third;
        assign vector[level + 1][2 * group + 1] = {(first[10:0] & second[10:0]) | (first[10:0] & third[10:0]) | (second[10:0] & third[10:0]), 1'b0};
      end

      for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
        assign vector[level + 1][2 * GROUPS + rest] = vector[level][3 * GROUPS + rest];
      end
    end

    for (genvar level = 0; level <= LEVELS; level++) begin : g_unused
      for (genvar slot = count_at(level); slot < FIRST_COUNT; slot++) begin : g_slot
        assign vector[level][slot] = 12'd0;
      end
    end

    // FINAL ADD
    logic [11:0] score;

    assign score = vector[LEVELS][0] + vector[LEVELS][1];

    // SCORE REGISTERS
    always_ff @(posedge clk) begin
      score_q[way] <= score;
      target_s_q[way] <= entry_q[way][58:13];
    end

  end

endmodule
