// Testbench for the clock gate: flops on the gated clock must sample like flops on the free clock.
module itp_clock_gate_tb;

  logic       clk = 1'b0;
  logic       enable;
  logic       test_enable;
  logic       gated_clk;
  logic [7:0] count;
  logic [7:0] free_copy;
  logic [7:0] gated_copy;
  logic [7:0] gated_edges;
  int         errors = 0;

  always #5 clk = ~clk;

  itp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // SOURCE AND SAMPLING FLOPS
  always_ff @(posedge clk) begin
    count     <= count + 8'd1;
    free_copy <= count;
  end

  always_ff @(posedge gated_clk) begin
    gated_copy  <= count;
    gated_edges <= gated_edges + 8'd1;
  end

  // ENABLE PATTERN
  // The enable comes from a flop on the free clock, as in the design.
  always_ff @(posedge clk) begin
    enable      <= count[1];
    test_enable <= (count[4:2] == 3'd5);
  end

  // CHECKS
  logic expect_edge;
  logic [7:0] expected_edges;

  always @(posedge clk) begin
    #1;
    if (expect_edge) begin
      if (gated_copy !== free_copy) begin
        $display("FAIL: gated flop took %0d, free flop took %0d", gated_copy, free_copy);
        errors++;
      end
    end
  end

  initial begin
    count       = 8'd0;
    gated_copy  = 8'd0;
    gated_edges = 8'd0;
    enable      = 1'b0;
    test_enable = 1'b0;
    expected_edges = 8'd0;
    expect_edge = 1'b0;
    repeat (200) begin
      @(negedge clk);
      expect_edge = enable | test_enable;
      if (expect_edge) expected_edges++;
    end
    @(negedge clk);
    if (gated_edges !== expected_edges) begin
      $display("FAIL: %0d gated edges, expected %0d", gated_edges, expected_edges);
      errors++;
    end
    if (errors == 0) $display("PASS: clock gate, %0d gated edges", gated_edges);
    else $display("FAIL: clock gate, %0d errors", errors);
    $finish;
  end

endmodule
