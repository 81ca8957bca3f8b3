--- a/tb/lag_top_tests.svh
+++ b/tb/lag_top_tests.svh
@@ -693,6 +693,670 @@
   endtask
 
   // ------------------------------------------------------------------
+  // reset_pairs: two short resets close together, then LINK at its bound
+  // and a table write through the link
+  // ------------------------------------------------------------------
+
+  localparam int CORE_DOMAIN = 0;
+  localparam int AXI_DOMAIN = 1;
+
+  // Group 0 is written with CMD_ADDR and CMD_DATA0 at their reset value of
+  // 0, which disables it, or with a direct mapping to bucket 0. After an AXI
+  // reset the disabling write therefore needs no register write.
+  localparam int PAIR_GROUP = 0;
+  localparam int PAIR_BUCKET = 0;
+  localparam int PAIR_DEST = 37;
+  localparam int PAIR_SPACING_FIRST = -4;
+  localparam int PAIR_SPACING_LAST = 36;
+
+  int pair_domain [2];
+  longint pair_from [2];
+  longint pair_until [2];
+  int pair_history;
+  int pair_count;
+  int pair_failures;
+  int pair_fall_reads;
+
+  function automatic string cycles_text(int count);
+    return count == 1 ? "1 cycle" : $sformatf("%0d cycles", count);
+  endfunction
+
+  function automatic string domain_name(int domain);
+    return domain == CORE_DOMAIN ? "core" : "AXI";
+  endfunction
+
+  function automatic int pair_width(int domain);
+    return domain == AXI_DOMAIN ? 2 : 1;
+  endfunction
+
+  function automatic bit pair_low(int domain, longint e);
+    for (int i = 0; i < 2; i++) begin
+      if (pair_domain[i] == domain && e >= pair_from[i] && e < pair_until[i]) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Drive both resets, each from the edge at which it is first sampled low
+  // to the edge at which it is first sampled high, with the master idle.
+  // axi_rst_n changes only after a rising edge of axi_clk.
+  task automatic pair_drive();
+    longint last;
+    last = pair_until[0] > pair_until[1] ? pair_until[0] : pair_until[1];
+    while (edge_no < last) begin
+      if (pair_low(CORE_DOMAIN, edge_no + 1) && rst_n === 1'b1) begin
+        core_short_reset = 1;
+        core_reset_assert();
+        pair_history = 0;
+      end else if (!pair_low(CORE_DOMAIN, edge_no + 1) && rst_n !== 1'b1) begin
+        rst_n = 1'b1;
+        cmd_count = 0;
+        core_read_count = 0;
+      end
+      if (edge_no % 2 == 0) begin
+        if (pair_low(AXI_DOMAIN, edge_no + 2) && axi_rst_n === 1'b1) begin
+          axi_rst_n = 1'b0;
+          axi_idle();
+          link_up = 0;
+          seq_running = 0;
+          pair_history = 0;
+        end else if (!pair_low(AXI_DOMAIN, edge_no + 2) && axi_rst_n !== 1'b1) begin
+          axi_rst_n = 1'b1;
+          shadow_defaults();
+          irq_enable_model = 4'd0;
+          irq_enable_edge = edge_no;
+          cmd_count = 0;
+          core_read_count = 0;
+        end
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  function automatic logic [31:0] pair_data(int mode);
+    return {2'd0, 2'(mode), 1'b0, 11'd0, 5'd0, 11'(PAIR_BUCKET)};
+  endfunction
+
+  // Lookups of the pair group in every slice after each check write. They
+  // run while the next pair begins, whose first core reset waits for their
+  // results, since a core reset may drop lookups in flight.
+  bit pair_probe_pending = 0;
+  longint pair_probe_from;
+  int pair_probe_mode;
+  string pair_probe_shape;
+
+  task automatic pair_probe_start(input int mode, input string shape);
+    clear_seen();
+    record_results = 1;
+    pair_probe_from = edge_no + 2;
+    for (int s = 0; s < 8; s++) begin
+      ingress(s, PAIR_GROUP, 100, pair_probe_from, pair_probe_from + 1);
+    end
+    pair_probe_mode = mode;
+    pair_probe_shape = shape;
+    pair_probe_pending = 1;
+  endtask
+
+  // Check the last lookups
+  task automatic pair_probe_check(output int added);
+    int errors_before;
+    added = 0;
+    if (!pair_probe_pending) begin
+      return;
+    end
+    errors_before = errors;
+    wait_until(pair_probe_from + 9);
+    record_results = 0;
+    pair_probe_pending = 0;
+    for (int s = 0; s < 8; s++) begin
+      ing_enable[s] = 0;
+      if (seen_count[s] != 1) begin
+        fail($sformatf("%s: slice %0d returned %0d results for one lookup", pair_probe_shape, s, seen_count[s]));
+      end else if (pair_probe_mode == 0 && seen_error[s][0] !== 1'b1) begin
+        fail($sformatf("%s: slice %0d returns destination %0d for group %0d, which the write disabled",
+                       pair_probe_shape, s, seen_dest[s][0], PAIR_GROUP));
+      end else if (pair_probe_mode == 2 && (seen_error[s][0] !== 1'b0 || seen_dest[s][0] != 6'(PAIR_DEST))) begin
+        fail($sformatf("%s: slice %0d returns destination %0d error %0d for group %0d, expected %0d",
+                       pair_probe_shape, s, seen_dest[s][0], seen_error[s][0], PAIR_GROUP, PAIR_DEST));
+      end
+    end
+    added = errors - errors_before;
+    if (added != 0) begin
+      pair_failures++;
+    end
+  endtask
+
+  // Wait out a late or hung link
+  task automatic pair_restore(input longint bound);
+    logic [31:0] data;
+    longint handshake;
+    longint start;
+    start = edge_no;
+    do begin
+      link_read(edge_no, data, handshake);
+    end while (data[0] !== 1'b1 && edge_no - start < 300);
+    if (data[0] === 1'b1) begin
+      $display("  LINK reads 1 at edge %0d, %0d edges after edge %0d", handshake, handshake - bound, bound);
+      link_up = 1;
+      link_up_edge = handshake;
+      return;
+    end
+    $display("  LINK still 0 at edge %0d, restoring the link with a core reset of 10 cycles", handshake);
+    core_reset(10);
+    wait_link();
+    pair_history = 0;
+  endtask
+
+  // One pair. history is the parity of the core-bound accesses since the
+  // last reset, when the first reset of the pair arrives.
+  task automatic pair_case(input int first_domain, input int first_length, input int first_phase,
+                           input int second_domain, input int spacing, input int history);
+    longint start;
+    longint shift;
+    longint latest_low;
+    longint released;
+    longint fall_bound;
+    longint rise_bound;
+    longint handshake;
+    longint aim;
+    logic [31:0] data;
+    int mode;
+    bit axi_in_pair;
+    int errors_before;
+    int added;
+    string shape;
+
+    errors_before = errors;
+    pair_count++;
+
+    // Set the access history
+    if (pair_history % 2 != history) begin
+      reg_read(A_SEQ_STATUS, OKAY, data);
+      pair_history++;
+    end
+
+    // Set the command registers early
+    mode = (newest(TGROUP, PAIR_GROUP) == 64'd0) ? 2 : 0;
+    axi_in_pair = (first_domain == AXI_DOMAIN || second_domain == AXI_DOMAIN);
+    if (!axi_in_pair && (shadow_addr != 32'(PAIR_GROUP) || shadow_data0 != pair_data(mode))) begin
+      set_command_registers(PAIR_GROUP, pair_data(mode), shadow_data1);
+    end
+
+    // Place both resets
+    @(negedge clk);
+    start = edge_no + 2;
+    start += start % 2;
+    pair_domain[0] = first_domain;
+    pair_domain[1] = second_domain;
+    pair_from[0] = start + (spacing < 0 ? -PAIR_SPACING_FIRST : 0) + first_phase;
+    pair_until[0] = pair_from[0] + first_length * pair_width(first_domain);
+    pair_from[1] = pair_from[0] + spacing;
+    pair_until[1] = pair_from[1] + pair_width(second_domain);
+    shift = 0;
+    for (int i = 0; i < 2; i++) begin
+      if (pair_probe_pending && pair_domain[i] == CORE_DOMAIN && pair_from[i] + shift < pair_probe_from + 10) begin
+        shift = pair_probe_from + 10 - pair_from[i];
+      end
+    end
+    shift += shift % 2;
+    for (int i = 0; i < 2; i++) begin
+      pair_from[i] += shift;
+      pair_until[i] += shift;
+    end
+    shape = $sformatf("pair %0d: %s reset of %s at edge %0d, %s reset of 1 cycle at edge %0d, history parity %0d",
+                      pair_count, domain_name(first_domain), cycles_text(first_length), pair_from[0],
+                      domain_name(second_domain), pair_from[1], history);
+    if (verbose) begin
+      $display("%s", shape);
+    end
+    pair_drive();
+
+    // Take the bounds from the monitor
+    latest_low = -1;
+    released = -1;
+    if (first_domain == CORE_DOMAIN || second_domain == CORE_DOMAIN) begin
+      latest_low = core_low_edge;
+      released = core_high_edge;
+    end
+    if (first_domain == AXI_DOMAIN || second_domain == AXI_DOMAIN) begin
+      if (axi_low_edge > latest_low) begin
+        latest_low = axi_low_edge;
+      end
+      if (axi_high_edge > released) begin
+        released = axi_high_edge;
+      end
+    end
+    if (released != edge_no) begin
+      fail($sformatf("bench: %s: later release sampled at edge %0d, driven for %0d", shape, released, edge_no));
+    end
+    fall_bound = latest_low + LINK_FALL_EDGES;
+    fall_bound += fall_bound % 2;
+    rise_bound = released + LINK_RISE_EDGES;
+    rise_bound += rise_bound % 2;
+
+    // Poll LINK from the fall bound of the later reset, where a read
+    // reaches it, and at the rise bound. A 1 read before the fall bound can
+    // be the value from before that reset, so polling starts there.
+    aim = fall_bound;
+    forever begin
+      link_read(aim, data, handshake);
+      if (handshake == fall_bound) begin
+        pair_fall_reads++;
+      end
+      if (handshake == fall_bound && data[0] !== 1'b0) begin
+        fail($sformatf("%s: LINK reads 1 at edge %0d, 8 edges after the reset at edge %0d", shape, handshake,
+                       latest_low));
+      end
+      if (data[0] === 1'b1) begin
+        link_up = 1;
+        link_up_edge = handshake;
+        break;
+      end
+      if (handshake >= rise_bound) begin
+        fail($sformatf("%s: LINK reads 0 at edge %0d, %0d edges after the later reset was released at edge %0d",
+                       shape, handshake, handshake - released, released));
+        pair_restore(rise_bound);
+        break;
+      end
+      aim = (edge_no + 14 > rise_bound) ? rise_bound : edge_no;
+    end
+
+    // Write through the link
+    pair_probe_check(added);
+    errors_before += added;
+    if (shadow_addr != 32'(PAIR_GROUP) || shadow_data0 != pair_data(mode)) begin
+      set_command_registers(PAIR_GROUP, pair_data(mode), shadow_data1);
+    end
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      write_group(PAIR_GROUP, PAIR_BUCKET, 0, mode, OKAY);
+      if (newest(TGROUP, PAIR_GROUP) == {40'd0, 2'(mode), 11'd0, 11'(PAIR_BUCKET)}) begin
+        pair_history++;
+        break;
+      end
+      $display("  %s: write refused after LINK read 1 at edge %0d", shape, link_up_edge);
+      pair_history = 0;
+      pair_restore(edge_no);
+    end
+    pair_probe_start(mode, shape);
+    if (errors != errors_before) begin
+      pair_failures++;
+    end
+  endtask
+
+  // Sweep the second reset
+  task automatic pair_series(input int first_domain, input int first_length, input int first_phase,
+                             input int second_domain, input int history);
+    int count;
+    int failures;
+    string place;
+    count = pair_count;
+    failures = pair_failures;
+    for (int spacing = PAIR_SPACING_FIRST; spacing <= PAIR_SPACING_LAST; spacing++) begin
+      if (second_domain == AXI_DOMAIN && (first_phase + spacing) % 2 != 0) begin
+        continue;
+      end
+      pair_case(first_domain, first_length, first_phase, second_domain, spacing, history);
+    end
+    if (first_phase == 0) begin
+      place = "at an axi_clk edge";
+    end else begin
+      place = "between axi_clk edges";
+    end
+    $display("%s reset of %s %s, %s reset of 1 cycle %0d to %0d edges after, history parity %0d: %0d pairs, %0d failed, edge %0d",
+             domain_name(first_domain), cycles_text(first_length), place, domain_name(second_domain),
+             PAIR_SPACING_FIRST, PAIR_SPACING_LAST, history, pair_count - count, pair_failures - failures, edge_no);
+  endtask
+
+  // The parity of the core-bound accesses made before the first reset
+  // moves the spacing at which the second reset meets the link coming back.
+  // Each pair leaves one command behind it, so parity 1 costs nothing and
+  // parity 0 costs a core register read.
+  task automatic test_reset_pairs();
+    int added;
+    watchdog_cycles = 200000;
+    bready_mode = 0;
+    power_on_reset();
+    write_bucket(PAIR_BUCKET, PAIR_DEST, 0, 0);
+    write_group(PAIR_GROUP, PAIR_BUCKET, 0, 2);
+    pair_history = 2;
+    pair_count = 0;
+    pair_failures = 0;
+    pair_fall_reads = 0;
+
+    // Start either reset on an axi_clk edge
+    for (int first_domain = CORE_DOMAIN; first_domain <= AXI_DOMAIN; first_domain++) begin
+      for (int length = 1; length <= 3; length++) begin
+        for (int second_domain = CORE_DOMAIN; second_domain <= AXI_DOMAIN; second_domain++) begin
+          pair_series(first_domain, length, 0, second_domain, 1);
+        end
+      end
+    end
+
+    // Start between axi_clk edges
+    for (int second_domain = CORE_DOMAIN; second_domain <= AXI_DOMAIN; second_domain++) begin
+      pair_series(CORE_DOMAIN, 1, 1, second_domain, 1);
+    end
+
+    // Repeat with an even history
+    for (int phase = 0; phase < 2; phase++) begin
+      pair_series(CORE_DOMAIN, 1, phase, CORE_DOMAIN, 0);
+    end
+
+    pair_probe_check(added);
+    $display("reset pairs: %0d run, %0d failed, LINK read at the fall bound in %0d", pair_count, pair_failures,
+             pair_fall_reads);
+    drain();
+  endtask
+
+  // ------------------------------------------------------------------
+  // axi_reset_cut: a one-cycle AXI reset at every offset of a pending
+  // core-bound access. No response of that access may follow the reset.
+  // ------------------------------------------------------------------
+
+  // A direct group moved among three buckets of their own destinations
+  localparam int CUT_GROUP = 50;
+  localparam int CUT_BUCKET = BUCKETS - 94;
+  localparam longint CUT_WATCH_EDGES = 24;
+
+  bit cut_watch = 0;
+  bit cut_write;
+  longint cut_low;
+  longint cut_release;
+  bit cut_last_bvalid;
+  bit cut_last_b_hs;
+  bit cut_last_rvalid;
+  bit cut_last_r_hs;
+  bit cut_last_reset;
+  bit cut_stale;
+  int cut_base;
+  int cut_executed;
+  int cut_dropped;
+  int cut_answered;
+
+  function automatic int cut_dest(int index);
+    return 11 * (index + 1);
+  endfunction
+
+  // Responses and readies around the reset, at each rising edge of axi_clk.
+  // A stale response is reported once per case.
+  always @(sample_ev) begin
+    longint e;
+    e = edge_no + 1;
+    if (cut_watch && e % 2 == 0) begin
+      if (e >= cut_release && cut_write && s_axi_bvalid !== 1'b0 && !cut_stale) begin
+        fail($sformatf("BVALID %b at edge %0d, after axi_rst_n was low at %0d and high again at %0d, with no write since",
+                       s_axi_bvalid, e, cut_low, cut_release));
+        cut_stale = 1;
+      end
+      if (e >= cut_release && !cut_write && s_axi_rvalid !== 1'b0 && !cut_stale) begin
+        fail($sformatf("RVALID %b at edge %0d, after axi_rst_n was low at %0d and high again at %0d, with no read since",
+                       s_axi_rvalid, e, cut_low, cut_release));
+        cut_stale = 1;
+      end
+      if (cut_last_bvalid && !cut_last_b_hs && !cut_last_reset && s_axi_bvalid !== 1'b1) begin
+        fail($sformatf("BVALID withdrawn at edge %0d without its handshake, axi_rst_n high at edge %0d", e, e - 2));
+      end
+      if (cut_last_rvalid && !cut_last_r_hs && !cut_last_reset && s_axi_rvalid !== 1'b1) begin
+        fail($sformatf("RVALID withdrawn at edge %0d without its handshake, axi_rst_n high at edge %0d", e, e - 2));
+      end
+      if (e >= cut_low + 2 && e <= cut_release &&
+          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
+        fail($sformatf("awready %b wready %b arready %b at edge %0d, axi_rst_n first low at %0d",
+                       s_axi_awready, s_axi_wready, s_axi_arready, e, cut_low));
+      end
+      cut_last_bvalid = (s_axi_bvalid === 1'b1);
+      cut_last_b_hs = cut_last_bvalid && s_axi_bready;
+      cut_last_rvalid = (s_axi_rvalid === 1'b1);
+      cut_last_r_hs = cut_last_rvalid && s_axi_rready;
+      cut_last_reset = (axi_rst_n !== 1'b1);
+    end
+  end
+
+  // One case, driven directly at the ports: the access with its response
+  // ready held at one level, axi_rst_n first sampled low at H + offset and
+  // high two clk edges later, and in that cycle a following access of the
+  // other direction. An idle slave takes an access at the second axi_clk
+  // edge at which it is presented, which places H.
+  task automatic cut_case(input bit write, input int offset, input bit ready);
+    longint handshake;
+    longint issue;
+    longint taken;
+    longint limit;
+    int resp;
+    int new_base;
+    bit following_done;
+    logic [63:0] value;
+    logic [31:0] data;
+    string name;
+    string outcome;
+
+    if (write) begin
+      name = $sformatf("CMD write of WR_GROUP, BREADY %0d, axi_rst_n low at H+%0d", ready, offset);
+    end else begin
+      name = $sformatf("SEQ_STATUS read, RREADY %0d, axi_rst_n low at H+%0d", ready, offset);
+    end
+    new_base = (cut_base + 1) % 3;
+    value = {40'd0, 2'd2, 11'd0, 11'(CUT_BUCKET + new_base)};
+    if (write) begin
+      set_command_registers(CUT_GROUP, {2'd0, 2'd2, 1'b0, 11'd0, 5'd0, 11'(CUT_BUCKET + new_base)}, shadow_data1);
+    end
+
+    // Present the access
+    axi_step();
+    handshake = edge_no + 4;
+    cut_low = handshake + offset;
+    cut_release = cut_low + 2;
+    cut_write = write;
+    cut_last_bvalid = 0;
+    cut_last_b_hs = 0;
+    cut_last_rvalid = 0;
+    cut_last_r_hs = 0;
+    cut_last_reset = 0;
+    cut_stale = 0;
+    cut_watch = 1;
+    issue_number = -1;
+    if (write) begin
+      prepare_write(TGROUP, CUT_GROUP, value);
+      s_axi_awaddr = A_CMD;
+      s_axi_wdata = 32'(OP_WR_GROUP);
+      s_axi_wstrb = 4'hF;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+    end else begin
+      s_axi_araddr = A_SEQ_STATUS;
+      s_axi_arvalid = 1'b1;
+    end
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    issue = 0;
+    taken = 0;
+    resp = LOST;
+    data = 32'd0;
+
+    // Follow the access until the reset
+    while (edge_no < cut_low - 2) begin
+      axi_step();
+      if (s_axi_awvalid && aw_hs_edge == edge_no) begin
+        s_axi_awvalid = 1'b0;
+      end
+      if (s_axi_wvalid && w_hs_edge == edge_no) begin
+        s_axi_wvalid = 1'b0;
+      end
+      if (s_axi_arvalid && ar_hs_edge == edge_no) begin
+        s_axi_arvalid = 1'b0;
+      end
+      if (issue == 0 && !s_axi_awvalid && !s_axi_wvalid && !s_axi_arvalid) begin
+        issue = edge_no;
+        if (write) begin
+          command_issued(issue);
+          s_axi_bready = ready;
+        end else begin
+          s_axi_rready = ready;
+        end
+      end else if (s_axi_bready && b_hs_edge == edge_no) begin
+        taken = edge_no;
+        resp = int'(b_resp_at);
+        s_axi_bready = 1'b0;
+      end else if (s_axi_rready && r_hs_edge == edge_no) begin
+        taken = edge_no;
+        resp = int'(r_resp_at);
+        data = r_data_at;
+        s_axi_rready = 1'b0;
+      end
+    end
+    axi_rst_n = 1'b0;
+    axi_idle();
+    link_up = 0;
+    seq_running = 0;
+
+    // Release with the next access
+    axi_step();
+    axi_rst_n = 1'b1;
+    shadow_defaults();
+    irq_enable_model = 4'd0;
+    irq_enable_edge = edge_no;
+    cmd_count = 0;
+    core_read_count = 0;
+    if (write) begin
+      s_axi_araddr = A_ID;
+      s_axi_arvalid = 1'b1;
+      s_axi_rready = 1'b1;
+    end else begin
+      s_axi_awaddr = A_CMD_ADDR;
+      s_axi_wdata = 32'(CUT_GROUP);
+      s_axi_wstrb = 4'hF;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+      s_axi_bready = 1'b1;
+    end
+
+    // Watch the next access
+    following_done = 0;
+    limit = cut_release + 60;
+    while (!following_done || edge_no < cut_release + CUT_WATCH_EDGES) begin
+      axi_step();
+      if (s_axi_arvalid && ar_hs_edge == edge_no) begin
+        s_axi_arvalid = 1'b0;
+      end
+      if (s_axi_awvalid && aw_hs_edge == edge_no) begin
+        s_axi_awvalid = 1'b0;
+      end
+      if (s_axi_wvalid && w_hs_edge == edge_no) begin
+        s_axi_wvalid = 1'b0;
+      end
+      if (s_axi_rready && r_hs_edge == edge_no) begin
+        following_done = 1;
+        s_axi_rready = 1'b0;
+        if (r_resp_at != OKAY || r_data_at != {16'h4C41, 16'(BUCKETS)}) begin
+          fail($sformatf("%s: ID read presented at edge %0d: response %0d data %08h", name, cut_release,
+                         r_resp_at, r_data_at));
+        end
+      end
+      if (s_axi_bready && b_hs_edge == edge_no) begin
+        following_done = 1;
+        s_axi_bready = 1'b0;
+        shadow_addr = 32'(CUT_GROUP);
+        if (b_resp_at != OKAY) begin
+          fail($sformatf("%s: CMD_ADDR write presented at edge %0d: response %0d", name, cut_release, b_resp_at));
+        end
+      end
+      if (!following_done && edge_no > limit) begin
+        fail($sformatf("%s: access presented at edge %0d not completed", name, cut_release));
+        break;
+      end
+    end
+    cut_watch = 0;
+    axi_idle();
+    issue_action = ACT_NONE;
+    if ((offset == 0) != (issue == 0) || (issue != 0 && issue != handshake)) begin
+      fail($sformatf("bench: %s: access taken at edge %0d, H expected at %0d", name, issue, handshake));
+    end
+    if (resp != LOST && resp != OKAY) begin
+      fail($sformatf("%s: response %0d before the reset", name, resp));
+    end
+
+    // Once the link is back, the cut write shows in every slice or in none.
+    // A write answered OKAY shows, and one never taken does not.
+    if (write) begin
+      record_write(TGROUP, CUT_GROUP, value, resp, issue, taken, resp == LOST);
+    end
+    wait_link();
+    if (write) begin
+      probe_all(CUT_GROUP);
+      for (int s = 0; s < 8; s++) begin
+        if (probe_dest[s] != probe_dest[0] ||
+            (probe_dest[0] != cut_dest(cut_base) && probe_dest[0] != cut_dest(new_base))) begin
+          fail($sformatf("%s: slice %0d returns %0d, slice 0 %0d, for a write from %0d to %0d", name, s,
+                         probe_dest[s], probe_dest[0], cut_dest(cut_base), cut_dest(new_base)));
+        end
+      end
+      if (resp == OKAY && probe_dest[0] != cut_dest(new_base)) begin
+        fail($sformatf("%s: write answered OKAY not executed", name));
+      end
+      if (issue == 0 && probe_dest[0] != cut_dest(cut_base)) begin
+        fail($sformatf("%s: write executed without its handshake", name));
+      end
+      if (resp == OKAY) begin
+        cut_answered++;
+      end else if (probe_dest[0] == cut_dest(new_base)) begin
+        cut_executed++;
+      end else begin
+        cut_dropped++;
+      end
+      if (probe_dest[0] == cut_dest(new_base)) begin
+        cut_base = new_base;
+      end
+    end else if (resp == OKAY && data != 32'd0) begin
+      fail($sformatf("%s: SEQ_STATUS read %08h before the reset", name, data));
+    end
+
+    // Check later core-bound accesses
+    cut_base = (cut_base + 2) % 3;
+    write_group(CUT_GROUP, CUT_BUCKET + cut_base, 0, 2, OKAY);
+    expect_probe(CUT_GROUP, cut_dest(cut_base), name);
+    reg_expect(A_SEQ_STATUS, 32'd0);
+    outcome = "response cut";
+    if (resp == OKAY) begin
+      outcome = "answered OKAY before the reset";
+    end else if (issue == 0) begin
+      outcome = "never taken";
+    end
+    $display("%s: H at edge %0d, %s, LINK back at edge %0d", name, handshake, outcome, link_up_edge);
+  endtask
+
+  task automatic test_axi_reset_cut();
+    int errors_before;
+    int failed;
+    bready_mode = 0;
+    power_on_reset();
+    for (int i = 0; i < 3; i++) begin
+      write_bucket(CUT_BUCKET + i, cut_dest(i), 0, 0);
+    end
+    cut_base = 0;
+    write_group(CUT_GROUP, CUT_BUCKET, 0, 2);
+    cut_executed = 0;
+    cut_dropped = 0;
+    cut_answered = 0;
+    failed = 0;
+    for (int write = 1; write >= 0; write--) begin
+      for (int ready = 1; ready >= 0; ready--) begin
+        for (int offset = 0; offset <= 16; offset += 2) begin
+          errors_before = errors;
+          cut_case(write, offset, ready);
+          if (errors != errors_before) begin
+            failed++;
+          end
+        end
+      end
+    end
+    $display("cut writes: %0d answered before the reset, %0d executed without a response, %0d not executed",
+             cut_answered, cut_executed, cut_dropped);
+    $display("AXI resets on pending accesses: 36 cases, %0d failed", failed);
+    drain();
+  endtask
+
+  // ------------------------------------------------------------------
   // collide: table writes under lookups of the same entry in every cycle
   // ------------------------------------------------------------------
 
@@ -2371,6 +3035,9 @@
       "saturation": test_id = 11;
       "activity": test_id = 12;
       "ecc_log": test_id = 13;
+      "reset_pairs": test_id = 14;
+      "axi_reset_cut": test_id = 15;
+      "short_resets": test_id = 16;
       default: begin
         fail($sformatf("unknown test %s", name));
         test_id = -1;
@@ -2439,6 +3106,26 @@
     test_done = 1;
   end
 
+  initial begin
+    wait (test_id == 14);
+    test_reset_pairs();
+    test_done = 1;
+  end
+
+  initial begin
+    wait (test_id == 15);
+    test_axi_reset_cut();
+    test_done = 1;
+  end
+
+  // Both short-reset tests in one run, as the sign-off bench runs them
+  initial begin
+    wait (test_id == 16);
+    test_reset_pairs();
+    test_axi_reset_cut();
+    test_done = 1;
+  end
+
   // ------------------------------------------------------------------
   // Bucket bank backdoor and bucket sweeps
   // ------------------------------------------------------------------
