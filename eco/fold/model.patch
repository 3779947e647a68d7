--- a/model/itp_model.sv
+++ b/model/itp_model.sv
@@ -27,12 +27,36 @@
     return lengths[table_index];
   endfunction
 
+  // ADDRESS FIELDS
+
+  // Every field is taken from the folded address, whose bits 45:21 and 1:0 are 0, so folding
+  // it again changes nothing.
+  function automatic bit [45:0] fold_pc(bit [45:0] pc);
+    bit [45:0] folded = {25'h0, pc[20:2], 2'b00};
+    for (int i = 0; i < 12; i++)
+      folded[9 + i] = pc[9 + i] ^ pc[21 + i] ^ pc[33 + i];
+    folded[9] = folded[9] ^ pc[45];
+    return folded;
+  endfunction
+
+  function automatic bit [6:0] address_set(bit [45:0] pc);
+    bit [45:0] folded = fold_pc(pc);
+    return folded[8:2];
+  endfunction
+
+  function automatic bit [11:0] address_tag(bit [45:0] pc);
+    bit [45:0] folded = fold_pc(pc);
+    return folded[20:9];
+  endfunction
+
   function automatic bit [3:0] path_bits(bit [45:0] pc);
-    return pc[5:2] ^ pc[9:6];
+    bit [45:0] folded = fold_pc(pc);
+    return folded[5:2] ^ folded[9:6];
   endfunction
 
   function automatic bit [7:0] base_index(bit [45:0] pc);
-    return pc[9:2] ^ pc[17:10];
+    bit [45:0] folded = fold_pc(pc);
+    return folded[9:2] ^ folded[17:10];
   endfunction
 
   function automatic byte saturate_up(byte weight);
@@ -628,8 +652,8 @@
         r.alloc = tail;
         r.accept_edge = edge_num;
         r.pc = req_pc_in;
-        r.set = req_pc_in[8:2];
-        r.tag = req_pc_in[20:9];
+        r.set = address_set(req_pc_in);
+        r.tag = address_tag(req_pc_in);
         compute_index(r);
         path_of[tail % ALLOC_RING] = path_bits(req_pc_in);
         if (slot[tail % RECORDS] != null)
