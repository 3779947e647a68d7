// Update engine: issue, record copy and the read and write slots of each update.
module itp_update_engine
  import itp_pkg::*;
#(
  parameter int NUM_TABLES = 12
) (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic                                   train_enable,
  input  logic                                   hold,            // squash registered or clearing sweep
  input  logic                                   allocate_entry,  // from the training datapath

  // HEAD RECORD
  input  logic                                   head_ready,
  input  logic                                   head_needs_update,
  input  logic [ID_WIDTH-1:0]                    head_id,

  // RECORD OF THE LATEST UPDATE
  input  logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0] record_index,
  input  logic [SET_WIDTH-1:0]                   record_set,
  input  logic [TAG_WIDTH-1:0]                   record_tag,
  input  logic [TARGET_WIDTH-1:0]                record_target,
  input  logic                                   record_hit,
  input  logic [WAY_WIDTH-1:0]                   record_best_way,
  input  logic                                   record_has_runner,
  input  logic [WAY_WIDTH-1:0]                   record_runner_way,

  output logic                                   retire,
  output logic [ID_WIDTH-1:0]                    copy_id,
  output logic                                   ready_block,
  output logic                                   update_read,
  output logic                                   update_write,

  // COPY
  output logic [NUM_TABLES-1:0][INDEX_WIDTH-1:0] update_index,
  output logic [SET_WIDTH-1:0]                   update_set,
  output logic [TAG_WIDTH-1:0]                   update_tag,
  output logic [TARGET_WIDTH-1:0]                update_target,
  output logic                                   update_hit,
  output logic [WAY_WIDTH-1:0]                   update_best_way,
  output logic                                   update_has_runner,
  output logic [WAY_WIDTH-1:0]                   update_runner_way,

  output logic                                   event_update,
  output logic                                   event_allocate
);

  localparam int ISSUED = 0;
  localparam int READ = 1;
  localparam int WRITE = 3;

  logic                    needs_update;
  logic                    issue;
  logic [UPDATE_STEPS-1:0] step;
  logic                    copy_clk;

  // ISSUE
  // An update issued at u reads at u + 2 and writes at u + 4, so the next one
  // may issue at u + 3 at the earliest.
  assign needs_update = head_needs_update & train_enable;
  assign retire = head_ready & ~hold & (~needs_update | ~(step[ISSUED] | step[READ]));
  assign issue = retire & needs_update;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= '0;
    end else begin
      step <= {step[UPDATE_STEPS-2:0], issue};
    end
  end

  // PORT SLOTS
  // Lookups that would drive the macros in the read or the write cycle are
  // refused, so req_ready is loaded low at u and u + 2.
  assign update_read = step[READ];
  assign update_write = step[WRITE];
  assign ready_block = issue | step[READ];

  // COPY
  // The copy is taken one edge after the issue, from the record that retired,
  // so that the update before it still has its own copy for its write at that
  // edge.
  always_ff @(posedge clk) begin
    if (issue) begin
      copy_id <= head_id;
    end
  end

  itp_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (step[ISSUED] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    update_index <= record_index;
    update_set <= record_set;
    update_tag <= record_tag;
    update_target <= record_target;
    update_hit <= record_hit;
    update_best_way <= record_best_way;
    update_has_runner <= record_has_runner;
    update_runner_way <= record_runner_way;
  end

  // EVENTS
  assign event_update = step[ISSUED];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_allocate <= 1'b0;
    end else begin
      event_allocate <= update_write & allocate_entry;
    end
  end

endmodule
