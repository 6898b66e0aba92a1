--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -109,20 +109,27 @@
                  w1_next_bank, w0_next_bank, layer_next_bank};
 
   // A request is granted when no request above it wants the same bank.
-  // Requests above that lose count as well, which can only cost a cycle.
+  // Requests above that lose count as well, which can only cost a cycle,
+  // except an update read that waits for its merge read: it can lose for as
+  // long as the merge read does, so without that grant it takes no bank.
+  logic [REQUESTERS-1:0] taking;
+
   always_comb begin
+    taking = request;
     for (int i = 0; i < REQUESTERS; i++) begin
       grant[i] = request[i] && !((i >= FIRST) && drain_reserve[bank[i]]);
       for (int j = 0; j < i; j++) begin
-        if (request[j] && (bank[j] == bank[i])) begin
+        if (taking[j] && (bank[j] == bank[i])) begin
           grant[i] = 1'b0;
         end
       end
+      // A second update read would replace the one the merge still needs.
+      if (i == UPDATE_READ) begin
+        taking[i] = request[i] && (!update_read_after_merge || grant[MERGE_READ]);
+        grant[i] = grant[i] && taking[i];
+      end
     end
 
-    // A second update read would replace the one the merge still needs.
-    grant[UPDATE_READ] = grant[UPDATE_READ] && (!update_read_after_merge || grant[MERGE_READ]);
-
     // A snapshot read may need a buffer that is written in this cycle.
     grant[SNAPSHOT_READ] = grant[SNAPSHOT_READ] && (!snapshot_read_after_write || grant[SNAPSHOT_WRITE]);
 
