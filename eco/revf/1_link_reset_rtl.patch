--- a/rtl/lag_axi_slave.v
+++ b/rtl/lag_axi_slave.v
@@ -5,6 +5,7 @@
 module lag_axi_slave (
   input         clk,
   input         rst,
+  input         rst_first,
 
   input  [11:0] s_axi_awaddr,
   input         s_axi_awvalid,
@@ -113,20 +114,17 @@
   wire read_taken = (state == ST_READ);
   assign link_issue = (write_taken & write_cmd & ~link_down) | (read_taken & read_core & ~link_down);
 
+  // The handshake flops leave no response of an access cut by a reset, so
+  // they are reset from the edge that first samples the reset. The data
+  // flops and the AXI registers take the synchronized reset.
   always @(posedge clk) begin
-    if (rst) begin
+    if (rst_first) begin
       state <= ST_IDLE;
       awready <= 1'b0;
       wready <= 1'b0;
       arready <= 1'b0;
       bvalid <= 1'b0;
-      bresp <= RESP_OKAY;
       rvalid <= 1'b0;
-      rresp <= RESP_OKAY;
-      rdata <= 32'd0;
-      op <= 5'd0;
-      inject <= 2'd0;
-      read_addr <= 11'd0;
     end else begin
       case (state)
         ST_IDLE: begin
@@ -206,6 +204,14 @@
         end
       endcase
     end
+    if (rst) begin
+      bresp <= RESP_OKAY;
+      rresp <= RESP_OKAY;
+      rdata <= 32'd0;
+      op <= 5'd0;
+      inject <= 2'd0;
+      read_addr <= 11'd0;
+    end
   end
 
   // Write the AXI registers
--- a/rtl/lag_link_axi.v
+++ b/rtl/lag_link_axi.v
@@ -6,20 +6,24 @@
   input  core_rst,
   input  up_async,
   input  ack_async,
+  input  token_async,
   input  issue,
   output req_out,
   output down_out,
+  output echo_out,
   output done_ok,
   output done_error
 );
 
   wire up_sync;
   wire ack_sync;
+  wire token_sync;
 
   reg req;
   reg down;
   reg seen_low;
   reg pending;
+  reg echo;
 
   // Synchronize the core end's flags
   lag_sync u_up_sync (
@@ -34,6 +38,20 @@
     .q   (ack_sync)
   );
 
+  lag_sync u_token_sync (
+    .clk (clk),
+    .d   (token_async),
+    .q   (token_sync)
+  );
+
+  // Echo the core end's token while up is seen low. The core end comes up
+  // only on an echo of its current token.
+  always @(posedge clk) begin
+    if (~up_sync) begin
+      echo <= token_sync;
+    end
+  end
+
   // Go down on either reset or when the core end drops up
   wire down_set = rst | core_rst | ~up_sync;
 
@@ -51,8 +69,10 @@
     end
   end
 
+  // A reset forgets a low seen before it, since up can still read high from
+  // before the core end dropped it
   always @(posedge clk) begin
-    if (leave) begin
+    if (leave | ((rst | core_rst) & up_sync)) begin
       seen_low <= 1'b0;
     end else if ((down | down_set) & ~up_sync) begin
       seen_low <= 1'b1;
@@ -75,5 +95,6 @@
 
   assign req_out = req;
   assign down_out = down;
+  assign echo_out = echo;
 
 endmodule
--- a/rtl/lag_link_core.v
+++ b/rtl/lag_link_core.v
@@ -4,10 +4,14 @@
   input         clk,
   input         rst,
   input         axi_rst,
+  input         rst_first,
+  input         axi_rst_first,
   input         req_async,
   input         down_async,
+  input         echo_async,
   output        up_out,
   output        ack_out,
+  output        token_out,
   output        start,
   input         busy,
   input         finish
@@ -15,9 +19,11 @@
 
   wire req_sync;
   wire down_sync;
+  wire echo_sync;
 
   reg up;
   reg ack;
+  reg token;
 
   // Synchronize the AXI end's flags
   lag_sync u_req_sync (
@@ -32,6 +38,31 @@
     .q   (down_sync)
   );
 
+  lag_sync u_echo_sync (
+    .clk (clk),
+    .d   (echo_async),
+    .q   (echo_sync)
+  );
+
+  // A new token each time up falls. The AXI end echoes the token that it
+  // sees while it sees up low, so an echo of the current token shows that
+  // the AXI end has seen up low since up fell, and that it stays down until
+  // it sees up high again. Both resets at once set the token, so that it is
+  // known after power-up.
+  wire drop = rst_first | axi_rst_first;
+  wire seen_down = (echo_sync == token) & down_sync;
+
+  reg dropped;
+
+  always @(posedge clk) begin
+    dropped <= drop;
+    if (rst & axi_rst) begin
+      token <= 1'b1;
+    end else if (drop & up) begin
+      token <= ~token;
+    end
+  end
+
   // Start a command on a new request while the link is up
   assign start = up & ~busy & (req_sync != ack);
 
@@ -47,16 +78,19 @@
     end
   end
 
-  // Drop up on either reset, raise it once both ends are idle
+  // Drop up on either reset. Raise it once both ends are idle and the AXI
+  // end has seen up low since it fell, and not in the cycle after a reset,
+  // so that LINK reads 0 for a reset that comes while the link is coming up.
   always @(posedge clk) begin
