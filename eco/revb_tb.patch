--- a/model/lag_model.sv
+++ b/model/lag_model.sv
@@ -17,8 +17,7 @@
 
   // Lookup outcome of a packet-order observation
   localparam int ORDER_OK = 0;
-  localparam int ORDER_ERRATUM = 1;
-  localparam int ORDER_BAD = 2;
+  localparam int ORDER_BAD = 1;
 
   // One written value of a table entry. A read at an edge after issue may see
   // it, and a lookup accepted after must has to see it or a later one.
@@ -78,10 +77,6 @@
   bit order_seen_new [SLICES][BUCKETS];
   longint order_first_new [SLICES][BUCKETS];
   longint order_old_edges [SLICES][BUCKETS][4];
-  int erratum_count [SLICES];
-  longint erratum_first [SLICES];
-  longint erratum_last [SLICES];
-  longint erratum_new [SLICES];
 
   function automatic int entry_key(int table_kind, int index);
     return table_kind * 2048 + index;
@@ -111,12 +106,6 @@
     irq_status = 4'd0;
     ecc_ambiguous = 0;
     ecc_last_edge = 0;
-    for (int s = 0; s < SLICES; s++) begin
-      erratum_count[s] = 0;
-      erratum_first[s] = 0;
-      erratum_last[s] = 0;
-      erratum_new[s] = 0;
-    end
   endfunction
 
   function automatic void clear_ecc();
@@ -720,8 +709,7 @@
 
   // Observe a lookup of a watched bucket. Every lookup that returns the old
   // destination must lead the first one that returns the new destination by
-  // the aging interval, unless up to three consecutive edges of old lookups
-  // explain it as the revision A erratum.
+  // the aging interval.
   function automatic int order_observe(int slice, int bucket, longint accept_edge, int dest);
     longint low;
     longint high;
@@ -766,17 +754,6 @@
     if (recent == 0) begin
       return ORDER_OK;
     end
-    if (high - low <= 2) begin
-      if (erratum_count[slice] == 0) begin
-        erratum_first[slice] = low;
-        erratum_last[slice] = high;
-        erratum_new[slice] = accept_edge;
-      end
-      erratum_count[slice]++;
-      message = $sformatf("bucket %0d: old dest at edges %0d to %0d, new dest at edge %0d", bucket,
-                          low, high, accept_edge);
-      return ORDER_ERRATUM;
-    end
     message = $sformatf("bucket %0d: old dest %0d at edges %0d to %0d, new dest %0d at edge %0d, aging interval %0d",
                         bucket, order_old[bucket], low, high, order_new[bucket], accept_edge,
                         order_age[bucket]);
--- a/tb/lag_top_tb.sv
+++ b/tb/lag_top_tb.sv
@@ -375,7 +375,6 @@
   longint total_copies;
   longint total_lookups;
   longint total_egress;
-  int erratum_seen;
 
   // Results seen per slice since the last clear, for directed checks
   int seen_count [8];
@@ -457,9 +456,6 @@
       order = order_observe(s, bucket, item.accept, int'(dest));
       if (order == ORDER_BAD) begin
         fail($sformatf("slice %0d: packet order: %s", s, lag_model::message));
-      end else if (order == ORDER_ERRATUM) begin
-        erratum_seen++;
-        $display("note: slice %0d revision A erratum window: %s", s, lag_model::message);
       end
     end
   endtask
@@ -2425,7 +2421,6 @@
     total_copies = 0;
     total_lookups = 0;
     total_egress = 0;
-    erratum_seen = 0;
     record_results = 0;
     axi_abort = 0;
     bready_mode = 1;
--- a/tb/lag_top_tests.svh
+++ b/tb/lag_top_tests.svh
@@ -1498,10 +1498,19 @@
   endfunction
 
   // Replay one offset of the window in every slice, with a stream or with a
-  // single lookup. At the busy offset every slice suppresses the COMMIT, so
-  // none may move. At the committed offset every slice shows the erratum.
+  // single lookup. At a busy offset every slice suppresses the COMMIT, so
+  // none may move. At the committed offset the first lookup of every slice
+  // reads the written slot at the write edge.
+  //
+  // With retry, the entry gets two rounds and an aging interval RETRY_EXTRA
+  // cycles longer, which moves the COMMIT as many edges later. Halfway
+  // through the second aging wait the entry must still be staged and not
+  // stalled, which shows that the first COMMIT was suppressed, and the
+  // second round must then free it.
+  localparam int RETRY_EXTRA = 100;
+
   task automatic replay(input int bucket, input int group, input int offset, input bit busy,
-                        input bit single = 0);
+                        input bit single = 0, input bit retry = 0);
     int a;
     int b;
     int old_count;
