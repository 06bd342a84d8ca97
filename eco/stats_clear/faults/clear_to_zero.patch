deliberate test bug: in the STATS_CLEAR cycle every statistics counter loads zero instead of
the increment of that cycle, so an event counted at the clear edge is lost.

diff -ru a/rtl/agg_stats.sv b/rtl/agg_stats.sv
--- a/rtl/agg_stats.sv
+++ b/rtl/agg_stats.sv
@@ -60,12 +60,12 @@
       flushed <= '0;
       dropped <= '0;
     end else if (clear) begin
-      accepted <= 32'(accept_seen);
-      merged <= 32'(merge_sum);
-      installed <= 32'(install_sum);
-      evicted <= 32'(evict_sum);
-      flushed <= 32'(flush_sum);
-      dropped <= drop_valid ? 32'(drop_count) : '0;
+      accepted <= '0;
+      merged <= '0;
+      installed <= '0;
+      evicted <= '0;
+      flushed <= '0;
+      dropped <= '0;
     end else begin
       accepted <= accepted + 32'(accept_seen);
       merged <= merged + 32'(merge_sum);
