--- a/rtl/itp.sv
+++ b/rtl/itp.sv
@@ -10,7 +10,7 @@
   // REQUEST AND PREDICTION (SOUTH)
   input  logic                    req_valid,
   /* verilator lint_off UNUSEDSIGNAL */
-  // Address bits outside the set, tag and index fields are not used.
+  // Bits 1:0 of the address are not used.
   input  logic [PC_WIDTH-1:0]     req_pc,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic                    req_ready,
@@ -173,14 +173,13 @@
   assign scan_out = '0;
 
   // REQUEST PORT
-  // Only the set, tag and index bits of the address are registered.
   assign ready_allowed = ~sweep_active & config_loaded & restored & ~ready_block;
 
   itp_request_stage u_request_stage (
     .clk            (clk),
     .reset_n        (reset_n),
     .req_valid      (req_valid),
-    .req_pc         (req_pc[PC_HIGH:PC_LOW]),
+    .req_pc         (req_pc[PC_WIDTH-1:PC_LOW]),
     .ready_allowed  (ready_allowed),
     .live_count     (live_count_next),
     .squash_pending (squash_pending),
--- a/rtl/itp_request_stage.sv
+++ b/rtl/itp_request_stage.sv
@@ -1,23 +1,30 @@
-// South input registers of the request port and the registered req_ready.
+// Address fold, south input registers of the request port and the registered req_ready.
 module itp_request_stage
   import itp_pkg::*;
 (
-  input  logic                   clk,
-  input  logic                   reset_n,
-  input  logic                   req_valid,
-  input  logic [PC_HIGH:PC_LOW]  req_pc,
-  input  logic                   ready_allowed,   // every condition except the record count
-  input  logic [COUNT_WIDTH-1:0] live_count,      // live after this edge, without a request taken at it
-  input  logic                   squash_pending,
-  output logic                   req_ready,
-  output logic                   accept_q,
-  output logic [PC_HIGH:PC_LOW]  pc_q
+  input  logic                     clk,
+  input  logic                     reset_n,
+  input  logic                     req_valid,
+  input  logic [PC_WIDTH-1:PC_LOW] req_pc,
+  input  logic                     ready_allowed,   // every condition except the record count
+  input  logic [COUNT_WIDTH-1:0]   live_count,      // live after this edge, without a request taken at it
+  input  logic                     squash_pending,
+  output logic                     req_ready,
+  output logic                     accept_q,
+  output logic [PC_HIGH:PC_LOW]    pc_q
 );
 
+  logic [PC_HIGH:PC_LOW] pc_fold;
   logic accept;
   logic room;
   logic ready_q;
 
+  // ADDRESS FOLD
+  // Bits 45:21 are XORed onto the tag bits ahead of the input register, so
+  // the set keeps bits 8:2 and every field taken from pc_q sees the fold.
+  assign pc_fold[8:PC_LOW] = req_pc[8:PC_LOW];
+  assign pc_fold[PC_HIGH:9] = req_pc[20:9] ^ req_pc[32:21] ^ req_pc[44:33] ^ {11'd0, req_pc[45]};
+
   // INPUT REGISTERS
   assign accept = req_valid & req_ready;
 
@@ -30,7 +37,7 @@
   end
 
   always_ff @(posedge clk) begin
-    pc_q <= req_pc;
+    pc_q <= pc_fold;
   end
 
   // READY
