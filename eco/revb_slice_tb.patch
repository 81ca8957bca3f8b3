--- /dev/null
+++ b/tb/lag_slice_window_tb.sv
@@ -0,0 +1,456 @@
+// Slice testbench of the COMMIT window
+
+`timescale 1ns/1ps
+
+module lag_slice_window_tb;
+
+  localparam int EDGES = 4096;
+  localparam int CHECK_FROM = 12;
+  localparam int NONE = -1;
+
+  localparam logic [2:0] OP_WR_GROUP = 3'd1;
+  localparam logic [2:0] OP_WR_BUCKET = 3'd4;
+  localparam logic [2:0] OP_CLEAR = 3'd5;
+  localparam logic [2:0] OP_QUERY = 3'd6;
+  localparam logic [2:0] OP_COMMIT = 3'd7;
+
+  localparam logic [1:0] STABLE = 2'b00;
+  localparam logic [1:0] MIGRATING = 2'b11;
+  localparam logic [1:0] MODE_DIRECT = 2'd2;
+
+  // Bucket under test, in bank 1, word 41, slot 1
+  localparam int BUCKET = 677;
+
+  // Ports
+  logic         clk;
+  logic         rst;
+  logic [3:0]   scan_out;
+  logic         ing_valid;
+  logic         ing_ready;
+  logic [127:0] ing_key;
+  logic [5:0]   ing_group;
+  logic [23:0]  ing_tag;
+  logic         res_valid;
+  logic [5:0]   res_dest;
+  logic [31:0]  res_hash;
+  logic [23:0]  res_tag;
+  logic         res_error;
+  logic         egr_ready;
+  logic         cpy_valid;
+  logic [5:0]   cpy_dest;
+  logic [5:0]   cpy_port;
+  logic [63:0]  cpy_meta;
+  logic         cpy_last;
+  logic         bc_valid;
+  logic [2:0]   bc_op;
+  logic [10:0]  bc_addr;
+  logic [63:0]  bc_data;
+  logic         rp_valid;
+  logic         rp_active;
+  logic         rp_ecc_corrected;
+  logic         rp_ecc_uncorrectable;
+  logic [10:0]  rp_ecc_bucket;
+
+  lag_slice dut (
+    .clk                  (clk),
+    .rst                  (rst),
+    .scan_en              (1'b0),
+    .scan_in              (4'd0),
+    .scan_out             (scan_out),
+    .ing_valid            (ing_valid),
+    .ing_ready            (ing_ready),
+    .ing_key              (ing_key),
+    .ing_group            (ing_group),
+    .ing_tag              (ing_tag),
+    .res_valid            (res_valid),
+    .res_dest             (res_dest),
+    .res_hash             (res_hash),
+    .res_tag              (res_tag),
+    .res_error            (res_error),
+    .egr_valid            (1'b0),
+    .egr_ready            (egr_ready),
+    .egr_group            (8'd0),
+    .egr_hash             (16'd0),
+    .egr_meta             (64'd0),
+    .cpy_valid            (cpy_valid),
+    .cpy_dest             (cpy_dest),
+    .cpy_port             (cpy_port),
+    .cpy_meta             (cpy_meta),
+    .cpy_last             (cpy_last),
+    .bc_valid             (bc_valid),
+    .bc_op                (bc_op),
+    .bc_addr              (bc_addr),
+    .bc_data              (bc_data),
+    .bc_inject            (2'd0),
+    .rp_valid             (rp_valid),
+    .rp_active            (rp_active),
+    .rp_ecc_corrected     (rp_ecc_corrected),
+    .rp_ecc_uncorrectable (rp_ecc_uncorrectable),
+    .rp_ecc_bucket        (rp_ecc_bucket)
+  );
+
+  // Count rising edges. Inputs change and outputs are checked at the falling edge.
+  real period_ns;
+  int  edge_no = 0;
+
+  initial begin
+    period_ns = 1.0;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    clk = 1'b0;
+    forever begin
+      #(period_ns / 2);
+      edge_no = edge_no + 1;
+      clk = 1'b1;
+      #(period_ns / 2);
+      clk = 1'b0;
+    end
+  end
+
+  int errors = 0;
+
+  function automatic void fail(string text);
+    errors++;
+    if (errors <= 30) begin
+      $display("ERROR edge %0d: %s", edge_no, text);
+    end
+  endfunction
+
+  // Stimulus by edge
+  int           lookup_group [EDGES];
+  logic [127:0] lookup_key [EDGES];
+  logic [2:0]   op_code [EDGES];
+  int           op_bucket [EDGES];
+  logic [63:0]  op_data [EDGES];
+
+  // Reference slots, activity bits and replies, and what the slice returned
+  int          group_bucket [64];
+  logic [13:0] slot [2048];
+  bit          active [2048];
+  logic [13:0] read_slot [EDGES];
+  bit          reply_active [EDGES];
+  int          seen_dest [EDGES];
+  int          seen_active [EDGES];
+  int          model_done = -1;
+
+  function automatic logic [31:0] crc32(input logic [127:0] key);
+    logic [31:0] crc;
+    crc = 32'hFFFF_FFFF;
+    for (int i = 0; i < 128; i++) begin
+      crc = (crc >> 1) ^ ((crc[0] ^ key[i]) ? 32'hEDB8_8320 : 32'h0);
+    end
+    return ~crc;
+  endfunction
+
+  function automatic int lookup_bucket(int accept);
+    if (accept < 0 || lookup_group[accept] == NONE) begin
+      return NONE;
+    end
+    return group_bucket[lookup_group[accept]];
+  endfunction
+
+  function automatic logic [2:0] op_at(int t);
+    return (t < 0) ? 3'd0 : op_code[t];
+  endfunction
+
+  function automatic bit migrating(logic [13:0] value);
+    return value[13:12] != STABLE;
+  endfunction
+
+  // Advance the reference to edge e
+  task automatic model_edge(int e);
+    int bucket;
+
+    // Write the slot at t+2, a COMMIT only if nothing blocked it
+    if (op_at(e - 2) == OP_WR_BUCKET) begin
+      slot[op_bucket[e - 2]] = op_data[e - 2][13:0];
+    end
+    if (op_at(e - 2) == OP_COMMIT && !reply_active[e - 2]) begin
+      slot[op_bucket[e - 2]] = {STABLE, op_data[e - 2][5:0], op_data[e - 2][5:0]};
+    end
+
+    // Read the slot at a+5, after a write at the same edge
+    bucket = lookup_bucket(e - 5);
+    if (bucket != NONE) begin
+      read_slot[e - 5] = slot[bucket];
+    end
+
+    // Clear the bit at t+1, then set it at a+7, so a set wins
+    if (op_at(e - 1) == OP_CLEAR || (op_at(e - 1) == OP_WR_BUCKET && migrating(op_data[e - 1][13:0]))) begin
+      active[op_bucket[e - 1]] = 1'b0;
+    end
+    bucket = lookup_bucket(e - 7);
+    if (bucket != NONE && migrating(read_slot[e - 7])) begin
+      active[bucket] = 1'b1;
+    end
+
+    // Read the bit after edge t for QUERY and COMMIT
+    if (op_at(e) == OP_QUERY || op_at(e) == OP_COMMIT) begin
+      reply_active[e] = active[op_bucket[e]];
+    end
+
+    // Block the COMMIT of t = e-1 on a lookup accepted at t-6 to t-4 that
+    // read the slot as migrating. The last of them read it at this edge.
+    if (op_at(e - 1) == OP_COMMIT) begin
+      for (int accept = e - 7; accept <= e - 5; accept++) begin
+        if (lookup_bucket(accept) == op_bucket[e - 1] && migrating(read_slot[accept])) begin
+          reply_active[e - 1] = 1'b1;
+        end
+      end
+    end
+  endtask
+
+  // Compare the outputs after edge e
+  task automatic check_edge(int e);
+    int    accept = e - 8;
+    int    t = e - 2;
+    bit    result_due = lookup_bucket(accept) != NONE;
+    bit    reply_due = op_at(t) == OP_QUERY || op_at(t) == OP_COMMIT;
+    string op_name = op_at(t) == OP_COMMIT ? "COMMIT" : "QUERY";
+
+    if (res_valid !== result_due) begin
+      fail($sformatf("res_valid %b, expected %b", res_valid, result_due));
+    end else if (result_due) begin
+      seen_dest[accept] = res_dest;
+      if (res_dest !== read_slot[accept][5:0] || res_error !== 1'b0) begin
+        fail($sformatf("lookup of bucket %0d accepted at edge %0d: dest %0d error %b, expected dest %0d",
+                       lookup_bucket(accept), accept, res_dest, res_error, read_slot[accept][5:0]));
+      end
+      if (res_hash !== crc32(lookup_key[accept]) || res_tag !== 24'(accept)) begin
+        fail($sformatf("lookup accepted at edge %0d: hash %h tag %0d, expected %h and %0d", accept, res_hash,
+                       res_tag, crc32(lookup_key[accept]), accept));
+      end
+    end
+
+    if (rp_valid !== reply_due) begin
+      fail($sformatf("rp_valid %b, expected %b", rp_valid, reply_due));
+    end else if (reply_due) begin
+      seen_active[t] = rp_active;
+      if (rp_active !== reply_active[t]) begin
+        fail($sformatf("%s of bucket %0d at edge %0d: rp_active %b, expected %b", op_name, op_bucket[t], t, rp_active,
+                       reply_active[t]));
+      end
+    end
+
+    if (rp_ecc_corrected !== 1'b0 || rp_ecc_uncorrectable !== 1'b0 || cpy_valid !== 1'b0) begin
+      fail("ECC event or copy without cause");
+    end
+  endtask
+
+  // Drive the inputs for edge e
+  task automatic drive(int e);
+    ing_valid = lookup_group[e] != NONE;
+    ing_group = ing_valid ? 6'(lookup_group[e]) : 6'd0;
+    ing_key = lookup_key[e];
+    ing_tag = 24'(e);
+    bc_valid = op_code[e] != 3'd0;
+    bc_op = op_code[e];
+    bc_addr = 11'(op_bucket[e]);
+    bc_data = op_data[e];
+    if (ing_valid && ing_ready !== 1'b1) begin
+      fail($sformatf("descriptor for edge %0d offered while ing_ready is low", e));
+    end
+  endtask
+
+  always @(negedge clk) begin
+    model_edge(edge_no);
+    if (edge_no >= CHECK_FROM) begin
+      check_edge(edge_no);
+    end
+    model_done = edge_no;
+    drive(edge_no + 1);
+  end
+
+  // Scenario helpers, with offsets from the scenario's first edge
+  int base;
+  int last_dest = 0;
+
+  function automatic int fresh_dest();
+    last_dest = (last_dest + 5) % 64;
+    return last_dest;
+  endfunction
+
+  task automatic lookup(int offset, int group);
+    lookup_group[base + offset] = group;
+    lookup_key[base + offset] = {$urandom, $urandom, $urandom, $urandom};
+  endtask
+
+  task automatic command(int offset, logic [2:0] code, int bucket, logic [63:0] data);
+    op_code[base + offset] = code;
+    op_bucket[base + offset] = bucket;
+    op_data[base + offset] = data;
+  endtask
+
+  task automatic write_bucket(int offset, int bucket, logic [1:0] state, int cur, int next);
+    command(offset, OP_WR_BUCKET, bucket, {50'd0, state, 6'(next), 6'(cur)});
+  endtask
+
+  // Wait for the scenario's last edge. The inputs of the next edge are
+  // already driven by then, so the next scenario starts two edges later.
+  task automatic settle(int span);
+    wait (model_done >= base + span);
+    base = model_done + 2;
+  endtask
+
+  // Commit a migrating bucket after one lookup, then again once idle
+  task automatic migrating_case(int offset);
+    int old_dest = fresh_dest();
+    int new_dest = fresh_dest();
+    int t = base + 4 + offset;
+    write_bucket(0, BUCKET, MIGRATING, old_dest, new_dest);
+    lookup(4, 0);
+    command(4 + offset, OP_COMMIT, BUCKET, new_dest);
+    lookup(8 + offset, 0);
+    command(18 + offset, OP_CLEAR, BUCKET, 0);
+    command(20 + offset, OP_COMMIT, BUCKET, new_dest);
+    lookup(24 + offset, 0);
+    settle(34 + offset);
+    $display("migrating, COMMIT at a+%0d: active %0d, dest %0d at a, %0d after; idle COMMIT active %0d, dest %0d",
+             offset, seen_active[t], seen_dest[t - offset], seen_dest[t + 4], seen_active[t + 16], seen_dest[t + 20]);
+  endtask
+
+  // Commit a committed bucket under a lookup in every cycle
+  task automatic committed_case();
+    int old_dest = fresh_dest();
+    int new_dest = fresh_dest();
+    int last = fresh_dest();
+    int start = base;
+    write_bucket(0, BUCKET, MIGRATING, old_dest, new_dest);
+    command(4, OP_COMMIT, BUCKET, new_dest);
+    for (int offset = 8; offset <= 40; offset++) begin
+      lookup(offset, 0);
+    end
+    command(14, OP_QUERY, BUCKET, 0);
+    command(20, OP_COMMIT, BUCKET, new_dest);
+    command(26, OP_QUERY, BUCKET, 0);
+    command(28, OP_COMMIT, BUCKET, last);
+    settle(52);
+    $display("committed, lookups every cycle: QUERY active %0d %0d, COMMIT active %0d %0d, dest %0d then %0d",
+             seen_active[start + 14], seen_active[start + 26], seen_active[start + 20], seen_active[start + 28],
+             seen_dest[start + 24], seen_dest[start + 40]);
+  endtask
+
+  // Look up at the write edge of a COMMIT and one edge later
+  task automatic write_edge_case(int offset);
+    int old_dest = fresh_dest();
+    int new_dest = fresh_dest();
+    int t = base + 4 + offset;
+    write_bucket(0, BUCKET, MIGRATING, old_dest, new_dest);
+    lookup(4, 0);
+    lookup(1 + offset, 0);
+    lookup(2 + offset, 0);
+    command(4 + offset, OP_COMMIT, BUCKET, new_dest);
+    settle(16 + offset);
+    $display("write edge, COMMIT at a+%0d: active %0d, dest %0d read at the write edge, %0d one edge later", offset,
+             seen_active[t], seen_dest[t - 3], seen_dest[t - 2]);
+  endtask
+
+  // Query a migrating bucket after one lookup
+  task automatic query_case(int offset);
+    int old_dest = fresh_dest();
+    int new_dest = fresh_dest();
+    int t = base + 4 + offset;
+    write_bucket(0, BUCKET, MIGRATING, old_dest, new_dest);
+    lookup(4, 0);
+    command(4 + offset, OP_QUERY, BUCKET, 0);
+    settle(16 + offset);
+    $display("migrating, QUERY at a+%0d: active %0d", offset, seen_active[t]);
+  endtask
+
+  // Commit a bucket while its migrating neighbour is looked up in every cycle
+  task automatic neighbour_case(int bit_index);
+    int neighbour = BUCKET ^ (1 << bit_index);
+    int old_dest = fresh_dest();
+    int new_dest = fresh_dest();
+    int start = base;
+    write_bucket(0, BUCKET, MIGRATING, old_dest, new_dest);
+    write_bucket(1, neighbour, MIGRATING, fresh_dest(), fresh_dest());
+    for (int offset = 4; offset <= 24; offset++) begin
+      lookup(offset, 1 + bit_index);
+    end
+    command(16, OP_COMMIT, BUCKET, new_dest);
+    lookup(28, 0);
+    settle(40);
+    $display("neighbour %0d (bit %0d) looked up every cycle: COMMIT active %0d, dest %0d after", neighbour, bit_index,
+             seen_active[start + 16], seen_dest[start + 28]);
+  endtask
+
+  // Stop a run that hangs
+  initial begin
+    wait (edge_no >= EDGES - 2);
+    fail("watchdog: schedule overrun");
+    $display("BENCH FAIL: watchdog");
+    $finish;
+  end
+
+  initial begin
+    for (int e = 0; e < EDGES; e++) begin
+      lookup_group[e] = NONE;
+      lookup_key[e] = '0;
+      op_code[e] = 3'd0;
+      op_bucket[e] = 0;
+      op_data[e] = '0;
+      seen_dest[e] = NONE;
+      seen_active[e] = NONE;
+    end
+    for (int b = 0; b < 2048; b++) begin
+      active[b] = 1'b0;
+    end
+    rst = 1'b1;
+    ing_valid = 1'b0;
+    bc_valid = 1'b0;
+
+    $display("COMMIT window bench, bucket %0d, period %0.3f ns", BUCKET, period_ns);
+    if (crc32(128'd0) != 32'hECBB_4B55 || crc32(128'h0F0E_0D0C_0B0A_0908_0706_0504_0302_0100) != 32'hCECE_E288) begin
+      fail("reference CRC-32 does not match the check values");
+    end
+
+    // Hold reset for eight edges
+    wait (edge_no == 8);
+    @(negedge clk);
+    rst = 1'b0;
+
+    // Map group 0 and its neighbours' groups directly to one bucket each
+    $display("configuring groups");
+    base = 16;
+    group_bucket[0] = BUCKET;
+    command(0, OP_WR_GROUP, 0, {40'd0, MODE_DIRECT, 11'd0, 11'(BUCKET)});
+    for (int k = 0; k < 10; k++) begin
+      group_bucket[1 + k] = BUCKET ^ (1 << k);
+      command(1 + k, OP_WR_GROUP, 1 + k, {40'd0, MODE_DIRECT, 11'd0, 11'(BUCKET ^ (1 << k))});
+    end
+    settle(16);
+
+    $display("case 1: COMMIT after a lookup of a migrating bucket");
+    for (int offset = 3; offset <= 7; offset++) begin
+      migrating_case(offset);
+    end
+
+    $display("case 2: COMMIT of a committed bucket under traffic");
+    committed_case();
+
+    $display("case 3: lookups at the write edge of a COMMIT");
+    for (int offset = 3; offset <= 7; offset++) begin
+      write_edge_case(offset);
+    end
+
+    $display("case 4: QUERY after a lookup of a migrating bucket");
+    for (int offset = 3; offset <= 7; offset++) begin
+      query_case(offset);
+    end
+
+    $display("neighbouring buckets");
+    for (int k = 0; k < 10; k++) begin
+      neighbour_case(k);
+    end
+
+    settle(12);
+    $display("edges %0d", edge_no);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL: %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
