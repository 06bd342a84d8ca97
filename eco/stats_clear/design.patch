diff -ru a/rtl/agg_egress.sv b/rtl/agg_egress.sv
--- a/rtl/agg_egress.sv
+++ b/rtl/agg_egress.sv
@@ -62,6 +62,9 @@
   end
 
   // statistics
+  logic        request_valid;
+  logic [2:0]  request_kind;
+  logic [7:0]  request_opcode;
   logic [31:0] accepted;
   logic [31:0] merged;
   logic [31:0] installed;
@@ -70,10 +73,16 @@
   logic [31:0] dropped;
   logic        drop_valid;
   logic [3:0]  drop_count;
+  logic        stats_clear;
+
+  // the counters restart at the edge that writes a STATS_CLEAR response
+  // into the response queue, the same edge that reads them
+  assign stats_clear = request_valid & (request_kind == KIND_STATS) & request_opcode[0];
 
   agg_stats u_stats (
     .clk             (core_clk),
     .rst             (core_rst),
+    .clear           (stats_clear),
     .record_accepted (record_accepted),
     .stat_merge      (stat_merge),
     .stat_install    (stat_install),
@@ -92,10 +101,7 @@
   // response requests
   // the STATS counters are sampled as the request is written, which is as
   // many cycles after the beat left ingress as the record count takes
-  logic        request_valid;
-  logic [2:0]  request_kind;
   logic [15:0] request_tag;
-  logic [7:0]  request_opcode;
   logic [15:0] request_epoch;
   logic [207:0] request_payload;
   logic [242:0] request_word;
diff -ru a/rtl/agg_ingress.sv b/rtl/agg_ingress.sv
--- a/rtl/agg_ingress.sv
+++ b/rtl/agg_ingress.sv
@@ -131,7 +131,10 @@
   assign head_opcode = head_data[247:240];
   assign head_tag = head_data[239:224];
   assign head_flush = head_opcode == OPCODE_FLUSH;
-  assign head_stats = head_opcode == OPCODE_STATS;
+  // STATS_CLEAR (0x03) is a STATS that also restarts the counters. The
+  // compare drops bit 0 rather than adding a term, because config_pop is on
+  // the worst core path.
+  assign head_stats = head_opcode[7:1] == OPCODE_STATS[7:1];
 
   agg_hash u_hash (
     .key  (head_data[63:0]),
diff -ru a/rtl/agg_stats.sv b/rtl/agg_stats.sv
--- a/rtl/agg_stats.sv
+++ b/rtl/agg_stats.sv
@@ -1,6 +1,7 @@
 module agg_stats (
   input  logic         clk,
   input  logic         rst,
+  input  logic         clear,
 
   input  logic         record_accepted,
   input  logic [3:0]   stat_merge,
@@ -48,6 +49,8 @@
   end
 
   // counters
+  // a clear loads the increment of its own cycle, so that no event is lost
+  // between two responses
   always_ff @(posedge clk) begin
     if (rst) begin
       accepted <= '0;
@@ -56,6 +59,13 @@
       evicted <= '0;
       flushed <= '0;
       dropped <= '0;
+    end else if (clear) begin
+      accepted <= 32'(accept_seen);
+      merged <= 32'(merge_sum);
+      installed <= 32'(install_sum);
+      evicted <= 32'(evict_sum);
+      flushed <= 32'(flush_sum);
+      dropped <= drop_valid ? 32'(drop_count) : '0;
     end else begin
       accepted <= accepted + 32'(accept_seen);
       merged <= merged + 32'(merge_sum);
