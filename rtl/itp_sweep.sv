// Clearing sweep that zeroes every row of every memory after a core reset.
module itp_sweep
  import itp_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  output logic                         sweep_active,
  output logic                         sweep_write,
  output logic [WEIGHT_ADDR_WIDTH-1:0] sweep_row
);

  // ROW COUNTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == '1) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_write = sweep_active & reset_n;

endmodule
