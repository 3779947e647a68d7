// Address fold, south input registers of the request port and the registered req_ready.
module itp_request_stage
  import itp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     req_valid,
  input  logic [PC_WIDTH-1:PC_LOW] req_pc,
  input  logic                     ready_allowed,   // every condition except the record count
  input  logic [COUNT_WIDTH-1:0]   live_count,      // live after this edge, without a request taken at it
  input  logic                     squash_pending,
  output logic                     req_ready,
  output logic                     accept_q,
  output logic [PC_HIGH:PC_LOW]    pc_q
);

  logic [PC_HIGH:PC_LOW] pc_fold;
  logic accept;
  logic room;
  logic ready_q;

  // ADDRESS FOLD
  // Bits 45:21 are XORed onto the tag bits ahead of the input register, so
  // the set keeps bits 8:2 and every field taken from pc_q sees the fold.
  assign pc_fold[8:PC_LOW] = req_pc[8:PC_LOW];
  assign pc_fold[PC_HIGH:9] = req_pc[20:9] ^ req_pc[32:21] ^ req_pc[44:33] ^ {11'd0, req_pc[45]};

  // INPUT REGISTERS
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    pc_q <= pc_fold;
  end

  // READY
  // A request taken at this edge counts against the 16 records, so the port
  // input reaches the ready flop through the room term.
  assign room = (live_count < COUNT_WIDTH'(RECORDS - 1)) | ((live_count == COUNT_WIDTH'(RECORDS - 1)) & ~accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_allowed & room;
    end
  end

  assign req_ready = ready_q & ~squash_pending & reset_n;

endmodule
