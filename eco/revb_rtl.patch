--- a/rtl/lag_slice.v
+++ b/rtl/lag_slice.v
@@ -125,6 +125,9 @@
   // cycle t+1 to t+2
   wire bucket_active;
 
+  // Active for the reply and the write: the bit, or a lookup in the window
+  wire commit_blocked;
+
   // Build the slot: WR_BUCKET takes {state, next, cur}, COMMIT {stable, new, new}
   wire [13:0] slot_data = bc_commit ? {2'b00, bc_data_q[5:0], bc_data_q[5:0]} : bc_data_q[13:0];
   wire [5:0]  slot_check;
@@ -147,7 +150,7 @@
   always @(posedge clk) begin
     reply_valid_q <= ~reset_q & (bc_query | bc_commit);
     rp_valid <= ~reset_q & reply_valid_q;
-    rp_active <= ~reset_q & reply_valid_q & bucket_active;
+    rp_active <= ~reset_q & reply_valid_q & commit_blocked;
   end
 
   // Ingress I0: group table read at a+1, CRC first half
@@ -333,7 +336,7 @@
       // Suppress a COMMIT to an active bucket on the one net that feeds both
       // the macro and the bypass compare, so a suppressed write is never
       // forwarded to a lookup
-      assign bucket_write_enable[bank] = request_q & ~(commit_q & bucket_active);
+      assign bucket_write_enable[bank] = request_q & ~(commit_q & commit_blocked);
 
       lag_sram_128x64 u_bucket_bank (
         .clk           (clk),
@@ -415,6 +418,29 @@
     i6_tag <= i5_tag;
   end
 
+  // COMMIT window (a+4 to a+6)
+
+  // A lookup accepted at edge a sets its activity bit at a+7, which a COMMIT
+  // registered at edge t only sees for t >= a+7. Compare the COMMIT's bucket
+  // with the lookups at I5 and I6 when it is registered, and with the one at
+  // I4 once that has read its slot. Only a slot read as migrating counts, by
+  // its raw state bits, so a slice whose copy is stable never blocks.
+  wire i5_migrating = i5_valid & ~i5_error & (slot_selected[13:12] != 2'b00);
+  wire i6_migrating = i6_valid & ~i6_error & (i6_slot[13:12] != 2'b00);
+  wire i4_same = i4_valid & ~i4_error & (i4_bucket == bc_addr_q);
+  wire i5_same = i5_migrating & (i5_bucket == bc_addr_q);
+  wire i6_same = i6_migrating & (i6_bucket == bc_addr_q);
+
+  reg window_match_q;
+  reg window_next_q;
+
+  always @(posedge clk) begin
+    window_match_q <= bc_commit & (i5_same | i6_same);
+    window_next_q <= bc_commit & i4_same;
+  end
+
+  assign commit_blocked = bucket_active | window_match_q | (window_next_q & i5_migrating);
+
   // Ingress I7 (a+7): SEC-DED decode, activity set
 
   wire [13:0] slot_corrected;
