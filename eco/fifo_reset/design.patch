diff -ru a/rtl/agg_cdc_fifo.sv b/rtl/agg_cdc_fifo.sv
--- a/rtl/agg_cdc_fifo.sv	2026-12-24 17:02:27.527715528 +0000
+++ b/rtl/agg_cdc_fifo.sv	2026-12-24 17:02:27.530241985 +0000
@@ -127,8 +127,11 @@
     end
   end
 
+  // cleared only while the read side holds its pointer synchronizer in
+  // clear, at the acknowledge of either reset request. Clearing at the reset
+  // edge could show the read side a non-Gray step before it sees the request.
   always_ff @(posedge write_clk) begin
-    if (write_rst | ack_raise) begin
+    if ((write_request & read_ack_seen) | ack_raise) begin
       write_pointer <= '0;
       write_gray <= '0;
     end else if (write_push) begin
