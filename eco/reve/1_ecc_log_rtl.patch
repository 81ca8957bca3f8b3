--- a/rtl/lag_ecc_status.v
+++ b/rtl/lag_ecc_status.v
@@ -78,7 +78,7 @@
           log_valid <= 1'b0;
           log_uncorrectable <= 1'b0;
           log_bucket <= 11'd0;
-        end else if (event_seen & (clear_ecc | ~log_valid)) begin
+        end else if ((event_seen & (clear_ecc | ~log_valid)) | (uncorrectable & ~log_uncorrectable)) begin
           log_valid <= 1'b1;
           log_uncorrectable <= uncorrectable;
           log_bucket <= bucket_q[11 * n + 10:11 * n];
