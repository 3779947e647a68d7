// Record table of the 16 predictions in flight, with the resolve port and retirement.
module itp_record_table
  import itp_pkg::*;
#(
  parameter int NUM_TABLES = 12
) (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,

  // ALLOCATION
  input  logic                                   allocate,
  input  logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0] allocate_index,
  input  logic [SET_WIDTH-1:0]                   allocate_set,
  input  logic [TAG_WIDTH-1:0]                   allocate_tag,

  // PICK RESULTS
  input  logic                                   load_valid,
  input  logic [ID_WIDTH-1:0]                    load_id,
  input  logic                                   pick_hit,
  input  logic [WAY_WIDTH-1:0]                   pick_best_way,
  input  logic                                   pick_has_runner,
  input  logic [WAY_WIDTH-1:0]                   pick_runner_way,
  input  logic                                   pick_low_margin,

  // PREDICTION ON THE PORT
  input  logic                                   pred_valid,
  input  logic [ID_WIDTH-1:0]                    pred_id,

  // RESOLVE PORT
  input  logic                                   rslv_valid,
  input  logic [ID_WIDTH-1:0]                    rslv_id,
  input  logic [TARGET_WIDTH-1:0]                rslv_target,
  input  logic                                   rslv_mispredict,

  // SQUASH
  input  logic                                   truncate,
  input  logic [POSITION_WIDTH-1:0]              named,
  input  logic                                   empty,

  // RETIREMENT AND UPDATE COPY
  input  logic                                   retire,
  input  logic [ID_WIDTH-1:0]                    copy_id,

  output logic [POSITION_WIDTH-1:0]              tail,
  output logic [POSITION_WIDTH-1:0]              head,
  output logic [POSITION_WIDTH-1:0]              furthest,
  output logic                                   window_full,
  output logic [COUNT_WIDTH-1:0]                 live_count_next,

  // HEAD RECORD
  output logic                                   head_ready,
  output logic                                   head_needs_update,

  // RECORD OF THE LATEST UPDATE
  output logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0] copy_index,
  output logic [SET_WIDTH-1:0]                   copy_set,
  output logic [TAG_WIDTH-1:0]                   copy_tag,
  output logic [TARGET_WIDTH-1:0]                copy_target,
  output logic                                   copy_hit,
  output logic [WAY_WIDTH-1:0]                   copy_best_way,
  output logic                                   copy_has_runner,
  output logic [WAY_WIDTH-1:0]                   copy_runner_way,

  output logic                                   event_mispredict
);

  typedef struct packed {
    logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0] index;
    logic [SET_WIDTH-1:0]                   set;
    logic [TAG_WIDTH-1:0]                   tag;
  } lookup_fields_t;

  typedef struct packed {
    logic                 hit;
    logic [WAY_WIDTH-1:0] best_way;
    logic                 has_runner;
    logic [WAY_WIDTH-1:0] runner_way;
  } pick_fields_t;

  logic                      rslv_valid_q;
  logic [ID_WIDTH-1:0]       rslv_id_q;
  logic [TARGET_WIDTH-1:0]   rslv_target_q;
  logic                      rslv_mispredict_q;

  logic [POSITION_WIDTH-1:0] tail_next;
  logic [POSITION_WIDTH-1:0] head_next;
  logic [POSITION_WIDTH-1:0] tail_after_squash;
  logic [POSITION_WIDTH-1:0] head_after_squash;
  logic [COUNT_WIDTH-1:0]    count_after_squash;
  logic [ID_WIDTH-1:0]       rslv_offset;
  logic                      rslv_live;
  logic                      resolve_apply;

  logic [RECORDS-1:0]        resolved;
  logic [RECORDS-1:0]        shown;
  lookup_fields_t            lookup_fields [RECORDS];
  pick_fields_t              pick_fields [RECORDS];
  logic [RECORDS-1:0]        low_margin;
  logic [TARGET_WIDTH-1:0]   resolved_target [RECORDS];
  logic [RECORDS-1:0]        mispredict;
  logic [ID_WIDTH-1:0]       head_id;
  lookup_fields_t            copy_lookup;
  pick_fields_t              copy_pick;

  // EAST INPUT REGISTERS
  // rslv_ready is the synchronized reset itself, so the reset term also
  // stands for the handshake.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rslv_valid_q <= 1'b0;
    end else begin
      rslv_valid_q <= rslv_valid;
    end
  end

  always_ff @(posedge clk) begin
    rslv_id_q <= rslv_id;
    rslv_target_q <= rslv_target;
    rslv_mispredict_q <= rslv_mispredict;
  end

  // POSITIONS
  assign tail_after_squash = truncate ? named : tail;
  assign head_after_squash = empty ? named : head;
  assign tail_next = tail_after_squash + POSITION_WIDTH'(allocate);
  assign head_next = head_after_squash + POSITION_WIDTH'(retire);
  assign live_count_next = COUNT_WIDTH'(tail_next - head_next);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= '0;
      head <= '0;
      furthest <= '0;
      window_full <= 1'b0;
    end else begin
      tail <= tail_next;
      head <= head_next;
      if (allocate && tail == furthest) begin
        furthest <= furthest + 1'b1;
        if (furthest[ID_WIDTH-1:0] == '1) begin
          window_full <= 1'b1;
        end
      end
    end
  end

  // RESOLVE
  // The record must still be live once a squash registered at the same edge
  // has been taken, and its prediction must already have left the port.
  assign count_after_squash = COUNT_WIDTH'(tail_after_squash - head_after_squash);
  assign rslv_offset = rslv_id_q - head_after_squash[ID_WIDTH-1:0];
  assign rslv_live = COUNT_WIDTH'(rslv_offset) < count_after_squash;
  assign resolve_apply = rslv_valid_q & rslv_live & ~resolved[rslv_id_q] & shown[rslv_id_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_mispredict <= 1'b0;
    end else begin
      event_mispredict <= resolve_apply & rslv_mispredict_q;
    end
  end

  // STATE BITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resolved <= '0;
      shown <= '0;
    end else begin
      for (int record = 0; record < RECORDS; record++) begin
        if (allocate && tail[ID_WIDTH-1:0] == ID_WIDTH'(record)) begin
          resolved[record] <= 1'b0;
          shown[record] <= 1'b0;
        end else begin
          if (resolve_apply && rslv_id_q == ID_WIDTH'(record)) begin
            resolved[record] <= 1'b1;
          end
          if (pred_valid && pred_id == ID_WIDTH'(record)) begin
            shown[record] <= 1'b1;
          end
        end
      end
    end
  end

  // PAYLOAD
  for (genvar record = 0; record < RECORDS; record++) begin : g_record
    logic lookup_clk;
    logic pick_clk;
    logic resolve_clk;

    itp_clock_gate u_lookup_gate (
      .clk         (clk),
      .enable      ((allocate & (tail[ID_WIDTH-1:0] == ID_WIDTH'(record))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk)
    );

    itp_clock_gate u_pick_gate (
      .clk         (clk),
      .enable      ((load_valid & (load_id == ID_WIDTH'(record))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (pick_clk)
    );

    itp_clock_gate u_resolve_gate (
      .clk         (clk),
      .enable      ((resolve_apply & (rslv_id_q == ID_WIDTH'(record))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (resolve_clk)
    );

    lookup_fields_t          lookup_q;
    pick_fields_t            pick_q;
    logic                    low_margin_q;
    logic [TARGET_WIDTH-1:0] target_q;
    logic                    mispredict_q;

    always_ff @(posedge lookup_clk) begin
      lookup_q <= {allocate_index, allocate_set, allocate_tag};
    end

    always_ff @(posedge pick_clk) begin
      pick_q <= {pick_hit, pick_best_way, pick_has_runner, pick_runner_way};
      low_margin_q <= pick_low_margin;
    end

    always_ff @(posedge resolve_clk) begin
      target_q <= rslv_target_q;
      mispredict_q <= rslv_mispredict_q;
    end

    assign lookup_fields[record] = lookup_q;
    assign pick_fields[record] = pick_q;
    assign low_margin[record] = low_margin_q;
    assign resolved_target[record] = target_q;
    assign mispredict[record] = mispredict_q;
  end

  // HEAD RECORD
  assign head_id = head[ID_WIDTH-1:0];
  assign head_ready = (tail != head) & resolved[head_id];
  assign head_needs_update = mispredict[head_id] | low_margin[head_id];

  // RECORD OF THE LATEST UPDATE
  // The update engine copies the record one edge after it retires. No field of
  // a retiring record is written at its retirement edge, and the record cannot
  // be allocated again before the copy.
  assign copy_lookup = lookup_fields[copy_id];
  assign copy_pick = pick_fields[copy_id];
  assign copy_index = copy_lookup.index;
  assign copy_set = copy_lookup.set;
  assign copy_tag = copy_lookup.tag;
  assign copy_target = resolved_target[copy_id];
  assign copy_hit = copy_pick.hit;
  assign copy_best_way = copy_pick.best_way;
  assign copy_has_runner = copy_pick.has_runner;
  assign copy_runner_way = copy_pick.runner_way;

  assert property (@(posedge clk) !reset_n || !retire
                   || !(allocate && tail[ID_WIDTH-1:0] == head_id));
  assert property (@(posedge clk) !reset_n || !retire
                   || !((load_valid && load_id == head_id) || (resolve_apply && rslv_id_q == head_id)));

endmodule
