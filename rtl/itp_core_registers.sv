// Core-domain event counters and configuration copy, with the core side of both ring crossings.
module itp_core_registers (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         event_lookup,
  input  logic         event_hit,
  input  logic         event_low_margin,
  input  logic         event_mispredict,
  input  logic         event_update,
  input  logic         event_allocate,
  input  logic         event_squash,
  output logic         predict_enable,
  output logic         train_enable,
  output logic [7:0]   threshold,
  output logic         config_loaded,
  input  logic         cfg_req,
  input  logic [9:0]   cfg_data,
  output logic         cfg_ack,
  input  logic         cnt_req,
  output logic         cnt_ack,
  output logic [223:0] cnt_data
);

  localparam int         NUM_COUNTERS = 7;
  localparam logic [9:0] RESET_CONFIG = {8'h20, 1'b1, 1'b1};

  // EVENT COUNTERS
  logic [NUM_COUNTERS-1:0]    events;
  logic [32*NUM_COUNTERS-1:0] counter_values;

  assign events = {event_squash, event_allocate, event_update, event_mispredict, event_low_margin, event_hit, event_lookup};

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    itp_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (events[i] | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!reset_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter_values[32*i +: 32] = count;
  end

  // CONFIGURATION CROSSING
  // Each crossing acknowledges every request, but takes data only when it has
  // seen the request low since it last acknowledged. A core reset clears the
  // acknowledge while the ring may still see it high, so the armed flag has
  // no reset and survives it.
  logic       cfg_req_synced;
  logic       cfg_armed;
  logic       cfg_load;
  logic       config_clk;
  logic [9:0] config_copy;

  itp_sync2 u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_synced)
  );

  assign cfg_load = reset_n & cfg_req_synced & ~cfg_ack & cfg_armed;

  always_ff @(posedge clk) begin
    cfg_ack   <= reset_n & cfg_req_synced;
    cfg_armed <= ~cfg_req_synced | (cfg_armed & ~cfg_ack);
  end

  itp_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      config_copy <= RESET_CONFIG;
    end else begin
      config_copy <= cfg_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_loaded <= 1'b0;
    end else if (cfg_load) begin
      config_loaded <= 1'b1;
    end
  end

  assign predict_enable = config_copy[0];
  assign train_enable   = config_copy[1];
  assign threshold      = config_copy[9:2];

  // COUNTER CROSSING
  // The snapshot load does not depend on the reset, because the reset asserts
  // asynchronously and could otherwise load only part of the snapshot under
  // an acknowledge that the ring then sees.
  logic cnt_req_synced;
  logic cnt_armed;
  logic snapshot_load;
  logic snapshot_clk;

  itp_sync2 u_cnt_req_sync (
    .clk (clk),
    .d   (cnt_req),
    .q   (cnt_req_synced)
  );

  assign snapshot_load = cnt_req_synced & ~cnt_ack & cnt_armed;

  always_ff @(posedge clk) begin
    cnt_ack   <= reset_n & cnt_req_synced;
    cnt_armed <= ~cnt_req_synced | (cnt_armed & ~cnt_ack);
  end

  itp_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    cnt_data <= counter_values;
  end

endmodule
