// Unit testbench for the ring hop and the core registers on two asynchronous clocks.
`timescale 1ps/1ps
module itp_ring_tb;

  localparam longint     CORE_HALF_PERIOD = 588;
  localparam longint     RING_PERIOD      = 10000;
  localparam longint     FRESH_WINDOW     = 16 * RING_PERIOD;
  localparam longint     LOAD_WINDOW      = 300 * 2 * CORE_HALF_PERIOD;
  localparam longint     ZERO_WINDOW      = 10 * RING_PERIOD;
  localparam logic [9:0] RESET_CONFIG     = {8'h20, 1'b1, 1'b1};
  localparam int         NUM_COUNTERS     = 7;

  localparam logic [5:0] ADDRESS_CONTROL   = 6'h00;
  localparam logic [5:0] ADDRESS_THRESHOLD = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS    = 6'h02;
  localparam logic [5:0] ADDRESS_COUNTERS  = 6'h10;
  localparam logic [7:0] READ_HEADER       = 8'h80;   // read, hop count 0
  localparam logic [7:0] WRITE_HEADER      = 8'hC0;   // write, hop count 0

  // FAILURES
  // Each failure names the part of the run in which it was found. The first
  // five of each part are printed, or as many as +shown=N asks for.
  int    errors      = 0;
  int    test_errors = 0;
  int    tests_run   = 0;
  int    shown       = 5;
  string test_name   = "power_up";
  string only        = "";

  function automatic void fail(string message);
    errors++;
    test_errors++;
    if (test_errors <= shown) $display("FAIL at %0t ps in %s: %s", $time, test_name, message);
  endfunction

  function automatic void end_test();
    if (test_errors > 0) $display("ring unit: %s, %0d errors", test_name, test_errors);
    test_errors = 0;
  endfunction

  // CLOCKS
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en    = 1'b0;

  always #(CORE_HALF_PERIOD) clk = ~clk;

  // The ring half period wanders by 20 ps so that the two clocks take every
  // phase. While ring_lock is set, the ring clock runs at two thirds of the
  // core period and its rising edges keep lock_phase after a clk edge. A pulse
  // that falls between two clk edges once then does so every time it repeats.
  localparam longint RING_LOCKED_PERIOD = 4 * CORE_HALF_PERIOD / 3;

  bit     ring_lock   = 1'b0;
  bit     ring_locked = 1'b0;
  longint lock_phase  = 0;

  initial begin
    #3217;
    forever begin
      #(4980 + $urandom_range(0, 40));
      ring_clk = ~ring_clk;
      if (!ring_clk && ring_lock) begin
        @(posedge clk);
        #(lock_phase);
        ring_locked = 1'b1;
        while (ring_lock) begin
          ring_clk = 1'b1;
          #(RING_LOCKED_PERIOD / 2);
          ring_clk = 1'b0;
          #(RING_LOCKED_PERIOD / 2);
        end
        ring_locked = 1'b0;
      end
    end
  end

  // DESIGN UNDER TEST
  logic [7:0]             ring_in = 8'h00;
  logic [7:0]             ring_out;
  logic [NUM_COUNTERS-1:0] events = '0;
  logic                   core_reset_n;
  logic                   ring_reset_n;
  logic                   cfg_req;
  logic                   cfg_ack;
  logic [9:0]             cfg_data;
  logic                   cnt_req;
  logic                   cnt_ack;
  logic [223:0]           cnt_data;
  logic                   predict_enable;
  logic                   train_enable;
  logic [7:0]             threshold;
  logic                   config_loaded;

  itp_reset_sync u_core_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (core_reset_n)
  );

  itp_reset_sync u_ring_reset_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .reset_n (ring_reset_n)
  );

  itp_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_reset_n (ring_reset_n),
    .scan_en      (scan_en),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .core_reset_n (core_reset_n),
    .cfg_req      (cfg_req),
    .cfg_data     (cfg_data),
    .cfg_ack      (cfg_ack),
    .cnt_req      (cnt_req),
    .cnt_ack      (cnt_ack),
    .cnt_data     (cnt_data)
  );

  itp_core_registers u_core_registers (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .event_lookup     (events[0]),
    .event_hit        (events[1]),
    .event_low_margin (events[2]),
    .event_mispredict (events[3]),
    .event_update     (events[4]),
    .event_allocate   (events[5]),
    .event_squash     (events[6]),
    .predict_enable   (predict_enable),
    .train_enable     (train_enable),
    .threshold        (threshold),
    .config_loaded    (config_loaded),
    .cfg_req          (cfg_req),
    .cfg_data         (cfg_data),
    .cfg_ack          (cfg_ack),
    .cnt_req          (cnt_req),
    .cnt_ack          (cnt_ack),
    .cnt_data         (cnt_data)
  );

  // RESET SYNCHRONIZERS
  // Each must assert at once and release on the second clock edge after its pin rises.
  int core_releases_checked = 0;
  int ring_releases_checked = 0;

  always @(negedge rst_n) begin
    #1;
    if (core_reset_n !== 1'b0) fail("core reset did not assert at once");
  end

  always @(negedge ring_rst_n) begin
    #1;
    if (ring_reset_n !== 1'b0) fail("ring reset did not assert at once");
  end

  always @(posedge rst_n) begin
    @(posedge clk);
    #1;
    if (rst_n && core_reset_n !== 1'b0) fail("core reset released at the first edge");
    @(posedge clk);
    #1;
    if (rst_n) begin
      if (core_reset_n !== 1'b1) fail("core reset not released at the second edge");
      core_releases_checked++;
    end
  end

  always @(posedge ring_rst_n) begin
    @(posedge ring_clk);
    #1;
    if (ring_rst_n && ring_reset_n !== 1'b0) fail("ring reset released at the first edge");
    @(posedge ring_clk);
    #1;
    if (ring_rst_n) begin
      if (ring_reset_n !== 1'b1) fail("ring reset not released at the second edge");
      ring_releases_checked++;
    end
  end

  // RESET HISTORY
  longint core_reset_starts [$];
  longint core_reset_ends [$];
  longint core_reset_change_time = 0;
  longint ring_reset_end_time    = 0;

  always @(negedge core_reset_n) begin
    core_reset_starts.push_back($time);
    core_reset_ends.push_back(-1);
    core_reset_change_time = $time;
  end

  always @(posedge core_reset_n) begin
    if (core_reset_ends.size() > 0) core_reset_ends[core_reset_ends.size() - 1] = $time;
    core_reset_change_time = $time;
  end

  always @(posedge ring_reset_n) begin
    ring_reset_end_time = $time;
  end

  function automatic longint reset_end_or_now(int index);
    return (core_reset_ends[index] < 0) ? $time : core_reset_ends[index];
  endfunction

  // EVENT SOURCE AND COUNTER MODEL
  int          event_percent [NUM_COUNTERS] = '{90, 60, 20, 10, 5, 2, 3};
  bit          events_quiet = 1'b0;
  logic [31:0] model_counters [NUM_COUNTERS];

  // Change history of each counter, kept in a circular buffer.
  localparam int HISTORY = 8192;
  longint      counter_times [NUM_COUNTERS][HISTORY];
  logic [31:0] counter_values [NUM_COUNTERS][HISTORY];
  int          counter_entries [NUM_COUNTERS];

  initial begin
    for (int i = 0; i < NUM_COUNTERS; i++) counter_entries[i] = 0;
  end

  always @(posedge clk) begin
    #100;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      events[i] = !events_quiet && ($urandom_range(0, 99) < event_percent[i]);
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      logic [31:0] next_value;
      next_value = (core_reset_n === 1'b1) ? model_counters[i] + 32'(events[i]) : 32'd0;
      if (next_value !== model_counters[i]) begin
        model_counters[i] = next_value;
        counter_times[i][counter_entries[i] % HISTORY]  = $time;
        counter_values[i][counter_entries[i] % HISTORY] = next_value;
        counter_entries[i]++;
      end
    end
  end

  longint max_counter_age = 0;
  bit     history_overrun = 1'b0;

  // A counter read may return any value that the counter held in the 16 ring
  // cycles before the address symbol. While the core is in reset, and until
  // the shadows are refreshed after it, the window reaches back to the value
  // before that reset. After a ring reset the shadows read 0 until the first
  // transfer.
  function automatic bit counter_value_allowed(int index, logic [31:0] value, longint read_time);
    longint window_start;
    longint zero_until;
    longint held_until;
    bit     allowed;
    bit     searching;
    int     entry;
    window_start = read_time - FRESH_WINDOW;
    for (int r = core_reset_starts.size() - 1; r >= 0; r--) begin
      if (reset_end_or_now(r) >= window_start && core_reset_starts[r] - FRESH_WINDOW < window_start) begin
        window_start = core_reset_starts[r] - FRESH_WINDOW;
      end
    end
    zero_until = ring_reset_end_time + ZERO_WINDOW;
    for (int r = 0; r < core_reset_starts.size(); r++) begin
      if (reset_end_or_now(r) >= ring_reset_end_time && core_reset_starts[r] <= zero_until) begin
        if (reset_end_or_now(r) + FRESH_WINDOW > zero_until) zero_until = reset_end_or_now(r) + FRESH_WINDOW;
      end
    end
    allowed   = (value == 32'd0 && read_time <= zero_until);
    searching = !allowed;
    entry     = counter_entries[index] - 1;
    held_until = read_time;
    while (searching && entry >= 0) begin
      if (entry < counter_entries[index] - HISTORY) begin
        history_overrun = 1'b1;
        searching       = 1'b0;
      end else if (held_until < window_start) begin
        searching = 1'b0;
      end else if (counter_times[index][entry % HISTORY] <= read_time && counter_values[index][entry % HISTORY] === value) begin
        if (window_start == read_time - FRESH_WINDOW && read_time - held_until > max_counter_age) max_counter_age = read_time - held_until;
        allowed   = 1'b1;
        searching = 1'b0;
      end else begin
        held_until = counter_times[index][entry % HISTORY];
        entry--;
      end
    end
    return allowed;
  endfunction

  // RING CONFIGURATION MODEL
  logic [9:0] ring_config = RESET_CONFIG;
  longint     config_times [$];
  logic [9:0] config_values [$];
  longint     last_config_event_time = 0;
  longint     last_write_time        = -1000000;

  initial begin
    config_times.push_back(0);
    config_values.push_back(RESET_CONFIG);
  end

  task automatic set_ring_config(logic [9:0] value);
    if (value !== ring_config) begin
      ring_config = value;
      config_times.push_back($time);
      config_values.push_back(value);
    end
  endtask

  function automatic bit config_value_allowed(logic [9:0] value, longint now);
    longint held_until;
    bit     allowed;
    int     entry;
    allowed    = 1'b0;
    entry      = config_times.size() - 1;
    held_until = now;
    while (!allowed && entry >= 0 && held_until >= now - FRESH_WINDOW) begin
      allowed    = (config_values[entry] === value);
      held_until = config_times[entry];
      entry--;
    end
    return allowed;
  endfunction

  // RING HOP MODEL AND CHECKS
  // The model follows the ring_in symbols taken at each ring edge and gives
  // the symbol that must leave for it at the next edge. Reads of CONTROL,
  // THRESHOLD and unknown addresses are known exactly, so each of their data
  // symbols is compared on its own, and a read cut after some of them is
  // still checked up to the cut.
  typedef enum int {EXPECT_NONE, EXPECT_EXACT, EXPECT_READ} expect_t;

  expect_t     expect_kind = EXPECT_NONE;
  logic [7:0]  expect_symbol;
  int          expect_index;
  int          frame_position = 0;   // 0 outside a frame, 1 for the address, 2 to 7 for data symbols 0 to 5
  bit          frame_serve;
  bit          frame_write;
  logic [5:0]  frame_address;
  longint      frame_address_time;
  logic [9:0]  frame_config;
  bit          frame_known;
  logic [31:0] frame_known_value;
  logic [7:0]  frame_write_byte;
  logic [31:0] read_value;
  logic [5:0]  last_read_address;
  logic [31:0] last_read_value;
  int          reads_completed = 0;
  int          control_reads   = 0;
  int          threshold_reads = 0;
  int          status_reads    = 0;
  int          counter_reads   = 0;
  int          unknown_reads   = 0;
  int          writes_applied  = 0;
  int          writes_cut      = 0;
  int          reads_cut       = 0;
  int          passing_cut     = 0;
  int          stray_symbols   = 0;
  int          symbols_checked = 0;
  logic [31:0] hold_value [NUM_COUNTERS];
  int          hold_reset_index [NUM_COUNTERS];
  int          holds_checked = 0;

  initial begin
    for (int i = 0; i < NUM_COUNTERS; i++) hold_reset_index[i] = -1;
  end

  function automatic bit core_in_reset_since(longint since);
    return core_reset_n === 1'b0 && core_reset_change_time <= since;
  endfunction

  function automatic bit is_counter(logic [5:0] address);
    return address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 6'(NUM_COUNTERS);
  endfunction

  function automatic logic [31:0] config_register(logic [5:0] address, logic [9:0] config_value);
    if (address == ADDRESS_CONTROL) return {30'd0, config_value[1:0]};
    if (address == ADDRESS_THRESHOLD) return {24'd0, config_value[9:2]};
    return 32'd0;
  endfunction

  function automatic void check_read(logic [5:0] address, longint read_time, logic [9:0] config_value, logic [31:0] value);
    logic [31:0] expected;
    last_read_address = address;
    last_read_value   = value;
    reads_completed++;
    if (address == ADDRESS_CONTROL) begin
      expected = config_register(address, config_value);
      if (value !== expected) fail($sformatf("CONTROL read %h, expected %h", value, expected));
      control_reads++;
    end else if (address == ADDRESS_THRESHOLD) begin
      expected = config_register(address, config_value);
      if (value !== expected) fail($sformatf("THRESHOLD read %h, expected %h", value, expected));
      threshold_reads++;
    end else if (address == ADDRESS_STATUS) begin
      bit core_stable;
      bit pending_must;
      bit pending_never;
      core_stable   = read_time - core_reset_change_time >= 3 * RING_PERIOD;
      pending_must  = (read_time - last_write_time <= 3 * RING_PERIOD) || core_in_reset_since(read_time - 4 * RING_PERIOD);
      pending_never = (read_time - last_config_event_time > 20 * RING_PERIOD) && (read_time - core_reset_change_time > 20 * RING_PERIOD) && core_reset_n === 1'b1;
      if (value[31:2] !== 30'd0) fail($sformatf("STATUS read %h has unlisted bits", value));
      if (core_stable && value[0] !== !core_reset_n) fail($sformatf("STATUS core reset bit %b, core reset_n %b", value[0], core_reset_n));
      if (pending_must && value[1] !== 1'b1) fail("STATUS shows no transfer pending right after a change");
      if (pending_never && value[1] !== 1'b0) fail("STATUS shows a transfer pending long after the last change");
      status_reads++;
    end else if (is_counter(address)) begin
      int index;
      index = int'(address - ADDRESS_COUNTERS);
      if (!counter_value_allowed(index, value, read_time)) begin
        fail($sformatf("counter %0d read %h, not held in the window (now %h)", index, value, model_counters[index]));
      end
      if (core_in_reset_since(read_time - 4 * RING_PERIOD)) begin
        if (hold_reset_index[index] == core_reset_starts.size() && hold_value[index] !== value) begin
          fail($sformatf("counter %0d moved from %h to %h while the core was in reset", index, hold_value[index], value));
        end
        if (hold_reset_index[index] == core_reset_starts.size()) holds_checked++;
        hold_value[index]       = value;
        hold_reset_index[index] = core_reset_starts.size();
      end
      counter_reads++;
    end else begin
      if (value !== 32'd0) fail($sformatf("unknown address %h read %h", address, value));
      unknown_reads++;
    end
  endfunction

  function automatic logic [5:0] data_payload(logic [31:0] value, int index);
    return (index < 5) ? value[6*index +: 6] : {4'd0, value[31:30]};
  endfunction

  function automatic void note_cut();
    if (frame_serve && frame_write) writes_cut++;
    else if (frame_serve) reads_cut++;
    else passing_cut++;
  endfunction

  always @(posedge ring_clk) begin
    // symbol produced at the previous edge
    case (expect_kind)
      EXPECT_EXACT: begin
        if (ring_out !== expect_symbol) fail($sformatf("ring_out %h, expected %h", ring_out, expect_symbol));
        symbols_checked++;
      end
      EXPECT_READ: begin
        if (ring_out[7:6] !== 2'b01) begin
          fail($sformatf("data symbol %0d of a served read left as %h, not a body symbol", expect_index, ring_out));
        end else if (frame_known && ring_out[5:0] !== data_payload(frame_known_value, expect_index)) begin
          fail($sformatf("data symbol %0d of a read of %h left as %h, expected %h", expect_index, frame_address,
                         ring_out, {2'b01, data_payload(frame_known_value, expect_index)}));
        end
        if (expect_index < 5) begin
          read_value[6*expect_index +: 6] = ring_out[5:0];
        end else begin
          if (ring_out[5:2] !== 4'd0) fail($sformatf("last data symbol of a served read %h has bits above 31", ring_out));
          read_value[31:30] = ring_out[1:0];
          check_read(frame_address, frame_address_time, frame_config, read_value);
        end
        symbols_checked++;
      end
      default: ;
    endcase

    // symbol taken at this edge
    expect_kind   = EXPECT_EXACT;
    expect_symbol = ring_in;
    if (ring_reset_n !== 1'b1) begin
      frame_position         = 0;
      expect_symbol          = 8'h00;
      last_config_event_time = $time;
      set_ring_config(RESET_CONFIG);
    end else if (ring_in[7]) begin
      if (frame_position != 0) note_cut();
      frame_serve = !ring_in[5] && ring_in[4:0] == 5'd0;
      frame_write = ring_in[6];
      if (frame_serve) expect_symbol[5] = 1'b1;
      else if (!ring_in[5]) expect_symbol[4:0] = ring_in[4:0] - 5'd1;
      frame_position = 1;
    end else if (!ring_in[6]) begin
      if (frame_position != 0) note_cut();
      frame_position = 0;
    end else if (frame_position == 0) begin
      stray_symbols++;
    end else if (frame_position == 1) begin
      frame_address      = ring_in[5:0];
      frame_address_time = $time;
      frame_config       = ring_config;
      frame_known        = ring_in[5:0] != ADDRESS_STATUS && !is_counter(ring_in[5:0]);
      frame_known_value  = config_register(ring_in[5:0], ring_config);
      frame_position     = 2;
    end else begin
      int index;
      index = frame_position - 2;
      if (frame_serve && !frame_write) begin
        expect_kind  = EXPECT_READ;
        expect_index = index;
      end
      if (frame_serve && frame_write && index == 0) frame_write_byte[5:0] = ring_in[5:0];
      if (frame_serve && frame_write && index == 1) frame_write_byte[7:6] = ring_in[1:0];
      if (frame_serve && frame_write && index == 5) begin
        if (frame_address == ADDRESS_CONTROL) set_ring_config({ring_config[9:2], frame_write_byte[1:0]});
        if (frame_address == ADDRESS_THRESHOLD) set_ring_config({frame_write_byte, ring_config[1:0]});
        if (frame_address == ADDRESS_CONTROL || frame_address == ADDRESS_THRESHOLD) begin
          last_config_event_time = $time;
          last_write_time        = $time;
        end
        writes_applied++;
      end
      frame_position = (index == 5) ? 0 : frame_position + 1;
    end
  end

  // OUTPUT RECORDER
  // Keeps ring_out at every ring edge while a directed case looks at one frame.
  bit         recording = 1'b0;
  logic [7:0] recorded [$];

  always @(posedge ring_clk) begin
    if (recording) recorded.push_back(ring_out);
  end

  // CORE COPY CHECKS
  // The copy takes the reset values at a core reset, and otherwise only
  // values that the ring registers held in the last 16 ring cycles.
  logic [9:0] last_copy;
  logic       last_loaded = 1'b0;
  logic       reset_at_last_edge = 1'b0;
  bit         copy_checks = 1'b0;
  int         copy_changes = 0;
  int         copy_matches = 0;

  always @(posedge clk) begin
    logic [9:0] copy;
    copy = {threshold, train_enable, predict_enable};
    if (!copy_checks) begin
      copy_checks = reset_at_last_edge;
    end else if (reset_at_last_edge) begin
      if (copy !== RESET_CONFIG || config_loaded !== 1'b0) fail($sformatf("core copy %h loaded %b after a core reset edge", copy, config_loaded));
    end else begin
      if (copy !== last_copy) begin
        if (!config_value_allowed(copy, $time)) fail($sformatf("core copy took %h, not held by the ring registers", copy));
        copy_changes++;
      end
      if (last_loaded && config_loaded !== 1'b1) fail("config_loaded fell without a core reset");
    end
    last_copy          = copy;
    last_loaded        = config_loaded;
    reset_at_last_edge = (core_reset_n !== 1'b1);
  end

  longint max_copy_latency = 0;
  logic   copy_matched = 1'b1;

  always @(posedge ring_clk) begin
    longint running_since;
    running_since = (core_reset_change_time > ring_reset_end_time) ? core_reset_change_time : ring_reset_end_time;
    if ({threshold, train_enable, predict_enable} === ring_config) begin
      if (!copy_matched && core_reset_n === 1'b1 && running_since < last_config_event_time && $time - last_config_event_time > max_copy_latency) begin
        max_copy_latency = $time - last_config_event_time;
      end
      copy_matched = 1'b1;
    end else begin
      copy_matched = 1'b0;
    end
    if (ring_reset_n === 1'b1 && core_reset_n === 1'b1 && $time - running_since >= LOAD_WINDOW && config_loaded !== 1'b1) begin
      fail("no configuration transfer arrived within 300 core cycles of the resets ending");
    end
    if (ring_reset_n === 1'b1 && core_reset_n === 1'b1 && $time - running_since >= LOAD_WINDOW && $time - last_config_event_time >= FRESH_WINDOW) begin
      if ({threshold, train_enable, predict_enable} !== ring_config) begin
        fail($sformatf("core copy %h, ring registers %h for 16 ring cycles", {threshold, train_enable, predict_enable}, ring_config));
      end
      copy_matches++;
    end
  end

  // STIMULUS
  // Symbols change 1 ns after the edge, as from the previous hop, and 100 ps
  // after it while the ring clock is locked.
  longint symbol_delay = 1000;

  task automatic send_symbol(logic [7:0] symbol);
    @(posedge ring_clk);
    #(symbol_delay);
    ring_in = symbol;
  endtask

  function automatic logic [7:0] body(logic [5:0] payload);
    return {2'b01, payload};
  endfunction

  // Symbol i of a frame is in bits 8i+7:8i.
  function automatic logic [63:0] make_frame(logic [7:0] header, logic [5:0] address, logic [31:0] data);
    logic [63:0] frame;
    frame[7:0]  = header;
    frame[15:8] = body(address);
    for (int i = 0; i < 6; i++) frame[8*(i+2) +: 8] = body(data_payload(data, i));
    return frame;
  endfunction

  // A read carries placeholders that the serving hop replaces, here any six bits.
  function automatic logic [63:0] make_read(logic [7:0] header, logic [5:0] address);
    logic [63:0] frame;
    frame = make_frame(header, address, 32'd0);
    for (int i = 2; i < 8; i++) frame[8*i +: 8] = body(6'($urandom));
    return frame;
  endfunction

  task automatic send_frame_part(logic [63:0] frame, int first, int last);
    for (int i = first; i <= last; i++) send_symbol(frame[8*i +: 8]);
  endtask

  task automatic read_register(logic [5:0] address);
    send_frame_part(make_read(READ_HEADER, address), 0, 7);
  endtask

  task automatic write_register(logic [5:0] address, logic [31:0] data);
    send_frame_part(make_frame(WRITE_HEADER, address, data), 0, 7);
  endtask

  // Reads a register and compares it with the value that the case expects,
  // apart from the model's own check of the same read.
  task automatic expect_register(logic [5:0] address, logic [31:0] expected);
    int reads_before;
    reads_before = reads_completed;
    read_register(address);
    repeat (2) send_symbol(8'h00);
    if (reads_completed != reads_before + 1 || last_read_address !== address) begin
      fail($sformatf("read of %h was not served", address));
    end else if (last_read_value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, last_read_value, expected));
    end
  endtask

  task automatic expect_config();
    expect_register(ADDRESS_CONTROL, config_register(ADDRESS_CONTROL, ring_config));
    expect_register(ADDRESS_THRESHOLD, config_register(ADDRESS_THRESHOLD, ring_config));
  endtask

  // Sends eight symbols and compares the eight that leave for them. The
  // recorder starts two edges before the first one leaves.
  task automatic send_checked(logic [63:0] symbols, logic [63:0] expected);
    recorded.delete();
    recording = 1'b1;
    send_frame_part(symbols, 0, 7);
    repeat (2) send_symbol(8'h00);
    recording = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (recorded[i + 2] !== expected[8*i +: 8]) begin
        fail($sformatf("symbol %0d sent as %h left as %h, expected %h", i, symbols[8*i +: 8], recorded[i + 2], expected[8*i +: 8]));
      end
    end
  endtask

  // The ring reset pin changes between two ring edges, 2 to 8 ns after the first.
  task automatic ring_pin(logic value);
    @(posedge ring_clk);
    #(2000 + $urandom_range(0, 6000));
    ring_rst_n = value;
  endtask

  // Counters are loaded through the hierarchy, between clk edges, so that
  // reads cover all 32 bits without running the events for 2**32 cycles.
  task automatic set_counter(int index, logic [31:0] value);
    @(negedge clk);
    case (index)
      0:       u_core_registers.g_counter[0].count = value;
      1:       u_core_registers.g_counter[1].count = value;
      2:       u_core_registers.g_counter[2].count = value;
      3:       u_core_registers.g_counter[3].count = value;
      4:       u_core_registers.g_counter[4].count = value;
      5:       u_core_registers.g_counter[5].count = value;
      default: u_core_registers.g_counter[6].count = value;
    endcase
    model_counters[index] = value;
    counter_times[index][counter_entries[index] % HISTORY]  = $time;
    counter_values[index][counter_entries[index] % HISTORY] = value;
    counter_entries[index]++;
  endtask

  function automatic logic [5:0] random_address();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 2) return ADDRESS_CONTROL;
    if (pick == 2) return ADDRESS_THRESHOLD;
    if (pick == 3) return ADDRESS_STATUS;
    if (pick == 4) return 6'($urandom);
    return ADDRESS_COUNTERS + 6'($urandom_range(0, NUM_COUNTERS - 1));
  endfunction

  // Frames of every kind, now and then cut by a gap or by the next header,
  // with gaps and stray body symbols between them.
  task automatic random_frame();
    int          kind;
    int          between;
    int          length;
    logic [7:0]  header;
    logic [5:0]  address;
    logic [63:0] frame;
    kind    = $urandom_range(0, 9);
    header  = 8'($urandom);
    address = random_address();
    if (kind < 5) begin
      header = READ_HEADER;
    end else if (kind < 7) begin
      header = WRITE_HEADER;
      if ($urandom_range(0, 3) != 0) address = 6'($urandom_range(0, 1));
    end else if (kind < 9) begin
      header[7] = 1'b1;
      header[5] = 1'b0;
      if (header[4:0] == 5'd0) header[4:0] = 5'd1;
    end else begin
      header[7] = 1'b1;
      header[5] = 1'b1;
    end
    frame = (header[6] || $urandom_range(0, 1) == 0) ? make_frame(header, address, $urandom) : make_read(header, address);
    if ($urandom_range(0, 19) == 0) begin
      length = $urandom_range(1, 7);
      send_frame_part(frame, 0, length - 1);
      if ($urandom_range(0, 1) == 0) send_symbol(8'($urandom_range(0, 63)));
    end else begin
      send_frame_part(frame, 0, 7);
    end
    between = $urandom_range(0, 2);
    for (int i = 0; i < between; i++) begin
      case ($urandom_range(0, 7))
        0, 1, 2, 3, 4: send_symbol(8'h00);
        5, 6:          send_symbol(8'($urandom_range(0, 63)));
        default:       send_symbol(body(6'($urandom)));
      endcase
    end
  endtask

  task automatic core_reset_pulse(longint duration);
    #(longint'($urandom_range(0, 1175)));
    rst_n = 1'b0;
    #(duration);
    rst_n = 1'b1;
  endtask

  // The pin falls at a random point of the ring cycle, possibly mid-frame.
  // After it rises, one symbol is dropped and a read is taken from the third edge.
  task automatic ring_reset_pulse(int cycles);
    #($urandom_range(0, 9000));
    ring_rst_n = 1'b0;
    repeat (cycles) send_symbol(8'($urandom));
    #($urandom_range(0, 4000));
    ring_rst_n = 1'b1;
    send_symbol(8'($urandom));
    read_register(($urandom_range(0, 1) == 0) ? ADDRESS_CONTROL : ADDRESS_COUNTERS + 6'($urandom_range(0, 6)));
  endtask

  // DIRECTED CASES
  // A hop upstream that is reset in mid-frame sends gaps for the symbols it
  // drops and passes on whatever arrives after its release, so the write
  // arrives with a run of gaps at every position and the rest behind it.
  task automatic write_cut_by_gaps();
    logic [63:0] frame;
    logic [5:0]  address;
    logic [31:0] data;
    logic [31:0] previous;
    int          gaps;
    int          cut_before;
    cut_before = writes_cut;
    write_register(ADDRESS_CONTROL, 32'h3);
    write_register(ADDRESS_THRESHOLD, 32'h20);
    repeat (2) send_symbol(8'h00);

    // header 0xC0 and then gaps alone
    send_symbol(WRITE_HEADER);
    repeat (8) send_symbol(8'h00);
    expect_config();

    for (int position = 1; position <= 7; position++) begin
      for (int target = 0; target < 2; target++) begin
        address = 6'(target);
        previous  = config_register(address, ring_config);
        data    = $urandom;
        data[7:0] = ~previous[7:0];
        frame   = make_frame(WRITE_HEADER, address, data);
        gaps    = target ? 3 : 1;
        send_frame_part(frame, 0, position - 1);
        repeat (gaps) send_symbol(8'h00);
        if (position + gaps <= 7) send_frame_part(frame, position + gaps, 7);
        repeat (2) send_symbol(8'h00);
        expect_register(address, previous);
        expect_config();
      end
    end
    if (writes_cut - cut_before != 15) fail($sformatf("%0d cut writes were seen, not 15", writes_cut - cut_before));
  endtask

  // This hop is reset while a read served upstream passes. The symbols that
  // arrive while it is in reset are dropped, and the rest of the frame arrives
  // from the third edge after the release.
  task automatic reset_in_passing_read();
    logic [63:0] frame;
    for (int taken = 0; taken < 7; taken++) begin
      write_register(ADDRESS_THRESHOLD, 32'($urandom_range(8'h40, 8'hff)));
      write_register(ADDRESS_CONTROL, 32'h0);
      frame = make_frame(8'hA2, ADDRESS_COUNTERS, $urandom);
      send_frame_part(frame, 0, taken);
      ring_pin(1'b0);
      repeat ($urandom_range(0, 3)) send_symbol(body(6'($urandom)));
      ring_pin(1'b1);
      send_symbol(body(6'($urandom)));
      send_frame_part(frame, taken + 1, 7);
      repeat (2) send_symbol(8'h00);
      expect_register(ADDRESS_CONTROL, 32'h3);
      expect_register(ADDRESS_THRESHOLD, 32'h20);
    end
  endtask

  // A header taken at the third ring edge after the release is served, and
  // one at the second edge is dropped with its body passing unchanged.
  task automatic header_at_third_edge();
    logic [7:0] value;
    for (int i = 0; i < 8; i++) begin
      value = 8'($urandom_range(8'h40, 8'hff));
      ring_pin(1'b0);
      repeat ($urandom_range(0, 2)) send_symbol(8'($urandom));
      ring_pin(1'b1);
      case (i % 4)
        0: begin
          send_symbol(8'($urandom));
          expect_register(ADDRESS_THRESHOLD, 32'h20);
        end
        1: begin
          send_symbol(8'($urandom));
          write_register(ADDRESS_THRESHOLD, {24'($urandom), value});
          expect_register(ADDRESS_THRESHOLD, {24'd0, value});
        end
        2: begin
          send_symbol(8'($urandom));
          send_checked(make_frame(8'h85, ADDRESS_THRESHOLD, 32'hffffffff), make_frame(8'h84, ADDRESS_THRESHOLD, 32'hffffffff));
          expect_register(ADDRESS_CONTROL, 32'h3);
        end
        default: begin
          write_register(ADDRESS_THRESHOLD, {24'($urandom), value});
          repeat (2) send_symbol(8'h00);
          expect_register(ADDRESS_THRESHOLD, 32'h20);
        end
      endcase
    end
  endtask

  // A header that arrives inside a frame cuts it and starts its own.
  task automatic header_in_frame();
    logic [63:0] first;
    logic [63:0] second;
    logic [7:0]  previous;
    logic [7:0]  cut_value;
    logic [7:0]  new_value;
    logic [1:0]  control;
    for (int taken = 0; taken < 7; taken++) begin
      for (int kind = 0; kind < 4; kind++) begin
        previous  = ring_config[9:2];
        cut_value = previous ^ 8'hf0;
        new_value = previous ^ 8'h0f;
        control   = ~ring_config[1:0];
        case (kind)
          0: begin
            first  = make_frame(WRITE_HEADER, ADDRESS_THRESHOLD, {24'($urandom), cut_value});
            second = make_frame(WRITE_HEADER, ADDRESS_THRESHOLD, {24'($urandom), new_value});
          end
          1: begin
            first  = make_frame(WRITE_HEADER, ADDRESS_THRESHOLD, {24'($urandom), cut_value});
            second = make_read(READ_HEADER, ADDRESS_THRESHOLD);
          end
          2: begin
            first  = make_read(READ_HEADER, ADDRESS_THRESHOLD);
            second = make_frame(WRITE_HEADER, ADDRESS_CONTROL, {30'($urandom), control});
          end
          default: begin
            first  = make_frame(WRITE_HEADER, ADDRESS_CONTROL, {30'($urandom), control});
            second = make_frame(8'h83, ADDRESS_CONTROL, {30'd0, ~control});
          end
        endcase
        send_frame_part(first, 0, taken);
        send_frame_part(second, 0, 7);
        repeat (2) send_symbol(8'h00);
        case (kind)
          0:       expect_register(ADDRESS_THRESHOLD, {24'd0, new_value});
          1:       expect_register(ADDRESS_THRESHOLD, {24'd0, previous});
          2:       expect_register(ADDRESS_CONTROL, {30'd0, control});
          default: expect_register(ADDRESS_CONTROL, {30'd0, ~control});
        endcase
      end
    end
  endtask

  // Body symbols outside a frame pass unchanged and change nothing.
  task automatic stray_body();
    logic [63:0] frame;
    logic [7:0]  value;
    logic [7:0]  other;
    int          stray_before;
    stray_before = stray_symbols;
    value = ring_config[9:2] ^ 8'h5a;
    other = ring_config[9:2] ^ 8'ha5;

    // every body symbol after a gap
    send_symbol(8'h00);
    for (int payload = 0; payload < 64; payload++) send_symbol(body(6'(payload)));
    repeat (2) send_symbol(8'h00);
    expect_config();

    // after a whole write, the body of another write
    write_register(ADDRESS_THRESHOLD, {24'($urandom), value});
    send_frame_part(make_frame(WRITE_HEADER, ADDRESS_THRESHOLD, {24'($urandom), other}), 1, 7);
    repeat (2) send_symbol(8'h00);
    expect_register(ADDRESS_THRESHOLD, {24'd0, value});

    // after a whole read, a body that is not replaced
    frame = make_read(READ_HEADER, ADDRESS_THRESHOLD);
    read_register(ADDRESS_THRESHOLD);
    send_checked(frame >> 8, frame >> 8);

    // after a cut write, the body of a whole one
    send_frame_part(make_frame(WRITE_HEADER, ADDRESS_THRESHOLD, {24'($urandom), other}), 0, 3);
    send_symbol(8'h00);
    send_frame_part(make_frame(WRITE_HEADER, ADDRESS_THRESHOLD, {24'($urandom), other}), 1, 7);
    send_frame_part(make_frame(WRITE_HEADER, ADDRESS_CONTROL, 32'h0), 1, 7);
    repeat (2) send_symbol(8'h00);
    expect_register(ADDRESS_THRESHOLD, {24'd0, value});
    expect_config();
    if (stray_symbols - stray_before != 64 + 7 * 4) fail($sformatf("%0d stray body symbols were seen, not 92", stray_symbols - stray_before));
  endtask

  // A read served here that was cut upstream must leave with its gap in place.
  // The data symbols before the gap carry the register, and those after it
  // pass unchanged. HITS is loaded with a value that has ones and zeros in
  // every data symbol.
  task automatic read_cut_upstream();
    localparam logic [31:0] VALUE = 32'hb6db6db6;
    logic [63:0] frame;
    logic [63:0] expected;
    logic [63:0] served;
    logic [7:0]  gap;
    int          cut_before;
    cut_before   = reads_cut;
    events_quiet = 1'b1;
    repeat (2) send_symbol(8'h00);
    set_counter(1, VALUE);
    repeat (30) send_symbol(8'h00);
    expect_register(ADDRESS_COUNTERS + 6'd1, VALUE);
    for (int position = 1; position < 8; position++) begin
      for (int variant = 0; variant < 2; variant++) begin
        gap    = variant ? 8'($urandom_range(1, 63)) : 8'h00;
        frame  = make_read(READ_HEADER, ADDRESS_COUNTERS + 6'd1);
        served = make_frame(8'hA0, ADDRESS_COUNTERS + 6'd1, VALUE);
        frame[8*position +: 8] = gap;
        expected = frame;
        expected[7:0] = 8'hA0;
        for (int i = 2; i < position; i++) expected[8*i +: 8] = served[8*i +: 8];
        send_checked(frame, expected);
      end
    end
    if (reads_cut - cut_before != 14) fail($sformatf("%0d cut reads were seen, not 14", reads_cut - cut_before));
    events_quiet = 1'b0;
  endtask

  // Every address is read and written, with data in all 32 bits. Writes take
  // bits 7:0, and the counters are loaded with complementary patterns.
  task automatic every_register();
    logic [31:0] pattern;
    logic [31:0] data [4];
    logic [31:0] expected;
    data[0] = 32'hffffffff;
    data[1] = 32'h00000000;
    data[2] = 32'haaaaaaaa;
    data[3] = 32'h55555555;
    events_quiet = 1'b1;
    for (int round = 0; round < 2; round++) begin
      repeat (2) send_symbol(8'h00);
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        pattern = {4{8'h5a ^ 8'(17 * i)}} ^ {32{round[0]}};
        set_counter(i, pattern);
      end
      repeat (30) send_symbol(8'h00);

      // reads
      for (int address = 0; address < 64; address++) begin
        if (6'(address) == ADDRESS_STATUS) begin
          read_register(6'(address));
          repeat (2) send_symbol(8'h00);
        end else begin
          expected = is_counter(6'(address)) ? model_counters[address - 16] : config_register(6'(address), ring_config);
          expect_register(6'(address), expected);
        end
      end

      // writes that must be ignored
      for (int address = 0; address < 64; address++) begin
        if (6'(address) != ADDRESS_CONTROL && 6'(address) != ADDRESS_THRESHOLD) begin
          write_register(6'(address), data[round]);
          expect_config();
          if (is_counter(6'(address))) expect_register(6'(address), model_counters[address - 16]);
          else if (6'(address) != ADDRESS_STATUS) expect_register(6'(address), 32'd0);
        end
      end

      // writes of CONTROL and THRESHOLD
      for (int i = 0; i < 4; i++) begin
        write_register(ADDRESS_THRESHOLD, data[i] ^ {32{round[0]}});
        expect_register(ADDRESS_THRESHOLD, {24'd0, data[i][7:0] ^ {8{round[0]}}});
        write_register(ADDRESS_CONTROL, data[i] ^ {32{round[0]}});
        expect_register(ADDRESS_CONTROL, {30'd0, data[i][1:0] ^ {2{round[0]}}});
      end
    end

    // Counters left near the top, so that the traffic after this wraps them.
    for (int i = 0; i < NUM_COUNTERS; i++) set_counter(i, 32'hffffffff - 32'(i * 1000));
    events_quiet = 1'b0;
  endtask

  // The written value is data bits 7:0, which are the payload of the first
  // data symbol and bits 1:0 of the second. Bits 11:8 of that second symbol
  // carry the complement of bits 7:4.
  task automatic write_byte();
    logic [31:0] data;
    for (int value = 0; value < 256; value++) begin
      data       = $urandom;
      data[7:0]  = 8'(value);
      data[11:8] = ~data[7:4];
      write_register(ADDRESS_THRESHOLD, data);
      expect_register(ADDRESS_THRESHOLD, {24'd0, data[7:0]});
    end
    for (int value = 0; value < 16; value++) begin
      data      = $urandom;
      data[3:0] = 4'(value);
      write_register(ADDRESS_CONTROL, data);
      expect_register(ADDRESS_CONTROL, {30'd0, data[1:0]});
    end
  endtask

  // Core resets under the locked ring clock, each lock at another phase. The
  // configuration must reach the core copy after every one of them. STATUS is
  // not read here, because the bench judges its bit 1 in 10 ns ring cycles.
  task automatic locked_ring();
    logic [7:0] value;
    for (int i = 0; i < 24; i++) begin
      symbol_delay = 100;
      lock_phase   = 196 * (i % 6) + 40 + 40 * ((i / 6) % 3);
      ring_lock    = 1'b1;
      wait (ring_locked);
      repeat (4) send_symbol(8'h00);
      core_reset_pulse((i % 4 == 3) ? longint'($urandom_range(200000, 400000)) : longint'($urandom_range(2000, 30000)));
      read_register(ADDRESS_CONTROL);
      send_symbol(8'h00);
      #(LOAD_WINDOW + 20000);
      value = 8'($urandom);
      write_register(ADDRESS_THRESHOLD, {24'($urandom), value});
      repeat (30) send_symbol(8'h00);
      expect_register(ADDRESS_THRESHOLD, {24'd0, value});
      for (int j = 0; j < NUM_COUNTERS; j++) read_register(ADDRESS_COUNTERS + 6'(j));
      repeat (30) send_symbol(8'h00);
      ring_lock = 1'b0;
      wait (!ring_locked);
      symbol_delay = 1000;
      repeat (2) send_symbol(8'h00);
    end
  endtask

  // TEST SEQUENCE
  // +only=NAME runs the power-up and then the one named part.
  function automatic bit start_test(string name);
    if (only != "" && only != name) return 1'b0;
    end_test();
    test_name = name;
    tests_run++;
    return 1'b1;
  endfunction

  initial begin
    void'($value$plusargs("only=%s", only));
    void'($value$plusargs("shown=%d", shown));

    // power-up: both resets
    #100;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(7 * RING_PERIOD);
    rst_n = 1'b1;
    #(3 * RING_PERIOD + 1234);
    ring_rst_n = 1'b1;

    // an access at the first edge that takes symbols
    send_symbol(8'h00);
    read_register(ADDRESS_THRESHOLD);
    read_register(ADDRESS_COUNTERS);
    repeat (30) send_symbol(8'h00);

    if (start_test("write_cut_by_gaps")) write_cut_by_gaps();
    if (start_test("reset_in_passing_read")) reset_in_passing_read();
    if (start_test("header_at_third_edge")) header_at_third_edge();
    if (start_test("header_in_frame")) header_in_frame();
    if (start_test("stray_body")) stray_body();
    if (start_test("read_cut_upstream")) read_cut_upstream();
    if (start_test("every_register")) every_register();
    if (start_test("write_byte")) write_byte();

    if (start_test("random_traffic")) repeat (1500) random_frame();

    // quiet counters read exactly, and status right after writes
    if (start_test("status_after_writes")) begin
      events_quiet = 1'b1;
      repeat (30) send_symbol(8'h00);
      for (int i = 0; i < NUM_COUNTERS; i++) read_register(ADDRESS_COUNTERS + 6'(i));
      for (int i = 0; i < 20; i++) begin
        write_register(ADDRESS_THRESHOLD, 32'($urandom_range(0, 255)));
        read_register(ADDRESS_STATUS);
        write_register(ADDRESS_CONTROL, 32'($urandom_range(0, 3)));
        read_register(ADDRESS_CONTROL);
        read_register(ADDRESS_STATUS);
        repeat (20) send_symbol(8'h00);
        read_register(ADDRESS_STATUS);
      end
      events_quiet = 1'b0;
    end

    // core resets alone in mid-traffic: short, medium and long
    if (start_test("core_resets")) begin
      for (int i = 0; i < 24; i++) begin
        longint duration;
        case (i % 3)
          0:       duration = longint'($urandom_range(1, 1100));
          1:       duration = longint'($urandom_range(2000, 30000));
          default: duration = longint'($urandom_range(1000000, 2000000));
        endcase
        fork
          core_reset_pulse(duration);
        join_none
        repeat (10) random_frame();
        if (i % 3 == 2) begin
          repeat (2) for (int j = 0; j < NUM_COUNTERS; j++) read_register(ADDRESS_COUNTERS + 6'(j));
          read_register(ADDRESS_STATUS);
        end
        repeat (60) random_frame();
      end
    end

    // ring resets alone in mid-traffic
    if (start_test("ring_resets")) begin
      for (int i = 0; i < 24; i++) begin
        repeat ($urandom_range(5, 60)) random_frame();
        ring_reset_pulse((i % 3 == 0) ? 0 : (i % 3 == 1) ? $urandom_range(1, 5) : $urandom_range(20, 60));
      end
    end

    // both resets together
    if (start_test("both_resets")) begin
      for (int i = 0; i < 6; i++) begin
        fork
          core_reset_pulse(longint'($urandom_range(1000, 300000)));
        join_none
        ring_reset_pulse($urandom_range(0, 30));
        repeat (60) random_frame();
      end
      repeat (60) random_frame();
    end

    if (start_test("locked_ring")) locked_ring();

    repeat (40) send_symbol(8'h00);
    end_test();
    test_name = "summary";

    // SUMMARY
    if (only == "") begin
      if (counter_reads < 1000 || control_reads < 200 || threshold_reads < 100 || status_reads < 100 || unknown_reads < 50) begin
        fail("too few reads were checked");
      end
      if (history_overrun) fail("counter history too short for a read window");
      if (writes_applied < 300 || copy_changes < 100 || copy_matches < 10000 || holds_checked < 10) fail("too few writes, copy updates or held reads were checked");
      if (writes_cut < 30 || reads_cut < 30 || passing_cut < 10 || stray_symbols < 200) fail("too few cut frames or stray body symbols were checked");
      if (core_releases_checked < 30 || ring_releases_checked < 30) fail("too few reset releases were checked");
    end else if (tests_run != 1) begin
      fail($sformatf("no part is named %s", only));
    end
    end_test();
    $display("ring unit: %0d symbols, %0d counter reads (%0d held in reset), %0d control, %0d threshold, %0d status, %0d unknown",
             symbols_checked, counter_reads, holds_checked, control_reads, threshold_reads, status_reads, unknown_reads);
    $display("ring unit: %0d writes, %0d cut writes, %0d cut reads, %0d other cut frames, %0d stray body symbols",
             writes_applied, writes_cut, reads_cut, passing_cut, stray_symbols);
    $display("ring unit: %0d copy updates, %0d copy comparisons, %0d core and %0d ring reset releases",
             copy_changes, copy_matches, core_releases_checked, ring_releases_checked);
    $display("ring unit: oldest counter value read %0d ps, longest write to core copy %0d ps", max_counter_age, max_copy_latency);
    if (errors == 0) begin
      $display("PASS: ring unit");
      $finish;
    end else begin
      $fatal(1, "FAIL: ring unit, %0d errors", errors);
    end
  end

endmodule