-    if (rst | axi_rst) begin
+    if (drop) begin
       up <= 1'b0;
-    end else if (~up & down_sync & ~req_sync & ~ack & ~busy) begin
+    end else if (~up & ~dropped & seen_down & ~req_sync & ~ack & ~busy) begin
       up <= 1'b1;
     end
   end
 
   assign up_out = up;
   assign ack_out = ack;
+  assign token_out = token;
 
 endmodule
--- a/rtl/lag_reset_sync.v
+++ b/rtl/lag_reset_sync.v
@@ -3,17 +3,24 @@
 module lag_reset_sync (
   input  clk,
   input  rst_n,
-  output rst
+  output rst,
+  output rst_first
 );
 
   wire rst_n_sync;
+  wire rst_n_first;
 
   lag_sync u_sync (
-    .clk (clk),
-    .d   (rst_n),
-    .q   (rst_n_sync)
+    .clk     (clk),
+    .d       (rst_n),
+    .q       (rst_n_sync),
+    .q_first (rst_n_first)
   );
 
   assign rst = ~rst_n_sync;
 
+  // Asserted from the edge that first samples rst_n low until rst is
+  // released, so that a flop reset by it is reset at that edge
+  assign rst_first = ~rst_n | ~rst_n_first | ~rst_n_sync;
+
 endmodule
--- a/rtl/lag_sync.v
+++ b/rtl/lag_sync.v
@@ -3,7 +3,8 @@
 module lag_sync (
   input  clk,
   input  d,
-  output q
+  output q,
+  output q_first
 );
 
   reg stage1;
@@ -16,4 +17,7 @@
 
   assign q = stage2;
 
+  // The first stage, for a reset that must act from the first low sample
+  assign q_first = stage1;
+
 endmodule
--- a/rtl/lag_top.v
+++ b/rtl/lag_top.v
@@ -58,10 +58,14 @@
   wire axi_rst;
   wire axi_rst_core;
 
+  wire core_rst_first;
+  wire axi_rst_core_first;
+
   lag_reset_sync u_core_rst_sync (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .rst   (core_rst)
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .rst       (core_rst),
+    .rst_first (core_rst_first)
   );
 
   lag_reset_sync u_core_rst_axi_sync (
@@ -70,16 +74,22 @@
     .rst   (core_rst_axi)
   );
 
+  // The AXI slave's handshake is in reset from the first low sample of
+  // axi_rst_n, so that no response of an access cut by the reset outlives it
+  wire axi_slave_rst;
+
   lag_reset_sync u_axi_rst_sync (
-    .clk   (axi_clk),
-    .rst_n (axi_rst_n),
-    .rst   (axi_rst)
+    .clk       (axi_clk),
+    .rst_n     (axi_rst_n),
+    .rst       (axi_rst),
+    .rst_first (axi_slave_rst)
   );
 
   lag_reset_sync u_axi_rst_core_sync (
-    .clk   (clk),
-    .rst_n (axi_rst_n),
-    .rst   (axi_rst_core)
+    .clk       (clk),
+    .rst_n     (axi_rst_n),
+    .rst       (axi_rst_core),
+    .rst_first (axi_rst_core_first)
   );
 
   wire slice_rst;
@@ -98,6 +108,8 @@
   wire link_req;
   wire link_up;
   wire link_ack;
+  wire link_token;
+  wire link_echo;
   wire link_refused;
   wire [31:0] link_result;
   wire [4:0] cmd_op;
@@ -109,6 +121,7 @@
   lag_axi_slave u_axi_slave (
     .clk              (axi_clk),
     .rst              (axi_rst),
+    .rst_first        (axi_slave_rst),
     .s_axi_awaddr     (s_axi_awaddr),
     .s_axi_awvalid    (s_axi_awvalid),
     .s_axi_awready    (s_axi_awready),
@@ -141,16 +154,18 @@
 
   // Command link
   lag_link_axi u_link_axi (
-    .clk        (axi_clk),
-    .rst        (axi_rst),
-    .core_rst   (core_rst_axi),
-    .up_async   (link_up),
-    .ack_async  (link_ack),
-    .issue      (link_issue),
-    .req_out    (link_req),
-    .down_out   (link_down),
-    .done_ok    (link_done_ok),
-    .done_error (link_done_error)
+    .clk         (axi_clk),
+    .rst         (axi_rst),
+    .core_rst    (core_rst_axi),
+    .up_async    (link_up),
+    .ack_async   (link_ack),
+    .token_async (link_token),
+    .issue       (link_issue),
+    .req_out     (link_req),
+    .down_out    (link_down),
+    .echo_out    (link_echo),
+    .done_ok     (link_done_ok),
+    .done_error  (link_done_error)
   );
 
   wire cmd_start;
@@ -161,10 +176,14 @@
     .clk            (clk),
     .rst            (core_rst),
     .axi_rst        (axi_rst_core),
+    .rst_first      (core_rst_first),
+    .axi_rst_first  (axi_rst_core_first),
     .req_async      (link_req),
     .down_async     (link_down),
+    .echo_async     (link_echo),
     .up_out         (link_up),
     .ack_out        (link_ack),
+    .token_out      (link_token),
     .start          (cmd_start),
     .busy           (cmd_busy),
     .finish         (cmd_finish)
