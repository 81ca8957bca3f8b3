--- a/model/lag_model.sv
+++ b/model/lag_model.sv
@@ -684,7 +684,8 @@
       end
       irq_status[2] = 1'b1;
     end
-    if (!ecc_log_valid[slice]) begin
+    // Log the first event, and the first uncorrectable one over a corrected one
+    if (!ecc_log_valid[slice] || (kind == 2 && !ecc_log_uncorrectable[slice])) begin
       ecc_log_valid[slice] = 1;
       ecc_log_uncorrectable[slice] = (kind == 2);
       ecc_log_bucket[slice] = bucket;
--- a/tb/lag_top_tests.svh
+++ b/tb/lag_top_tests.svh
@@ -955,6 +955,245 @@
   endtask
 
   // ------------------------------------------------------------------
+  // ecc_log: the log keeps the first uncorrectable event in preference
+  // ------------------------------------------------------------------
+
+  // Each of two slices looks up its own two corrected and two
+  // uncorrectable buckets, each behind a direct group
+  localparam int TARGET_CORRECTED_A = 0;
+  localparam int TARGET_CORRECTED_B = 1;
+  localparam int TARGET_UNCORRECTABLE_A = 2;
+  localparam int TARGET_UNCORRECTABLE_B = 3;
+  localparam int LOG_BUCKET_BASE = 640;
+  localparam int LOG_GROUP_BASE = 40;
+
+  function automatic int log_bucket(int index, int target);
+    return LOG_BUCKET_BASE + 8 * index + target;
+  endfunction
+
+  function automatic int log_group(int index, int target);
+    return LOG_GROUP_BASE + 4 * index + target;
+  endfunction
+
+  function automatic bit target_uncorrectable(int target);
+    return target >= TARGET_UNCORRECTABLE_A;
+  endfunction
+
+  function automatic string slice_names(input int slice_list [$]);
+    if (slice_list.size() == 1) begin
+      return $sformatf("slice %0d", slice_list[0]);
+    end
+    return $sformatf("slices %0d and %0d", slice_list[0], slice_list[1]);
+  endfunction
+
+  task automatic log_fresh();
+    simple_command(OP_CLEAR_ECC, 32'd0, OKAY);
+    simple_command(OP_CLEAR_IRQ, 32'hF, OKAY);
+    check_ecc_registers();
+  endtask
+
+  // One lookup per cycle in every listed slice, of each target in turn.
+  // With mirror set, the second slice takes the other kind of event in
+  // every cycle.
+  task automatic log_lookups(input int slice_list [$], input int targets [$], input bit mirror = 0);
+    int target;
+    @(posedge clk);
+    foreach (targets[k]) begin
+      foreach (slice_list[i]) begin
+        target = (mirror && i == 1) ? targets[k] ^ 2 : targets[k];
+        ingress(slice_list[i], log_group(i, target), 100);
+      end
+      @(posedge clk);
+    end
+    traffic_off();
+    wait_cycles(30);
+  endtask
+
+  // Every listed slice logs its own bucket of one target
+  task automatic expect_log(input int slice_list [$], input int target, input string why);
+    logic [31:0] data;
+    logic [31:0] expected;
+    foreach (slice_list[i]) begin
+      expected = {1'b1, target_uncorrectable(target), 19'd0, 11'(log_bucket(i, target))};
+      reg_read(A_ECC_LOG + 12'(4 * slice_list[i]), OKAY, data);
+      if (data !== expected) begin
+        fail($sformatf("slice %0d: ECC_LOG reads %08h after %s, expected %08h", slice_list[i], data, why,
+                       expected));
+      end
+    end
+    check_ecc_registers();
+  endtask
+
+  // Lookups in every cycle until stopped, each listed slice taking the
+  // targets in turn from its own phase
+  bit log_stream_stop = 0;
+
+  task automatic log_stream(input int slice_list [$], input int targets [$], output int issued);
+    issued = 0;
+    @(posedge clk);
+    while (!log_stream_stop) begin
+      foreach (slice_list[i]) begin
+        ingress(slice_list[i], log_group(i, targets[(issued + i) % targets.size()]), 100);
+      end
+      issued++;
+      @(posedge clk);
+    end
+    traffic_off();
+  endtask
+
+  // A CLEAR_ECC in the midst of a stream. The ports do not fix the edge at
+  // which the clear meets a lookup's event, so the count after the clear
+  // shows which lookup came first after it. The model then clears the
+  // slice and takes that lookup and every later one again.
+  task automatic log_clear_stream(input int slice_list [$], input int targets [$], input int delay);
+    int issued;
+    int first;
+    int target;
+    int s;
+    string kind;
+    logic [31:0] data;
+    log_fresh();
+    clear_seen();
+    record_results = 1;
+    log_stream_stop = 0;
+    fork
+      log_stream(slice_list, targets, issued);
+      begin
+        wait_cycles(delay);
+        simple_command(OP_CLEAR_ECC, 32'd0, OKAY);
+        log_stream_stop = 1;
+      end
+    join
+    drain();
+    record_results = 0;
+
+    foreach (slice_list[i]) begin
+      s = slice_list[i];
+      if (seen_count[s] != issued) begin
+        fail($sformatf("bench: slice %0d returned %0d results for %0d lookups", s, seen_count[s], issued));
+        continue;
+      end
+      for (int j = 0; j < issued; j++) begin
+        if (seen_error[s][j] != target_uncorrectable(targets[(j + i) % targets.size()])) begin
+          fail($sformatf("bench: slice %0d lookup %0d of the stream is not of the target sent", s, j));
+        end
+      end
+      reg_read(A_ECC_COUNT + 12'(4 * s), OKAY, data);
+      first = issued - int'(data[31:16]) - int'(data[15:0]);
+      if (first < 1 || first >= issued) begin
+        fail($sformatf("slice %0d: %0d of %0d lookups counted after a CLEAR_ECC in their midst", s,
+                       issued - first, issued));
+        continue;
+      end
+      target = targets[(first + i) % targets.size()];
+      kind = target_uncorrectable(target) ? "uncorrectable" : "corrected";
+      $display("slice %0d: CLEAR_ECC cleared %0d of %0d lookups, the first after it (edge %0d) is %s in bucket %0d",
+               s, first, issued, seen_accept[s][first], kind, log_bucket(i, target));
+
+      // Replay from the first lookup after the clear
+      lag_model::ecc_corrected[s] = 0;
+      lag_model::ecc_uncorrectable[s] = 0;
+      lag_model::ecc_log_valid[s] = 0;
+      lag_model::ecc_log_uncorrectable[s] = 0;
+      lag_model::ecc_log_bucket[s] = 0;
+      for (int j = first; j < issued; j++) begin
+        target = targets[(j + i) % targets.size()];
+        ecc_event(s, target_uncorrectable(target) ? 2 : 1, log_bucket(i, target), seen_accept[s][j] + 9);
+      end
+    end
+    check_ecc_registers();
+  endtask
+
+  task automatic ecc_log_cases(input int slice_list [$]);
+    string name;
+    name = slice_names(slice_list);
+
+    // A corrected event then an uncorrectable one
+    $display("%s: corrected then uncorrectable, edge %0d", name, edge_no);
+    log_fresh();
+    log_lookups(slice_list, '{TARGET_CORRECTED_A});
+    expect_log(slice_list, TARGET_CORRECTED_A, "a corrected event");
+    log_lookups(slice_list, '{TARGET_CORRECTED_B});
+    expect_log(slice_list, TARGET_CORRECTED_A, "a second corrected event");
+    log_lookups(slice_list, '{TARGET_UNCORRECTABLE_A});
+    expect_log(slice_list, TARGET_UNCORRECTABLE_A, "an uncorrectable event after corrected ones");
+    log_fresh();
+    log_lookups(slice_list, '{TARGET_CORRECTED_B, TARGET_CORRECTED_A, TARGET_UNCORRECTABLE_B,
+                              TARGET_UNCORRECTABLE_A});
+    expect_log(slice_list, TARGET_UNCORRECTABLE_B, "two corrected and two uncorrectable events back to back");
+
+    // An uncorrectable event then a corrected one
+    $display("%s: uncorrectable then corrected, edge %0d", name, edge_no);
+    log_fresh();
+    log_lookups(slice_list, '{TARGET_UNCORRECTABLE_A});
+    expect_log(slice_list, TARGET_UNCORRECTABLE_A, "an uncorrectable event");
+    log_lookups(slice_list, '{TARGET_CORRECTED_A});
+    expect_log(slice_list, TARGET_UNCORRECTABLE_A, "a corrected event after an uncorrectable one");
+    log_fresh();
+    log_lookups(slice_list, '{TARGET_UNCORRECTABLE_B, TARGET_CORRECTED_B, TARGET_CORRECTED_A});
+    expect_log(slice_list, TARGET_UNCORRECTABLE_B, "corrected events right after an uncorrectable one");
+
+    // Two uncorrectable events
+    $display("%s: two uncorrectable events, edge %0d", name, edge_no);
+    log_fresh();
+    log_lookups(slice_list, '{TARGET_UNCORRECTABLE_A});
+    log_lookups(slice_list, '{TARGET_UNCORRECTABLE_B});
+    expect_log(slice_list, TARGET_UNCORRECTABLE_A, "a second uncorrectable event");
+    log_fresh();
+    log_lookups(slice_list, '{TARGET_UNCORRECTABLE_B, TARGET_UNCORRECTABLE_A});
+    expect_log(slice_list, TARGET_UNCORRECTABLE_B, "two uncorrectable events back to back");
+
+    // Opposite orders in the two slices in the same cycles
+    if (slice_list.size() > 1) begin
+      $display("%s: corrected then uncorrectable in one, the reverse in the other, edge %0d", name, edge_no);
+      log_fresh();
+      log_lookups(slice_list, '{TARGET_CORRECTED_A, TARGET_UNCORRECTABLE_A}, 1);
+      expect_log(slice_list, TARGET_UNCORRECTABLE_A, "events of opposite kinds in the same cycles");
+    end
+
+    // Events in every cycle across a CLEAR_ECC
+    $display("%s: uncorrectable events across a CLEAR_ECC, edge %0d", name, edge_no);
+    log_clear_stream(slice_list, '{TARGET_UNCORRECTABLE_A, TARGET_UNCORRECTABLE_B}, 2);
+    $display("%s: corrected and uncorrectable events across a CLEAR_ECC, edge %0d", name, edge_no);
+    log_clear_stream(slice_list, '{TARGET_CORRECTED_A, TARGET_UNCORRECTABLE_A, TARGET_CORRECTED_B,
+                                   TARGET_UNCORRECTABLE_B}, 3);
+
+    // A core reset with a logged event
+    $display("%s: core reset with a logged event, edge %0d", name, edge_no);
+    log_fresh();
+    log_lookups(slice_list, '{TARGET_CORRECTED_A, TARGET_UNCORRECTABLE_B});
+    expect_log(slice_list, TARGET_UNCORRECTABLE_B, "a corrected and an uncorrectable event");
+    expect_irq(1'b1, IRQ_LAG, "ECC events enabled");
+    core_reset(10);
+    wait_link();
+    if (irq !== 1'b0) begin
+      fail("irq high after a core reset");
+    end
+    check_ecc_registers();
+    log_lookups(slice_list, '{TARGET_CORRECTED_B});
+    expect_log(slice_list, TARGET_CORRECTED_B, "the first event after a core reset");
+    log_lookups(slice_list, '{TARGET_UNCORRECTABLE_A});
+    expect_log(slice_list, TARGET_UNCORRECTABLE_A, "an uncorrectable event after a core reset");
+  endtask
+
+  task automatic test_ecc_log();
+    power_on_reset();
+    for (int i = 0; i < 2; i++) begin
+      write_bucket(log_bucket(i, TARGET_CORRECTED_A), 20 + 4 * i, 0, 0, 1);
+      write_bucket(log_bucket(i, TARGET_CORRECTED_B), 21 + 4 * i, 0, 0, 2);
+      write_bucket(log_bucket(i, TARGET_UNCORRECTABLE_A), 22 + 4 * i, 0, 0, 3);
+      write_bucket(log_bucket(i, TARGET_UNCORRECTABLE_B), 23 + 4 * i, 0, 0, 3);
+      for (int target = 0; target < 4; target++) begin
+        write_group(log_group(i, target), log_bucket(i, target), 0, 2);
+      end
+    end
+    reg_write(A_IRQ_ENABLE, 32'h6, OKAY);
+    ecc_log_cases('{6});
+    ecc_log_cases('{1, 4});
+    drain();
+  endtask
+
+  // ------------------------------------------------------------------
   // edges: range edges, modes and member counts
   // ------------------------------------------------------------------
 
@@ -2131,6 +2370,7 @@
       "secded": test_id = 10;
       "saturation": test_id = 11;
       "activity": test_id = 12;
+      "ecc_log": test_id = 13;
       default: begin
         fail($sformatf("unknown test %s", name));
         test_id = -1;
@@ -2193,6 +2433,12 @@
     test_done = 1;
   end
 
+  initial begin
+    wait (test_id == 13);
+    test_ecc_log();
+    test_done = 1;
+  end
+
   // ------------------------------------------------------------------
   // Bucket bank backdoor and bucket sweeps
   // ------------------------------------------------------------------
