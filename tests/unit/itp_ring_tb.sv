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

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // CLOCKS
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en    = 1'b0;

  always #(CORE_HALF_PERIOD) clk = ~clk;

  // The ring half period wanders by 20 ps so that the two clocks take every phase.
  initial begin
    #3217;
    forever begin
      #(4980 + $urandom_range(0, 40));
      ring_clk = ~ring_clk;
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
  typedef enum int {EXPECT_NONE, EXPECT_EXACT, EXPECT_READ} expect_t;

  expect_t     expect_kind = EXPECT_NONE;
  logic [7:0]  expect_symbol;
  int          expect_byte;
  int          frame_position = 0;
  bit          frame_serve;
  bit          frame_write;
  logic [7:0]  frame_address;
  longint      frame_address_time;
  logic [9:0]  frame_config;
  logic [7:0]  frame_write_byte;
  logic [31:0] read_bytes;
  int          control_reads   = 0;
  int          threshold_reads = 0;
  int          status_reads    = 0;
  int          counter_reads   = 0;
  int          unknown_reads   = 0;
  int          writes_applied = 0;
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

  task automatic check_read(logic [7:0] address, longint read_time, logic [9:0] config_value, logic [31:0] value);
    logic [31:0] expected;
    case (address)
      8'h00: begin
        expected = {30'd0, config_value[1:0]};
        if (value !== expected) fail($sformatf("CONTROL read %h, expected %h", value, expected));
        control_reads++;
      end
      8'h01: begin
        expected = {24'd0, config_value[9:2]};
        if (value !== expected) fail($sformatf("THRESHOLD read %h, expected %h", value, expected));
        threshold_reads++;
      end
      8'h02: begin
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
      end
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16: begin
        int index;
        index = int'(address) - 16;
        if (!counter_value_allowed(index, value, read_time)) begin
          fail($sformatf("counter %0d read %0d, not held in the window (now %0d)", index, value, model_counters[index]));
        end
        if (core_in_reset_since(read_time - 4 * RING_PERIOD)) begin
          if (hold_reset_index[index] == core_reset_starts.size() && hold_value[index] !== value) begin
            fail($sformatf("counter %0d moved from %0d to %0d while the core was in reset", index, hold_value[index], value));
          end
          if (hold_reset_index[index] == core_reset_starts.size()) holds_checked++;
          hold_value[index]       = value;
          hold_reset_index[index] = core_reset_starts.size();
        end
        counter_reads++;
      end
      default: begin
        if (value !== 32'd0) fail($sformatf("unknown address %h read %h", address, value));
        unknown_reads++;
      end
    endcase
  endtask

  always @(posedge ring_clk) begin
    // symbol produced at the previous edge
    case (expect_kind)
      EXPECT_EXACT: begin
        if (ring_out !== expect_symbol) fail($sformatf("ring_out %h, expected %h", ring_out, expect_symbol));
        symbols_checked++;
      end
      EXPECT_READ: begin
        read_bytes[8*expect_byte +: 8] = ring_out;
        if (expect_byte == 3) check_read(frame_address, frame_address_time, frame_config, read_bytes);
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
    end else if (frame_position == 0) begin
      if (ring_in[7]) begin
        frame_serve = !ring_in[5] && ring_in[4:0] == 5'd0;
        frame_write = ring_in[6];
        if (frame_serve) expect_symbol[5] = 1'b1;
        else if (!ring_in[5]) expect_symbol[4:0] = ring_in[4:0] - 5'd1;
        frame_position = 1;
      end
    end else if (frame_position == 1) begin
      frame_address      = ring_in;
      frame_address_time = $time;
      frame_config       = ring_config;
      frame_position     = 2;
    end else begin
      if (frame_serve && !frame_write) begin
        expect_kind = EXPECT_READ;
        expect_byte = frame_position - 2;
      end
      if (frame_serve && frame_write && frame_position == 2) frame_write_byte = ring_in;
      if (frame_serve && frame_write && frame_position == 5) begin
        if (frame_address == 8'h00) set_ring_config({ring_config[9:2], frame_write_byte[1:0]});
        if (frame_address == 8'h01) set_ring_config({frame_write_byte, ring_config[1:0]});
        if (frame_address <= 8'h01) begin
          last_config_event_time = $time;
          last_write_time        = $time;
        end
        writes_applied++;
      end
      frame_position = (frame_position == 5) ? 0 : frame_position + 1;
    end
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
  // Symbols change 1 ns after the edge, as from the previous hop.
  task automatic send_symbol(logic [7:0] symbol);
    @(posedge ring_clk);
    #1000;
    ring_in = symbol;
  endtask

  task automatic send_frame(logic [7:0] header, logic [7:0] address, logic [31:0] data);
    send_symbol(header);
    send_symbol(address);
    for (int i = 0; i < 4; i++) send_symbol(data[8*i +: 8]);
  endtask

  function automatic logic [7:0] random_address();
    logic [7:0] address;
    int         pick;
    pick = $urandom_range(0, 9);
    if (pick < 2) address = 8'h00;
    else if (pick == 2) address = 8'h01;
    else if (pick == 3) address = 8'h02;
    else if (pick == 4) address = 8'($urandom_range(3, 255));
    else address = 8'h10 + 8'($urandom_range(0, 6));
    return address;
  endfunction

  task automatic read_register(logic [7:0] address);
    send_frame(8'h80, address, $urandom);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    send_frame(8'hC0, address, data);
  endtask

  task automatic random_frame();
    int         kind;
    int         gap;
    logic [7:0] header;
    logic [7:0] address;
    logic [7:0] idle;
    kind    = $urandom_range(0, 9);
    header  = 8'($urandom);
    address = random_address();
    if (kind < 5) begin
      header = 8'h80;
    end else if (kind < 7) begin
      header = 8'hC0;
      if ($urandom_range(0, 3) != 0) address = 8'($urandom_range(0, 1));
    end else if (kind < 9) begin
      header[7] = 1'b1;
      header[5] = 1'b0;
      if (header[4:0] == 5'd0) header[4:0] = 5'd1;
    end else begin
      header[7] = 1'b1;
      header[5] = 1'b1;
    end
    send_frame(header, address, $urandom);
    gap = $urandom_range(0, 2);
    for (int i = 0; i < gap; i++) begin
      idle = ($urandom_range(0, 3) == 0) ? 8'($urandom_range(0, 127)) : 8'h00;
      send_symbol(idle);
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
    read_register(($urandom_range(0, 1) == 0) ? 8'h00 : 8'h10 + 8'($urandom_range(0, 6)));
  endtask

  initial begin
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
    read_register(8'h01);
    read_register(8'h10);

    // normal operation
    repeat (1500) random_frame();

    // quiet counters read exactly, and status right after writes
    events_quiet = 1'b1;
    repeat (30) send_symbol(8'h00);
    for (int i = 0; i < NUM_COUNTERS; i++) read_register(8'h10 + 8'(i));
    for (int i = 0; i < 20; i++) begin
      write_register(8'h01, 32'($urandom_range(0, 255)));
      read_register(8'h02);
      write_register(8'h00, 32'($urandom_range(0, 3)));
      read_register(8'h00);
      read_register(8'h02);
      repeat (20) send_symbol(8'h00);
      read_register(8'h02);
    end
    events_quiet = 1'b0;

    // core resets alone in mid-traffic: short, medium and long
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
        repeat (2) for (int j = 0; j < NUM_COUNTERS; j++) read_register(8'h10 + 8'(j));
        read_register(8'h02);
      end
      repeat (60) random_frame();
    end

    // ring resets alone in mid-traffic
    for (int i = 0; i < 24; i++) begin
      repeat ($urandom_range(5, 60)) random_frame();
      ring_reset_pulse((i % 3 == 0) ? 0 : (i % 3 == 1) ? $urandom_range(1, 5) : $urandom_range(20, 60));
    end

    // both resets together
    for (int i = 0; i < 6; i++) begin
      fork
        core_reset_pulse(longint'($urandom_range(1000, 300000)));
      join_none
      ring_reset_pulse($urandom_range(0, 30));
      repeat (60) random_frame();
    end

    repeat (60) random_frame();
    repeat (40) send_symbol(8'h00);

    // SUMMARY
    if (counter_reads < 1000 || control_reads < 200 || threshold_reads < 100 || status_reads < 100 || unknown_reads < 50) begin
      fail("too few reads were checked");
    end
    if (history_overrun) fail("counter history too short for a read window");
    if (writes_applied < 300 || copy_changes < 100 || copy_matches < 10000 || holds_checked < 10) fail("too few writes, copy updates or held reads were checked");
    if (core_releases_checked < 30 || ring_releases_checked < 30) fail("too few reset releases were checked");
    $display("ring unit: %0d symbols, %0d counter reads (%0d held in reset), %0d control, %0d threshold, %0d status, %0d unknown",
             symbols_checked, counter_reads, holds_checked, control_reads, threshold_reads, status_reads, unknown_reads);
    $display("ring unit: %0d writes, %0d copy updates, %0d copy comparisons, %0d core and %0d ring reset releases",
             writes_applied, copy_changes, copy_matches, core_releases_checked, ring_releases_checked);
    $display("ring unit: oldest counter value read %0d ps, longest write to core copy %0d ps", max_counter_age, max_copy_latency);
    if (errors == 0) begin
      $display("PASS: ring unit");
      $finish;
    end else begin
      $fatal(1, "FAIL: ring unit, %0d errors", errors);
    end
  end

endmodule
