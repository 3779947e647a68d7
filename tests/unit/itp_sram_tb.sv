// Testbench for the SRAM wrappers and the behavioural macro models.
module itp_sram_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        scan_en;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] weight_rdata;
  logic [63:0] target_rdata;

  itp_sram_weight u_sram_weight (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (weight_rdata)
  );

  itp_sram_target u_sram_target (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr[6:0]),
    .wdata   (wdata),
    .rdata   (target_rdata)
  );

  int errors = 0;
  int checks = 0;

  // One access per cycle, with inputs set after the falling edge.
  task automatic access(bit scan, bit enable, bit write, logic [7:0] row, logic [63:0] data);
    @(negedge clk);
    scan_en = scan;
    ce = enable;
    we = write;
    addr = row;
    wdata = data;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_rdata(string what, logic [63:0] expected);
    checks++;
    if (weight_rdata !== expected || target_rdata !== expected) begin
      $display("FAIL: %s reads %h and %h, expected %h", what, weight_rdata, target_rdata, expected);
      errors++;
    end
  endtask

  initial begin
    // WRITE AND READ BACK
    access(1'b0, 1'b1, 1'b1, 8'd5, 64'h0123_4567_89ab_cdef);
    access(1'b0, 1'b1, 1'b1, 8'd6, 64'hffff_0000_ffff_0000);
    access(1'b0, 1'b1, 1'b0, 8'd5, 64'd0);
    expect_rdata("row 5", 64'h0123_4567_89ab_cdef);

    // A write returns the old row at its own edge and replaces every bit.
    access(1'b0, 1'b1, 1'b1, 8'd6, 64'h0000_ffff_0000_ffff);
    expect_rdata("row 6 at its write", 64'hffff_0000_ffff_0000);
    access(1'b0, 1'b1, 1'b0, 8'd6, 64'd0);
    expect_rdata("row 6 after its write", 64'h0000_ffff_0000_ffff);

    // The read data holds while the macro is not enabled.
    access(1'b0, 1'b0, 1'b1, 8'd5, 64'd0);
    expect_rdata("held data", 64'h0000_ffff_0000_ffff);
    access(1'b0, 1'b1, 1'b0, 8'd5, 64'd0);
    expect_rdata("row 5 after a disabled write", 64'h0123_4567_89ab_cdef);

    // Scan shift neither reads nor writes.
    access(1'b1, 1'b1, 1'b1, 8'd6, 64'h5555_5555_5555_5555);
    expect_rdata("held data in scan shift", 64'h0123_4567_89ab_cdef);
    access(1'b0, 1'b1, 1'b0, 8'd6, 64'd0);
    expect_rdata("row 6 after scan shift", 64'h0000_ffff_0000_ffff);

    // Rows alias only modulo the target cache depth.
    access(1'b0, 1'b1, 1'b1, 8'd133, 64'haaaa_aaaa_aaaa_aaaa);
    access(1'b0, 1'b1, 1'b0, 8'd5, 64'd0);
    checks++;
    if (weight_rdata !== 64'h0123_4567_89ab_cdef || target_rdata !== 64'haaaa_aaaa_aaaa_aaaa) begin
      $display("FAIL: row 5 reads %h and %h after a write of row 133", weight_rdata, target_rdata);
      errors++;
    end

    $display("itp_sram_tb: %0d reads checked", checks);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
