// One hop of the register ring, with the ring side of the configuration and counter crossings.
module itp_ring (
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic         scan_en,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         core_reset_n,
  output logic         cfg_req,
  output logic [9:0]   cfg_data,
  input  logic         cfg_ack,
  output logic         cnt_req,
  input  logic         cnt_ack,
  input  logic [223:0] cnt_data
);

  localparam logic [5:0] ADDRESS_CONTROL   = 6'h00;
  localparam logic [5:0] ADDRESS_THRESHOLD = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS    = 6'h02;
  localparam logic [5:0] ADDRESS_COUNTERS  = 6'h10;
  localparam int         NUM_COUNTERS      = 7;

  localparam logic       RESET_PREDICT_ENABLE = 1'b1;
  localparam logic       RESET_TRAIN_ENABLE   = 1'b1;
  localparam logic [7:0] RESET_THRESHOLD      = 8'h20;

  localparam logic [2:0] HEADER  = 3'd0;
  localparam logic [2:0] ADDRESS = 3'd1;
  localparam logic [2:0] DATA0   = 3'd2;
  localparam logic [2:0] DATA1   = 3'd3;
  localparam logic [2:0] DATA2   = 3'd4;
  localparam logic [2:0] DATA3   = 3'd5;
  localparam logic [2:0] DATA4   = 3'd6;
  localparam logic [2:0] DATA5   = 3'd7;

  // SYMBOL CLASSES
  logic       header_seen;
  logic       body_seen;
  logic [5:0] payload;

  assign header_seen = ring_in[7];
  assign body_seen   = ~ring_in[7] & ring_in[6];
  assign payload     = ring_in[5:0];

  // FRAME TRACKING
  // A header starts a frame wherever it falls. Any symbol other than a body
  // symbol inside a frame means that a ring reset cut it, so the frame is
  // dropped and nothing it carried is written.
  logic [2:0] next_symbol;     // position of the symbol now on ring_in
  logic       in_frame;
  logic       body_in_frame;
  logic       serving;         // this hop serves the frame in progress
  logic       writing;         // the frame in progress is a write
  logic       address_control;
  logic       address_threshold;
  logic       header_done;
  logic       header_for_us;

  assign in_frame      = (next_symbol != HEADER);
  assign body_in_frame = body_seen & in_frame;
  assign header_done   = ring_in[5];
  assign header_for_us = header_seen & ~header_done & (ring_in[4:0] == 5'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      next_symbol <= HEADER;
      serving     <= 1'b0;
      writing     <= 1'b0;
    end else begin
      if (header_seen) begin
        next_symbol <= ADDRESS;
      end else if (body_in_frame) begin
        next_symbol <= next_symbol + 3'd1;
      end else begin
        next_symbol <= HEADER;
      end
      if (header_seen) begin
        serving <= header_for_us;
        writing <= ring_in[6];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (next_symbol == ADDRESS) begin
      address_control   <= (payload == ADDRESS_CONTROL);
      address_threshold <= (payload == ADDRESS_THRESHOLD);
    end
  end

  // CONFIGURATION REGISTERS
  logic       predict_enable;
  logic       train_enable;
  logic [7:0] threshold;
  logic [7:0] write_byte;
  logic       write_edge;
  logic       control_write;
  logic       threshold_write;
  logic       config_clk;

  assign write_edge      = serving & writing & body_in_frame & (next_symbol == DATA5);
  assign control_write   = write_edge & address_control;
  assign threshold_write = write_edge & address_threshold;

  itp_clock_gate u_config_gate (
    .clk         (ring_clk),
    .enable      (control_write | threshold_write | ~ring_reset_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!ring_reset_n) begin
      predict_enable <= RESET_PREDICT_ENABLE;
      train_enable   <= RESET_TRAIN_ENABLE;
      threshold      <= RESET_THRESHOLD;
    end else begin
      if (control_write) begin
        predict_enable <= write_byte[0];
        train_enable   <= write_byte[1];
      end
      if (threshold_write) begin
        threshold <= write_byte;
      end
    end
  end

  // CORE RESET STATUS
  logic core_running;

  itp_sync2 u_core_reset_n_sync (
    .clk (ring_clk),
    .d   (core_reset_n),
    .q   (core_running)
  );

  // CONFIGURATION CROSSING
  // The held copy is loaded one ring cycle before the request rises. A ring
  // reset that asserts during a load can then leave the copy half written but
  // never raise a request over it, because the core copy is not reset with us.
  // Both requests are withdrawn while the core is in reset, so that the core
  // never takes a copy that waited out its reset.
  logic cfg_ack_synced;
  logic cfg_held;              // held copy loaded, request not yet raised
  logic cfg_hold_load;
  logic cfg_raise;
  logic cfg_hold_clk;

  itp_sync2 u_cfg_ack_sync (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_synced)
  );

  assign cfg_hold_load = ring_reset_n & core_running & ~cfg_req & ~cfg_ack_synced & ~cfg_held;
  assign cfg_raise     = ~cfg_req & ~cfg_ack_synced & cfg_held;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || !core_running) begin
      cfg_req  <= 1'b0;
      cfg_held <= 1'b0;
    end else begin
      if (cfg_raise) begin
        cfg_req  <= 1'b1;
        cfg_held <= 1'b0;
      end else if (cfg_hold_load) begin
        cfg_held <= 1'b1;
      end else if (cfg_req & cfg_ack_synced) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // The held copy has no reset. It is qualified by the request, and it must
  // not move while the core may still be sampling it.
  itp_clock_gate u_cfg_hold_gate (
    .clk         (ring_clk),
    .enable      (cfg_hold_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_data <= {threshold, train_enable, predict_enable};
  end

  // TRANSFER PENDING STATUS
  // Set by a write, a ring reset or a core reset, and cleared when a held
  // copy loaded after the last of these has been acknowledged.
  logic config_changed;
  logic config_in_flight;
  logic config_pending;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      config_changed   <= 1'b1;
      config_in_flight <= 1'b0;
    end else begin
      config_changed <= control_write | threshold_write | ~core_running | (config_changed & ~cfg_hold_load);
      if (cfg_hold_load) begin
        config_in_flight <= config_changed;
      end else if (cfg_req & cfg_ack_synced) begin
        config_in_flight <= 1'b0;
      end
    end
  end

  assign config_pending = config_changed | config_in_flight;

  // COUNTER CROSSING
  logic         cnt_ack_synced;
  logic         shadow_load;
  logic         shadow_clk;
  logic [223:0] shadows;

  itp_sync2 u_cnt_ack_sync (
    .clk (ring_clk),
    .d   (cnt_ack),
    .q   (cnt_ack_synced)
  );

  assign shadow_load = cnt_req & cnt_ack_synced;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      cnt_req <= 1'b0;
    end else begin
      cnt_req <= core_running & ~cnt_ack_synced;
    end
  end

  itp_clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (shadow_load | ~ring_reset_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!ring_reset_n) begin
      shadows <= '0;
    end else begin
      shadows <= cnt_data;
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (payload)
      ADDRESS_CONTROL:   read_value[1:0] = {train_enable, predict_enable};
      ADDRESS_THRESHOLD: read_value[7:0] = threshold;
      ADDRESS_STATUS:    read_value[1:0] = {config_pending, ~core_running};
      default: begin
        for (int i = 0; i < NUM_COUNTERS; i++) begin
          if (payload == ADDRESS_COUNTERS + 6'(i)) begin
            read_value = shadows[32*i +: 32];
          end
        end
      end
    endcase
  end

  // HOLDING REGISTER
  // A served read takes all six data symbols from the copy made at its
  // address symbol. A served write gathers its data bits 7:0 here from the
  // first two data symbols instead.
  logic        holding_load;
  logic        holding_clk;
  logic [31:0] holding;

  assign holding_load = serving & body_in_frame &
                        ((~writing & (next_symbol == ADDRESS)) |
                         (writing & ((next_symbol == DATA0) | (next_symbol == DATA1))));
  assign write_byte   = holding[7:0];

  itp_clock_gate u_holding_gate (
    .clk         (ring_clk),
    .enable      (holding_load | ~ring_reset_n),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (!ring_reset_n) begin
      holding <= '0;
    end else if (next_symbol == ADDRESS) begin
      holding <= read_value;
    end else if (next_symbol == DATA0) begin
      holding <= {26'd0, payload};
    end else begin
      holding <= {24'd0, payload[1:0], holding[5:0]};
    end
  end

  // HOP OUTPUT
  // A served read replaces only body symbols, so a cut stays visible to the
  // hops behind this one.
  logic [7:0] symbol_out;

  always_comb begin
    symbol_out = ring_in;
    if (header_for_us) begin
      symbol_out[5] = 1'b1;
    end else if (header_seen & ~header_done) begin
      symbol_out[4:0] = ring_in[4:0] - 5'd1;
    end
    if (serving & ~writing & body_in_frame) begin
      case (next_symbol)
        DATA0:   symbol_out[5:0] = holding[5:0];
        DATA1:   symbol_out[5:0] = holding[11:6];
        DATA2:   symbol_out[5:0] = holding[17:12];
        DATA3:   symbol_out[5:0] = holding[23:18];
        DATA4:   symbol_out[5:0] = holding[29:24];
        DATA5:   symbol_out[5:0] = {4'd0, holding[31:30]};
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out <= 8'h00;
    end else begin
      ring_out <= symbol_out;
    end
  end

endmodule
