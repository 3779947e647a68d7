// Training datapath from the update's read registers to the write data.
module itp_train #(
  parameter int NUM_TABLES = 12
) (
  input  logic [NUM_TABLES-1:0][63:0]  weight_q,
  input  logic [7:0][59:0]             entry_q,
  input  logic                         allocate_q,
  input  logic [7:0]                   trained_q,
  input  logic [7:0]                   demoted_q,
  input  logic [11:0]                  tag,
  input  logic [45:0]                  resolved_target,
  output logic [NUM_TABLES-1:0][63:0]  weight_wdata,
  output logic [7:0][63:0]             target_wdata,
  output logic                         allocate
);

  assign allocate = allocate_q;

  // WEIGHT STEP
  // A step of one flips the bits up to the lowest zero (up) or the lowest one (down),
  // so the flip masks are formed from the read data alone and the late way selects
  // only gate them. A saturated weight has an empty mask.
  logic [7:0] step_up;
  logic [7:0] step_down;
  logic [7:0] set_one;

  assign step_up = trained_q & ~{8{allocate_q}};
  assign step_down = demoted_q;
  assign set_one = trained_q & {8{allocate_q}};

  for (genvar table_index = 0; table_index < NUM_TABLES; table_index++) begin : g_table
    for (genvar way = 0; way < 8; way++) begin : g_way
      logic [7:0] weight;
      logic [7:0] up_flip;
      logic [7:0] down_flip;
      logic [7:0] stepped;

      assign weight = weight_q[table_index][8 * way +: 8];

      assign up_flip[0] = weight != 8'h7f;
      assign down_flip[0] = weight != 8'h80;

      for (genvar bit_index = 1; bit_index < 8; bit_index++) begin : g_bit
        assign up_flip[bit_index] = up_flip[bit_index - 1] & weight[bit_index - 1];
        assign down_flip[bit_index] = down_flip[bit_index - 1] & ~weight[bit_index - 1];
      end

      assign stepped = weight ^ (({8{step_up[way]}} & up_flip) | ({8{step_down[way]}} & down_flip));
      assign weight_wdata[table_index][8 * way +: 8] = set_one[way] ? 8'd1 : stepped;
    end
  end

  // RECENT BITS
  logic [7:0] entry_recent;
  logic [7:0] recent_set;
  logic [7:0] recent_next;

  for (genvar way = 0; way < 8; way++) begin : g_recent
    assign entry_recent[way] = entry_q[way][59];
  end

  assign recent_set = entry_recent | trained_q;
  assign recent_next = (recent_set == 8'hff) ? trained_q : recent_set;

  // TARGET ENTRIES
  for (genvar way = 0; way < 8; way++) begin : g_target
    logic [58:0] entry;

    assign entry = (allocate_q & trained_q[way]) ? {resolved_target, tag, 1'b1} : entry_q[way][58:0];
    assign target_wdata[way] = {4'd0, recent_next[way], entry};
  end

endmodule
