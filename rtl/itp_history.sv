// Path history register and the folded index hash of every weight table.
module itp_history
  import itp_pkg::*;
#(
  parameter int NUM_TABLES = 12
) (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic [17:PC_LOW]                       pc,
  input  logic                                   shift_in,
  input  logic                                   shift_back,
  output logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0] index
);

  logic                    history_clk;
  logic [HISTORY_BITS-1:0] history;
  logic [PATH_BITS-1:0]    path_bits;
  logic [INDEX_WIDTH-1:0]  base_index;

  // ADDRESS FIELDS
  assign path_bits = pc[5:2] ^ pc[9:6];
  assign base_index = pc[9:2] ^ pc[17:10];

  // HISTORY REGISTER
  itp_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (shift_in | shift_back | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // A shift back fills the top with zeros. Those bits lie above the longest
  // history length, and no later shift back can bring them below it.
  always_ff @(posedge history_clk) begin
    if (!reset_n) begin
      history <= '0;
    end else if (shift_back) begin
      history <= {{PATH_BITS{1'b0}}, history[HISTORY_BITS-1:PATH_BITS]};
    end else begin
      history <= {history[HISTORY_BITS-PATH_BITS-1:0], path_bits};
    end
  end

  // No request is taken while a squash is being undone.
  assert property (@(posedge clk) !reset_n || !(shift_in && shift_back));

  // INDEX HASH
  assign index[0] = base_index;

  for (genvar t = 1; t < NUM_TABLES; t++) begin : g_fold
    localparam int LENGTH = history_length(NUM_TABLES, t);

    logic [INDEX_WIDTH-1:0] folded;

    always_comb begin
      folded = '0;
      for (int position = 0; position < LENGTH; position++) begin
        folded[position % INDEX_WIDTH] = folded[position % INDEX_WIDTH] ^ history[position];
      end
    end

    assign index[t] = base_index ^ folded;
  end

endmodule
