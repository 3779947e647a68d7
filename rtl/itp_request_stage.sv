// South input registers of the request port and the registered req_ready.
module itp_request_stage
  import itp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   req_valid,
  input  logic [PC_HIGH:PC_LOW]  req_pc,
  input  logic                   ready_allowed,   // every condition except the record count
  input  logic [COUNT_WIDTH-1:0] live_count,      // live after this edge, without a request taken at it
  input  logic                   squash_pending,
  output logic                   req_ready,
  output logic                   accept_q,
  output logic [PC_HIGH:PC_LOW]  pc_q
);

  logic accept;
  logic room;
  logic ready_q;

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
    pc_q <= req_pc;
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
