// Valid bits, allocation positions and tag of the lookups in flight.
module itp_lookup_pipeline
  import itp_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    accept_q,
  input  logic [POSITION_WIDTH-1:0]               tail,
  input  logic [PC_HIGH:PC_HIGH-TAG_WIDTH+1]      pc_tag,
  input  logic                                    kill_input,
  input  logic [STAGES-1:0]                       kill,
  output logic                                    allocate,
  output logic [STAGES-1:0][POSITION_WIDTH-1:0]   stage_position,
  output logic [TAG_WIDTH-1:0]                    lookup_tag,
  output logic                                    load_valid,
  output logic [ID_WIDTH-1:0]                     load_id
);

  localparam int OUT = STAGES - 1;

  logic [STAGES-1:0] stage_valid;

  // INDEX STAGE
  // The request in the input registers takes the record at the tail at the
  // end of this cycle, unless a squash registered at its accept edge removes it.
  assign allocate = accept_q & ~kill_input;

  // READ, SCORE, PICK AND OUT STAGES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= allocate;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1] & ~kill[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_position[0] <= tail;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_position[stage] <= stage_position[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    lookup_tag <= pc_tag;
  end

  // PREDICTION LOAD
  assign load_valid = stage_valid[OUT] & ~kill[OUT];
  assign load_id = stage_position[OUT][ID_WIDTH-1:0];

endmodule
