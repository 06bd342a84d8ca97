deliberate test bug: a STATS_CLEAR response carries the error flag as it is after the clear, which
is always 0, instead of the flag read at the clear edge.

diff -ru a/rtl/agg_egress.sv b/rtl/agg_egress.sv
--- a/rtl/agg_egress.sv
+++ b/rtl/agg_egress.sv
@@ -141,7 +141,7 @@
   always_comb begin
     request_payload = '0;
     if (request_kind == KIND_STATS) begin
-      request_payload = {dropped, flushed, evicted, installed, merged, accepted, 15'b0, error_flag};
+      request_payload = {dropped, flushed, evicted, installed, merged, accepted, 15'b0, error_flag & ~stats_clear};
     end else if (request_kind == KIND_ERROR) begin
       request_payload[7:0] = request_opcode;
     end
