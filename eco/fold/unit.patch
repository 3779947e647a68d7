--- a/tests/unit/itp_control_tb.sv
+++ b/tests/unit/itp_control_tb.sv
@@ -21,6 +21,7 @@
   logic                    ring_rst_n;
   logic                    req_valid;
   logic [PC_WIDTH-1:0]     req_pc;
+  logic [PC_WIDTH-1:0]     accepted_pc;      // folded as the specification states
   logic                    req_ready;
   logic                    pred_valid;
   logic [TARGET_WIDTH-1:0] pred_target;
@@ -152,6 +153,12 @@
   int stat_squash_ignored;
   int stat_resets;
 
+  // ADDRESS FOLD
+  function automatic logic [PC_WIDTH-1:0] fold_address(input logic [PC_WIDTH-1:0] pc);
+    fold_address = pc;
+    fold_address[20:9] = pc[20:9] ^ pc[32:21] ^ pc[44:33] ^ {11'd0, pc[45]};
+  endfunction
+
   function automatic int slot(int number);
     return ((number % WINDOW) + WINDOW) % WINDOW;
   endfunction
@@ -269,15 +276,16 @@
       furthest_before = furthest;
       if (accepted) begin
         number = tail;
-        index_of[slot(number)] = model_index(number, req_pc);
-        set_of[slot(number)] = req_pc[8:2];
-        train_of[slot(number)].tag = req_pc[20:9];
-        path_of[slot(number)] = req_pc[5:2] ^ req_pc[9:6];
+        accepted_pc = fold_address(req_pc);
+        index_of[slot(number)] = model_index(number, accepted_pc);
+        set_of[slot(number)] = accepted_pc[8:2];
+        train_of[slot(number)].tag = accepted_pc[20:9];
+        path_of[slot(number)] = accepted_pc[5:2] ^ accepted_pc[9:6];
         load_edge_of[slot(number)] = -1;
         resolved_edge_of[slot(number)] = -1;
         expect_port = LOOKUP;
         expect_index = index_of[slot(number)];
-        expect_set = req_pc[8:2];
+        expect_set = accepted_pc[8:2];
         in_flight.push_back('{number: number, accept_edge: edge_count, killed: 1'b0});
         tail++;
         stat_accepts++;
