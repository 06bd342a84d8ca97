diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-24 02:41:44.252790896 +0000
+++ b/doc/interface.rst	2026-12-24 03:05:18.496529262 +0000
@@ -180,7 +180,7 @@
      - one STATS with the counters
    * - 0x03
      - STATS_CLEAR
-     - one STATS with the counters, which then restart (releases 1.3 and 2.0)
+     - one STATS with the counters, which then restart (release 1.3 and later)
    * - any other
      - unknown
      - one ERROR
@@ -237,7 +237,7 @@
      - tag
    * - 31:16
      - zero
-     - zero
+     - error flag in 16, zero above
      - opcode in 23:16, zero above
    * - 63:32
      - groups of the closed epoch emitted since the epoch advanced
@@ -305,10 +305,37 @@
 STATS reads, each counter equals the number of its events.
 
 STATS_CLEAR was added in release 1.3 and is kept in release 2.0, which
-carries it in its RTL. The blocks of releases 1.3 and 2.0 answer opcode 0x03
-with a clear. The block of release 1.2 answers it with ERROR, as any unknown
+carries it in its RTL, and in release 2.1. The blocks of release 1.3 and
+later answer opcode 0x03 with a clear. The block of release 1.2 answers it with ERROR, as any unknown
 opcode.
 
+Error flag
+----------
+
+An ERROR response can be lost, because an egress reset discards the words in
+the crossing FIFO and the output stage. Bit 16 of a STATS response (opcode
+0x02 or 0x03) therefore holds an error flag. The flag is 1 when at least one
+ERROR response has been written into the response queue since the later of
+the last core reset and the last STATS_CLEAR response.
+
+The flag is read at the same edge as the counters, the rising edge of
+``core_clk`` at which the STATS response is written into the response queue.
+A STATS_CLEAR response carries the flag as read at that edge, and the flag
+restarts at 0 after it. A STATS response (0x02) leaves the flag as it is.
+Responses are written into the response queue one per cycle and in the order
+in which their configuration beats leave ingress. A STATS response therefore
+covers exactly the ERROR responses of the beats that left ingress before it,
+and an ERROR response and a STATS_CLEAR response never meet on one edge.
+
+A core reset clears the flag. An egress reset leaves it as it is, so an
+ERROR response that the egress reset drops still sets it. A STATS_CLEAR
+response that an egress reset drops takes the flag with it, as it takes its
+counts, and its missing tag shows the loss.
+
+The error flag was added in release 2.1. The blocks of release 2.0 and
+earlier answer bit 16 of every STATS response with zero, so a driver can
+read the bit without knowing the release.
+
 Grouping and hashing
 ====================
 
@@ -422,6 +449,12 @@
    * - STATS_CLEAR against an egress reset
      - Words dropped in the cycle of the clear count after it. A dropped
        STATS_CLEAR response loses its counts.
+   * - STATS against ERROR
+     - The error flag covers every ERROR response written into the response
+       queue before the STATS response, since the last core reset or
+       STATS_CLEAR.
+   * - STATS_CLEAR against an egress reset, error flag
+     - A dropped STATS_CLEAR response loses its error flag as well.
    * - Responses against each other
      - Leave in the order of their configuration beats.
    * - Responses against group beats
diff -ru a/rtl/agg_egress.sv b/rtl/agg_egress.sv
--- a/rtl/agg_egress.sv	2026-12-24 02:41:44.249790610 +0000
+++ b/rtl/agg_egress.sv	2026-12-24 02:41:44.423954130 +0000
@@ -79,6 +79,23 @@
   // into the response queue, the same edge that reads them
   assign stats_clear = request_valid & (request_kind == KIND_STATS) & request_opcode[0];
 
+  // error flag
+  // set by every ERROR response written into the response queue and
+  // restarted with the counters by STATS_CLEAR, so that a driver learns of
+  // an ERROR response that an egress reset discarded
+  logic error_written;
+  logic error_flag;
+
+  assign error_written = request_valid & (request_kind == KIND_ERROR);
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst | stats_clear) begin
+      error_flag <= 1'b0;
+    end else if (error_written) begin
+      error_flag <= 1'b1;
+    end
+  end
+
   agg_stats u_stats (
     .clk             (core_clk),
     .rst             (core_rst),
@@ -124,7 +141,7 @@
   always_comb begin
     request_payload = '0;
     if (request_kind == KIND_STATS) begin
-      request_payload = {dropped, flushed, evicted, installed, merged, accepted, 16'b0};
+      request_payload = {dropped, flushed, evicted, installed, merged, accepted, 15'b0, error_flag};
     end else if (request_kind == KIND_ERROR) begin
       request_payload[7:0] = request_opcode;
     end
