// Address, enables and write data of every macro for lookups, updates and the clearing sweep.
module itp_port_mux
  import itp_pkg::*;
#(
  parameter int NUM_TABLES = 12
) (
  input  logic                                         clk,
  input  logic                                         reset_n,

  // LOOKUP
  input  logic                                         lookup_valid,
  input  logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0]       lookup_index,
  input  logic [SET_WIDTH-1:0]                         lookup_set,

  // UPDATE
  input  logic                                         update_read,
  input  logic                                         update_write,
  input  logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0]       update_index,
  input  logic [SET_WIDTH-1:0]                         update_set,
  input  logic [NUM_TABLES-1:0][ROW_WIDTH-1:0]         weight_update_data,
  input  logic [WAYS-1:0][ROW_WIDTH-1:0]               target_update_data,

  // SWEEP
  input  logic                                         sweep_write,
  input  logic [WEIGHT_ADDR_WIDTH-1:0]                 sweep_row,

  output logic                                         memory_ce,
  output logic                                         memory_we,
  output logic [NUM_TABLES-1:0][WEIGHT_ADDR_WIDTH-1:0] weight_addr,
  output logic [NUM_TABLES-1:0][ROW_WIDTH-1:0]         weight_wdata,
  output logic [WAYS-1:0][TARGET_ADDR_WIDTH-1:0]       target_addr,
  output logic [WAYS-1:0][ROW_WIDTH-1:0]               target_wdata
);

  logic update_slot;

  // ENABLES
  assign update_slot = update_read | update_write;
  assign memory_ce = lookup_valid | update_slot | sweep_write;
  assign memory_we = update_write | sweep_write;

  // ADDRESSES
  // The lookup index comes last in the mux because it is the deepest input,
  // and the two other sources are settled from flops early in the cycle.
  for (genvar t = 0; t < NUM_TABLES; t++) begin : g_weight_port
    logic [WEIGHT_ADDR_WIDTH-1:0] other_addr;

    assign other_addr = update_slot ? update_index[t] : sweep_row;
    assign weight_addr[t] = (update_slot | sweep_write) ? other_addr : lookup_index[t];
    assign weight_wdata[t] = sweep_write ? '0 : weight_update_data[t];
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_target_port
    logic [TARGET_ADDR_WIDTH-1:0] other_addr;

    // Rows 128 to 255 of the sweep repeat the 128 sets.
    assign other_addr = update_slot ? update_set : sweep_row[TARGET_ADDR_WIDTH-1:0];
    assign target_addr[w] = (update_slot | sweep_write) ? other_addr : lookup_set;
    assign target_wdata[w] = sweep_write ? '0 : target_update_data[w];
  end

  // PORT CONFLICTS
  assert property (@(posedge clk) !reset_n || !(lookup_valid && update_slot));
  assert property (@(posedge clk) !reset_n || !(lookup_valid && sweep_write));
  assert property (@(posedge clk) !reset_n || !(update_slot && sweep_write));

endmodule
