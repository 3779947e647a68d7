// O stage: target select and the prediction registers at the south edge.
module itp_output_stage (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             load_valid,
  input  logic [3:0]       load_id,
  input  logic             predict_enable,
  input  logic             hit_q,
  input  logic [2:0]       best_way_q,
  input  logic             low_margin_q,
  input  logic [7:0][45:0] target_p_q,
  output logic             pred_valid,
  output logic [45:0]      pred_target,
  output logic             pred_hit,
  output logic             pred_low_margin,
  output logic [3:0]       pred_id
);

  // Every field is cleared when no prediction is loaded, so the port never shows
  // stale or unknown data beside a low pred_valid.
  logic prediction_load;
  logic predicted_hit;

  assign prediction_load = reset_n & load_valid;
  assign predicted_hit = prediction_load & hit_q & predict_enable;

  // PREDICTION REGISTERS
  always_ff @(posedge clk) begin
    pred_valid <= prediction_load;
    pred_hit <= predicted_hit;
    pred_low_margin <= prediction_load & low_margin_q & predict_enable;
    pred_id <= prediction_load ? load_id : 4'd0;
    pred_target <= predicted_hit ? target_p_q[best_way_q] : 46'd0;
  end

endmodule