@@ -1510,12 +1519,14 @@
     int staged_count;
     int stalled_count;
     longint seen_edge;
+    int shift;
     traffic_off();
     wait_cycles(20);
     axi_reset(3);
     wait_link();
-    reg_write(A_AGE, 32'd12, OKAY);
-    reg_write(A_MAX_ROUNDS, 32'd1, OKAY);
+    shift = retry ? RETRY_EXTRA : 0;
+    reg_write(A_AGE, 32'(12 + shift), OKAY);
+    reg_write(A_MAX_ROUNDS, retry ? 32'd2 : 32'd1, OKAY);
     reg_write(A_IRQ_ENABLE, 32'h9, OKAY);
     simple_command(OP_CLEAR_IRQ, 32'hF, OKAY);
     lag_model::irq_status = 4'd0;
@@ -1528,10 +1539,22 @@
       ingress(s, group, 100, NEVER);
     end
     stream_hook_slice = 8;
-    stream_hook_offset = offset;
+    stream_hook_offset = offset + shift;
     stream_hook_length = single ? 1 : 0;
     start_sequencer();
-    wait_until(stream_hook_edge + offset + 100);
+
+    // Look for the entry in the second round's aging wait
+    if (retry) begin
+      wait_until(stream_hook_edge + offset + shift + RETRY_EXTRA / 2);
+      read_seq_status(running, staged_count, stalled_count, seen_edge);
+      if (staged_count != 1 || stalled_count != 0) begin
+        fail($sformatf("bucket %0d, offset %0d: %0d staged %0d stalled during the second round, expected a retry",
+                       bucket, offset, staged_count, stalled_count));
+      end
+      wait_migrations(1000);
+    end else begin
+      wait_until(stream_hook_edge + offset + 100);
+    end
     traffic_off();
     wait_cycles(20);
     record_results = 0;
@@ -1551,17 +1574,17 @@
                        seen_count[s]));
       end
       if (busy && got_new) begin
-        fail($sformatf("bucket %0d, offset %0d: slice %0d moved after %0d old results, although its lookups set the bit before the COMMIT read it",
+        fail($sformatf("bucket %0d, offset %0d: slice %0d moved after %0d old results, although its lookups were in flight at the COMMIT",
                        bucket, offset, s, old_count));
       end
-      if (!busy && (!got_new || old_count != 3)) begin
-        fail($sformatf("bucket %0d, offset %0d: slice %0d gave %0d old results (new one seen: %0d), expected the erratum",
+      if (!busy && (!got_new || old_count != 0)) begin
+        fail($sformatf("bucket %0d, offset %0d: slice %0d gave %0d old results (new one seen: %0d), expected the new destination from the write edge",
                        bucket, offset, s, old_count, got_new));
       end
     end
 
     read_seq_status(running, staged_count, stalled_count, seen_edge);
-    if (busy) begin
+    if (busy && !retry) begin
       lag_model::irq_status = 4'h1;
       reg_expect(A_SEQ_STATUS, 32'h0001_0101);
       reg_expect(A_STALLED, 32'h8000_0000 | 32'(bucket));
@@ -1579,13 +1602,84 @@
       reg_expect(A_IRQ_STATUS, 32'h8);
     end
     stream_hook_length = 0;
-    if (busy) begin
+
+    // Every slice has moved after the retry
+    if (retry) begin
+      probe_all(group);
+      for (int s = 0; s < 8; s++) begin
+        if (probe_dest[s] != b) begin
+          fail($sformatf("bucket %0d, offset %0d: slice %0d returns %0d after the retry, expected %0d", bucket,
+                         offset, s, probe_dest[s], b));
+        end
+      end
+      $display("replay of offset %0d on bucket %0d in bank %0d: every slice suppressed the first COMMIT, the second round moved them",
+               offset, bucket, bucket % 4);
+    end else if (busy) begin
       $display("replay of offset %0d on bucket %0d in bank %0d: every slice suppressed the COMMIT", offset,
                bucket, bucket % 4);
     end else begin
-      $display("replay of offset %0d on bucket %0d in bank %0d: every slice shows the erratum", offset, bucket,
-               bucket % 4);
+      $display("replay of offset %0d on bucket %0d in bank %0d: every slice reads the new destination from the write edge",
+               offset, bucket, bucket % 4);
+    end
+  endtask
+
+  // COMMIT of one bucket while every slice streams lookups of a migrating
+  // bucket that differs from it in one address bit, from the given offset
+  // on. The other bucket is written directly and never staged. No compare
+  // may match it, so every slice commits in the first round.
+  localparam int NEIGHBOR_GROUP = 55;
+
+  task automatic neighbor(input int bucket, input int group, input int other, input int offset);
+    int a;
+    int b;
+    int running;
+    int staged_count;
+    int stalled_count;
+    longint seen_edge;
+    traffic_off();
+    wait_cycles(20);
+    axi_reset(3);
+    wait_link();
+    reg_write(A_AGE, 32'd12, OKAY);
+    reg_write(A_MAX_ROUNDS, 32'd1, OKAY);
+    reg_write(A_IRQ_ENABLE, 32'h9, OKAY);
+    simple_command(OP_CLEAR_IRQ, 32'hF, OKAY);
+    lag_model::irq_status = 4'd0;
+    write_bucket(other, 20, 21, 3);
+    write_group(NEIGHBOR_GROUP, other, 0, 2);
+    a = current_dest(bucket);
+    b = (a == 13) ? 14 : 13;
+    push(bucket, a, b);
+    for (int s = 0; s < 8; s++) begin
+      ingress(s, NEIGHBOR_GROUP, 100, NEVER);
+    end
+    stream_hook_slice = 8;
+    stream_hook_offset = offset;
+    start_sequencer();
+    wait_until(stream_hook_edge + offset + 100);
+    traffic_off();
+    wait_cycles(20);
+
+    read_seq_status(running, staged_count, stalled_count, seen_edge);
+    if (staged_count != 0) begin
+      fail($sformatf("bucket %0d: %0d staged %0d stalled, held back by lookups of bucket %0d", bucket,
+                     staged_count, stalled_count, other));
+      lag_model::irq_status = 4'h1;
+      cancel(bucket, ANY);
+    end else begin
+      entries_freed(seen_edge);
+      do_wait_done(seen_edge);
+      lag_model::irq_status = 4'h8;
+    end
+    reg_expect(A_IRQ_STATUS, 32'(lag_model::irq_status));
+    probe_all(group);
+    for (int s = 0; s < 8; s++) begin
+      if (probe_dest[s] != b) begin
+        fail($sformatf("bucket %0d: slice %0d returns %0d, expected %0d", bucket, s, probe_dest[s], b));
+      end
     end
+    write_bucket(other, 20, 20, 0);
+    $display("COMMIT of bucket %0d with lookups of bucket %0d in flight: every slice committed", bucket, other);
   endtask
 
   task automatic test_erratum();
@@ -1655,40 +1749,66 @@
       step++;
     end
 
-    // The lookup one edge earlier sets the bit at the COMMIT's check edge
+    // The stream that commits is the first one whose first lookup reads the
+    // bucket at the write edge, because the three before it meet the compare
     $display("COMMIT window: stream offsets %0d (busy) and %0d (committed)", low, high);
     if (zone_at[low] != 2) begin
       fail($sformatf("offset %0d: expected a partial commit (the trial slice suppressed), zone %0d", low,
                      zone_at[low]));
     end
-    if (zone_at[high] != 3 || old_at[high] != 3) begin
-      fail($sformatf("offset %0d: expected the revision A erratum, three old results and then the new one (zone %0d, %0d old)",
+    if (zone_at[high] != 4) begin
+      fail($sformatf("offset %0d: expected the new destination from the first lookup of the stream (zone %0d, %0d old)",
                      high, zone_at[high], old_at[high]));
-    end else begin
-      $display("revision A erratum shown: old destination for lookups at COMMIT edge -6, -5, -4, new from -3");
     end
-    if (erratum_seen == 0) begin
-      fail("the packet-order checker saw no erratum window");
+
+    // Streams from COMMIT edge -9 to -4 leave the trial slice migrating while
+    // the other slices commit, and it commits only after RESUME. The QUERY
+    // is registered at least three edges before the COMMIT, because the
+    // COMMIT waits for its reply, so each of these streams starts late
+    // enough for the QUERY to reply idle.
+    for (offset = high - 6; offset < high; offset++) begin
+      if (zone_at[offset] == 0) begin
+        for (int s = 0; s < 8; s++) begin
+          if (s != TRIAL_SLICE) begin
+            ingress(s, 51, 50);
+          end
+        end
+        trial(offset, 1, high, zone, old_count);
+        zone_at[offset] = zone;
+      end
+      if (zone_at[offset] != 2) begin
+        fail($sformatf("offset %0d: expected the trial slice alone to suppress the COMMIT (zone %0d)", offset,
+                       zone_at[offset]));
+      end
     end
+    $display("window closed: streams from COMMIT edge -9 to -4 kept the old destination, from -3 the new one");
 
-    // Both offsets again on a bucket in each bank, with every slice streaming
+    // The window offsets again on a bucket in each bank, with every slice
+    // streaming or with one lookup and a retry, then the committed offset
     for (int i = 0; i < 4; i++) begin
       write_bucket(replay_buckets[i], 13, 0, 0);
       write_group(replay_groups[i], replay_buckets[i], 0, 2);
     end
     for (int i = 0; i < 4; i++) begin
-      replay(replay_buckets[i], replay_groups[i], low, 1);
+      replay(replay_buckets[i], replay_groups[i], high - 1 - i % 3, 1);
+      replay(replay_buckets[i], replay_groups[i], high - 1 - (i + 1) % 3, 1, 1, 1);
       replay(replay_buckets[i], replay_groups[i], high, 0);
     end
 
-    // One lookup in every slice that sets the bit one edge before the COMMIT
-    // reads it holds the bucket back, on a bucket in every activity group
+    // Lookups of a bucket one address bit away never hold the COMMIT back
+    for (int k = 0; k < 10; k++) begin
+      neighbor(replay_buckets[k % 4], replay_groups[k % 4], replay_buckets[k % 4] ^ (1 << k), high - 3);
+    end
+
+    // One lookup in every slice, 7 to 4 edges before the COMMIT, holds the
+    // bucket back through the activity bit or one of the three compares, on
+    // a bucket in every activity group and every offset in every bank
     for (int g = 0; g < 32; g++) begin
       write_bucket(window_bucket(g), 13, 0, 0);
     end
     for (int g = 0; g < 32; g++) begin
       write_group((g % 2 == 0) ? 60 : 28, window_bucket(g), 0, 2);
-      replay(window_bucket(g), (g % 2 == 0) ? 60 : 28, low - 1, 1, 1);
+      replay(window_bucket(g), (g % 2 == 0) ? 60 : 28, high - 1 - (g + g / 4) % 4, 1, 1);
     end
     drain();
   endtask
