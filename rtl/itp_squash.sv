// East squash registers, the named allocation, the kill mask and the history restore count.
module itp_squash
  import itp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  squash_valid,
  input  logic [ID_WIDTH-1:0]                   squash_id,
  input  logic                                  squash_next,
  input  logic [POSITION_WIDTH-1:0]             tail,
  input  logic [POSITION_WIDTH-1:0]             head,
  input  logic [POSITION_WIDTH-1:0]             furthest,
  input  logic                                  window_full,
  input  logic [STAGES-1:0][POSITION_WIDTH-1:0] stage_position,
  output logic                                  squash_pending,
  output logic                                  kill_input,
  output logic [STAGES-1:0]                     kill,
  output logic                                  truncate,
  output logic [POSITION_WIDTH-1:0]             named,
  output logic                                  empty,
  output logic                                  shift_back,
  output logic                                  restored,
  output logic                                  event_squash
);

  logic                      squash_next_q;
  logic [ID_WIDTH-1:0]       squash_id_q;
  logic [ID_WIDTH-1:0]       offset;
  logic                      exists;
  logic [POSITION_WIDTH-1:0] distance;
  logic [POSITION_WIDTH-1:0] head_distance;
  logic [COUNT_WIDTH-1:0]    restore;
  logic [COUNT_WIDTH-1:0]    restore_total;
  logic [COUNT_WIDTH-1:0]    restore_next;

  // EAST INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      squash_pending <= 1'b0;
    end else begin
      squash_pending <= squash_valid;
    end
  end

  always_ff @(posedge clk) begin
    squash_id_q <= squash_id;
    squash_next_q <= squash_next;
  end

  assign event_squash = squash_pending;

  // NAMED ALLOCATION
  // The candidates are furthest - 16 to furthest - 1, and the one whose low
  // four bits equal the ID is furthest - 16 + ((id - furthest) mod 16).
  assign offset = squash_id_q - furthest[ID_WIDTH-1:0];
  assign named = furthest + {2'b11, offset};
  assign exists = window_full | (squash_id_q < furthest[ID_WIDTH-1:0]);

  // Positions differ by at most 32, so bit 5 of a difference is its sign.
  assign distance = tail - named;
  assign head_distance = head - named;

  assign kill_input = squash_pending & (squash_next_q | exists);
  assign truncate = squash_pending & ~squash_next_q & exists & (distance != '0) & ~distance[POSITION_WIDTH-1];
  assign empty = truncate & (head_distance != '0) & ~head_distance[POSITION_WIDTH-1];

  // KILL MASK
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_kill
    logic [POSITION_WIDTH-1:0] age;

    assign age = tail - stage_position[stage];
    assign kill[stage] = truncate & (age <= distance);
  end

  // HISTORY RESTORE
  // One allocation is shifted back each cycle from the edge after the squash.
  assign restore_total = restore + (truncate ? distance[COUNT_WIDTH-1:0] : '0);
  assign shift_back = restore_total != '0;
  assign restore_next = restore_total - COUNT_WIDTH'(shift_back);
  assign restored = restore_next == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restore <= '0;
    end else begin
      restore <= restore_next;
    end
  end

endmodule
