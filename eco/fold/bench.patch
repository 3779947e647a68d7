--- a/tb/itp_tb.sv
+++ b/tb/itp_tb.sv
@@ -251,9 +251,8 @@
       int b = branch_count;
       branch_count++;
       branch_pc[b] = {random32(), random32()};
-      branch_pc[b][20:9] = tag[11:0];
-      branch_pc[b][8:2] = set[6:0];
       branch_pc[b][1:0] = 0;
+      place_fields(b, set[6:0], tag[11:0]);
       branch_kind[b] = kind;
       branch_targets[b] = targets;
       for (int i = 0; i < 8; i++)
@@ -261,6 +260,12 @@
       return b;
     endfunction
 
+    // The set and tag are placed in the folded address, and the random bits 45:21 stay.
+    function void place_fields(int branch, bit [6:0] set, bit [11:0] tag);
+      branch_pc[branch][20:2] = {12'h0, set};
+      branch_pc[branch][20:9] = tag ^ address_tag(branch_pc[branch]);
+    endfunction
+
     // per-allocation bookkeeping, indexed by allocation number
     bit [45:0] alloc_pc[ALLOC_RING];
     bit [45:0] alloc_truth[ALLOC_RING];
@@ -1170,7 +1175,7 @@
 
     function void expect_entry(int branch, int way);
       bit [6:0] set = branch_pc[branch][8:2];
-      if (!model.entry_valid[way][set] || model.entry_tag[way][set] != branch_pc[branch][20:9] ||
+      if (!model.entry_valid[way][set] || model.entry_tag[way][set] != address_tag(branch_pc[branch]) ||
           model.entry_target[way][set] != branch_target[branch][0])
         fail($sformatf("bench: set %0d way %0d does not hold the entry of branch %0d", set, way, branch));
     endfunction
@@ -1184,8 +1189,7 @@
       int b = make_branch(0, 0, 0, 1);
       bit [6:0] set = {group, group[3:1] ^ SHARED_PATH[2:0]};
       bit tag_low = group[0] ^ SHARED_PATH[3];
-      branch_pc[b][8:2] = set;
-      branch_pc[b][20:9] = {variant, SHARED_BASE ^ {tag_low, set}, tag_low};
+      place_fields(b, set, {variant, SHARED_BASE ^ {tag_low, set}, tag_low});
       if (path_bits(branch_pc[b]) != SHARED_PATH || base_index(branch_pc[b]) != SHARED_BASE)
         fail($sformatf("bench: branch %h leaves the shared rows", branch_pc[b]));
       return b;
@@ -1312,6 +1316,69 @@
       directed_request(first);
     endtask
 
+    // ADDRESS FOLD
+
+    task expect_prediction(int branch, bit [45:0] intended, string what);
+      int alloc;
+      int guard = 0;
+      bit hit;
+      bit [45:0] target;
+      offer_request(branch);
+      tick();
+      alloc = model.ev_accept_alloc;
+      paused++;
+      while (!(model.pred_valid && model.pred_alloc == alloc) && guard < 20) begin
+        run_cycles(1);
+        guard++;
+      end
+      hit = vif.pred_hit;
+      target = vif.pred_target;
+      if (vif.pred_valid !== 1'b1 || hit !== 1'b1 || target !== intended)
+        fail($sformatf("fold: %s predicted valid %b hit %b target %h, intended a hit on %h", what,
+                       vif.pred_valid, hit, target, intended));
+      paused--;
+      pause_and_drain();
+      resume();
+    endtask
+
+    // Each pair differs in one of bits 45:21 alone, so its tags differ and each branch keeps an
+    // entry of its own in the shared set. Bits 21 and 33 land on the same bit of the fold, so a
+    // pair that differs in both has one folded address, and the second branch looked up hits the
+    // entry that the first allocated.
+    task fold_cases();
+      int first;
+      int second;
+      for (int bit_number = 21; bit_number <= 45; bit_number++) begin
+        first = make_branch(64 + bit_number - 21, random32(), 0, 1);
+        second = twin_branch(first);
+        branch_pc[second][bit_number] = ~branch_pc[second][bit_number];
+        if (branch_target[second][0] == branch_target[first][0])
+          branch_target[second][0] ^= 46'h4;
+        directed_request(first);
+        directed_request(second);
+        expect_entry(first, 0);
+        expect_entry(second, 1);
+        expect_prediction(first, branch_target[first][0], $sformatf("bit %0d pair, first", bit_number));
+        expect_prediction(second, branch_target[second][0], $sformatf("bit %0d pair, second", bit_number));
+      end
+
+      first = make_branch(89, random32(), 0, 1);
+      second = twin_branch(first);
+      branch_pc[second][21] = ~branch_pc[second][21];
+      branch_pc[second][33] = ~branch_pc[second][33];
+      if (branch_target[second][0] == branch_target[first][0])
+        branch_target[second][0] ^= 46'h4;
+      if (fold_pc(branch_pc[first]) != fold_pc(branch_pc[second]))
+        fail("bench: the bits 21 and 33 pair has two folded addresses");
+      directed_request(first);
+      expect_entry(first, 0);
+      expect_prediction(second, branch_target[first][0], "bits 21 and 33 pair, second");
+      expect_entry(second, 1);
+      directed_request(first);
+      directed_request(second);
+      $display("fold: 25 single-bit pairs and one folded pair checked");
+    endtask
+
     // TESTS
 
     task test_workload();
@@ -1375,6 +1442,7 @@
       start_up();
       change_config(2'b11, 8'd8);
       ring_traffic = 1;
+      fold_cases();
       correct_way_cases();
       for (int i = 0; i < 12; i++)
         working_set.push_back(make_branch(5, 100 + i, 0, 1));
