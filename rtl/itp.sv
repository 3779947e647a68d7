// Indirect branch target predictor of one core, top level.
module itp
  import itp_pkg::*;
#(
  parameter int NUM_TABLES = 14
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // REQUEST AND PREDICTION (SOUTH)
  input  logic                    req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 1:0 of the address are not used.
  input  logic [PC_WIDTH-1:0]     req_pc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    req_ready,
  output logic                    pred_valid,
  output logic [TARGET_WIDTH-1:0] pred_target,
  output logic                    pred_hit,
  output logic                    pred_low_margin,
  output logic [ID_WIDTH-1:0]     pred_id,

  // RESOLVE AND SQUASH (EAST)
  input  logic                    rslv_valid,
  input  logic [ID_WIDTH-1:0]     rslv_id,
  input  logic [TARGET_WIDTH-1:0] rslv_target,
  input  logic                    rslv_mispredict,
  output logic                    rslv_ready,
  input  logic                    squash_valid,
  input  logic [ID_WIDTH-1:0]     squash_id,
  input  logic                    squash_next,

  // REGISTER RING (NORTH)
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic [7:0]              ring_in,
  output logic [7:0]              ring_out,

  // SCAN
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched in the layout, which connects these pins.
  input  logic [8:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]              scan_out
);

  // RESETS
  logic reset_n;
  logic ring_reset_n;

  // REQUEST STAGE
  logic                  accept_q;
  logic [PC_HIGH:PC_LOW] pc_q;
  logic                  ready_allowed;

  // HISTORY AND LOOKUP PIPELINE
  logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0]  lookup_index;
  logic                                    allocate;
  logic [STAGES-1:0][POSITION_WIDTH-1:0]   stage_position;
  logic [TAG_WIDTH-1:0]                    lookup_tag;
  logic                                    load_valid;
  logic [ID_WIDTH-1:0]                     load_id;

  // SQUASH
  logic                      squash_pending;
  logic                      kill_input;
  logic [STAGES-1:0]         kill;
  logic                      truncate;
  logic [POSITION_WIDTH-1:0] named;
  logic                      empty;
  logic                      shift_back;
  logic                      restored;

  // RECORD TABLE
  logic [POSITION_WIDTH-1:0]              tail;
  logic [POSITION_WIDTH-1:0]              head;
  logic [POSITION_WIDTH-1:0]              furthest;
  logic                                   window_full;
  logic [COUNT_WIDTH-1:0]                 live_count_next;
  logic                                   head_ready;
  logic                                   head_needs_update;
  logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0] record_index;
  logic [SET_WIDTH-1:0]                   record_set;
  logic [TAG_WIDTH-1:0]                   record_tag;
  logic [TARGET_WIDTH-1:0]                record_target;
  logic                                   record_hit;
  logic [WAY_WIDTH-1:0]                   record_best_way;
  logic                                   record_has_runner;
  logic [WAY_WIDTH-1:0]                   record_runner_way;

  // UPDATE ENGINE
  logic                                   retire;
  logic [ID_WIDTH-1:0]                    copy_id;
  logic                                   ready_block;
  logic                                   update_read;
  logic                                   update_write;
  logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0] update_index;
  logic [SET_WIDTH-1:0]                   update_set;
  logic [TAG_WIDTH-1:0]                   update_tag;
  logic [TARGET_WIDTH-1:0]                update_target;
  logic                                   update_hit;
  logic [WAY_WIDTH-1:0]                   update_best_way;
  logic                                   update_has_runner;
  logic [WAY_WIDTH-1:0]                   update_runner_way;

  // SWEEP AND MACRO PORTS
  logic                                         sweep_active;
  logic                                         sweep_write;
  logic [WEIGHT_ADDR_WIDTH-1:0]                 sweep_row;
  logic                                         memory_ce;
  logic                                         memory_we;
  logic [NUM_TABLES-1:0][WEIGHT_ADDR_WIDTH-1:0] weight_addr;
  logic [NUM_TABLES-1:0][ROW_WIDTH-1:0]         weight_wdata;
  logic [WAYS-1:0][TARGET_ADDR_WIDTH-1:0]       target_addr;
  logic [WAYS-1:0][ROW_WIDTH-1:0]               target_wdata;
  logic [NUM_TABLES-1:0][ROW_WIDTH-1:0]         weight_rdata;
  logic [WAYS-1:0][ROW_WIDTH-1:0]               target_rdata;

  // DATAPATH
  logic [NUM_TABLES-1:0][ROW_WIDTH-1:0]   weight_q;
  logic [WAYS-1:0][59:0]                  entry_q;
  logic [WAYS-1:0]                        candidate_q;
  logic                                   allocate_q;
  logic [WAYS-1:0]                        trained_q;
  logic [WAYS-1:0]                        demoted_q;
  logic [WAYS-1:0][11:0]                  score_q;
  logic [WAYS-1:0]                        candidate_s_q;
  logic [WAYS-1:0][TARGET_WIDTH-1:0]      target_s_q;
  logic                                   hit_q;
  logic [WAY_WIDTH-1:0]                   best_way_q;
  logic                                   has_runner_q;
  logic [WAY_WIDTH-1:0]                   runner_way_q;
  logic                                   low_margin_q;
  logic [WAYS-1:0][TARGET_WIDTH-1:0]      target_p_q;
  logic [NUM_TABLES-1:0][ROW_WIDTH-1:0]   weight_update_data;
  logic [WAYS-1:0][ROW_WIDTH-1:0]         target_update_data;
  logic                                   allocate_entry;

  // CONFIGURATION, COUNTERS AND CROSSINGS
  logic         predict_enable;
  logic         train_enable;
  logic [7:0]   threshold;
  logic         config_loaded;
  logic         event_update;
  logic         event_allocate;
  logic         event_mispredict;
  logic         event_squash;
  logic         cfg_req;
  logic [9:0]   cfg_data;
  logic         cfg_ack;
  logic         cnt_req;
  logic         cnt_ack;
  logic [223:0] cnt_data;

  // PARAMETER RANGE
  assert property (@(posedge clk) NUM_TABLES >= MIN_TABLES && NUM_TABLES <= MAX_TABLES);

  // RESET SYNCHRONIZERS
  itp_reset_sync u_core_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  itp_reset_sync u_ring_reset_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .reset_n (ring_reset_n)
  );

  assign rslv_ready = reset_n;
  assign scan_out = '0;

  // REQUEST PORT
  assign ready_allowed = ~sweep_active & config_loaded & restored & ~ready_block;

  itp_request_stage u_request_stage (
    .clk            (clk),
    .reset_n        (reset_n),
    .req_valid      (req_valid),
    .req_pc         (req_pc[PC_WIDTH-1:PC_LOW]),
    .ready_allowed  (ready_allowed),
    .live_count     (live_count_next),
    .squash_pending (squash_pending),
    .req_ready      (req_ready),
    .accept_q       (accept_q),
    .pc_q           (pc_q)
  );

  // HISTORY AND INDEX HASH
  itp_history #(
    .NUM_TABLES (NUM_TABLES)
  ) u_history (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .pc         (pc_q[17:PC_LOW]),
    .shift_in   (allocate),
    .shift_back (shift_back),
    .index      (lookup_index)
  );

  // LOOKUP PIPELINE
  itp_lookup_pipeline u_lookup_pipeline (
    .clk            (clk),
    .reset_n        (reset_n),
    .accept_q       (accept_q),
    .tail           (tail),
    .pc_tag         (pc_q[PC_HIGH:PC_HIGH-TAG_WIDTH+1]),
    .kill_input     (kill_input),
    .kill           (kill),
    .allocate       (allocate),
    .stage_position (stage_position),
    .lookup_tag     (lookup_tag),
    .load_valid     (load_valid),
    .load_id        (load_id)
  );

  // SQUASH
  itp_squash u_squash (
    .clk            (clk),
    .reset_n        (reset_n),
    .squash_valid   (squash_valid),
    .squash_id      (squash_id),
    .squash_next    (squash_next),
    .tail           (tail),
    .head           (head),
    .furthest       (furthest),
    .window_full    (window_full),
    .stage_position (stage_position),
    .squash_pending (squash_pending),
    .kill_input     (kill_input),
    .kill           (kill),
    .truncate       (truncate),
    .named          (named),
    .empty          (empty),
    .shift_back     (shift_back),
    .restored       (restored),
    .event_squash   (event_squash)
  );

  // RECORD TABLE
  itp_record_table #(
    .NUM_TABLES (NUM_TABLES)
  ) u_record_table (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .allocate          (allocate),
    .allocate_index    (lookup_index),
    .allocate_set      (pc_q[8:PC_LOW]),
    .allocate_tag      (pc_q[PC_HIGH:PC_HIGH-TAG_WIDTH+1]),
    .load_valid        (load_valid),
    .load_id           (load_id),
    .pick_hit          (hit_q),
    .pick_best_way     (best_way_q),
    .pick_has_runner   (has_runner_q),
    .pick_runner_way   (runner_way_q),
    .pick_low_margin   (low_margin_q),
    .pred_valid        (pred_valid),
    .pred_id           (pred_id),
    .rslv_valid        (rslv_valid),
    .rslv_id           (rslv_id),
    .rslv_target       (rslv_target),
    .rslv_mispredict   (rslv_mispredict),
    .truncate          (truncate),
    .named             (named),
    .empty             (empty),
    .retire            (retire),
    .copy_id           (copy_id),
    .tail              (tail),
    .head              (head),
    .furthest          (furthest),
    .window_full       (window_full),
    .live_count_next   (live_count_next),
    .head_ready        (head_ready),
    .head_needs_update (head_needs_update),
    .copy_index        (record_index),
    .copy_set          (record_set),
    .copy_tag          (record_tag),
    .copy_target       (record_target),
    .copy_hit          (record_hit),
    .copy_best_way     (record_best_way),
    .copy_has_runner   (record_has_runner),
    .copy_runner_way   (record_runner_way),
    .event_mispredict  (event_mispredict)
  );

  // UPDATE ENGINE
  itp_update_engine #(
    .NUM_TABLES (NUM_TABLES)
  ) u_update_engine (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .train_enable      (train_enable),
    .hold              (squash_pending | sweep_active),
    .allocate_entry    (allocate_entry),
    .head_ready        (head_ready),
    .head_needs_update (head_needs_update),
    .head_id           (head[ID_WIDTH-1:0]),
    .record_index      (record_index),
    .record_set        (record_set),
    .record_tag        (record_tag),
    .record_target     (record_target),
    .record_hit        (record_hit),
    .record_best_way   (record_best_way),
    .record_has_runner (record_has_runner),
    .record_runner_way (record_runner_way),
    .retire            (retire),
    .copy_id           (copy_id),
    .ready_block       (ready_block),
    .update_read       (update_read),
    .update_write      (update_write),
    .update_index      (update_index),
    .update_set        (update_set),
    .update_tag        (update_tag),
    .update_target     (update_target),
    .update_hit        (update_hit),
    .update_best_way   (update_best_way),
    .update_has_runner (update_has_runner),
    .update_runner_way (update_runner_way),
    .event_update      (event_update),
    .event_allocate    (event_allocate)
  );

  // CLEARING SWEEP
  itp_sweep u_sweep (
    .clk          (clk),
    .reset_n      (reset_n),
    .sweep_active (sweep_active),
    .sweep_write  (sweep_write),
    .sweep_row    (sweep_row)
  );

  // MACRO PORTS
  itp_port_mux #(
    .NUM_TABLES (NUM_TABLES)
  ) u_port_mux (
    .clk                (clk),
    .reset_n            (reset_n),
    .lookup_valid       (accept_q),
    .lookup_index       (lookup_index),
    .lookup_set         (pc_q[8:PC_LOW]),
    .update_read        (update_read),
    .update_write       (update_write),
    .update_index       (update_index),
    .update_set         (update_set),
    .weight_update_data (weight_update_data),
    .target_update_data (target_update_data),
    .sweep_write        (sweep_write),
    .sweep_row          (sweep_row),
    .memory_ce          (memory_ce),
    .memory_we          (memory_we),
    .weight_addr        (weight_addr),
    .weight_wdata       (weight_wdata),
    .target_addr        (target_addr),
    .target_wdata       (target_wdata)
  );

  // WEIGHT TABLES
  for (genvar t = 0; t < NUM_TABLES; t++) begin : g_weight
    itp_sram_weight u_weight (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (memory_ce),
      .we      (memory_we),
      .addr    (weight_addr[t]),
      .wdata   (weight_wdata[t]),
      .rdata   (weight_rdata[t])
    );
  end

  // TARGET CACHE WAYS
  for (genvar w = 0; w < WAYS; w++) begin : g_target
    itp_sram_target u_target (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (memory_ce),
      .we      (memory_we),
      .addr    (target_addr[w]),
      .wdata   (target_wdata[w]),
      .rdata   (target_rdata[w])
    );
  end

  // READ, SCORE, PICK AND OUTPUT STAGES
  itp_read_stage #(
    .NUM_TABLES (NUM_TABLES)
  ) u_read_stage (
    .clk          (clk),
    .weight_rdata (weight_rdata),
    .target_rdata (target_rdata),
    .lookup_tag   (lookup_tag),
    .weight_q     (weight_q),
    .entry_q      (entry_q),
    .candidate_q  (candidate_q)
  );

  itp_score #(
    .NUM_TABLES (NUM_TABLES)
  ) u_score (
    .clk           (clk),
    .weight_q      (weight_q),
    .candidate_q   (candidate_q),
    .entry_q       (entry_q),
    .score_q       (score_q),
    .candidate_s_q (candidate_s_q),
    .target_s_q    (target_s_q)
  );

  itp_pick u_pick (
    .clk           (clk),
    .score_q       (score_q),
    .candidate_s_q (candidate_s_q),
    .target_s_q    (target_s_q),
    .threshold     (threshold),
    .hit_q         (hit_q),
    .best_way_q    (best_way_q),
    .has_runner_q  (has_runner_q),
    .runner_way_q  (runner_way_q),
    .low_margin_q  (low_margin_q),
    .target_p_q    (target_p_q)
  );

  itp_output_stage u_output_stage (
    .clk             (clk),
    .reset_n         (reset_n),
    .load_valid      (load_valid),
    .load_id         (load_id),
    .predict_enable  (predict_enable),
    .hit_q           (hit_q),
    .best_way_q      (best_way_q),
    .low_margin_q    (low_margin_q),
    .target_p_q      (target_p_q),
    .pred_valid      (pred_valid),
    .pred_target     (pred_target),
    .pred_hit        (pred_hit),
    .pred_low_margin (pred_low_margin),
    .pred_id         (pred_id)
  );

  // TRAINING
  itp_train_select u_train_select (
    .clk             (clk),
    .target_rdata    (target_rdata),
    .tag             (update_tag),
    .resolved_target (update_target),
    .hit             (update_hit),
    .best_way        (update_best_way),
    .has_runner      (update_has_runner),
    .runner_way      (update_runner_way),
    .allocate_q      (allocate_q),
    .trained_q       (trained_q),
    .demoted_q       (demoted_q)
  );

  itp_train #(
    .NUM_TABLES (NUM_TABLES)
  ) u_train (
    .weight_q        (weight_q),
    .entry_q         (entry_q),
    .allocate_q      (allocate_q),
    .trained_q       (trained_q),
    .demoted_q       (demoted_q),
    .tag             (update_tag),
    .resolved_target (update_target),
    .weight_wdata    (weight_update_data),
    .target_wdata    (target_update_data),
    .allocate        (allocate_entry)
  );

  // CONFIGURATION AND COUNTERS
  itp_core_registers u_core_registers (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .event_lookup     (pred_valid),
    .event_hit        (pred_valid & pred_hit),
    .event_low_margin (pred_valid & pred_low_margin),
    .event_mispredict (event_mispredict),
    .event_update     (event_update),
    .event_allocate   (event_allocate),
    .event_squash     (event_squash),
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

  // REGISTER RING
  itp_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_reset_n (ring_reset_n),
    .scan_en      (scan_en),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .core_reset_n (reset_n),
    .cfg_req      (cfg_req),
    .cfg_data     (cfg_data),
    .cfg_ack      (cfg_ack),
    .cnt_req      (cnt_req),
    .cnt_ack      (cnt_ack),
    .cnt_data     (cnt_data)
  );

endmodule
