// Sizes, field positions and history lengths shared by the itp modules.
package itp_pkg;

  // TABLE COUNT
  localparam int MIN_TABLES = 10;
  localparam int MAX_TABLES = 14;

  // REQUEST FIELDS
  localparam int PC_WIDTH = 46;
  localparam int TARGET_WIDTH = 46;
  localparam int PC_LOW = 2;           // lowest address bit that the hash uses
  localparam int PC_HIGH = 20;         // top bit of the tag
  localparam int SET_WIDTH = 7;
  localparam int TAG_WIDTH = 12;
  localparam int INDEX_WIDTH = 8;
  localparam int PATH_BITS = 4;

  // HISTORY
  localparam int HISTORY_BITS = 1024;

  // RECORDS AND ALLOCATION POSITIONS
  localparam int RECORDS = 16;
  localparam int ID_WIDTH = 4;
  localparam int POSITION_WIDTH = 6;   // allocation number modulo 64
  localparam int COUNT_WIDTH = 5;      // 0 to 16 records

  // MEMORIES
  localparam int WAYS = 8;
  localparam int WAY_WIDTH = 3;
  localparam int ROW_WIDTH = 64;
  localparam int WEIGHT_ADDR_WIDTH = 8;
  localparam int TARGET_ADDR_WIDTH = 7;

  // LOOKUP PIPELINE
  localparam int STAGES = 4;           // read, score, pick, out
  localparam int UPDATE_STEPS = 4;     // issued, read, data, write

  // HISTORY LENGTHS
  // Length in bits of the history that table table_number folds: the
  // geometric series from 4 to 960 bits, each term at least 4 more than the
  // one before. Table 0 uses no history.
  function automatic int history_length(int num_tables, int table_number);
    int length;
    int previous;
    previous = 0;
    length = 0;
    for (int term = 0; term < table_number; term++) begin
      length = 4 * int'(240.0 ** (real'(term) / real'(num_tables - 2)));
      if (length < previous + 4) begin
        length = previous + 4;
      end
      previous = length;
    end
    return length;
  endfunction

endpackage
