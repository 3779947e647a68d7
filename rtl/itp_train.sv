// Training datapath from the update's read registers to the write data.
module itp_train #(
  parameter int NUM_TABLES = 12
) (
  input  logic [NUM_TABLES-1:0][63:0]  weight_q,
  input  logic [7:0][59:0]             entry_q,
  input  logic [11:0]                  tag,
  input  logic [45:0]                  resolved_target,
  input  logic                         hit,
  input  logic [2:0]                   best_way,
  input  logic                         has_runner,
  input  logic [2:0]                   runner_way,
  output logic [NUM_TABLES-1:0][63:0]  weight_wdata,
  output logic [7:0][63:0]             target_wdata,
  output logic                         allocate
);

  // ENTRY FIELDS
  logic [7:0] entry_valid;
  logic [7:0] entry_recent;
  logic [7:0] entry_correct;

  for (genvar way = 0; way < 8; way++) begin : g_entry
    assign entry_valid[way] = entry_q[way][0];
    assign entry_recent[way] = entry_q[way][59];
    assign entry_correct[way] = entry_q[way][0] & (entry_q[way][12:1] == tag) & (entry_q[way][58:13] == resolved_target);
  end

  // CORRECT WAY AND VICTIM
  // Both are kept one-hot so that the weight step needs no decoder on the critical path.
  logic [7:0] correct_onehot;
  logic [7:0] invalid_onehot;
  logic [7:0] not_recent_onehot;
  logic [7:0] victim_onehot;
  logic [7:0] trained_onehot;

  always_comb begin
    correct_onehot = entry_correct & (~entry_correct + 8'd1);
    invalid_onehot = ~entry_valid & (entry_valid + 8'd1);
    not_recent_onehot = ~entry_recent & (entry_recent + 8'd1);
    if (invalid_onehot != 8'd0) begin
      victim_onehot = invalid_onehot;
    end else if (not_recent_onehot != 8'd0) begin
      victim_onehot = not_recent_onehot;
    end else begin
      victim_onehot = 8'd1;
    end
  end

  assign allocate = (entry_correct == 8'd0);
  assign trained_onehot = allocate ? victim_onehot : correct_onehot;

  // DEMOTED WAY
  logic [7:0] best_onehot;
  logic [7:0] runner_onehot;
  logic [7:0] demoted_onehot;

  always_comb begin
    best_onehot = hit ? (8'd1 << best_way) : 8'd0;
    runner_onehot = has_runner ? (8'd1 << runner_way) : 8'd0;
    if ((best_onehot & ~trained_onehot) != 8'd0) begin
      demoted_onehot = best_onehot;
    end else if ((runner_onehot & ~trained_onehot) != 8'd0) begin
      demoted_onehot = runner_onehot;
    end else begin
      demoted_onehot = 8'd0;
    end
  end

  // WEIGHT STEP
  // A step of one flips the bits up to the lowest zero (up) or the lowest one (down),
  // so the flip masks are formed from the read data alone and the late way selects
  // only gate them. A saturated weight has an empty mask.
  logic [7:0] step_up;
  logic [7:0] step_down;
  logic [7:0] set_one;

  assign step_up = trained_onehot & ~{8{allocate}};
  assign step_down = demoted_onehot;
  assign set_one = trained_onehot & {8{allocate}};

  for (genvar table_index = 0; table_index < NUM_TABLES; table_index++) begin : g_table
    for (genvar way = 0; way < 8; way++) begin : g_way
      logic [7:0] weight;
      logic [7:0] up_flip;
      logic [7:0] down_flip;
      logic [7:0] stepped;

      assign weight = weight_q[table_index][8 * way +: 8];

      assign up_flip[0] = weight != 8'h7f;
      assign down_flip[0] = weight != 8'h80;

      for (genvar bit_index = 1; bit_index < 8; bit_index++) begin : g_bit
        assign up_flip[bit_index] = up_flip[bit_index - 1] & weight[bit_index - 1];
        assign down_flip[bit_index] = down_flip[bit_index - 1] & ~weight[bit_index - 1];
      end

      assign stepped = weight ^ (({8{step_up[way]}} & up_flip) | ({8{step_down[way]}} & down_flip));
      assign weight_wdata[table_index][8 * way +: 8] = set_one[way] ? 8'd1 : stepped;
    end
  end

  // RECENT BITS
  logic [7:0] recent_set;
  logic [7:0] recent_next;

  assign recent_set = entry_recent | trained_onehot;
  assign recent_next = (recent_set == 8'hff) ? trained_onehot : recent_set;

  // TARGET ENTRIES
  for (genvar way = 0; way < 8; way++) begin : g_target
    logic [58:0] entry;

    assign entry = (allocate & victim_onehot[way]) ? {resolved_target, tag, 1'b1} : entry_q[way][58:0];
    assign target_wdata[way] = {4'd0, recent_next[way], entry};
  end

endmodule
