// Clock gate whose output clock lags the free clock by a scheduling step, so its flops race.
module itp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  always @(clk or enable_latched) begin
    gated_clk <= clk & enable_latched;
  end

endmodule
