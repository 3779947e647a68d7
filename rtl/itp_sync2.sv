// Two-flop synchronizer for a level crossing between clock domains.
module itp_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q     <= stage;
  end

endmodule
