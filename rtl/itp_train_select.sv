// Read-slot half of the training rule: correct way, victim, trained and demoted ways.
module itp_train_select (
  input  logic             clk,
  input  logic [7:0][63:0] target_rdata,
  input  logic [11:0]      tag,
  input  logic [45:0]      resolved_target,
  input  logic             hit,
  input  logic [2:0]       best_way,
  input  logic             has_runner,
  input  logic [2:0]       runner_way,
  output logic             allocate_q,
  output logic [7:0]       trained_q,
  output logic [7:0]       demoted_q
);

  // ENTRY FIELDS
  logic [7:0] entry_valid;
  logic [7:0] entry_recent;
  logic [7:0] entry_correct;

  for (genvar way = 0; way < 8; way++) begin : g_entry
    assign entry_valid[way] = target_rdata[way][0];
    assign entry_recent[way] = target_rdata[way][59];
    assign entry_correct[way] = target_rdata[way][0] & (target_rdata[way][12:1] == tag) & (target_rdata[way][58:13] == resolved_target);
  end

  // CORRECT WAY AND VICTIM
  logic [7:0] correct_onehot;
  logic [7:0] invalid_onehot;
  logic [7:0] not_recent_onehot;
  logic [7:0] victim_onehot;
  logic       allocate;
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

  // SELECT REGISTERS
  // Registered in the update's read slot, so the write cycle only steps and
  // broadcasts. They load every cycle and are used only in an update's slot.
  always_ff @(posedge clk) begin
    allocate_q <= allocate;
    trained_q <= trained_onehot;
    demoted_q <= demoted_onehot;
  end

endmodule
