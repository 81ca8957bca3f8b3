// Test sequences of lag_top_tb

  // ------------------------------------------------------------------
  // Table set-ups
  // ------------------------------------------------------------------

  function automatic int current_dest(int bucket);
    return int'(newest(TBUCKET, bucket) & 64'h3F);
  endfunction

  // Sixty-four buckets in pairs, one pair in each activity group of 32
  // buckets. Pair j holds buckets 32j + 2(j mod 16) and the next one, so the
  // pairs reach all four banks and both slots of a word.
  function automatic int base_bucket(int index);
    return 32 * (index / 2) + 2 * ((index / 2) % 16) + index % 2;
  endfunction

  // The last sixteen buckets are the cold ones that migrate under traffic
  function automatic int cold_bucket(int index);
    return base_bucket(48 + index % 16);
  endfunction

  // Hot hashed groups 0 to 23 over pairs 0 to 23, mirrored in groups 32 to 55
  // of the other macro, cold groups 24 to 31 over pairs 24 to 31, a direct
  // group and three groups that fail
  task automatic setup_base();
    $display("setting up the base tables");
    for (int i = 0; i < 64; i++) begin
      write_bucket(base_bucket(i), (i / 4 * 5 + 3) % 64, 0, 0);
    end
    for (int j = 0; j < 32; j++) begin
      write_group(j, base_bucket(2 * j), 2, 1);
    end
    for (int j = 0; j < 24; j++) begin
      write_group(32 + j, base_bucket(2 * j), 2, 1);
    end
    write_group(56, base_bucket(7), 0, 2);
    write_group(57, 0, 0, 1);
    write_group(58, 3, 4, 0);
    write_group(59, 3, 4, 3);
    write_list(0, 64'h2);
    write_list(1, 64'h4);
    write_list(2, (64'd1 << 5) | (64'd1 << 9));
    write_list(3, (64'd1 << 17) | (64'd1 << 33) | (64'd1 << 62));
    write_list(4, 64'd1 << 63);
    write_list(128, 64'h1);
    write_list(200, 64'h8);
    write_list(255, (64'd1 << 4) | (64'd1 << 40));
    write_member(0, member_value(0, 0, 0));
    write_member(1, member_value(1, 20, 1));
    write_member(2, member_value(2, 30, 3));
    write_member(3, member_value(3, 5, 7));
    write_member(4, member_value(10, 40, 1));
    write_member(5, member_value(0, 0, 0));
    write_member(9, member_value(4, 2, 9));
    write_member(17, member_value(5, 60, 13));
    write_member(33, member_value(0, 1, 1));
    write_member(40, member_value(7, 11, 5));
    write_member(62, member_value(10, 63, 63));
    write_member(63, member_value(1, 44, 0));
    ing_pick_size = 1024;
    for (int i = 0; i < 1024; i++) begin
      if (i < 896) begin
        ing_pick[i] = (i % 48 < 24) ? i % 48 : 8 + i % 48;
      end else if (i < 1016) begin
        ing_pick[i] = 56 + i % 4;
      end else begin
        ing_pick[i] = 24 + i % 8;
      end
    end
    egr_pick[0] = 0;
    egr_pick[1] = 0;
    egr_pick[2] = 0;
    egr_pick[3] = 0;
    egr_pick[4] = 1;
    egr_pick[5] = 1;
    egr_pick[6] = 1;
    egr_pick[7] = 128;
    egr_pick[8] = 128;
    egr_pick[9] = 200;
    egr_pick[10] = 200;
    egr_pick[11] = 4;
    egr_pick[12] = 2;
    egr_pick[13] = 2;
    egr_pick[14] = 3;
    egr_pick[15] = 255;
  endtask

  task automatic traffic_all(input int ing_rate, input int egr_rate);
    for (int s = 0; s < 8; s++) begin
      ingress(s, -1, ing_rate);
      egress(s, -1, egr_rate);
    end
  endtask

  // Push a batch of cold buckets to new destinations
  task automatic push_batch(input int first, input int count);
    int b;
    for (int i = 0; i < count; i++) begin
      b = cold_bucket(first + i);
      push(b, current_dest(b), (current_dest(b) + 17 + i) % 64);
    end
  endtask

  // ------------------------------------------------------------------
  // workload: every slice offered an ingress and an egress descriptor in
  // every cycle, with migrations of cold buckets running
  // ------------------------------------------------------------------

  task automatic test_workload();
    int batch;
    real lookup_rate;
    real copy_rate;
    power_on_reset();
    setup_base();
    reg_write(A_AGE, 32'd12, OKAY);
    reg_write(A_MAX_ROUNDS, 32'd255, OKAY);
    reg_write(A_IRQ_ENABLE, 32'h8, OKAY);
    egr_hash_mode = 1;
    traffic_all(100, 100);
    wait_cycles(200);
    window_from = edge_no + 1;
    window_until = window_from + 4000;
    $display("steady-state window: edges %0d to %0d", window_from, window_until - 1);
    batch = 0;
    while (edge_no < window_until - 200) begin
      push_batch(batch * 4, 4);
      start_sequencer();
      wait_migrations(3000);
      $display("migration batch %0d done at edge %0d", batch, edge_no);
      batch++;
    end
    wait_until(window_until + 10);
    if (irq !== 1'b1) begin
      fail("irq not high with IRQ_STATUS.DONE enabled after the migrations");
    end
    drain();
    lookup_rate = real'(window_results) / (8.0 * real'(window_until - window_from));
    copy_rate = real'(window_copies) / (8.0 * real'(window_until - window_from));
    $display("window of %0d cycles: %0d results, %0d copies, %0d migration batches",
             window_until - window_from, window_results, window_copies, batch);
    $display("FIGURE lookup_rate %0.4f", lookup_rate);
    $display("FIGURE copy_rate %0.4f", copy_rate);
    if (lookup_rate < 0.99 || copy_rate < 0.99) begin
      fail($sformatf("throughput below one per slice per cycle: lookups %0.4f copies %0.4f", lookup_rate,
                     copy_rate));
    end
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Check the AXI registers against what the bench last wrote
  task automatic do_check_axi_registers();
    do_reg_expect(A_ID, {16'h4C41, 16'(BUCKETS)});
    do_reg_expect(A_AGE, shadow_age);
    do_reg_expect(A_MAX_ROUNDS, shadow_max_rounds);
    do_reg_expect(A_IRQ_ENABLE, shadow_irq_enable);
    do_reg_expect(A_CMD_ADDR, shadow_addr);
    do_reg_expect(A_CMD_DATA0, shadow_data0);
    do_reg_expect(A_CMD_DATA1, shadow_data1);
  endtask

  task automatic do_check_core_cleared();
    int running;
    int staged_count;
    int stalled_count;
    longint seen_edge;
    do_read_seq_status(running, staged_count, stalled_count, seen_edge);
    if (running != 0 || staged_count != 0 || stalled_count != 0) begin
      fail($sformatf("SEQ_STATUS after a core reset: running %0d staged %0d stalled %0d (a command replayed?)",
                     running, staged_count, stalled_count));
    end
    do_reg_expect(A_STALLED, 32'd0);
    do_reg_expect(A_IRQ_STATUS, 32'd0);
    for (int s = 0; s < 8; s += 3) begin
      do_reg_expect(A_ECC_COUNT + 12'(4 * s), 32'd0);
      do_reg_expect(A_ECC_LOG + 12'(4 * s), 32'd0);
    end
  endtask

  // A table write that a reset meets, reissued once the link is up
  int pending_bucket;
  int pending_dest;

  task automatic reset_pending_write(input int bucket, input int dest);
    pending_bucket = bucket;
    pending_dest = dest;
    cmd_in_flight = 0;
    write_bucket(bucket, dest, 0, 0, 0, ANY);
  endtask

  // Core reset in mid-traffic and mid-migration, after a command history of
  // the given parity. A long reset also meets a pending table write. An access
  // is presented in the first cycle in which rst_n is high again.
  task automatic core_reset_case(input int parity, input longint length, input bit first_is_command);
    int resp;
    logic [31:0] data;
    longint issue;
    longint response;
    bit maybe;
    int b;
    longint release_edge;
    longint assert_edge;
    logic [31:0] refused_group;
    $display("core reset of %0d cycles after a history of parity %0d, edge %0d", length, parity, edge_no);
    refused_group = {2'd0, 2'd2, 1'b0, 11'd0, 5'd0, 11'(base_bucket(9))};
    reg_write(A_AGE, 32'd12, OKAY);
    reg_write(A_MAX_ROUNDS, 32'd255, OKAY);
    start_sequencer();
    pad_history((parity + 3 + (length >= 16 ? 1 : 0)) % 2, parity);
    push_batch(parity * 5 + length, 3);
    if (first_is_command && length < 16) begin
      set_command_registers(2, refused_group, shadow_data1);
    end
    wait_cycles(10 + parity * 7);

    if (length >= 16) begin
      // Reset while a table write is pending
      b = base_bucket(3 + parity);
      fork
        reset_pending_write(b, (current_dest(b) + 9) % 64);
        begin
          wait (cmd_in_flight);
          wait_cycles(3 + parity);
          @(negedge clk);
          core_short_reset = 0;
          core_reset_assert();
        end
      join
      $display("pending write ended at edge %0d, reset seen at %0d", edge_no, core_low_edge);
      release_edge = core_low_edge - 1 + length;
      if (release_edge % 2 == 0) begin
        release_edge++;
      end

      // The link is down and core-bound accesses fail
      wait_until(core_low_edge + 10);
      reg_expect(A_LINK, 32'd0);
      write_group(2, base_bucket(9), 0, 2, SLVERR);
      reg_read(A_SEQ_STATUS, SLVERR, data);
      if (data !== 32'd0) begin
        fail($sformatf("core register read during reset returned data %08h", data));
      end
      reg_write(A_IRQ_ENABLE, 32'h5, OKAY);
      reg_expect(A_IRQ_ENABLE, 32'h5);
      if (first_is_command) begin
        set_command_registers(2, refused_group, shadow_data1);
      end
      if (edge_no > release_edge - 2) begin
        fail("bench: the accesses during the reset overran it");
      end
      wait_until(release_edge - 2);
      release_core_with_access = 1;
    end else if (length == 1) begin
      core_short_reset = 1;
      pulse_core_with_access = 1;
    end else begin
      @(negedge clk);
      if ((edge_no + length) % 2 == 0) begin
        @(negedge clk);
      end
      core_short_reset = 1;
      core_reset_assert();
      assert_edge = edge_no;
      wait_until(assert_edge + length - 2);
      release_core_with_access = 1;
    end

    // The access in the first cycle after the reset
    if (first_is_command) begin
      write_group(2, base_bucket(9), 0, 2, SLVERR);
    end else begin
      axi_read(A_ID, resp, data, issue, response);
      if (resp != OKAY || data != {16'h4C41, 16'(BUCKETS)}) begin
        fail($sformatf("ID read in the first cycle after the core reset: response %0d data %08h", resp, data));
      end
    end
    if (release_core_with_access || pulse_core_with_access || rst_n !== 1'b1) begin
      fail("bench: core reset not released by the access");
      rst_n = 1'b1;
    end
    if (present_edge != core_high_edge) begin
      fail($sformatf("bench: access presented at edge %0d, rst_n first high at %0d", present_edge, core_high_edge));
    end
    cmd_count = 0;
    core_read_count = 0;
    wait_link();
    $display("core reset from edge %0d to %0d, link up again at edge %0d", core_low_edge, core_high_edge, edge_no);

    // Registers survive, core state is cleared, no command replayed
    check_axi_registers();
    check_core_cleared();
    if (irq !== 1'b0) begin
      fail("irq high after a core reset");
    end

    // Restore the buckets that were staged, and reissue the pending write
    for (int i = 0; i < 16; i++) begin
      b = cold_bucket(i);
      if (order_on[b]) begin
        write_bucket(b, stage_new[b], stage_new[b], 0);
      end
    end
    if (length >= 16) begin
      write_bucket(pending_bucket, pending_dest, 0, 0);
    end
    wait_cycles(100);
  endtask

  // One-cycle core resets after an odd number of commands, one while a table
  // write is in flight and one with the handshake idle. The write must run at
  // most once, exactly once when answered OKAY, and nothing may run again
  // after the reset, not even over a later direct write of the same entry.
  localparam int PULSE_BUCKET = 910;
  localparam int PULSE_GROUP = 61;
  localparam int SPARE_BUCKET = 911;
  localparam int SPARE_GROUP = 62;

  int pulse_outcome [4];

  // All slices return one destination, or fail
  task automatic expect_probe(input int group, input int dest, input string why);
    probe_all(group);
    for (int s = 0; s < 8; s++) begin
      if (probe_dest[s] != dest) begin
        fail($sformatf("slice %0d returns %0d for group %0d, expected %0d (%s)", s, probe_dest[s], group, dest,
                       why));
      end
    end
  endtask

  task automatic core_pulse_case(input bit pending, input int offset);
    int resp;
    int old_dest;
    int new_dest;
    int direct_dest;
    int spare_dest;
    bit executed;
    bit mixed;
    longint response_edge;
    old_dest = current_dest(PULSE_BUCKET);
    new_dest = (old_dest + 21) % 64;
    direct_dest = (old_dest + 43) % 64;
    spare_dest = current_dest(SPARE_BUCKET);
    traffic_all(100, 100);
    resp = OKAY;
    response_edge = 0;
    if (pending) begin
      $display("one-cycle core reset %0d cycles into a table write after an odd number of commands, edge %0d",
               offset, edge_no);
      pad_history(1, core_read_count % 2);
      fork
        begin
          write_bucket(PULSE_BUCKET, new_dest, 0, 0, 0, ANY);
          resp = served_resp;
          response_edge = served_response;
        end
        begin
          wait (cmd_in_flight);
          wait_cycles(offset);
          core_reset(1);
        end
      join
    end else begin
      $display("one-cycle core reset with the handshake idle after an odd number of commands, edge %0d", edge_no);
      pad_history(0, core_read_count % 2);
      write_bucket(PULSE_BUCKET, new_dest, 0, 0);
      if (cmd_count % 2 != 1) begin
        fail("bench: command count not odd before the idle reset");
      end
      wait_cycles(30);
      core_reset(1);
    end
    cmd_count = 0;
    core_read_count = 0;
    wait_link();
    check_core_cleared();

    // The write ran once or, when refused, at most once
    probe_all(PULSE_GROUP);
    executed = (probe_dest[0] == new_dest);
    mixed = 0;
    for (int s = 0; s < 8; s++) begin
      if ((probe_dest[s] == new_dest) != executed || (!executed && probe_dest[s] != old_dest)) begin
        mixed = 1;
      end
    end
    if (mixed) begin
      fail($sformatf("bucket %0d: slices disagree after the reset: %0d %0d %0d %0d %0d %0d %0d %0d", PULSE_BUCKET,
                     probe_dest[0], probe_dest[1], probe_dest[2], probe_dest[3], probe_dest[4], probe_dest[5],
                     probe_dest[6], probe_dest[7]));
    end
    if (resp == OKAY && !executed) begin
      fail($sformatf("table write answered OKAY but not executed (bucket %0d returns %0d)", PULSE_BUCKET,
                     probe_dest[0]));
    end
    if (pending) begin
      pulse_outcome[(resp == OKAY ? 2 : 0) + (executed ? 1 : 0)]++;
    end
    expect_probe(SPARE_GROUP, spare_dest, "no command invented");

    // A direct write of the entry stays, so nothing is replayed over it
    traffic_all(100, 100);
    write_bucket(PULSE_BUCKET, direct_dest, 0, 0);
    wait_cycles(200);
    expect_probe(PULSE_GROUP, direct_dest, "no command replayed");
    expect_probe(SPARE_GROUP, spare_dest, "no command invented");
    if (pending) begin
      $display("write in flight: response %s at edge %0d, reset at edge %0d, executed %0d, direct write kept",
               resp == OKAY ? "OKAY" : "SLVERR", response_edge, core_low_edge, executed);
    end else begin
      $display("write answered before the reset at edge %0d: executed %0d, direct write kept", core_low_edge,
               executed);
    end
  endtask

  task automatic core_pulse_cases();
    write_bucket(PULSE_BUCKET, 5, 0, 0);
    write_bucket(SPARE_BUCKET, 6, 0, 0);
    write_group(PULSE_GROUP, PULSE_BUCKET, 0, 2);
    write_group(SPARE_GROUP, SPARE_BUCKET, 0, 2);
    for (int i = 0; i < 4; i++) begin
      pulse_outcome[i] = 0;
    end
    for (int offset = 4; offset <= 19; offset += 3) begin
      core_pulse_case(1, offset);
    end
    core_pulse_case(0, 0);
    $display("one-cycle resets on a pending write: SLVERR not executed %0d, SLVERR executed %0d, OKAY executed %0d",
             pulse_outcome[0], pulse_outcome[1], pulse_outcome[3]);
  endtask

  task automatic test_core_reset();
    int reset_lengths [4];
    reset_lengths = '{120, 2, 1, 3};
    power_on_reset();
    setup_base();
    egr_hash_mode = 1;
    traffic_all(100, 100);
    wait_cycles(50);
    for (int i = 0; i < 4; i++) begin
      core_reset_case(i % 2 == 0 ? 1 : 0, reset_lengths[i], i != 1);
    end
    start_sequencer();
    push_batch(11, 4);
    wait_migrations(3000);
    core_pulse_cases();
    drain();
  endtask

  // AXI reset in mid-traffic and mid-migration
  task automatic axi_reset_case(input int parity, input bit first_is_command);
    int resp;
    logic [31:0] data;
    longint issue;
    longint response;
    bit maybe;
    int b;
    int running;
    int staged_before;
    int staged_after;
    int stalled_count;
    longint seen_edge;
    $display("AXI reset after a history of parity %0d, edge %0d", parity, edge_no);
    reg_write(A_AGE, 32'd12, OKAY);
    reg_write(A_MAX_ROUNDS, 32'd255, OKAY);
    reg_write(A_IRQ_ENABLE, 32'h8, OKAY);
    start_sequencer();
    push_batch(3 + parity * 6, 4);
    pad_history(parity, parity);
    if (lag_model::irq_status[3] && irq !== 1'b1) begin
      expect_irq(1'b1, IRQ_LAG, "DONE enabled");
    end

    // Reset while a table write is pending
    b = base_bucket(8 + parity);
    fork
      reset_pending_write(b, (current_dest(b) + 11) % 64);
      begin
        wait (cmd_in_flight);
        wait_cycles(2 + parity);
        axi_step();
        axi_rst_n = 1'b0;
        axi_abort = 1;
        axi_idle();
        link_up = 0;
        seq_running = 0;
      end
    join
    repeat (12) axi_step();

    // Lookups go on: the monitor requires every result and copy
    irq_enable_model = 4'd0;
    irq_enable_edge = edge_no;
    shadow_defaults();
    cmd_count = 0;
    core_read_count = 0;
    release_axi_with_access = 1;
    if (first_is_command) begin
      write_group(2, base_bucket(9), 0, 2, ANY);
    end else begin
      axi_read(A_AGE, resp, data, issue, response);
      if (resp != OKAY || data != 32'h1000) begin
        fail($sformatf("AGE_INTERVAL read in the first cycle after the AXI reset: response %0d data %08h",
                       resp, data));
      end
    end
    if (release_axi_with_access || present_edge_first != axi_high_edge) begin
      fail($sformatf("bench: AXI reset not released by the access (presented at %0d, reset high at %0d)",
                     present_edge_first, axi_high_edge));
    end
    wait_link();

    // Defaults are back, the core state is not
    check_axi_registers();
    if (irq !== 1'b0) begin
      expect_irq(1'b0, IRQ_LAG, "IRQ_ENABLE back to 0");
    end
    if (lag_model::irq_status[3]) begin
      reg_read(A_IRQ_STATUS, OKAY, data);
      if (!data[3]) begin
        fail("IRQ_STATUS.DONE lost in an AXI reset");
      end
    end

    // The sequencer has stopped
    read_seq_status(running, staged_before, stalled_count, seen_edge);
    wait_cycles(150);
    read_seq_status(running, staged_after, stalled_count, seen_edge);
    if (staged_after != staged_before) begin
      fail($sformatf("sequencer kept working after an AXI reset: %0d then %0d staged", staged_before,
                     staged_after));
    end
    $display("after the AXI reset %0d entries stay staged", staged_after);

    // Restart it and reissue the pending write
    reg_write(A_AGE, 32'd12, OKAY);
    reg_write(A_MAX_ROUNDS, 32'd255, OKAY);
    start_sequencer();
    write_bucket(pending_bucket, pending_dest, 0, 0);
    wait_migrations(3000);
    wait_cycles(50);
  endtask

  // AXI reset in the middle of a long aging wait. The lookups early in the
  // wait leave the activity bits set, so the first round after the restart
  // fails and the commit is expected one round later.
  localparam int AGING_BUCKET = 912;
  localparam int AGING_GROUP = 60;
  localparam longint AGING_INTERVAL = 2000;

  task automatic axi_reset_in_aging();
    int a;
    int b;
    int running;
    int staged_count;
    int stalled_count;
    int results;
    longint seen_edge;
    longint start_edge;
    longint restart_edge;
    longint freed_edge;
    longint from_edge;
    $display("AXI reset in an aging wait of %0d cycles, edge %0d", AGING_INTERVAL, edge_no);
    axi_reset(3);
    wait_link();
    write_bucket(AGING_BUCKET, 7, 0, 0);
    write_group(AGING_GROUP, AGING_BUCKET, 0, 2);
    a = current_dest(AGING_BUCKET);
    b = (a + 30) % 64;
    reg_write(A_AGE, 32'(AGING_INTERVAL), OKAY);
    reg_write(A_MAX_ROUNDS, 32'd255, OKAY);
    push(AGING_BUCKET, a, b);
    start_sequencer();
    start_edge = start_issue_edge;

    // Look the bucket up in every slice for the first 300 cycles of the wait
    clear_seen();
    record_results = 1;
    from_edge = edge_no + 2;
    for (int s = 0; s < 8; s++) begin
      ingress(s, AGING_GROUP, 100, from_edge, start_edge + 300);
    end
    wait_until(start_edge + 320);
    record_results = 0;
    results = 0;
    for (int s = 0; s < 8; s++) begin
      ingress(s, -1, 100);
      for (int i = 0; i < seen_count[s]; i++) begin
        if (seen_accept[s][i] < from_edge) begin
          continue;
        end
        results++;
        if (int'(seen_dest[s][i]) != a) begin
          fail($sformatf("slice %0d returned %0d for bucket %0d in its first aging wait", s, seen_dest[s][i],
                         AGING_BUCKET));
        end
      end
    end
    $display("%0d lookups of bucket %0d returned the old destination %0d before edge %0d", results,
             AGING_BUCKET, a, start_edge + 300);

    // Reset the AXI side alone halfway through the wait
    wait_until(start_edge + AGING_INTERVAL / 2);
    axi_reset(4);
    $display("AXI reset at edge %0d, %0d cycles into the wait", axi_low_edge, axi_low_edge - start_edge);
    wait_link();
    reg_write(A_AGE, 32'(AGING_INTERVAL), OKAY);
    reg_write(A_MAX_ROUNDS, 32'd255, OKAY);
    start_sequencer();
    restart_edge = start_issue_edge;

    // Keep looking it up until shortly before the first QUERY can be due.
    // The bits are set already, so these lookups cost no extra round.
    clear_seen();
    record_results = 1;
    from_edge = edge_no + 2;
    for (int s = 0; s < 8; s++) begin
      ingress(s, AGING_GROUP, 100, from_edge, restart_edge + AGING_INTERVAL - 100);
    end
    wait_until(restart_edge + AGING_INTERVAL - 80);
    record_results = 0;
    results = 0;
    for (int s = 0; s < 8; s++) begin
      ingress(s, -1, 100);
      for (int i = 0; i < seen_count[s]; i++) begin
        if (seen_accept[s][i] < from_edge) begin
          continue;
        end
        results++;
        if (int'(seen_dest[s][i]) != a) begin
          fail($sformatf("slice %0d returned %0d for bucket %0d, accepted %0d cycles after the START that followed the AXI reset",
                         s, seen_dest[s][i], AGING_BUCKET, seen_accept[s][i] - restart_edge));
        end
      end
    end
    $display("%0d lookups up to %0d cycles after the restart returned the old destination", results,
             AGING_INTERVAL - 100);

    // Poll SEQ_STATUS until the entry is freed
    forever begin
      read_seq_status(running, staged_count, stalled_count, seen_edge);
      if (staged_count == 0) begin
        break;
      end
      if (seen_edge > restart_edge + 2 * AGING_INTERVAL + 800) begin
        fail($sformatf("bucket %0d not migrated within two rounds, %0d cycles after the restart", AGING_BUCKET,
                       seen_edge - restart_edge));
        return;
      end
      wait_cycles(20);
    end
    freed_edge = seen_edge;
    if (freed_edge < restart_edge + AGING_INTERVAL) begin
      fail($sformatf("bucket %0d freed %0d cycles after the START that followed the AXI reset, before the aging interval",
                     AGING_BUCKET, freed_edge - restart_edge));
    end
    entries_freed(seen_edge);
    do_wait_done(seen_edge);

    // Every slice now returns the new destination
    probe_all(AGING_GROUP);
    for (int s = 0; s < 8; s++) begin
      if (probe_dest[s] != b) begin
        fail($sformatf("slice %0d returns %0d for bucket %0d after the migration, expected %0d", s,
                       probe_dest[s], AGING_BUCKET, b));
      end
      ingress(s, -1, 100);
    end
    $display("bucket %0d freed %0d cycles after the restart (interval %0d), every slice returns %0d",
             AGING_BUCKET, freed_edge - restart_edge, AGING_INTERVAL, b);
  endtask

  task automatic test_axi_reset();
    power_on_reset();
    setup_base();
    egr_hash_mode = 1;
    traffic_all(100, 100);
    wait_cycles(50);
    reg_write(A_AGE, 32'd12, OKAY);
    start_sequencer();
    push_batch(0, 2);
    wait_migrations(3000);
    wait_cycles(20);
    reg_expect(A_IRQ_STATUS, 32'h8);
    for (int i = 0; i < 2; i++) begin
      axi_reset_case(1 - i, i == 1);
    end
    axi_reset_in_aging();
    drain();
  endtask

  // ------------------------------------------------------------------
  // collide: table writes under lookups of the same entry in every cycle
  // ------------------------------------------------------------------

  task automatic gap();
    wait_cycles(int'($urandom % 24));
  endtask

  // Each collision phase rewrites one entry while every slice reads it or an
  // entry that differs from it in one address bit. The written entries have
  // all address bits at 1 or all at 0 within their macro, so every bit of
  // the bypass compare is tested both ways.
  int collide_groups [2] = '{31, 32};
  int collide_buckets [4] = '{0, 1021, 514, 511};
  int collide_lists [2] = '{127, 128};

  task automatic test_collide();
    int entry;
    int other;
    power_on_reset();
    bready_mode = 1;
    write_bucket(300, 7, 0, 0);
    write_bucket(301, 9, 0, 0);
    write_bucket(302, 11, 0, 0);
    write_bucket(303, 12, 0, 0);
    write_group(20, 300, 0, 2);
    for (int d = 0; d < 64; d++) begin
      write_member(d, member_value(d % 11, d, 3));
    end

    // Group table, an entry in each macro
    foreach (collide_groups[n]) begin
      entry = collide_groups[n];
      $display("group table writes to entry %0d, edge %0d", entry, edge_no);
      write_group(entry, 300, 0, 2);
      for (int k = 0; k < 5; k++) begin
        write_group(entry ^ (1 << k), 303, 0, 2);
      end
      ing_pick_size = 128;
      for (int i = 0; i < 128; i++) begin
        ing_pick[i] = (i % 2 == 0) ? entry : entry ^ (1 << ((i / 2) % 5));
      end
      for (int s = 0; s < 8; s++) begin
        ingress(s, -1, 100);
      end
      wait_cycles(20);
      for (int i = 0; i < 8; i++) begin
        case (i % 4)
          0: write_group(entry, 301, 0, 2);
          1: write_group(entry, 300, 0, 2);
          2: write_group(entry, 302, 2, 1);
          default: write_group(entry, 300, 0, 2);
        endcase
        gap();
      end
    end

    // Bucket table, a bucket in each bank beside the buckets that differ from
    // it in one bit of the word or the slot
    foreach (collide_buckets[n]) begin
      entry = collide_buckets[n];
      $display("bucket table writes to bucket %0d, edge %0d", entry, edge_no);
      write_bucket(entry, 20, 0, 0);
      write_group(0, entry, 0, 2);
      for (int k = 2; k < 10; k++) begin
        other = entry ^ (1 << k);
        write_bucket(other, 30 + k, 0, 0);
        write_group(k - 1, other, 0, 2);
      end
      for (int i = 0; i < 128; i++) begin
        ing_pick[i] = (i % 2 == 0) ? 0 : 1 + (i / 2) % 8;
      end
      wait_cycles(20);
      for (int i = 0; i < 4; i++) begin
        case (i)
          0: write_bucket(entry, 21 + n, 0, 0);
          1: write_bucket(entry, 50, 51, 3);
          2: write_bucket(entry, 26 + n, 0, 0);
          default: write_bucket(entry, 7 + n, 0, 0);
        endcase
        gap();
      end
    end
    traffic_off();

    // Group lists, a list in each macro. The list turns empty while a
    // descriptor reads it in every cycle, so some read at the write edge
    // finds the new empty list in the write data.
    foreach (collide_lists[n]) begin
      entry = collide_lists[n];
      $display("group list writes to list %0d, edge %0d", entry, edge_no);
      write_list(entry, 64'h8);
      for (int k = 0; k < 7; k++) begin
        write_list(entry ^ (1 << k), 64'd1 << (10 + k));
      end
      for (int i = 0; i < 14; i++) begin
        egr_pick[i] = (i % 2 == 0) ? entry : entry ^ (1 << (i / 2));
      end
      egr_pick_size = 14;
      for (int s = 0; s < 8; s++) begin
        egress(s, -1, 100);
      end
      wait_cycles(20);
      for (int i = 0; i < 12; i++) begin
        case (i)
          0: write_list(entry, 64'h0);
          1: write_list(entry, 64'h40);
          2: write_list(entry, 64'h0);
          3: write_list(entry, 64'h8);
          4: write_list(entry, 64'h0);
          5: write_list(entry, 64'h8000_0000_0000_0000);
          6: write_list(entry, 64'h0);
          7: write_list(entry, 64'h30);
          8: write_list(entry, 64'h40);
          9: write_list(entry, 64'h78);
          10: write_list(entry, 64'h8000_0000_0000_0008);
          default: write_list(entry, 64'h8);
        endcase
        gap();
      end
    end

    // Member entries 63 and 0 and those one bit away, each list giving
    // several copies per descriptor
    $display("member writes, edge %0d", edge_no);
    write_list(41, 64'h8000_0000_0000_0000 | 64'h4000_0000_0000_0000 | 64'h2000_0000_0000_0000 |
                   64'h0800_0000_0000_0000 | 64'h0080_0000_0000_0000 | 64'h0000_8000_0000_0000 |
                   64'h0000_0000_8000_0000);
    write_list(42, 64'h0000_0001_0001_0117);
    for (int s = 0; s < 8; s++) begin
      egress(s, (s % 2 == 0) ? 41 : 42, 100);
    end
    wait_cycles(20);
    for (int i = 0; i < 8; i++) begin
      case (i % 4)
        0: write_member(63, member_value(2, 50, 1));
        1: write_member(0, member_value(0, 0, 0));
        2: write_member(63, member_value(10, 1, 2));
        default: write_member(0, member_value(5, 33, 3));
      endcase
      gap();
    end

    // Two writes back to back on one entry
    for (int s = 0; s < 8; s++) begin
      ingress(s, 20, 100);
    end
    for (int i = 0; i < 4; i++) begin
      write_group(20, 301, 0, 2);
      write_group(20, 300, 0, 2);
      write_bucket(300, 40 + i, 0, 0);
      write_bucket(300, 44 + i, 0, 0);
    end
    wait_cycles(30);
    drain();
  endtask

  // ------------------------------------------------------------------
  // ecc: injected errors, counters, logs, IRQ_STATUS and irq
  // ------------------------------------------------------------------

  task automatic do_check_ecc_registers();
    for (int s = 0; s < 8; s++) begin
      do_reg_expect(A_ECC_COUNT + 12'(4 * s), {16'(ecc_uncorrectable[s]), 16'(ecc_corrected[s])});
      do_reg_expect(A_ECC_LOG + 12'(4 * s), {ecc_log_valid[s], ecc_log_uncorrectable[s], 19'd0,
                                          11'(ecc_log_bucket[s])});
    end
    do_reg_expect(A_IRQ_STATUS, {28'd0, lag_model::irq_status});
  endtask

  task automatic test_ecc();
    power_on_reset();
    write_bucket(400, 21, 0, 0, 1);
    write_bucket(401, 22, 0, 0, 2);
    write_bucket(402, 23, 0, 0, 3);
    write_bucket(403, 24, 0, 0, 0);
    write_group(30, 400, 0, 2);
    write_group(31, 401, 0, 2);
    write_group(32, 402, 0, 2);
    write_group(33, 403, 0, 2);
    reg_write(A_IRQ_ENABLE, 32'h6, OKAY);
    simple_command(OP_CLEAR_ECC, 32'd0, OKAY);
    simple_command(OP_CLEAR_IRQ, 32'hF, OKAY);
    check_ecc_registers();
    if (irq !== 1'b0) begin
      fail("irq high with no status");
    end

    // Single and double errors in separate slices
    $display("single and double errors, edge %0d", edge_no);
    lookups(0, 30, 5);
    lookups(1, 31, 3);
    lookups(2, 32, 2);
    lookups(3, 30, 1);
    lookups(3, 32, 1);
    lookups(4, 33, 4);
    wait_cycles(30);
    check_ecc_registers();
    expect_irq(1'b1, IRQ_LAG, "ECC events enabled");

    // Clear the status bits one at a time
    simple_command(OP_CLEAR_IRQ, 32'h2, OKAY);
    reg_expect(A_IRQ_STATUS, 32'h4);
    wait_cycles(IRQ_LAG);
    if (irq !== 1'b1) begin
      fail("irq fell while ECC_UNCORRECTABLE is set and enabled");
    end
    simple_command(OP_CLEAR_IRQ, 32'h4, OKAY);
    expect_irq(1'b0, IRQ_LAG, "status cleared");

    // A disabled status bit does not raise irq, and enabling it does
    reg_write(A_IRQ_ENABLE, 32'h4, OKAY);
    lookups(5, 30, 1);
    wait_cycles(IRQ_LAG);
    if (irq !== 1'b0) begin
      fail("irq high for a disabled status bit");
    end
    reg_write(A_IRQ_ENABLE, 32'h2, OKAY);
    expect_irq(1'b1, IRQ_LAG, "ECC_CORRECTED enabled after the event");
    reg_write(A_IRQ_ENABLE, 32'h0, OKAY);
    expect_irq(1'b0, IRQ_LAG, "enable cleared");
    check_ecc_registers();

    // Every slice in every cycle
    $display("errors in every cycle, edge %0d", edge_no);
    for (int s = 0; s < 8; s++) begin
      ingress(s, (s % 2 == 0) ? 30 : 32, 100, edge_no + 2, edge_no + 102);
    end
    wait_cycles(140);
    check_ecc_registers();

    // Clearing the counters and rewriting a bucket
    simple_command(OP_CLEAR_ECC, 32'd0, OKAY);
    check_ecc_registers();
    write_bucket(400, 21, 0, 0, 0);
    lookups(6, 30, 10);
    lookups(7, 31, 2);
    wait_cycles(30);
    check_ecc_registers();

    // An AXI reset keeps the status, a core reset clears it
    reg_write(A_IRQ_ENABLE, 32'h6, OKAY);
    expect_irq(1'b1, IRQ_LAG, "ECC events before the resets");
    axi_reset(4);
    wait_link();
    expect_irq(1'b0, IRQ_LAG, "AXI reset cleared IRQ_ENABLE");
    check_ecc_registers();
    reg_write(A_IRQ_ENABLE, 32'h6, OKAY);
    expect_irq(1'b1, IRQ_LAG, "status kept over the AXI reset");
    core_reset(10);
    wait_link();
    if (irq !== 1'b0) begin
      fail("irq high after a core reset");
    end
    check_ecc_registers();
    lookups(1, 32, 1);
    wait_cycles(30);
    check_ecc_registers();
    expect_irq(1'b1, IRQ_LAG, "event after the core reset");
    drain();
  endtask

  // ------------------------------------------------------------------
  // edges: range edges, modes and member counts
  // ------------------------------------------------------------------

  // Sizes whose first boundary falls within a few units of a hash step
  int boundary_sizes [12] = '{1, 2, 3, 5, 7, 15, 17, 255, 257, 1023, 1024, 2047};
  int boundary_groups [12] = '{20, 21, 22, 23, 24, 25, 40, 41, 42, 43, 44, 45};

  // The largest hash below the first boundary (side 0) and the smallest at
  // or above it (side 1). Size 1 has no boundary, so it takes the largest
  // hash and hash 0.
  function automatic logic [31:0] boundary_hash(int size, int side);
    longint below;
    if (size == 1) begin
      return (side == 0) ? 32'hFFFF_FFFF : 32'd0;
    end
    below = ((64'd1 << 32) - 1) / longint'(size);
    return 32'(below + side);
  endfunction

  task automatic test_edges();
    int resp;
    longint issue;
    longint response;
    bit maybe;
    power_on_reset();

    // Buckets at the top of the range
    for (int b = BUCKETS - 8; b < BUCKETS; b++) begin
      write_bucket(b, b % 64, 0, 0);
    end
    write_bucket(0, 61, 0, 0);
    write_bucket(BUCKETS, 1, 0, 0, 0, SLVERR);
    write_bucket(2047, 1, 0, 0, 0, SLVERR);
    write_bucket(BUCKETS - 1, 5, 0, 1, 0, SLVERR);
    write_bucket(BUCKETS - 1, 5, 0, 2, 0, SLVERR);
    push(BUCKETS, 1, 2, SLVERR);
    push(2047, 1, 2, SLVERR);

    write_group(10, BUCKETS - 1, 0, 2);
    write_group(11, BUCKETS, 0, 2);
    write_group(12, BUCKETS - 4, 8, 1);
    write_group(13, 0, 0, 1);
    write_group(14, BUCKETS - 8, 8, 0);
    write_group(15, BUCKETS - 8, 8, 3);
    write_group(16, 0, 1, 1);
    write_group(17, BUCKETS - 8, 8, 1);
    write_group(18, BUCKETS - 1, 2047, 1);
    write_group(19, 2047, 0, 2);
    write_group(63, BUCKETS - 2, 0, 2);

    // Members with counts 0, 1, 10 and refused ones
    for (int d = 0; d < 16; d++) begin
      write_member(d, member_value(0, 0, 0));
    end
    write_member(11, member_value(1, 37, 0));
    write_member(12, member_value(10, 50, 1));
    write_member(62, member_value(10, 0, 6));
    write_member(63, member_value(1, 9, 0));
    write_member(12, member_value(11, 1, 1), SLVERR);
    write_member(12, member_value(15, 1, 1), SLVERR);
    write_member(63, member_value(11, 1, 1), SLVERR);
    write_list(0, 64'h0000_0000_0000_1C01);
    write_list(127, 64'h8000_0000_0000_0001);
    write_list(128, 64'hC000_0000_0000_1000);
    write_list(255, 64'h0000_0000_0000_FFFF);

    // Commands that are always refused
    command(0, 0, shadow_data0, shadow_data1, 0, SLVERR, resp, issue, response, maybe);
    command(5, 0, shadow_data0, shadow_data1, 0, SLVERR, resp, issue, response, maybe);
    command(6, 0, shadow_data0, shadow_data1, 0, SLVERR, resp, issue, response, maybe);
    command(7, 0, shadow_data0, shadow_data1, 0, SLVERR, resp, issue, response, maybe);
    command(14, 0, shadow_data0, shadow_data1, 0, SLVERR, resp, issue, response, maybe);
    command(15, 0, shadow_data0, shadow_data1, 0, SLVERR, resp, issue, response, maybe);

    // Lookups over every group of the range edges
    $display("range-edge lookups, edge %0d", edge_no);
    for (int i = 0; i < 128; i++) begin
      ing_pick[i] = (i < 80) ? 10 + i % 10 : ((i < 104) ? 63 : 12);
    end
    egr_pick[0] = 0;
    egr_pick[1] = 127;
    egr_pick[2] = 128;
    egr_pick[3] = 255;
    for (int i = 4; i < 16; i++) begin
      egr_pick[i] = (i % 2 == 0) ? 0 : 128;
    end
    egr_hash_mode = 1;
    traffic_all(100, 100);
    wait_cycles(400);

    // Refused writes under traffic leave the tables unchanged
    write_bucket(BUCKETS - 1, 44, 0, 2, 0, SLVERR);
    write_member(12, member_value(12, 1, 1), SLVERR);
    wait_cycles(100);

    // A hashed group whose range ends exactly at BUCKETS
    write_group(12, BUCKETS - 8, 8, 1);
    wait_cycles(100);

    // Keys chosen for known hashes: the all-zero key and byte i = i
    traffic_off();
    wait_cycles(20);
    use_fixed_key = 1;
    fixed_key = 128'd0;
    lookups(0, 18, 2);
    lookups(1, 12, 2);
    fixed_key = 128'h0F0E_0D0C_0B0A_0908_0706_0504_0302_0100;
    lookups(2, 18, 2);
    lookups(3, 16, 2);

    // Hashes on each side of the first bucket boundary, hash x size just
    // below and just above 2^32, in every slice. The product is exact, so
    // the bucket changes exactly there.
    $display("bucket boundaries of the scaling, edge %0d", edge_no);
    write_bucket(600, 41, 0, 0);
    write_bucket(601, 42, 0, 0);
    foreach (boundary_sizes[i]) begin
      write_group(boundary_groups[i], 600, boundary_sizes[i], 1);
    end
    foreach (boundary_sizes[i]) begin
      for (int side = 0; side < 2; side++) begin
        fixed_key = key_for_hash(boundary_hash(boundary_sizes[i], side), 96'($urandom));
        if (crc32(fixed_key) != boundary_hash(boundary_sizes[i], side)) begin
          fail("bench: no key found for a hash");
        end
        for (int s = 0; s < 8; s++) begin
          ingress(s, boundary_groups[i], 100, edge_no + 2, edge_no + 3);
        end
        wait_cycles(3);
      end
    end
    use_fixed_key = 0;
    drain();
    egress_shapes();
  endtask


  // ------------------------------------------------------------------
  // regs: AXI registers, addresses and the handshake
  // ------------------------------------------------------------------

  task automatic test_regs();
    int resp;
    int read_resp;
    logic [31:0] data;
    longint issue;
    longint response;
    logic [11:0] unlisted [12];
    logic [11:0] read_only [8];
    power_on_reset();

    // Defaults
    reg_expect(A_ID, {16'h4C41, 16'(BUCKETS)});
    reg_expect(A_LINK, 32'd1);
    check_axi_registers();
    reg_expect(A_SEQ_STATUS, 32'd0);
    reg_expect(A_STALLED, 32'd0);
    reg_expect(A_IRQ_STATUS, 32'd0);
    for (int s = 0; s < 8; s++) begin
      reg_expect(A_ECC_COUNT + 12'(4 * s), 32'd0);
      reg_expect(A_ECC_LOG + 12'(4 * s), 32'd0);
    end

    // Read-write registers keep only their fields
    reg_write(A_AGE, 32'hFFFF_FFFF, OKAY);
    reg_write(A_MAX_ROUNDS, 32'hFFFF_FFFF, OKAY);
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFF0, OKAY);
    reg_write(A_CMD_ADDR, 32'hFFFF_FFFF, OKAY);
    reg_write(A_CMD_DATA0, 32'hDEAD_BEEF, OKAY);
    reg_write(A_CMD_DATA1, 32'h0123_4567, OKAY);
    check_axi_registers();
    reg_write(A_AGE, 32'h00AB_CDEF, OKAY);
    reg_write(A_MAX_ROUNDS, 32'h5A, OKAY);
    reg_write(A_IRQ_ENABLE, 32'h5, OKAY);
    reg_write(A_CMD_ADDR, 32'h3C5, OKAY);
    check_axi_registers();

    // Read-only and unlisted addresses
    read_only = '{A_ID, A_LINK, A_SEQ_STATUS, A_STALLED, A_IRQ_STATUS, A_ECC_COUNT, A_ECC_LOG + 12'h1C,
                  A_ECC_COUNT + 12'h1C};
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF, SLVERR);
    end
    reg_expect(A_ID, {16'h4C41, 16'(BUCKETS)});
    reg_expect(A_LINK, 32'd1);
    reg_expect(A_SEQ_STATUS, 32'd0);
    unlisted = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h0FC, 12'h10C, 12'h110, 12'h17C, 12'h1A0,
                 12'h1BC, 12'h1E0, 12'hFFC};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'h1, SLVERR);
      reg_read(unlisted[i], SLVERR, data);
    end
    check_axi_registers();

    // A write and a read in the same cycle: the write goes first
    for (int i = 0; i < 4; i++) begin
      data = 32'h10 + 32'(i);
      axi_write_read(A_AGE, data, A_AGE, resp, read_resp, data);
      shadow_age = 32'h10 + 32'(i);
      if (resp != OKAY || read_resp != OKAY || data != shadow_age) begin
        fail($sformatf("write and read of AGE_INTERVAL in one cycle: responses %0d %0d, read %08h, wrote %08h",
                       resp, read_resp, data, shadow_age));
      end
    end
    axi_write_read(A_CMD_DATA1, 32'hCAFE_0001, A_CMD_DATA1, resp, read_resp, data);
    shadow_data1 = 32'hCAFE_0001;
    if (data != 32'hCAFE_0001) begin
      fail($sformatf("CMD_DATA1 read with its write in one cycle returned %08h", data));
    end
    axi_write_read(A_CMD, {28'd0, 4'(OP_CLEAR_IRQ)}, A_SEQ_STATUS, resp, read_resp, data);
    if (resp != OKAY || read_resp != OKAY) begin
      fail($sformatf("command and core read in one cycle: responses %0d %0d", resp, read_resp));
    end

    // Address and data apart, responses held back
    stagger_mode = 1;
    bready_mode = 1;
    for (int i = 0; i < 12; i++) begin
      reg_write(A_CMD_DATA0, $urandom, OKAY);
      reg_write(A_MAX_ROUNDS, 32'(i), OKAY);
      simple_command(OP_CLEAR_ECC, shadow_data0, OKAY);
    end
    check_axi_registers();
    stagger_mode = 0;

    // Lookups and a table write around the register traffic
    write_bucket(5, 17, 0, 0);
    write_group(1, 5, 0, 2);
    for (int s = 0; s < 8; s++) begin
      ingress(s, 1, 50);
    end
    for (int i = 0; i < 6; i++) begin
      reg_expect(A_IRQ_ENABLE, shadow_irq_enable);
      write_bucket(5, 20 + i, 0, 0);
    end
    drain();
  endtask

  // ------------------------------------------------------------------
  // migrate: retries, MAX_ROUNDS, RESUME, CANCEL, refusals, 64 entries
  // ------------------------------------------------------------------

  task automatic do_expect_seq(input int staged_count, input int stalled_count);
    int running;
    int staged_seen;
    int stalled_seen;
    longint seen_edge;
    do_read_seq_status(running, staged_seen, stalled_seen, seen_edge);
    if (staged_seen != staged_count || stalled_seen != stalled_count) begin
      fail($sformatf("SEQ_STATUS: %0d staged %0d stalled, expected %0d and %0d", staged_seen, stalled_seen,
                     staged_count, stalled_count));
    end
  endtask

  task automatic test_migrate();
    int a;
    int b;
    power_on_reset();
    for (int i = 0; i < 4; i++) begin
      write_bucket(500 + i, 10 + i, 0, 0);
      write_group(40 + i, 500 + i, 0, 2);
    end
    write_bucket(510, 3, 0, 0);
    write_group(44, 600, 64, 1);
    reg_write(A_AGE, 32'd12, OKAY);
    reg_write(A_MAX_ROUNDS, 32'd255, OKAY);

    // An entry that was never armed is cancelled without a write
    $display("push and cancel before START, edge %0d", edge_no);
    push(510, 3, 4);
    expect_seq(1, 0);
    reg_expect(A_SEQ_STATUS, 32'h0000_0100);
    cancel(510, OKAY);
    expect_seq(0, 0);
    cancel(510, SLVERR);
    resume(510, SLVERR);

    // A bucket kept busy by traffic is retried, not committed
    $display("busy bucket retried, edge %0d", edge_no);
    ingress(2, 40, 100);
    wait_cycles(10);
    a = current_dest(500);
    push(500, a, 30);
    write_bucket(500, 1, 0, 0, 0, SLVERR);
    push(500, a, 31, SLVERR);
    start_sequencer();
    wait_cycles(300);
    expect_seq(1, 0);
    reg_expect(A_SEQ_STATUS, 32'h0000_0101);
    cancel(500, SLVERR);
    write_bucket(500, 2, 0, 0, 0, SLVERR);
    for (int s = 0; s < 8; s++) begin
      if (order_seen_new[s][500]) begin
        fail($sformatf("busy bucket 500 committed in slice %0d", s));
      end
    end
    ing_enable[2] = 0;
    wait_migrations(2000);
    for (int s = 0; s < 8; s++) begin
      lookups(s, 40, 2);
    end

    // MAX_ROUNDS stalls a busy entry, RESUME and CANCEL
    $display("stall, resume and cancel, edge %0d", edge_no);
    reg_write(A_IRQ_ENABLE, 32'h1, OKAY);
    simple_command(OP_CLEAR_IRQ, 32'hF, OKAY);
    reg_write(A_MAX_ROUNDS, 32'd2, OKAY);
    start_sequencer();
    ingress(1, 41, 100);
    wait_cycles(10);
    b = current_dest(501);
    push(501, b, 40);
    expect_irq(1'b1, 1500, "STALL");
    expect_seq(1, 1);
    reg_expect(A_STALLED, 32'h8000_0000 | 32'd501);
    reg_expect(A_IRQ_STATUS, 32'h1);
    write_bucket(501, 3, 0, 0, 0, SLVERR);
    push(501, b, 41, SLVERR);
    resume(502, SLVERR);
    resume(501, OKAY);
    simple_command(OP_CLEAR_IRQ, 32'h1, OKAY);
    expect_irq(1'b0, IRQ_LAG, "STALL cleared");
    expect_irq(1'b1, 1500, "STALL after RESUME");
    expect_seq(1, 1);
    cancel(501, OKAY);
    expect_seq(0, 0);
    reg_expect(A_STALLED, 32'd0);
    resume(501, SLVERR);
    cancel(501, SLVERR);
    wait_cycles(20);
    ing_enable[1] = 0;
    simple_command(OP_CLEAR_IRQ, 32'h1, OKAY);

    // Sixty-four entries, the most the staging file holds
    $display("sixty-four staged entries, edge %0d", edge_no);
    drain();
    axi_reset(4);
    wait_link();
    reg_write(A_AGE, 32'd12, OKAY);
    reg_write(A_MAX_ROUNDS, 32'd255, OKAY);
    for (int i = 0; i < 64; i++) begin
      push(600 + i, 10, 20);
    end
    push(664, 10, 20, SLVERR);
    push(600, 10, 20, SLVERR);
    write_bucket(601, 20, 0, 0, 0, SLVERR);
    expect_seq(64, 0);
    reg_write(A_IRQ_ENABLE, 32'h8, OKAY);
    simple_command(OP_CLEAR_IRQ, 32'hF, OKAY);
    start_sequencer();
    wait_migrations(8000);
    expect_irq(1'b1, IRQ_LAG, "DONE");
    reg_expect(A_IRQ_STATUS, 32'h8);
    for (int s = 0; s < 8; s++) begin
      ingress(s, 44, 100);
    end
    wait_cycles(200);
    drain();
    activity_groups();
  endtask

  // ------------------------------------------------------------------
  // erratum: a COMMIT that meets a lookup of the same bucket
  // ------------------------------------------------------------------

  localparam int TRIAL_BUCKET = 700;
  localparam int TRIAL_GROUP = 50;
  localparam int TRIAL_SLICE = 5;

  // One migration of the trial bucket with a stream of lookups in one slice
  // starting offset edges after the START write is presented. Returns 1 for a
  // stall with no commit, 2 for a partial commit, 3 for a commit after old
  // results of the stream, 4 for a commit before the stream.
  task automatic trial(input int offset, input int rounds, input longint wait_for, output int zone,
                       output int old_count);
    int a;
    int b;
    int running;
    int staged_count;
    int stalled_count;
    longint seen_edge;
    int others_new;
    int others_old;
    bit got_new;
    logic [31:0] data;

    axi_reset(3);
    wait_link();
    reg_write(A_AGE, 32'd12, OKAY);
    reg_write(A_MAX_ROUNDS, 32'(rounds), OKAY);
    reg_write(A_IRQ_ENABLE, 32'h9, OKAY);
    simple_command(OP_CLEAR_IRQ, 32'hF, OKAY);
    a = current_dest(TRIAL_BUCKET);
    b = (a == 13) ? 14 : 13;
    push(TRIAL_BUCKET, a, b);
    clear_seen();
    record_results = 1;
    ing_fixed[TRIAL_SLICE] = TRIAL_GROUP;
    ing_percent[TRIAL_SLICE] = 100;
    ing_until[TRIAL_SLICE] = NEVER;
    ing_from[TRIAL_SLICE] = NEVER;
    ing_enable[TRIAL_SLICE] = 1;
    stream_hook_slice = TRIAL_SLICE;
    stream_hook_offset = offset;
    start_sequencer();
    wait_until(stream_hook_edge + wait_for + 40);
    ing_enable[TRIAL_SLICE] = 0;
    wait_cycles(20);

    // The stream in the trial slice
    got_new = 0;
    old_count = 0;
    for (int i = 0; i < seen_count[TRIAL_SLICE]; i++) begin
      if (int'(seen_dest[TRIAL_SLICE][i]) == b) begin
        got_new = 1;
        break;
      end
      old_count++;
    end

    // One lookup in each other slice shows the commit mask
    traffic_off();
    wait_cycles(20);
    clear_seen();
    for (int s = 0; s < 8; s++) begin
      if (s != TRIAL_SLICE) begin
        ingress(s, TRIAL_GROUP, 100, edge_no + 2, edge_no + 3);
      end
    end
    wait_cycles(20);
    traffic_off();
    others_new = 0;
    others_old = 0;
    for (int s = 0; s < 8; s++) begin
      if (s != TRIAL_SLICE && seen_count[s] == 1) begin
        if (int'(seen_dest[s][0]) == b) begin
          others_new++;
        end else begin
          others_old++;
        end
      end
    end
    record_results = 0;
    if (others_new + others_old != 7) begin
      fail($sformatf("trial %0d: %0d probe results", offset, others_new + others_old));
    end
    read_seq_status(running, staged_count, stalled_count, seen_edge);

    if (got_new) begin
      zone = (old_count == 0) ? 4 : 3;
      if (others_new != 7 || staged_count != 0) begin
        fail($sformatf("trial %0d: stream committed but %0d slices new, %0d staged", offset, others_new,
                       staged_count));
      end
      entries_freed(seen_edge);
      do_wait_done(seen_edge);
      reg_read(A_IRQ_STATUS, OKAY, data);
      if (data[3:0] != 4'h8) begin
        fail($sformatf("trial %0d: IRQ_STATUS %08h after the entry was freed", offset, data));
      end
    end else begin
      zone = (others_new == 0) ? 1 : 2;
      if (others_new != 0 && others_new != 7) begin
        fail($sformatf("trial %0d: slices disagree on one COMMIT (%0d new)", offset, others_new));
      end
      if (staged_count != 1 || stalled_count != 1) begin
        fail($sformatf("trial %0d: MAX_ROUNDS %0d did not stall after one round: %0d staged %0d stalled",
                       offset, rounds, staged_count, stalled_count));
      end
      reg_expect(A_STALLED, 32'h8000_0000 | 32'(TRIAL_BUCKET));
      reg_read(A_IRQ_STATUS, OKAY, data);
      if (data[3:0] != 4'h1) begin
        fail($sformatf("trial %0d: IRQ_STATUS %08h after a stall", offset, data));
      end
      expect_irq(1'b1, IRQ_LAG, "STALL");
      if (zone == 1) begin
        cancel(TRIAL_BUCKET, OKAY);

        // No slice had committed, so every slice keeps the old destination
        probe_all(TRIAL_GROUP);
        for (int s = 0; s < 8; s++) begin
          if (probe_dest[s] != a) begin
            fail($sformatf("trial %0d: slice %0d returns %0d after an accepted CANCEL, expected the old %0d",
                           offset, s, probe_dest[s], a));
          end
        end
        expect_seq(0, 0);
        $display("trial offset %0d: CANCEL of the stalled entry accepted, every slice returns the old destination %0d",
                 offset, a);
      end else begin
        cancel(TRIAL_BUCKET, SLVERR);

        // The refused CANCEL changed nothing: the entry stays stalled, and
        // every slice keeps what the COMMIT left in it
        expect_seq(1, 1);
        reg_expect(A_STALLED, 32'h8000_0000 | 32'(TRIAL_BUCKET));
        probe_all(TRIAL_GROUP);
        for (int s = 0; s < 8; s++) begin
          if (probe_dest[s] != ((s == TRIAL_SLICE) ? a : b)) begin
            fail($sformatf("trial %0d: slice %0d returns %0d after a refused CANCEL, expected %0d", offset, s,
                           probe_dest[s], (s == TRIAL_SLICE) ? a : b));
          end
        end
        $display("trial offset %0d: CANCEL after %0d slices committed refused, slice %0d keeps %0d, the others %0d",
                 offset, others_new, TRIAL_SLICE, a, b);

        // Slices that committed hold the bucket stable under traffic, so they
        // neither hold the entry back nor return to the old destination
        for (int s = 0; s < 8; s++) begin
          if (s != TRIAL_SLICE) begin
            ingress(s, TRIAL_GROUP, 100);
          end
        end
        reg_write(A_MAX_ROUNDS, 32'd8, OKAY);
        start_sequencer();
        resume(TRIAL_BUCKET, OKAY);
        wait_migrations(2000);
        traffic_off();
        lookups(TRIAL_SLICE, TRIAL_GROUP, 2);
        probe_all(TRIAL_GROUP);
        for (int s = 0; s < 8; s++) begin
          if (probe_dest[s] != b) begin
            fail($sformatf("trial %0d: slice %0d returns %0d after RESUME completed the entry, expected %0d", offset,
                           s, probe_dest[s], b));
          end
        end
        $display("trial offset %0d: RESUME completed the entry, every slice returns %0d", offset, b);
      end
    end
    $display("trial offset %0d: zone %0d, %0d old results in the stream, %0d other slices committed", offset,
             zone, old_count, others_new);
  endtask

  // One bucket in each bank, in four activity groups and both slots
  int replay_buckets [4] = '{33, 258, 639, 980};
  int replay_groups [4] = '{20, 53, 21, 54};

  // A bucket in activity group g, in bank g * 3 mod 4
  function automatic int window_bucket(int g);
    return 32 * g + (7 * g) % 32;
  endfunction

  // Replay one offset of the window in every slice, with a stream or with a
  // single lookup. At the busy offset every slice suppresses the COMMIT, so
  // none may move. At the committed offset every slice shows the erratum.
  task automatic replay(input int bucket, input int group, input int offset, input bit busy,
                        input bit single = 0);
    int a;
    int b;
    int old_count;
    bit got_new;
    int running;
    int staged_count;
    int stalled_count;
    longint seen_edge;
    traffic_off();
    wait_cycles(20);
    axi_reset(3);
    wait_link();
    reg_write(A_AGE, 32'd12, OKAY);
    reg_write(A_MAX_ROUNDS, 32'd1, OKAY);
    reg_write(A_IRQ_ENABLE, 32'h9, OKAY);
    simple_command(OP_CLEAR_IRQ, 32'hF, OKAY);
    lag_model::irq_status = 4'd0;
    a = current_dest(bucket);
    b = (a == 13) ? 14 : 13;
    push(bucket, a, b);
    clear_seen();
    record_results = 1;
    for (int s = 0; s < 8; s++) begin
      ingress(s, group, 100, NEVER);
    end
    stream_hook_slice = 8;
    stream_hook_offset = offset;
    stream_hook_length = single ? 1 : 0;
    start_sequencer();
    wait_until(stream_hook_edge + offset + 100);
    traffic_off();
    wait_cycles(20);
    record_results = 0;

    for (int s = 0; s < 8; s++) begin
      got_new = 0;
      old_count = 0;
      for (int i = 0; i < seen_count[s]; i++) begin
        if (int'(seen_dest[s][i]) == b) begin
          got_new = 1;
          break;
        end
        old_count++;
      end
      if (single && seen_count[s] != 1) begin
        fail($sformatf("bucket %0d, offset %0d: slice %0d gave %0d results for one lookup", bucket, offset, s,
                       seen_count[s]));
      end
      if (busy && got_new) begin
        fail($sformatf("bucket %0d, offset %0d: slice %0d moved after %0d old results, although its lookups set the bit before the COMMIT read it",
                       bucket, offset, s, old_count));
      end
      if (!busy && (!got_new || old_count != 3)) begin
        fail($sformatf("bucket %0d, offset %0d: slice %0d gave %0d old results (new one seen: %0d), expected the erratum",
                       bucket, offset, s, old_count, got_new));
      end
    end

    read_seq_status(running, staged_count, stalled_count, seen_edge);
    if (busy) begin
      lag_model::irq_status = 4'h1;
      reg_expect(A_SEQ_STATUS, 32'h0001_0101);
      reg_expect(A_STALLED, 32'h8000_0000 | 32'(bucket));
      reg_expect(A_IRQ_STATUS, 32'h1);
      cancel(bucket, OKAY);
    end else begin
      if (staged_count != 0) begin
        fail($sformatf("bucket %0d, offset %0d: %0d entries staged after every slice moved", bucket, offset,
                       staged_count));
      end
      entries_freed(seen_edge);
      do_wait_done(seen_edge);
      lag_model::irq_status = 4'h8;
      reg_expect(A_STALLED, 32'd0);
      reg_expect(A_IRQ_STATUS, 32'h8);
    end
    stream_hook_length = 0;
    if (busy) begin
      $display("replay of offset %0d on bucket %0d in bank %0d: every slice suppressed the COMMIT", offset,
               bucket, bucket % 4);
    end else begin
      $display("replay of offset %0d on bucket %0d in bank %0d: every slice shows the erratum", offset, bucket,
               bucket % 4);
    end
  endtask

  task automatic test_erratum();
    int low;
    int high;
    int offset;
    int step;
    int zone;
    int old_count;
    int zone_at [512];
    int old_at [512];
    power_on_reset();
    write_bucket(TRIAL_BUCKET, 13, 0, 0);
    write_group(TRIAL_GROUP, TRIAL_BUCKET, 0, 2);
    for (int b = 701; b < 709; b++) begin
      write_bucket(b, b % 64, 0, 0);
    end
    write_group(51, 701, 8, 1);
    for (int s = 0; s < 8; s++) begin
      if (s != TRIAL_SLICE) begin
        ingress(s, 51, 50);
      end
    end
    for (int i = 0; i < 512; i++) begin
      zone_at[i] = 0;
      old_at[i] = 0;
    end

    // A late stream sees the commit, an early one keeps the bucket busy.
    // Then halve the interval to the first offset at which the COMMIT writes.
    high = 160;
    low = 0;
    step = 0;
    forever begin
      if (step == 0) begin
        offset = high;
      end else if (step == 1) begin
        offset = low;
      end else if (high - low > 1) begin
        offset = (low + high) / 2;
      end else begin
        break;
      end
      for (int s = 0; s < 8; s++) begin
        if (s != TRIAL_SLICE) begin
          ingress(s, 51, 50);
        end
      end
      trial(offset, (step == 0) ? 1 : offset % 2, high, zone, old_count);
      zone_at[offset] = zone;
      old_at[offset] = old_count;
      if (step == 0 && zone != 4) begin
        fail($sformatf("no commit within %0d cycles of START", high));
        return;
      end
      if (step == 1 && zone != 1) begin
        fail($sformatf("a stream from the START write did not keep the bucket busy (zone %0d)", zone));
        return;
      end
      if (step >= 2) begin
        if (zone <= 2) begin
          low = offset;
        end else begin
          high = offset;
        end
      end
      step++;
    end

    // The lookup one edge earlier sets the bit at the COMMIT's check edge
    $display("COMMIT window: stream offsets %0d (busy) and %0d (committed)", low, high);
    if (zone_at[low] != 2) begin
      fail($sformatf("offset %0d: expected a partial commit (the trial slice suppressed), zone %0d", low,
                     zone_at[low]));
    end
    if (zone_at[high] != 3 || old_at[high] != 3) begin
      fail($sformatf("offset %0d: expected the revision A erratum, three old results and then the new one (zone %0d, %0d old)",
                     high, zone_at[high], old_at[high]));
    end else begin
      $display("revision A erratum shown: old destination for lookups at COMMIT edge -6, -5, -4, new from -3");
    end
    if (erratum_seen == 0) begin
      fail("the packet-order checker saw no erratum window");
    end

    // Both offsets again on a bucket in each bank, with every slice streaming
    for (int i = 0; i < 4; i++) begin
      write_bucket(replay_buckets[i], 13, 0, 0);
      write_group(replay_groups[i], replay_buckets[i], 0, 2);
    end
    for (int i = 0; i < 4; i++) begin
      replay(replay_buckets[i], replay_groups[i], low, 1);
      replay(replay_buckets[i], replay_groups[i], high, 0);
    end

    // One lookup in every slice that sets the bit one edge before the COMMIT
    // reads it holds the bucket back, on a bucket in every activity group
    for (int g = 0; g < 32; g++) begin
      write_bucket(window_bucket(g), 13, 0, 0);
    end
    for (int g = 0; g < 32; g++) begin
      write_group((g % 2 == 0) ? 60 : 28, window_bucket(g), 0, 2);
      replay(window_bucket(g), (g % 2 == 0) ? 60 : 28, low - 1, 1, 1);
    end
    drain();
  endtask


  // ------------------------------------------------------------------
  // Egress shapes, part of edges: bitmaps of every shape in every slice,
  // and empty lists
  // ------------------------------------------------------------------

  // Two sets of 256 lists. The first holds single bits, neighbouring pairs and
  // triples at every position, dense random bitmaps and pairs two apart. The
  // second holds pairs 3, 5, 9, 17 and 33 apart, which take every input of
  // the prefix OR that clears the lowest bit. Lists 127, 254 and 255 stay
  // empty, so both macros hold one.
  int shape_distances [5] = '{3, 5, 9, 17, 33};

  function automatic logic [63:0] shape_bitmap(int set, int list);
    int first;
    int distance;
    if (list == 127 || list >= 254) begin
      return 64'd0;
    end
    if (set == 0) begin
      if (list < 64) begin
        return 64'd1 << list;
      end else if (list < 127) begin
        return 64'd3 << (list - 64);
      end else if (list < 190) begin
        return 64'd7 << (list - 128);
      end else if (list < 206) begin
        return (list % 2 == 0) ? {$urandom, $urandom} | {$urandom, $urandom} : {$urandom, $urandom};
      end
      return 64'd5 << (list - 206);
    end
    first = list - (list > 127 ? 1 : 0);
    distance = 3;
    foreach (shape_distances[i]) begin
      distance = shape_distances[i];
      if (first < 64 - distance) begin
        break;
      end
      first -= 64 - distance;
    end
    if (first >= 64 - distance) begin
      return 64'd0;
    end
    return (64'd1 << first) | (64'd1 << (first + distance));
  endfunction

  // Every destination has a member entry, with counts 0 to 10
  task automatic setup_members();
    for (int d = 0; d < 64; d++) begin
      write_member(d, member_value(d % 11, (7 * d) % 64, 1 + d % 5));
    end
  endtask

  // Offer every list once in every slice, each slice from its own start
  task automatic sweep_lists();
    bit done;
    longint start;
    for (int i = 0; i < 256; i++) begin
      egr_pick[i] = i;
    end
    egr_pick_size = 256;
    egr_in_order = 1;
    for (int s = 0; s < 8; s++) begin
      egr_position[s] = 32 * s;
      egress(s, -1, 100);
    end
    start = edge_no;
    do begin
      wait_cycles(50);
      done = 1;
      for (int s = 0; s < 8; s++) begin
        if (egr_position[s] < 32 * s + 256) begin
          done = 0;
        end
      end
    end while (!done && edge_no - start < 6000);
    if (!done) begin
      fail("bench: the list sweep did not finish");
    end
    drain();
    egr_in_order = 0;
  endtask

  task automatic egress_shapes();
    egr_hash_mode = 1;
    setup_members();
    for (int set = 0; set < 2; set++) begin
      $display("list set %0d, edge %0d", set, edge_no);
      for (int list = 0; list < 256; list++) begin
        write_list(list, shape_bitmap(set, list));
      end
      $display("sweep of list set %0d, edge %0d", set, edge_no);
      sweep_lists();
    end

    // Random lists back to back, dense ones among them
    $display("random lists, edge %0d", edge_no);
    for (int s = 0; s < 8; s++) begin
      egress(s, -1, 100);
    end
    wait_cycles(600);
    drain();
    $display("%0d descriptors, %0d copies", total_egress, total_copies);
  endtask

  // ------------------------------------------------------------------
  // Activity groups, part of migrate: migrations over every activity
  // group and bank
  // ------------------------------------------------------------------

  // Activity group g holds a busy bucket, which every slice looks up, and an
  // idle one, which nothing looks up. The busy buckets of one class of groups
  // share their offset in the group with the idle buckets of the next class,
  // so a QUERY of an idle bucket names the bit of a busy bucket elsewhere.
  function automatic int group_offset(int g, bit idle);
    case ((g + (idle ? 1 : 0)) % 4)
      0: return 4;
      1: return 9;
      2: return 14;
      default: return 19;
    endcase
  endfunction

  function automatic int busy_bucket(int g);
    return 32 * g + group_offset(g, 0);
  endfunction

  function automatic int idle_bucket(int g);
    return 32 * g + group_offset(g, 1);
  endfunction

  // Poll SEQ_STATUS until every entry left is stalled
  task automatic wait_round_end(input longint limit, output int staged_count, output int stalled_count,
                                output longint seen_edge);
    int running;
    longint start;
    start = edge_no;
    forever begin
      read_seq_status(running, staged_count, stalled_count, seen_edge);
      if (staged_count == stalled_count) begin
        return;
      end
      if (edge_no - start > limit) begin
        fail($sformatf("entries still in the rounds after %0d cycles: %0d staged, %0d stalled", limit,
                       staged_count, stalled_count));
        return;
      end
      wait_cycles(20);
    end
  endtask

  // STALLED names one of the stalled buckets
  task automatic expect_stalled_among(input int first_group, input int last_group);
    logic [31:0] data;
    bit found;
    reg_read(A_STALLED, OKAY, data);
    found = 0;
    for (int g = first_group; g <= last_group; g++) begin
      if (data == (32'h8000_0000 | 32'(busy_bucket(g)))) begin
        found = 1;
      end
    end
    if (!found) begin
      fail($sformatf("STALLED reads %08h, expected a busy bucket of groups %0d to %0d", data, first_group,
                     last_group));
    end
  endtask

  task automatic activity_groups();
    int staged_count;
    int stalled_count;
    longint seen_edge;
    int b;

    // Start from an empty staging file, a stopped sequencer and clear status
    core_reset(10);
    axi_reset(4);
    wait_link();
    reg_expect(A_SEQ_STATUS, 32'd0);

    // Busy buckets behind groups 0 to 31, idle ones behind groups 32 to 63
    for (int g = 0; g < 32; g++) begin
      write_bucket(busy_bucket(g), g, 0, 0);
      write_bucket(idle_bucket(g), (g + 8) % 64, 0, 0);
      write_group(g, busy_bucket(g), 0, 2);
      write_group(32 + g, idle_bucket(g), 0, 2);
    end
    reg_write(A_AGE, 32'd128, OKAY);
    reg_write(A_MAX_ROUNDS, 32'd1, OKAY);
    reg_write(A_IRQ_ENABLE, 32'h1, OKAY);

    // One round of 64 entries. The idle ones are pushed first, so their
    // QUERYs come before the CLEARs of the busy ones. The lookups start
    // before the arming writes and run through the aging wait.
    $display("one round over every activity group, edge %0d", edge_no);
    for (int g = 0; g < 32; g++) begin
      push(idle_bucket(g), (g + 8) % 64, (g + 24) % 64);
    end
    for (int g = 0; g < 32; g++) begin
      push(busy_bucket(g), g, g + 32);
    end
    reg_expect(A_SEQ_STATUS, 32'h0000_4000);
    ing_pick_size = 128;
    for (int i = 0; i < 128; i++) begin
      ing_pick[i] = i % 32;
    end
    for (int s = 0; s < 8; s++) begin
      ingress(s, -1, 100);
    end
    start_sequencer();
    $display("sequencer started, edge %0d", edge_no);
    wait_round_end(3000, staged_count, stalled_count, seen_edge);
    $display("round over, edge %0d", edge_no);
    if (staged_count != 32 || stalled_count != 32) begin
      fail($sformatf("after one round %0d staged and %0d stalled, expected the 32 busy buckets", staged_count,
                     stalled_count));
    end
    for (int g = 0; g < 32; g++) begin
      b = idle_bucket(g);
      set_must(TBUCKET, b, stage_commit_version[b], seen_edge);
      staged[b] = 0;
      stage_armed[b] = 0;
    end
    lag_model::irq_status = 4'h9;
    wait_cycles(150);
    reg_expect(A_SEQ_STATUS, 32'h0020_2001);
    expect_stalled_among(0, 31);
    check_ecc_registers();
    expect_irq(1'b1, IRQ_LAG, "STALL");

    // Cancel the entries of groups 0 to 7 while lookups go on, then write
    // their buckets directly. The writes land although the bits are set.
    $display("cancel under traffic and write directly, edge %0d", edge_no);
    for (int i = 0; i < 128; i++) begin
      ing_pick[i] = i % 8;
    end
    for (int g = 0; g < 8; g++) begin
      cancel(busy_bucket(g), OKAY);
      write_bucket(busy_bucket(g), g + 16, 0, 0);
    end
    reg_expect(A_SEQ_STATUS, 32'h0018_1801);
    expect_stalled_among(8, 31);
    cancel(busy_bucket(0), SLVERR);
    resume(busy_bucket(1), SLVERR);

    // The rest return to the rounds with two rounds allowed: the first finds
    // the bits of the lookups made after the stall and clears them, and the
    // second commits
    $display("resume after the lookups stopped, edge %0d", edge_no);
    reg_write(A_MAX_ROUNDS, 32'd2, OKAY);
    start_sequencer();
    for (int g = 8; g < 32; g++) begin
      resume(busy_bucket(g), OKAY);
    end
    wait_round_end(4000, staged_count, stalled_count, seen_edge);
    if (staged_count != 0) begin
      fail($sformatf("resumed entries stalled again: %0d staged, %0d stalled", staged_count, stalled_count));
    end
    entries_freed(seen_edge);
    wait_cycles(150);
    reg_expect(A_SEQ_STATUS, 32'h0000_0001);
    reg_expect(A_STALLED, 32'd0);
    check_ecc_registers();

    // Every slice looks up every bucket
    for (int i = 0; i < 128; i++) begin
      ing_pick[i] = i % 64;
    end
    wait_cycles(300);

    // Move the busy buckets again with no lookup of them. Each arming write
    // clears the bits that the earlier traffic left.
    $display("migrations without lookups, edge %0d", edge_no);
    drain();
    reg_write(A_MAX_ROUNDS, 32'd1, OKAY);
    start_sequencer();
    for (int g = 0; g < 32; g++) begin
      b = busy_bucket(g);
      push(b, current_dest(b), (g + 48) % 64);
    end
    wait_round_end(3000, staged_count, stalled_count, seen_edge);
    if (staged_count != 0) begin
      fail($sformatf("buckets with no lookup stalled: %0d staged, %0d stalled", staged_count, stalled_count));
    end
    entries_freed(seen_edge);
    for (int s = 0; s < 8; s++) begin
      ingress(s, -1, 100);
    end
    wait_cycles(300);
    drain();
    reg_expect(A_SEQ_STATUS, 32'h0000_0001);
    reg_expect(A_STALLED, 32'd0);
    check_ecc_registers();
  endtask

  // ------------------------------------------------------------------
  // Dispatch
  // ------------------------------------------------------------------

  // Each test runs in its own process
  int test_id = 0;

  task automatic run_test(input string name);
    pending_bucket = 0;
    pending_dest = 0;
    case (name)
      "workload": test_id = 1;
      "core_reset": test_id = 2;
      "axi_reset": test_id = 3;
      "collide": test_id = 4;
      "ecc": test_id = 5;
      "edges": test_id = 6;
      "regs": test_id = 7;
      "migrate": test_id = 8;
      "erratum": test_id = 9;
      "secded": test_id = 10;
      "saturation": test_id = 11;
      "activity": test_id = 12;
      default: begin
        fail($sformatf("unknown test %s", name));
        test_id = -1;
      end
    endcase
    wait (test_done);
  endtask

  initial begin
    wait (test_id == 1);
    test_workload();
    test_done = 1;
  end

  initial begin
    wait (test_id == 2);
    test_core_reset();
    test_done = 1;
  end

  initial begin
    wait (test_id == 3);
    test_axi_reset();
    test_done = 1;
  end

  initial begin
    wait (test_id == 4);
    test_collide();
    test_done = 1;
  end

  initial begin
    wait (test_id == 5);
    test_ecc();
    test_done = 1;
  end

  initial begin
    wait (test_id == 6);
    test_edges();
    test_done = 1;
  end

  initial begin
    wait (test_id == 7);
    test_regs();
    test_done = 1;
  end

  initial begin
    wait (test_id == 8);
    test_migrate();
    test_done = 1;
  end

  initial begin
    wait (test_id == 9);
    test_erratum();
    test_done = 1;
  end

  // ------------------------------------------------------------------
  // Bucket bank backdoor and bucket sweeps
  // ------------------------------------------------------------------

  // The plan of kept and flipped bits of every bank and word, which the
  // backdoor bound into each bucket bank applies in the selected slices.
  // Only the bench of make test-secded holds the backdoor.
  int backdoor_count = 0;
  int backdoor_applied = 0;
  logic [7:0] backdoor_slices = 8'd0;
  logic [63:0] backdoor_keep [4][128];
  logic [63:0] backdoor_value [4][128];

  task automatic backdoor_apply(input logic [7:0] slice_mask);
    int expected;
    expected = 4 * $countones(slice_mask);
    backdoor_slices = slice_mask;
    backdoor_applied = 0;
    backdoor_count++;
    @(negedge clk);
    if (backdoor_applied != expected) begin
      fail($sformatf("bench: the backdoor reached %0d of %0d bucket banks (it is compiled only by make test-secded)",
                     backdoor_applied, expected));
    end
  endtask

  task automatic backdoor_clear_plan();
    for (int bank = 0; bank < 4; bank++) begin
      for (int w = 0; w < 128; w++) begin
        backdoor_keep[bank][w] = '1;
        backdoor_value[bank][w] = '0;
      end
    end
  endtask

  // Check bits of a slot as the specification defines them
  int code_positions [14] = '{3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18, 19};

  function automatic logic [19:0] coded_slot(input logic [13:0] data);
    logic [5:0] check;
    check = 6'd0;
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 14; i++) begin
        if (((code_positions[i] >> k) & 1) != 0) begin
          check[k] = check[k] ^ data[i];
        end
      end
    end
    check[5] = ^{data, check[4:0]};
    return {check, data};
  endfunction

  function automatic logic [13:0] fill_data(input int bucket);
    return {2'b00, 6'((bucket * 11 + 7) % 64), 6'((bucket * 5 + 1) % 64)};
  endfunction

  function automatic int slot_bucket(input int bank, input int word, input int slot);
    return 512 * slot + 4 * word + bank;
  endfunction

  // Write every bucket word of every slice, and give the model each value
  task automatic backdoor_fill();
    logic [63:0] word;
    int bucket;
    $display("filling every bucket word of every slice through the backdoor, edge %0d", edge_no);
    for (int bank = 0; bank < 4; bank++) begin
      for (int w = 0; w < 128; w++) begin
        word = {4'($urandom), 60'd0};
        for (int slot = 0; slot < 3; slot++) begin
          bucket = slot_bucket(bank, w, slot);
          word[20*slot +: 20] = coded_slot((bucket < BUCKETS) ? fill_data(bucket) : 14'($urandom));
        end
        backdoor_keep[bank][w] = '0;
        backdoor_value[bank][w] = word;
      end
    end
    backdoor_apply(8'hFF);
    for (int b = 0; b < BUCKETS; b++) begin
      void'(add_version(TBUCKET, b, {50'd0, fill_data(b)}, edge_no, edge_no));
    end
  endtask

  // Keys whose hashes fall on each bucket of a hashed group of size 64
  logic [127:0] offset_key [64];

  task automatic make_offset_keys();
    for (int o = 0; o < 64; o++) begin
      offset_key[o] = key_for_hash({6'(o), 26'($urandom)}, {$urandom, $urandom, $urandom});
      if (crc32(offset_key[o]) >> 26 != 32'(o)) begin
        fail($sformatf("bench: no key found for bucket offset %0d", o));
      end
    end
  endtask

  // Hashed groups 0 to BUCKETS/64 - 1 over 64 buckets each
  task automatic setup_sweep_groups();
    for (int j = 0; j < BUCKETS / 64; j++) begin
      write_group(j, 64 * j, 64, 1);
    end
  endtask

  // Look every bucket up once in every slice. The slices share the key, so
  // slice s takes the hashed group 2s ahead of slice 0.
  task automatic sweep_buckets();
    use_fixed_key = 1;
    @(posedge clk);
    for (int i = 0; i < BUCKETS; i++) begin
      fixed_key = offset_key[i % 64];
      for (int s = 0; s < 8; s++) begin
        ingress(s, (i / 64 + 2 * s) % (BUCKETS / 64), 100);
      end
      @(posedge clk);
    end
    traffic_off();
    drain();
    use_fixed_key = 0;
  endtask

  // Look each bucket of a list up in every slice, one bucket a cycle
  task automatic sweep_list(input int buckets [$], input int passes);
    int b;
    use_fixed_key = 1;
    @(posedge clk);
    for (int i = 0; i < passes * buckets.size(); i++) begin
      b = buckets[i % buckets.size()];
      fixed_key = offset_key[b % 64];
      for (int s = 0; s < 8; s++) begin
        ingress(s, b / 64, 100);
      end
      @(posedge clk);
    end
    traffic_off();
    drain();
    use_fixed_key = 0;
  endtask

  // ------------------------------------------------------------------
  // secded: stored words with one and two flipped bits at every position
  // of the bucket word, in every bank and every slice
  // ------------------------------------------------------------------

  // The bit at a distance from bit p within its field, which is a slot or
  // the four bits above the slots
  function automatic int partner_bit(input int p, input int distance);
    int first;
    int width;
    first = (p < 60) ? 20 * (p / 20) : 60;
    width = (p < 60) ? 20 : 4;
    return first + (p - first + distance) % width;
  endfunction

  // Half the words of a bank hold one flip at each position and half hold
  // two. The second pass swaps the halves and pairs each bit with another
  // partner.
  function automatic logic [63:0] flip_mask(input int pass, input int bank, input int word);
    int index;
    int p;
    index = (word + 16 * bank) % 128;
    p = index % 64;
    if ((index >= 64) == (pass == 0)) begin
      return (64'd1 << p) | (64'd1 << partner_bit(p, (pass == 0) ? 1 : 7));
    end
    return 64'd1 << p;
  endfunction

  // Move every word from the flips of one pass to those of another (-1 is
  // none), and give the model the error in each slot
  task automatic backdoor_flips(input int from_pass, input int to_pass);
    logic [63:0] flips;
    logic [19:0] slot_flips;
    int bucket;
    int count;
    for (int bank = 0; bank < 4; bank++) begin
      for (int w = 0; w < 128; w++) begin
        backdoor_keep[bank][w] = '1;
        backdoor_value[bank][w] = ((from_pass >= 0) ? flip_mask(from_pass, bank, w) : 64'd0) ^
                                  ((to_pass >= 0) ? flip_mask(to_pass, bank, w) : 64'd0);
      end
    end
    backdoor_apply(8'hFF);
    for (int bank = 0; bank < 4; bank++) begin
      for (int w = 0; w < 128; w++) begin
        flips = (to_pass >= 0) ? flip_mask(to_pass, bank, w) : 64'd0;
        for (int slot = 0; slot < 3; slot++) begin
          bucket = slot_bucket(bank, w, slot);
          if (bucket >= BUCKETS) begin
            continue;
          end
          slot_flips = flips[20*slot +: 20];
          count = $countones(slot_flips);
          void'(add_version(TBUCKET, bucket, {46'd0, 2'((count == 0) ? 0 : ((count == 1) ? 1 : 3)), 2'd0,
                                              fill_data(bucket)}, edge_no, edge_no));
        end
      end
    end
  endtask

  // A slot that a migration armed is returned by the backdoor to stable
  // with these flipped bits (-1 is none). A lookup sets the activity bit
  // only where the state decodes as migrating, so never after a corrected
  // flip, and after two flips where the raw state bits are not 00. With
  // MAX_ROUNDS 1 each entry then commits or stalls.
  int state_flips [8][2] = '{'{-1, -1}, '{12, -1}, '{13, -1}, '{14, -1}, '{0, 1}, '{12, 0}, '{13, 5}, '{12, 13}};
  bit state_active [8] = '{0, 0, 0, 0, 0, 1, 1, 1};

  task automatic state_bit_migrations();
    int buckets [$];
    int b;
    int bank;
    int word;
    int slot;
    int flips;
    int expected_stalls;
    int first_stalled;
    int staged_count;
    int stalled_count;
    longint seen_edge;
    logic [19:0] stored;

    $display("state bits of armed slots returned to stable, edge %0d", edge_no);
    reg_write(A_AGE, 32'd1000, OKAY);
    reg_write(A_MAX_ROUNDS, 32'd1, OKAY);
    expected_stalls = 0;
    first_stalled = -1;
    for (int slot_number = 0; slot_number < 2; slot_number++) begin
      for (int bank_number = 0; bank_number < 4; bank_number++) begin
        for (int c = 0; c < 8; c++) begin
          b = slot_bucket(bank_number, 100 + c, slot_number);
          buckets.push_back(b);
          push(b, current_dest(b), (current_dest(b) + 32) % 64);
          if (state_active[c]) begin
            expected_stalls++;
            if (first_stalled < 0) begin
              first_stalled = b;
            end
          end
        end
      end
    end
    start_sequencer();

    // These slots break the packet-order rule on purpose
    foreach (buckets[i]) begin
      order_stop(buckets[i]);
    end

    // Rewrite the slots well after the arming scan and well before the QUERYs
    wait_until(start_issue_edge + 400);
    backdoor_clear_plan();
    foreach (buckets[i]) begin
      b = buckets[i];
      bank = b % 4;
      word = (b / 4) % 128;
      slot = b / 512;
      stored = coded_slot({2'b00, 6'(stage_new[b]), 6'(stage_old[b])});
      flips = 0;
      for (int k = 0; k < 2; k++) begin
        if (state_flips[word - 100][k] >= 0) begin
          stored[state_flips[word - 100][k]] = ~stored[state_flips[word - 100][k]];
          flips++;
        end
      end
      backdoor_keep[bank][word] = backdoor_keep[bank][word] & ~(64'hF_FFFF << (20 * slot));
      backdoor_value[bank][word] = backdoor_value[bank][word] | (64'(stored) << (20 * slot));
    end
    backdoor_apply(8'hFF);
    foreach (buckets[i]) begin
      b = buckets[i];
      flips = 0;
      for (int k = 0; k < 2; k++) begin
        flips += (state_flips[((b / 4) % 128) - 100][k] >= 0) ? 1 : 0;
      end
      void'(add_version(TBUCKET, b, {46'd0, 2'((flips == 0) ? 0 : ((flips == 1) ? 1 : 3)), 4'd0,
                                     6'(stage_new[b]), 6'(stage_old[b])}, edge_no, edge_no));
      set_dead(TBUCKET, b, stage_commit_version[b]);
      stage_commit_version[b] = add_version(TBUCKET, b, {50'd0, 2'd0, 6'(stage_new[b]), 6'(stage_new[b])},
                                            edge_no, NEVER);
    end
    sweep_list(buckets, 3);

    // Stable slots commit and the others stall
    wait_round_end(4000, staged_count, stalled_count, seen_edge);
    $display("round over at edge %0d: %0d staged, %0d stalled", edge_no, staged_count, stalled_count);
    if (staged_count != expected_stalls || stalled_count != expected_stalls) begin
      fail($sformatf("after the round %0d staged and %0d stalled, expected the %0d slots whose raw state is migrating",
                     staged_count, stalled_count, expected_stalls));
    end
    foreach (buckets[i]) begin
      b = buckets[i];
      if (!state_active[((b / 4) % 128) - 100]) begin
        set_must(TBUCKET, b, stage_commit_version[b], seen_edge);
        staged[b] = 0;
        stage_armed[b] = 0;
      end
    end
    lag_model::irq_status = lag_model::irq_status | 4'h9;
    wait_cycles(150);
    reg_expect(A_STALLED, 32'h8000_0000 | 32'(first_stalled));
    check_ecc_registers();
    sweep_list(buckets, 1);

    // The stalled entries were never committed
    foreach (buckets[i]) begin
      b = buckets[i];
      if (state_active[((b / 4) % 128) - 100]) begin
        cancel(b, OKAY);
      end
    end
    expect_seq(0, 0);
    sweep_list(buckets, 1);
    check_ecc_registers();
  endtask

  task automatic test_secded();
    power_on_reset();
    make_offset_keys();
    setup_sweep_groups();
    backdoor_fill();
    reg_write(A_IRQ_ENABLE, 32'h6, OKAY);
    simple_command(OP_CLEAR_ECC, 32'd0, OKAY);
    simple_command(OP_CLEAR_IRQ, 32'hF, OKAY);

    $display("every bucket with its check bits intact, edge %0d", edge_no);
    sweep_buckets();
    check_ecc_registers();
    if (irq !== 1'b0) begin
      fail("irq high after lookups of intact slots");
    end

    for (int pass = 0; pass < 2; pass++) begin
      $display("pass %0d: one and two flipped bits at every position of the word in every bank, edge %0d",
               pass, edge_no);
      backdoor_flips(pass - 1, pass);
      sweep_buckets();
      for (int s = 0; s < 8; s++) begin
        $display("slice %0d: %0d corrected and %0d uncorrectable lookups, first in bucket %0d", s,
                 ecc_corrected[s], ecc_uncorrectable[s], ecc_log_bucket[s]);
      end
      check_ecc_registers();
      expect_irq(1'b1, IRQ_LAG, "ECC events enabled");
      simple_command(OP_CLEAR_ECC, 32'd0, OKAY);
      simple_command(OP_CLEAR_IRQ, 32'hF, OKAY);
      check_ecc_registers();
    end
    backdoor_flips(1, -1);
    state_bit_migrations();
    drain();
  endtask

  // ------------------------------------------------------------------
  // saturation: every ECC counter of every slice driven past 0xFFFF
  // ------------------------------------------------------------------

  localparam int SATURATION_ONE = 820;
  localparam int SATURATION_TWO = 821;
  localparam int SATURATION_GROUP = 40;
  localparam longint COUNTER_TOP = 65535;

  // Even slices look up the bucket with one flipped bit and odd slices the
  // one with two, or the other way round in phase 1
  task automatic saturation_lookups(input int phase, input longint count);
    longint from;
    from = edge_no + 2;
    for (int s = 0; s < 8; s++) begin
      ingress(s, SATURATION_GROUP + (s + phase) % 2, 100, from, from + count);
    end
    wait_until(from + count);
    drain();
  endtask

  task automatic test_saturation();
    watchdog_cycles = 400000;
    power_on_reset();
    write_bucket(SATURATION_ONE, 21, 0, 0, 1);
    write_bucket(SATURATION_TWO, 22, 0, 0, 3);
    write_group(SATURATION_GROUP, SATURATION_ONE, 0, 2);
    write_group(SATURATION_GROUP + 1, SATURATION_TWO, 0, 2);
    reg_write(A_IRQ_ENABLE, 32'h6, OKAY);
    simple_command(OP_CLEAR_ECC, 32'd0, OKAY);
    simple_command(OP_CLEAR_IRQ, 32'hF, OKAY);
    check_ecc_registers();

    // Count to just below the top, then past it
    for (int phase = 0; phase < 2; phase++) begin
      $display("phase %0d: %0d lookups in every slice, edge %0d", phase, COUNTER_TOP - 35, edge_no);
      saturation_lookups(phase, COUNTER_TOP - 35);
      check_ecc_registers();
      $display("phase %0d: 100 more lookups in every slice, edge %0d", phase, edge_no);
      saturation_lookups(phase, 100);
      check_ecc_registers();
    end
    for (int s = 0; s < 8; s++) begin
      if (ecc_corrected[s] != 16'hFFFF || ecc_uncorrectable[s] != 16'hFFFF) begin
        fail($sformatf("bench: slice %0d counters not driven to the top", s));
      end
    end
    expect_irq(1'b1, IRQ_LAG, "ECC events enabled");

    // Saturated counters clear and count again
    $display("clear and count again, edge %0d", edge_no);
    simple_command(OP_CLEAR_ECC, 32'd0, OKAY);
    check_ecc_registers();
    saturation_lookups(1, 3);
    check_ecc_registers();
  endtask

  // ------------------------------------------------------------------
  // activity: the activity bit of every bucket in every slice
  // ------------------------------------------------------------------

  // Every bucket migrates once as a test bucket, in batches of 55 beside
  // nine sentinel buckets. In round 0 every slice looks up every test
  // bucket. In rounds 1 to 8 each test bucket is looked up in one slice
  // only, another one in each round, so a bit missing in that slice lets
  // the bucket commit early. Round 9 has no lookups, and every test bucket
  // must commit in it. Sentinel j is looked up in every slice before round
  // j and commits in round j, which marks the end of that round. The
  // sentinels take the highest staging entries, and the rounds take the
  // entries in order, so the sentinel is the last of its round to commit.
  localparam int ACTIVITY_AGE = 400;
  localparam int ACTIVITY_BATCH = 55;
  localparam int SENTINELS = 9;
  localparam int ACTIVITY_GROUP = 40;
  localparam int SENTINEL_GROUP = 48;

  int activity_round = -1;
  longint activity_until = 0;
  int activity_count = 0;
  bit activity_stop = 0;

  // Lookups of the round in progress, test buckets on even steps and
  // sentinels on odd ones. Group ACTIVITY_GROUP + d starts at test bucket
  // d, so offset 8m reaches test bucket 8m + d. Round 10 looks up every
  // test bucket once.
  task automatic activity_traffic();
    longint step;
    int left;
    step = 0;
    forever begin
      @(posedge clk);
      if (activity_stop) begin
        return;
      end
      if (activity_round < 0 || activity_round == 9 || edge_no + 1 >= activity_until) begin
        for (int s = 0; s < 8; s++) begin
          ing_enable[s] = 0;
        end
        continue;
      end
      left = (activity_round < 9) ? 8 - activity_round : 0;
      if (step % 2 == 1 && left > 0) begin
        fixed_key = offset_key[activity_round + 1 + int'((step / 2) % left)];
        for (int s = 0; s < 8; s++) begin
          ingress(s, SENTINEL_GROUP, 100);
        end
      end else if (activity_round == 0 || activity_round == 10) begin
        fixed_key = offset_key[int'(((activity_round == 10) ? step : step / 2) % activity_count)];
        for (int s = 0; s < 8; s++) begin
          ingress(s, ACTIVITY_GROUP, 100);
        end
      end else begin
        fixed_key = offset_key[8 * int'((step / 2) % 7)];
        for (int s = 0; s < 8; s++) begin
          ingress(s, ACTIVITY_GROUP + (s - activity_round + 8) % 8, 100);
        end
      end
      step++;
    end
  endtask

  // Poll SEQ_STATUS until the staged count changes
  task automatic staged_change(input int previous, input longint limit, output int staged_count,
                               output int stalled_count, output longint seen_edge);
    int running;
    longint start;
    start = edge_no;
    forever begin
      read_seq_status(running, staged_count, stalled_count, seen_edge);
      if (staged_count != previous || edge_no - start > limit) begin
        return;
      end
    end
  endtask

  task automatic activity_batch(input int first, input int count, input int sentinel_base);
    int b;
    int staged_count;
    int stalled_count;
    longint seen_edge;
    longint start;
    int expected;
    int seen;

    $display("test buckets %0d to %0d, sentinels %0d to %0d, edge %0d", first, first + count - 1, sentinel_base,
             sentinel_base + SENTINELS - 1, edge_no);

    // Stop the sequencer, so that the batch starts as one round
    axi_reset(3);
    wait_link();
    reg_write(A_AGE, 32'(ACTIVITY_AGE), OKAY);
    reg_write(A_MAX_ROUNDS, 32'd11, OKAY);
    for (int d = 0; d < 8; d++) begin
      write_group(ACTIVITY_GROUP + d, first + d, 64, 1);
    end
    write_group(SENTINEL_GROUP, sentinel_base, 64, 1);
    for (int i = 0; i < count; i++) begin
      b = first + i;
      push(b, current_dest(b), (current_dest(b) + 1 + b % 61) % 64);
    end
    for (int j = 0; j < SENTINELS; j++) begin
      b = sentinel_base + j;
      push(b, current_dest(b), (current_dest(b) + 33) % 64);
    end

    // Round 0 looks up from the START until well before its QUERYs
    start_sequencer();
    activity_count = count;
    activity_until = start_issue_edge + ACTIVITY_AGE - 60;
    activity_round = 0;
    expected = count + SENTINELS;
    for (int r = 0; r < SENTINELS; r++) begin
      staged_change(expected, 4 * ACTIVITY_AGE + 2000, staged_count, stalled_count, seen_edge);
      expected--;
      if (staged_count != expected || stalled_count != 0) begin
        fail($sformatf("round %0d of buckets %0d to %0d: %0d staged and %0d stalled, expected %0d staged", r,
                       first, first + count - 1, staged_count, stalled_count, expected));
        activity_round = -1;
        return;
      end

      // Round r + 1 looks up from the end of round r until well before its QUERYs
      activity_until = seen_edge + ACTIVITY_AGE - 100;
      activity_round = r + 1;
      b = sentinel_base + r;
      set_must(TBUCKET, b, stage_commit_version[b], seen_edge);
      staged[b] = 0;
      stage_armed[b] = 0;
      for (int i = 0; i < count; i++) begin
        for (int s = 0; s < 8; s++) begin
          if (order_seen_new[s][first + i]) begin
            fail($sformatf("bucket %0d committed by round %0d, before every slice had held it (slice %0d saw it)",
                           first + i, r, s));
            activity_round = -1;
            return;
          end
        end
      end
    end

    // Every test bucket commits in round 9
    start = edge_no;
    do begin
      staged_change(expected, 4 * ACTIVITY_AGE + 2000, staged_count, stalled_count, seen_edge);
      expected = staged_count;
    end while (staged_count != stalled_count && edge_no - start < 4 * ACTIVITY_AGE + 2000);
    if (staged_count != 0) begin
      fail($sformatf("round 9 of buckets %0d to %0d: %0d staged and %0d stalled, expected every entry freed", first,
                     first + count - 1, staged_count, stalled_count));
      activity_round = -1;
      return;
    end
    entries_freed(seen_edge);

    // Every slice returns every new destination
    activity_until = edge_no + 2 + count;
    activity_round = 10;
    wait_until(activity_until + 1);
    activity_round = -1;
    drain();
    seen = 0;
    for (int i = 0; i < count; i++) begin
      for (int s = 0; s < 8; s++) begin
        seen += order_seen_new[s][first + i] ? 1 : 0;
      end
    end
    if (seen != 8 * count) begin
      fail($sformatf("buckets %0d to %0d: %0d of %0d lookups after the batch saw the new destination", first,
                     first + count - 1, seen, 8 * count));
    end
  endtask

  task automatic test_activity();
    int count;
    logic [13:0] data;
    watchdog_cycles = 2000000;
    power_on_reset();
    make_offset_keys();
    $display("writing every bucket, edge %0d", edge_no);
    for (int b = 0; b < BUCKETS; b++) begin
      data = fill_data(b);
      write_bucket(b, int'(data[5:0]), int'(data[11:6]), 0);
    end
    use_fixed_key = 1;
    fork
      activity_traffic();
    join_none
    for (int first = 0; first < BUCKETS; first += ACTIVITY_BATCH) begin
      count = (BUCKETS - first < ACTIVITY_BATCH) ? BUCKETS - first : ACTIVITY_BATCH;
      activity_batch(first, count, (first >= SENTINELS) ? first - SENTINELS : BUCKETS - SENTINELS);
      if (errors > 0) begin
        break;
      end
    end
    activity_stop = 1;
    use_fixed_key = 0;
    drain();
  endtask

  initial begin
    wait (test_id == 10);
    test_secded();
    test_done = 1;
  end

  initial begin
    wait (test_id == 11);
    test_saturation();
    test_done = 1;
  end

  initial begin
    wait (test_id == 12);
    test_activity();
    test_done = 1;
  end
