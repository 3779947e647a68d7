// Reset synchronizer that asserts at once and releases on the second clock edge.
module itp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic stage_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_n <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      stage_n <= 1'b1;
      reset_n <= stage_n;
    end
  end

endmodule
