// Read registers beside the macros, with the tag compare of the R stage.
module itp_read_stage #(
  parameter int NUM_TABLES = 12
) (
  input  logic                         clk,
  input  logic [NUM_TABLES-1:0][63:0]  weight_rdata,
  input  logic [7:0][63:0]             target_rdata,
  input  logic [11:0]                  lookup_tag,
  output logic [NUM_TABLES-1:0][63:0]  weight_q,
  output logic [7:0][59:0]             entry_q,
  output logic [7:0]                   candidate_q
);

  always_ff @(posedge clk) begin
    weight_q <= weight_rdata;
  end

  for (genvar way = 0; way < 8; way++) begin : g_way

    // TAG COMPARE
    logic candidate;

    assign candidate = target_rdata[way][0] & (target_rdata[way][12:1] == lookup_tag);

    // READ REGISTERS
    always_ff @(posedge clk) begin
      entry_q[way] <= target_rdata[way][59:0];
      candidate_q[way] <= candidate;
    end

  end

endmodule
