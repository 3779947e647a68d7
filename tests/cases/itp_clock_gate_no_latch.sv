// Clock gate without its latch, which glitches when the enable changes while the clock is high.
module itp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk & (enable | test_enable);

endmodule
