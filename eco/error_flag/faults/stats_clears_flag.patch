deliberate test bug: every STATS response clears the error flag, STATS (0x02) as well as STATS_CLEAR,
so a second STATS after an ERROR reads 0.

diff -ru a/rtl/agg_egress.sv b/rtl/agg_egress.sv
--- a/rtl/agg_egress.sv
+++ b/rtl/agg_egress.sv
@@ -89,7 +89,7 @@
   assign error_written = request_valid & (request_kind == KIND_ERROR);
 
   always_ff @(posedge core_clk) begin
-    if (core_rst | stats_clear) begin
+    if (core_rst | (request_valid & (request_kind == KIND_STATS))) begin
       error_flag <= 1'b0;
     end else if (error_written) begin
       error_flag <= 1'b1;
