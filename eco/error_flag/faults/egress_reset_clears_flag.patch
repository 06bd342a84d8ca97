deliberate test bug: the egress-domain reset clears the error flag, so an ERROR response that an
egress reset drops leaves no trace in the next STATS.

diff -ru a/rtl/agg_egress.sv b/rtl/agg_egress.sv
--- a/rtl/agg_egress.sv
+++ b/rtl/agg_egress.sv
@@ -89,7 +89,7 @@
   assign error_written = request_valid & (request_kind == KIND_ERROR);
 
   always_ff @(posedge core_clk) begin
-    if (core_rst | stats_clear) begin
+    if (core_rst | stats_clear | egress_rst) begin
       error_flag <= 1'b0;
     end else if (error_written) begin
       error_flag <= 1'b1;
