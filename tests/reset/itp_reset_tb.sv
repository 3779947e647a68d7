// Four-state check that no control output of itp is unknown after reset.
`timescale 1ns/1ps
module itp_reset_tb;

  localparam realtime CLK_PERIOD        = 1.176;
  localparam realtime RING_PERIOD       = 10.0;
  localparam realtime RING_PHASE        = 3.217;   // any offset, the clocks are unrelated
  localparam int      RESET_RING_CYCLES = 4;
  localparam int      READY_LIMIT       = 300;
  localparam int      IDLE_CYCLES       = 400;
  localparam int      HANDSHAKE_WAIT    = 64;
  localparam int      PREDICTION_WAIT   = 20;
  localparam int      UPDATE_WAIT       = 20;
  localparam int      BURST             = 6;

  localparam logic [45:0] BRANCH        = 46'h0000_1234_5678;
  localparam logic [45:0] FIRST_TARGET  = 46'h0000_0abc_def0;
  localparam logic [45:0] SECOND_TARGET = 46'h0000_0abc_e100;
  localparam logic [45:0] BURST_BASE    = 46'h0000_2000_0000;
  localparam logic [45:0] BURST_TARGET  = 46'h0000_3000_0000;

  // FAILURE LOG
  // A message that repeats is printed once.
  int    failures = 0;
  string first_failure = "";
  string printed [$];

  function automatic void fail(string what);
    bit repeated;
    if (failures == 0) begin
      first_failure = what;
    end
    failures++;
    repeated = 1'b0;
    foreach (printed[i]) begin
      if (printed[i] == what) repeated = 1'b1;
    end
    if (!repeated && printed.size() < 20) begin
      printed.push_back(what);
      $display("%0.3f ns: %s", $realtime, what);
    end
  endfunction

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // PORTS
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [45:0] req_pc = '0;
  logic        req_ready;
  logic        pred_valid;
  logic [45:0] pred_target;
  logic        pred_hit;
  logic        pred_low_margin;
  logic [3:0]  pred_id;
  logic        rslv_valid = 1'b0;
  logic [3:0]  rslv_id = '0;
  logic [45:0] rslv_target = '0;
  logic        rslv_mispredict = 1'b0;
  logic        rslv_ready;
  logic        squash_valid = 1'b0;
  logic [3:0]  squash_id = '0;
  logic        squash_next = 1'b0;
  logic [7:0]  ring_in = '0;
  logic [7:0]  ring_out;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  itp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_pc          (req_pc),
    .req_ready       (req_ready),
    .pred_valid      (pred_valid),
    .pred_target     (pred_target),
    .pred_hit        (pred_hit),
    .pred_low_margin (pred_low_margin),
    .pred_id         (pred_id),
    .rslv_valid      (rslv_valid),
    .rslv_id         (rslv_id),
    .rslv_target     (rslv_target),
    .rslv_mispredict (rslv_mispredict),
    .rslv_ready      (rslv_ready),
    .squash_valid    (squash_valid),
    .squash_id       (squash_id),
    .squash_next     (squash_next),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // OUTPUT CHECKS
  // Outputs are sampled at the falling edge, half a cycle after the rising
  // edge that launched them, so that a netlist of zero-delay cells cannot race
  // the sample. Inputs change at the falling edge too.
  bit core_checks = 1'b0;
  bit ring_checks = 1'b0;
  int core_checked = 0;
  int ring_checked = 0;

  always @(negedge clk) begin
    if (core_checks) begin
      core_checked++;
      if ($isunknown(req_ready)) fail($sformatf("req_ready is %b", req_ready));
      if ($isunknown(rslv_ready)) fail($sformatf("rslv_ready is %b", rslv_ready));
      if ($isunknown(pred_valid)) fail($sformatf("pred_valid is %b", pred_valid));
      if (pred_valid === 1'b1) begin
        if ($isunknown(pred_hit)) fail($sformatf("pred_hit is %b with pred_valid", pred_hit));
        if ($isunknown(pred_low_margin)) fail($sformatf("pred_low_margin is %b with pred_valid", pred_low_margin));
        if ($isunknown(pred_id)) fail($sformatf("pred_id is %b with pred_valid", pred_id));
        if ($isunknown(pred_target)) fail($sformatf("pred_target is %h with pred_valid", pred_target));
      end
    end
  end

  // scan_out is not checked. In mission mode it shows the last flop of each
  // scan chain, which holds data and is not reset; the scan shift check covers
  // it in shift mode.
  always @(negedge ring_clk) begin
    if (ring_checks) begin
      ring_checked++;
      if ($isunknown(ring_out)) fail($sformatf("ring_out is %h", ring_out));
    end
  end

  // PREDICTIONS
  logic [3:0]  predicted_id [$];
  logic        predicted_hit [$];
  logic [45:0] predicted_target [$];

  always @(negedge clk) begin
    if (pred_valid === 1'b1) begin
      predicted_id.push_back(pred_id);
      predicted_hit.push_back(pred_hit);
      predicted_target.push_back(pred_target);
    end
  end

  // STIMULUS
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Offers one request from a falling edge and returns at the falling edge
  // after its accept, with req_valid still high for a request that follows.
  task automatic offer(logic [45:0] address);
    int waited;
    req_valid = 1'b1;
    req_pc = address;
    waited = 0;
    while (req_ready !== 1'b1 && waited < HANDSHAKE_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready !== 1'b1) fail($sformatf("request %h not accepted in %0d cycles", address, HANDSHAKE_WAIT));
    @(negedge clk);
  endtask

  task automatic stop_offers();
    req_valid = 1'b0;
    req_pc = '0;
  endtask

  task automatic wait_predictions(int count);
    int waited;
    waited = 0;
    while (predicted_id.size() < count && waited < PREDICTION_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (predicted_id.size() < count) begin
      fail($sformatf("%0d predictions expected, %0d seen", count, predicted_id.size()));
    end
    while (predicted_id.size() < count) begin
      predicted_id.push_back('x);
      predicted_hit.push_back('x);
      predicted_target.push_back('x);
    end
  endtask

  task automatic resolve(logic [3:0] id, logic [45:0] target, logic mispredict);
    int waited;
    rslv_valid = 1'b1;
    rslv_id = id;
    rslv_target = target;
    rslv_mispredict = mispredict;
    waited = 0;
    while (rslv_ready !== 1'b1 && waited < HANDSHAKE_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (rslv_ready !== 1'b1) fail($sformatf("resolve of ID %0d not accepted in %0d cycles", id, HANDSHAKE_WAIT));
    @(negedge clk);
    rslv_valid = 1'b0;
    rslv_id = '0;
    rslv_target = '0;
    rslv_mispredict = 1'b0;
  endtask

  // Sends a read frame that this hop serves (hop count 0) and looks for the
  // served header on ring_out.
  task automatic ring_read(logic [5:0] address);
    logic [7:0] frame [8];
    bit served;
    frame = '{8'h80, {2'b01, address}, 8'h40, 8'h40, 8'h40, 8'h40, 8'h40, 8'h40};
    served = 1'b0;
    foreach (frame[i]) begin
      @(negedge ring_clk);
      ring_in = frame[i];
      if (ring_out === 8'ha0) served = 1'b1;
    end
    repeat (3) begin
      @(negedge ring_clk);
      ring_in = 8'h00;
      if (ring_out === 8'ha0) served = 1'b1;
    end
    if (!served) fail($sformatf("ring read of 0x%h was not served", address));
  endtask

  task automatic finish();
    $display("checked %0d core cycles and %0d ring cycles", core_checked, ring_checked);
    if (failures == 0) begin
      $display("RESET CHECK PASS");
      $finish;
    end
    $display("RESET CHECK FAIL: %s (%0d failures)", first_failure, failures);
    $fatal(1);
  endtask

  // SEQUENCE
  int ready_cycles;

  initial begin
    // Both resets are low from time 0 for a few cycles of each clock. The
    // core outputs are checked from the second clk edge in reset on, and
    // ring_out from the second ring_clk edge.
    core_cycles(2);
    core_checks = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_checks = 1'b1;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    if (req_ready !== 1'b0) fail($sformatf("req_ready is %b in reset", req_ready));
    if (rslv_ready !== 1'b0) fail($sformatf("rslv_ready is %b in reset", rslv_ready));
    if (pred_valid !== 1'b0) fail($sformatf("pred_valid is %b in reset", pred_valid));
    if (ring_out !== 8'h00) fail($sformatf("ring_out is %h in reset", ring_out));

    // RELEASE
    ring_rst_n = 1'b1;
    @(negedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;

    ready_cycles = 0;
    while (req_ready !== 1'b1 && ready_cycles < IDLE_CYCLES) begin
      @(negedge clk);
      ready_cycles++;
    end
    if (req_ready !== 1'b1) begin
      fail($sformatf("req_ready did not rise in %0d cycles after rst_n", IDLE_CYCLES));
    end else begin
      $display("req_ready rose %0d cycles after rst_n", ready_cycles);
      if (ready_cycles > READY_LIMIT) fail($sformatf("req_ready rose %0d cycles after rst_n, over %0d", ready_cycles, READY_LIMIT));
      core_cycles(IDLE_CYCLES - ready_cycles);
    end

    // TRAFFIC
    // Two mispredicts on one address allocate two ways with its tag, so the
    // third lookup has to rank them by score.
    offer(BRANCH);
    stop_offers();
    wait_predictions(1);
    if (predicted_hit[0] !== 1'b0) fail("first lookup after the sweep hit");
    resolve(predicted_id[0], FIRST_TARGET, 1'b1);
    core_cycles(UPDATE_WAIT);

    offer(BRANCH);
    stop_offers();
    wait_predictions(2);
    if (predicted_hit[1] !== 1'b1 || predicted_target[1] !== FIRST_TARGET) begin
      fail($sformatf("second lookup gave hit %b target %h, not the allocated entry", predicted_hit[1], predicted_target[1]));
    end
    resolve(predicted_id[1], SECOND_TARGET, 1'b1);
    core_cycles(UPDATE_WAIT);

    offer(BRANCH);
    stop_offers();
    wait_predictions(3);
    if (predicted_hit[2] !== 1'b1 || (predicted_target[2] !== FIRST_TARGET && predicted_target[2] !== SECOND_TARGET)) begin
      fail($sformatf("third lookup gave hit %b target %h, not one of the two entries", predicted_hit[2], predicted_target[2]));
    end
    resolve(predicted_id[2], SECOND_TARGET, predicted_target[2] !== SECOND_TARGET);

    // Back-to-back requests, resolved in order, every second one wrong
    for (int i = 0; i < BURST; i++) begin
      offer(BURST_BASE + 46'(i * 'h1c4));
    end
    stop_offers();
    wait_predictions(3 + BURST);
    for (int i = 0; i < BURST; i++) begin
      resolve(predicted_id[3 + i], BURST_TARGET + 46'(i * 'h40), i[0]);
    end
    core_cycles(UPDATE_WAIT);

    // Configuration, counter and status reads over the ring
    ring_read(6'h00);
    ring_read(6'h10);
    ring_read(6'h02);
    core_cycles(100);

    finish();
  end

endmodule
