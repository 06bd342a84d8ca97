diff -ruN a/model/agg_model.py b/model/agg_model.py
--- a/model/agg_model.py
+++ b/model/agg_model.py
@@ -11,6 +11,7 @@
 
 OP_FLUSH = 0x01
 OP_STATS = 0x02
+OP_STATS_CLEAR = 0x03
 
 KIND_EVICT = 1
 KIND_FLUSH = 2
@@ -148,6 +149,8 @@
                 self.flush(tag)
             elif opcode == OP_STATS:
                 self.stats(tag)
+            elif opcode == OP_STATS_CLEAR:
+                self.stats_clear(tag)
             else:
                 self.error(tag, opcode)
         else:
@@ -219,6 +222,11 @@
             beat |= value << (32 + 32 * index)
         self._emit(STREAM_RESPONSE, beat)
 
+    def stats_clear(self, tag):
+        """STATS, after which the counters restart, so every later event is reported by the next response."""
+        self.stats(tag)
+        self.counters = dict.fromkeys(self.COUNTERS, 0)
+
     def error(self, tag, opcode):
         self._emit(STREAM_RESPONSE, tag | opcode << 16 | self.epoch << 224 | KIND_ERROR << 240)
 
@@ -364,6 +372,17 @@
         scenario.send(scenario.random_record(draw.choice(pool + trio)))
     scenario.send(scenario.random_config(0x00))
     scenario.flush_and_stats()
+
+    # STATS_CLEAR with records right behind it
+    scenario.send(scenario.random_config(OP_STATS_CLEAR))
+    for _ in range(60):
+        scenario.send(scenario.random_record(draw.choice(pool)))
+    scenario.send(scenario.random_config(OP_STATS_CLEAR))
+    for _ in range(20):
+        scenario.send(scenario.random_record(draw.choice(pool)))
+    scenario.barrier()
+    scenario.send(scenario.random_config(OP_STATS_CLEAR))
+    scenario.flush_and_stats()
     return scenario
 
 
@@ -469,7 +488,26 @@
     # unknown opcode
     model = Combiner()
     model.beat(config_beat(0x7F, 0x1234, mask(224), 0x7F))
+    model.beat(config_beat(0x00, 0x1235))
     check_equal(beats(model)[0], 0x1234 | 0x7F << 16 | KIND_ERROR << 240, "ERROR response")
+    check_equal(beats(model)[1], 0x1235 | KIND_ERROR << 240, "ERROR for opcode 0x00")
+
+    # counters restart at STATS_CLEAR
+    model = Combiner()
+    for key in (1, 2, 1):
+        model.beat(record_beat(key, key, 1, 0, 0))
+    model.egress_reset(3)
+    model.beat(config_beat(OP_STATS_CLEAR, 0x50))
+    model.beat(record_beat(2, 5, 1, 0, 0))
+    model.beat(config_beat(OP_STATS, 0x51))
+    model.beat(config_beat(OP_STATS_CLEAR, 0x52))
+    model.beat(config_beat(OP_STATS, 0x53))
+    cleared, after, cleared_again, empty = beats(model)
+    check_equal(cleared, 0x50 | 3 << 32 | 1 << 64 | 2 << 96 | 3 << 192 | KIND_STATS << 240,
+                "STATS_CLEAR reports the counts before it")
+    check_equal(after, 0x51 | 1 << 32 | 1 << 64 | KIND_STATS << 240, "STATS counts from the clear")
+    check_equal(cleared_again, 0x52 | 1 << 32 | 1 << 64 | KIND_STATS << 240, "STATS leaves the counters")
+    check_equal(empty, 0x53 | KIND_STATS << 240, "STATS right after STATS_CLEAR")
 
     # epoch wrap and resets
     model = Combiner()
diff -ruN a/tb/agg_combiner_tb.sv b/tb/agg_combiner_tb.sv
--- a/tb/agg_combiner_tb.sv
+++ b/tb/agg_combiner_tb.sv
@@ -9,6 +9,7 @@
   localparam int KIND_ERROR = 5;
   localparam logic [7:0] OP_FLUSH = 8'h01;
   localparam logic [7:0] OP_STATS = 8'h02;
+  localparam logic [7:0] OP_STATS_CLEAR = 8'h03;
   localparam int TABLE_ENTRIES = 1024;
   localparam int STEPS = 8192;
   localparam int EXPECTED = 4096;
@@ -21,6 +22,7 @@
   localparam real WATCHDOG_NS = 150000.0;
   localparam real EPOCH_WATCHDOG_NS = 1500000.0;
   localparam int EPOCH_FLUSHES = 2048;
+  localparam int COUNTERS = 6;
 
   localparam int OUT_HIGH = 0;
   localparam int OUT_LOW = 1;
@@ -61,6 +63,7 @@
 
   // run settings
   string test_name = "workload";
+  string cases = "tests/cases/";
   int seed = 1;
   real core_period = 0.909;
   real core_high = 0.455;
@@ -147,6 +150,8 @@
     int unsigned sum_low;
     int unsigned sum_high;
     bit learn_dropped;
+    bit clear;
+    bit written;
     int egress_mark;
     bit flush;
     realtime accept_time;
@@ -158,6 +163,12 @@
     int generation;
   } response_expect_t;
 
+  // counter values at the last STATS_CLEAR edge, one set per core reset
+  typedef struct packed {
+    logic [COUNTERS-1:0] known;
+    logic [COUNTERS-1:0][31:0] value;
+  } counter_base_t;
+
   slot_t shadow [TABLE_ENTRIES];
   group_expect_t slot_queue [TABLE_ENTRIES][$];
   response_expect_t response_queue [$];
@@ -175,6 +186,11 @@
   int unsigned unknown_kind = 0;
   bit dropped_known = 1'b1;
   int unsigned dropped_value = 0;
+  counter_base_t base_by_generation [int];
+  int clears_accepted = 0;
+  int clears_checked = 0;
+  int clears_lost = 0;
+  logic [255:0] stats_seen [int];
 
   int outstanding = 0;
   int lossable_count = 0;
@@ -191,6 +207,7 @@
   bit episode_open = 1'b0;
   int episode_lost = 0;
   longint episode_dropped_before = -1;
+  longint episode_dropped = 0;
 
   // group expectations
   function automatic void push_group(input int index, input logic [239:0] beat, input bit pending);
@@ -252,6 +269,8 @@
     response.sum_low = 0;
     response.sum_high = 0;
     response.learn_dropped = 1'b0;
+    response.clear = 1'b0;
+    response.written = 1'b0;
     response.egress_mark = egress_resets;
     response.flush = 1'b0;
     response.accept_time = $realtime;
@@ -313,7 +332,7 @@
     epoch = epoch + 16'd1;
   endfunction
 
-  function automatic void accept_stats(input logic [15:0] tag);
+  function automatic void accept_stats(input logic [15:0] tag, input bit clear);
     response_expect_t response;
     int unsigned evict_low;
     int unsigned walk_low;
@@ -325,6 +344,7 @@
                              32'(count_installed), 32'(count_merged), 32'(count_accepted), 16'b0, tag});
     response.care[191:128] = '0;
     response.stats = 1'b1;
+    response.clear = clear;
     response.evict_low = evict_low;
     response.evict_high = evict_low + unresolved_touched + unknown_kind;
     response.walk_low = walk_low;
@@ -344,7 +364,11 @@
     else if (beat[247:240] == OP_FLUSH)
       accept_flush(beat[239:224]);
     else if (beat[247:240] == OP_STATS)
-      accept_stats(beat[239:224]);
+      accept_stats(beat[239:224], 1'b0);
+    else if (beat[247:240] == OP_STATS_CLEAR) begin
+      accept_stats(beat[239:224], 1'b1);
+      clears_accepted++;
+    end
     else
       push_response(new_response({13'b0, 3'(KIND_ERROR), epoch, 200'b0, beat[247:240], beat[239:224]}));
   endfunction
@@ -389,6 +413,7 @@
     unknown_kind = 0;
     dropped_known = egress_port_high && !egress_loss_window;
     dropped_value = 0;
+    base_by_generation[generation] = '{known: '1, value: '0};
     last_flush_done = 0.0;
     old_words = 0;
     episode_open = 1'b0;
@@ -402,7 +427,7 @@
     end
     mark_lossable(1'b1);
     foreach (response_queue[position]) begin
-      if (response_queue[position].stats)
+      if (response_queue[position].stats && !response_queue[position].written)
         response_queue[position].care[223:192] = '0;
     end
     dropped_known = 1'b0;
@@ -450,17 +475,99 @@
     fail($sformatf("unexpected group beat on bank %0d slot %0d: %s", index % 4, index / 4, show(seen)));
   endfunction
 
+  // running sums
+  // a STATS response counts from the last STATS_CLEAR edge and the expectation from the core
+  // reset, so the response is compared after adding the counts of every STATS_CLEAR before it
+  function automatic counter_base_t base_of(input int response_generation);
+    if (!base_by_generation.exists(response_generation))
+      base_by_generation[response_generation] = '{known: '1, value: '0};
+    return base_by_generation[response_generation];
+  endfunction
+
+  function automatic logic [255:0] running_view(input response_expect_t expected, input logic [255:0] seen);
+    counter_base_t base;
+    logic [255:0] view;
+    view = seen;
+    if (!expected.stats)
+      return view;
+    base = base_of(expected.generation);
+    for (int counter = 0; counter < COUNTERS; counter++)
+      view[32 + 32 * counter +: 32] = seen[32 + 32 * counter +: 32] + base.value[counter];
+    return view;
+  endfunction
+
+  function automatic bit counter_exact(input response_expect_t expected, input int counter);
+    case (counter)
+      3: return expected.evict_low == expected.evict_high;
+      4: return expected.walk_low == expected.walk_high;
+      5: return expected.care[223:192] == '1;
+      default: return 1'b1;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] counter_expected(input response_expect_t expected, input int counter);
+    case (counter)
+      3: return expected.evict_low;
+      4: return expected.walk_low;
+      default: return expected.beat[32 + 32 * counter +: 32];
+    endcase
+  endfunction
+
+  // a counter whose share in a lost STATS_CLEAR is not exactly predicted stays unchecked until
+  // a later STATS_CLEAR has an exact expectation for it
+  function automatic void advance_base(input response_expect_t expected, input logic [255:0] view, input bit delivered);
+    counter_base_t base;
+    base = base_of(expected.generation);
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      if (delivered && base.known[counter]) begin
+        base.value[counter] = view[32 + 32 * counter +: 32];
+      end else if (counter_exact(expected, counter)) begin
+        base.value[counter] = counter_expected(expected, counter);
+        base.known[counter] = 1'b1;
+      end else begin
+        base.known[counter] = 1'b0;
+      end
+    end
+    base_by_generation[expected.generation] = base;
+  endfunction
+
   function automatic bit response_matches(input response_expect_t expected, input logic [255:0] seen);
+    counter_base_t base;
+    logic [255:0] view;
+    logic [255:0] care;
     int unsigned evicted;
     int unsigned walked;
-    if (((seen ^ expected.beat) & expected.care) != '0)
+    view = running_view(expected, seen);
+    care = expected.care;
+    if (expected.stats) begin
+      base = base_of(expected.generation);
+      for (int counter = 0; counter < COUNTERS; counter++) begin
+        if (!base.known[counter])
+          care[32 + 32 * counter +: 32] = '0;
+      end
+    end
+    if (((view ^ expected.beat) & care) != '0)
       return 1'b0;
     if (!expected.stats)
       return 1'b1;
-    evicted = seen[159:128];
-    walked = seen[191:160];
-    return evicted >= expected.evict_low && evicted <= expected.evict_high && walked >= expected.walk_low
-           && walked <= expected.walk_high && evicted + walked >= expected.sum_low && evicted + walked <= expected.sum_high;
+    evicted = view[159:128];
+    walked = view[191:160];
+    if (base.known[3] && (evicted < expected.evict_low || evicted > expected.evict_high))
+      return 1'b0;
+    if (base.known[4] && (walked < expected.walk_low || walked > expected.walk_high))
+      return 1'b0;
+    return !base.known[3] || !base.known[4]
+           || evicted + walked >= expected.sum_low && evicted + walked <= expected.sum_high;
+  endfunction
+
+  function automatic void response_lost(input response_expect_t expected);
+    lossable_count--;
+    if (expected.by_egress && expected.generation == generation)
+      episode_lost++;
+    if (expected.clear) begin
+      advance_base(expected, expected.beat, 1'b0);
+      clears_lost++;
+    end
   endfunction
 
   function automatic void check_flush_done(input response_expect_t expected, input logic [255:0] seen);
@@ -500,6 +607,7 @@
 
   function automatic void receive_response(input logic [255:0] seen);
     response_expect_t expected;
+    logic [255:0] view;
     while (response_queue.size() > 0) begin
       expected = response_queue.pop_front();
       if (response_matches(expected, seen)) begin
@@ -511,24 +619,31 @@
           old_words++;
         if (expected.flush)
           check_flush_done(expected, seen);
-        if (expected.learn_dropped && expected.egress_mark == egress_resets) begin
-          if (dropped_known && seen[223:192] != dropped_value)
-            fail($sformatf("STATS dropped count %0d, earlier STATS gave %0d", seen[223:192], dropped_value));
+        view = running_view(expected, seen);
+        if (expected.learn_dropped && expected.egress_mark == egress_resets && expected.generation == generation
+            && base_of(generation).known[5]) begin
+          if (dropped_known && view[223:192] != dropped_value)
+            fail($sformatf("STATS dropped count %0d, earlier STATS gave %0d", view[223:192], dropped_value));
           dropped_known = 1'b1;
-          dropped_value = seen[223:192];
+          dropped_value = view[223:192];
+        end
+        if (expected.clear) begin
+          advance_base(expected, view, 1'b1);
+          clears_checked++;
         end
         return;
       end
       if (!expected.lossable) begin
-        fail($sformatf("response mismatch: seen %h, expected %h%s", seen, expected.beat,
+        fail($sformatf("response mismatch: seen %h%s, expected %h%s", seen,
+                       running_view(expected, seen) != seen ? $sformatf(" (%h with the earlier STATS_CLEAR counts)",
+                                                                         running_view(expected, seen)) : "",
+                       expected.beat,
                        expected.stats ? $sformatf(" with evicted %0d..%0d, walked %0d..%0d, their sum %0d..%0d",
                                                   expected.evict_low, expected.evict_high, expected.walk_low,
                                                   expected.walk_high, expected.sum_low, expected.sum_high) : ""));
         return;
       end
-      lossable_count--;
-      if (expected.by_egress && expected.generation == generation)
-        episode_lost++;
+      response_lost(expected);
     end
     fail($sformatf("unexpected response %h", seen));
   endfunction
@@ -579,6 +694,8 @@
           file_compare(int'(hash(seen[63:0]) & 10'd3), seen);
       end
       KIND_FLUSH_DONE, KIND_STATS, KIND_ERROR: begin
+        if (int'(seen[242:240]) == KIND_STATS)
+          stats_seen[int'(seen[15:0])] = seen;
         receive_response(seen);
         if (file_active)
           file_compare(4, seen);
@@ -754,18 +871,26 @@
     logic [7:0] opcode;
     case ($urandom_range(4))
       0: opcode = 8'h00;
-      1: opcode = 8'h03;
+      1: opcode = 8'h04;
       2: opcode = 8'hff;
       3: opcode = 8'h81;
       default: begin
         opcode = 8'($urandom());
-        if (opcode == OP_FLUSH || opcode == OP_STATS)
+        if (opcode == OP_FLUSH || opcode == OP_STATS || opcode == OP_STATS_CLEAR)
           opcode = 8'h40;
       end
     endcase
     return opcode;
   endfunction
 
+  function automatic logic [7:0] config_opcode();
+    case ($urandom_range(2))
+      0: return OP_STATS;
+      1: return OP_STATS_CLEAR;
+      default: return unknown_opcode();
+    endcase
+  endfunction
+
   task automatic send_record(input logic [63:0] key);
     send(random_record(key));
   endtask
@@ -795,12 +920,16 @@
     end
   endtask
 
+  bit clear_draws = 1'b0;
+
   task automatic traffic(input int beats, input int flush_permille, input int config_permille, input int idle_percent);
     int draw;
     repeat (beats) begin
       draw = $urandom_range(999);
       if (draw < flush_permille)
         send_config(OP_FLUSH);
+      else if (draw < flush_permille + config_permille && clear_draws)
+        send_config(config_opcode());
       else if (draw < flush_permille + config_permille)
         send_config($urandom_range(1) ? OP_STATS : unknown_opcode());
       else
@@ -856,10 +985,7 @@
     while (response_queue.size() > 0) begin
       if (!response_queue[0].lossable)
         fail("an expected response is still outstanding after the barrier");
-      if (response_queue[0].by_egress && response_queue[0].generation == generation)
-        episode_lost++;
-      void'(response_queue.pop_front());
-      lossable_count--;
+      response_lost(response_queue.pop_front());
     end
   endtask
 
@@ -898,8 +1024,8 @@
       expected_file[index] = '1;
       file_used[index] = 1'b0;
     end
-    $readmemh({"tests/cases/", name, "_in.hex"}, steps);
-    $readmemh({"tests/cases/", name, "_out.hex"}, expected_file);
+    $readmemh({cases, name, "_in.hex"}, steps);
+    $readmemh({cases, name, "_out.hex"}, expected_file);
     for (stream = 0; stream < 5; stream++) begin
       file_list[stream].delete();
       file_position[stream] = 0;
@@ -911,7 +1037,7 @@
       file_list[stream].push_back(position);
     end
     if (position == EXPECTED || steps[0][263:256] == 8'hff)
-      fail($sformatf("tests/cases/%s_in.hex or _out.hex is missing or has no end", name));
+      fail($sformatf("%s%s_in.hex or _out.hex is missing or has no end", cases, name));
 
     file_active = 1'b1;
     rate_log.delete();
@@ -1017,6 +1143,7 @@
       return;
     end
     dropped = longint'(dropped_value) - episode_dropped_before;
+    episode_dropped = dropped;
     $display("egress reset: %0d words lost, STATS counts %0d dropped", episode_lost, dropped);
     if (dropped < least_dropped)
       fail($sformatf("STATS counts %0d dropped words, expected at least %0d with a full crossing FIFO", dropped,
@@ -1100,6 +1227,197 @@
     traffic(600, 0, 5, 0);
   endtask
 
+  // STATS_CLEAR
+  // expect_counts checks the raw fields of one STATS response by tag, a negative value skips a field
+  function automatic void expect_counts(input logic [15:0] tag, input string what, input longint accepted,
+                                        input longint merged, input longint installed, input longint evicted,
+                                        input longint walked, input longint dropped);
+    longint wanted [COUNTERS];
+    logic [255:0] seen;
+    if (!stats_seen.exists(int'(tag))) begin
+      fail($sformatf("%s: no STATS response with tag %h came", what, tag));
+      return;
+    end
+    seen = stats_seen[int'(tag)];
+    wanted = '{accepted, merged, installed, evicted, walked, dropped};
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      if (wanted[counter] >= 0 && longint'(seen[32 + 32 * counter +: 32]) != wanted[counter])
+        fail($sformatf("%s: STATS tag %h counter %0d is %0d, expected %0d (%h)", what, tag, counter,
+                       seen[32 + 32 * counter +: 32], wanted[counter], seen));
+    end
+  endfunction
+
+  function automatic logic [15:0] fresh_tag();
+    stats_seen.delete(int'(next_tag));
+    return next_tag;
+  endfunction
+
+  // only where every response in the scoreboard has already been written to the response queue,
+  // so that an egress reset after it leaves their dropped counts exact
+  function automatic void mark_written();
+    foreach (response_queue[position])
+      response_queue[position].written = 1'b1;
+  endfunction
+
+  // counts restart at the clear edge
+  task automatic stats_clear_counts();
+    logic [15:0] first;
+    logic [15:0] second;
+    logic [15:0] third;
+    pool.delete();
+    fill_pool(24, 1, 4'b1111);
+    out_mode = OUT_HIGH;
+    send_config(OP_STATS_CLEAR);
+    barrier();
+
+    foreach (pool[index])
+      send_record(pool[index]);
+    repeat (76) send_record(pool_key());
+    first = fresh_tag();
+    send_config(OP_STATS_CLEAR);
+    barrier();
+
+    repeat (30) send_record(pool_key());
+    send_config(OP_FLUSH);
+    barrier();
+    second = fresh_tag();
+    send_config(OP_STATS_CLEAR);
+    barrier();
+    third = fresh_tag();
+    send_config(OP_STATS);
+    barrier();
+
+    expect_counts(first, "STATS_CLEAR after 100 records", 100, 76, 24, 0, 0, 0);
+    expect_counts(second, "STATS_CLEAR after 30 records and a FLUSH", 30, 30, 0, 0, 24, 0);
+    expect_counts(third, "STATS right after a STATS_CLEAR", 0, 0, 0, 0, 0, 0);
+    $display("stats clear counts: 100 records, then 30 and a walk of 24 groups, then none, each reported once");
+  endtask
+
+  // a record with in_valid held high behind STATS_CLEAR
+  task automatic stats_clear_record_behind();
+    logic [15:0] cleared;
+    logic [15:0] after;
+    logic [63:0] hot_key;
+    out_mode = OUT_HIGH;
+    hot_key = pool_key();
+    for (int lead = 0; lead < 12; lead++) begin
+      send_config(OP_STATS_CLEAR);
+      barrier();
+      if (lead % 3 == 2)
+        idle(lead);
+      for (int record = 0; record < lead; record++)
+        send_record(lead % 2 ? hot_key : pool_key());
+      cleared = fresh_tag();
+      send_config(OP_STATS_CLEAR);
+      send_record(lead % 2 ? hot_key : pool_key());
+      after = fresh_tag();
+      send_config(lead % 4 == 3 ? OP_STATS_CLEAR : OP_STATS);
+      barrier();
+      expect_counts(cleared, $sformatf("STATS_CLEAR after %0d records", lead), lead, -1, -1, -1, -1, 0);
+      expect_counts(after, "response after the record behind STATS_CLEAR", 1, -1, -1, -1, -1, 0);
+    end
+    $display("stats clear record behind: 12 trials, the record counted after the clear every time");
+  endtask
+
+  // a STATS_CLEAR response dropped from the crossing FIFO by an egress reset
+  task automatic stats_clear_lost();
+    logic [15:0] cleared;
+    logic [15:0] after;
+    int lost_before;
+    pool.delete();
+    fill_pool(32, 1, 4'b1111);
+    out_mode = OUT_HIGH;
+    flush_and_stats();
+
+    // the STATS responses ahead fill the output stage, so the clear waits in the crossing FIFO
+    out_mode = OUT_LOW;
+    traffic(40, 0, 0, 0);
+    repeat (3) send_config(OP_STATS);
+    cleared = fresh_tag();
+    send_config(OP_STATS_CLEAR);
+    traffic(20, 0, 0, 0);
+    idle(100);
+    mark_written();
+    lost_before = clears_lost;
+    egress_reset_pulse(4, 1'b1);
+    after = fresh_tag();
+    close_egress_episode(2);
+
+    if (stats_seen.exists(int'(cleared)) || clears_lost != lost_before + 1)
+      fail($sformatf("the STATS_CLEAR response tag %h was not dropped by the egress reset", cleared));
+    expect_counts(after, "STATS after a lost STATS_CLEAR", 20, -1, -1, 0, 0, episode_dropped);
+    $display("stats clear lost: tag %h dropped with its counts, the next STATS shows 20 records and %0d dropped words",
+             cleared, episode_dropped);
+    flush_and_stats();
+  endtask
+
+  // egress reset stepped across a STATS_CLEAR with a record behind it
+  // the release is stepped first, then the assertion, since the dropped words are counted a few
+  // cycles after the reset falls and that is where they can meet the clear edge. Every trial
+  // leaves the same words in the output stage, lost without being counted, so each trial must
+  // show as many uncounted words as the first trial, which has no STATS_CLEAR.
+  task automatic stats_clear_reset_sweep(input bit step_assertion);
+    logic [15:0] cleared;
+    logic [15:0] after;
+    int first;
+    int last;
+    longint accept_cycle;
+    longint step_cycle;
+    longint uncounted;
+    pool.delete();
+    fill_pool(32, 1, 4'b1111);
+    out_mode = OUT_HIGH;
+    flush_and_stats();
+    first = step_assertion ? -12 : -5;
+    last = step_assertion ? -3 : 5;
+    uncounted = -1;
+    for (int offset = first - 1; offset <= last; offset++) begin
+      out_mode = OUT_LOW;
+      repeat (6) send_config(unknown_opcode());
+      idle(80);
+      @(negedge core_clk);
+      if (!step_assertion)
+        egress_rst_n = 1'b0;
+      accept_cycle = 0;
+      cleared = fresh_tag();
+      fork
+        begin
+          idle(24);
+          if (offset >= first) begin
+            send_config(OP_STATS_CLEAR);
+            accept_cycle = core_cycle;
+            send_record(pool_key());
+          end
+        end
+        begin
+          idle(25 + offset);
+          step_cycle = core_cycle;
+          if (step_assertion) begin
+            egress_rst_n = 1'b0;
+            idle(24);
+          end
+          egress_rst_n = 1'b1;
+          out_mode = OUT_HIGH;
+        end
+      join
+      after = fresh_tag();
+      close_egress_episode(1);
+
+      if (uncounted < 0) begin
+        uncounted = episode_lost - episode_dropped;
+        continue;
+      end
+      if (episode_lost - episode_dropped != uncounted)
+        fail($sformatf("egress reset %s %0d core cycles from STATS_CLEAR: %0d words lost, %0d counted as dropped, %s %0d",
+                       step_assertion ? "asserted" : "released", step_cycle - accept_cycle, episode_lost,
+                       episode_dropped, "expected uncounted", uncounted));
+      expect_counts(after, "STATS after the stepped egress reset", 1, -1, -1, 0, 0, -1);
+      $display("stats clear egress reset %s at %0d core cycles: dropped %0d in STATS_CLEAR, %0d after it",
+               step_assertion ? "asserted" : "released", step_cycle - accept_cycle, stats_seen[int'(cleared)][223:192],
+               stats_seen[int'(after)][223:192]);
+    end
+  endtask
+
   // tests
   task automatic test_workload();
     run_case("uniform");
@@ -1247,7 +1565,7 @@
     join_none
     traffic(50, 0, 0, 0);
     for (int burst = 0; burst < 48; burst++) begin
-      send_config(burst % 2 ? OP_STATS : unknown_opcode());
+      send_config(burst % 2 ? (burst % 3 ? OP_STATS : OP_STATS_CLEAR) : unknown_opcode());
       if (burst % 8 == 7)
         traffic(4, 0, 0, 0);
     end
@@ -1256,7 +1574,9 @@
     // mixed with records and FLUSH under throttling
     out_mode = OUT_RANDOM;
     out_ready_percent = 30;
+    clear_draws = 1'b1;
     traffic(1500, 15, 300, 0);
+    clear_draws = 1'b0;
     repeat (20) send_config(unknown_opcode());
     send_config(OP_FLUSH);
     send_config(OP_STATS);
@@ -1281,6 +1601,10 @@
     out_mode = OUT_HIGH;
     barrier();
     flush_and_stats();
+
+    stats_clear_counts();
+    stats_clear_record_behind();
+    flush_and_stats();
   endtask
 
   task automatic test_core_reset();
@@ -1378,6 +1702,11 @@
     out_mode = OUT_HIGH;
     close_egress_episode(0);
     flush_and_stats();
+
+    stats_clear_lost();
+    stats_clear_reset_sweep(1'b0);
+    stats_clear_reset_sweep(1'b1);
+    flush_and_stats();
   endtask
 
   task automatic test_reset_stages();
@@ -1451,6 +1780,7 @@
 
   task automatic test_random();
     int phase;
+    clear_draws = 1'b1;
     pool.delete();
     fill_pool(96, 1, 4'b1111);
     fill_pool(12, 4, 4'b1111);
@@ -1495,6 +1825,8 @@
     send_config(OP_STATS);
     drain();
     flush_and_stats();
+    $display("random: %0d STATS_CLEAR sent, %0d checked against the running sums, %0d lost, sums known %b",
+             clears_accepted, clears_checked, clears_lost, base_of(generation).known);
   endtask
 
   // epoch past bit 11
@@ -1527,6 +1859,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", cases));
     void'($urandom(seed));
     for (int index = 0; index < TABLE_ENTRIES; index++)
       shadow[index] = '0;
diff -ruN a/tests/cases/collide_in.hex b/tests/cases/collide_in.hex
--- a/tests/cases/collide_in.hex
+++ b/tests/cases/collide_in.hex
@@ -2613,3 +2613,91 @@
 010000000000000000000000000000000000000000000000000000000000000000
 00b1020e0543330d0de47b8beee54e6bd0a584eea68dd2266a8e42e80674f0199f
 010000000000000000000000000000000000000000000000000000000000000000
+00f4030e067688020ef9a1cc615fc181669f69c1b9b8a5972387086bdd08f28a27
+000a21695d6c5d8df6bcb1d0d80000036effffff75a9705934c1053869a447536a
+00152c7cb5711fb370bba656fb000000e5ffffff956b06805f906451476abd3e18
+004f3eeff74abb2d48d0116e200000010effffff1e8d631bef772691d2578e1446
+0016ddb1ce2f67b2e81dcb8798000002a2ffffff4ff54ee266df318a11e2ed6ad9
+001ab1555234b15a30b5a733b50000024800000090af6c67b0ed8477d8ef3aef6c
+001d7651881fa65f2492f626f00000006f00000017d089bea3f4b8d0fdd4b364ab
+006fdf480567a67c355c213c3900000237ffffffca655c4c9364053dc2859a83bd
+004c7c743c4bc43ef5ce62208d0000019200000053a95acd2754adced61e97669e
+00062b32465ce90179f6b3f2b300000023ffffff319b33f0d040c7b3b1aa1b4113
+002e9c96057b84372b88162e96000001fd000000e6ab0e69f868a5517f8a8f2340
+0069d77291558d05c38336fabf00000064ffffffc99ce585ecdbc62c047401f34e
+001f57f8415d1accf1c0f3a6ed00000006ffffff724a89163ef49acf1285393413
+0026d11ce371adbe6840a38548000002d9ffffff6814b4550db17cce809f35dbaa
+0040a5c87943e51405b7796aae00000351ffffff5451d12a2d087e89e4569f4c37
+005e96136e99bd547594b4b47e0000008fffffff376d133f57dcd9b6d50d6c65d6
+00639198e5ef8c50ceb1b47bea0000000d000000c08fc44fa908e0e1d81c9b0f04
+002a0e055754243606d1797eba0000028f0000003556f07b72e5955845059feb00
+006894b3e3e609327297a72a6700000278ffffffc99e64d5d308e0e1d81c9b0f04
+005648d18afe81372ea8ed183700000213ffffffe25da1fa7121696db279959ca3
+0050e7b4d4090cd5bffbea5c6b000001fa00000096f5c0792bb624270fa3c2358a
+003dad83b9327d1fa0f90a3f8300000341ffffffc3e04518bb6bd8a464c1d1da26
+00384536155156b33a99b7dbad000000e8000000821cc6a85ab545c47a7fd0f9eb
+005ef2afc92e5ad11ddbd949e4000003d1ffffff189f1cd5555019b9b7a5f7128b
+00172bce7246d74baaca2544ad0000031effffffa90651657457c6638257aa8979
+00160a489026b9d16bf936b79c00000187ffffff498033502d9561a3cd6f1f2f4a
+00328982f40f9964b2d940a69b00000332ffffffd384688b097cdabd60f01597e1
+00135822b93ad2588fd964838b0000006c0000004d0a9bc6c62bdd25d3eb684133
+001b1d470d53b0c1992775a75c0000032a00000072e990a09ce6b98c7386e5fdf9
+000efa4a4a0008b196e635e6d4000002dcffffff86c27b4da9a458eae315156bf5
+00792298cb03331f01a9ecfb85000000e1ffffff4a7517e31231c67e59a174e86e
+002acf26d66dd7d499283bdd8b0000010ffffffffc2252cd92c1053869a447536a
+002559b9c6f2f7c815a28b5e0d00000361ffffff0b2a0636d7772691d2578e1446
+00704267546f074b38d0701325000002fe0000003d80a2d47ceaef0dcb5236abbd
+004234f66119564ed1c5b7ceb0000001bdffffff983686ee28dcd9b6d50d6c65d6
+002a507d0d58cc26cb2b7fa125000000160000000be2071fb631c67e59a174e86e
+00517f9da76d7e07b0b9a59afb0000028affffff20bf9ec5d354adced61e97669e
+00715d89b2fdd865c08ad8edf1000003a50000002a11d8ee7ef2a420746f3bf699
+0023f8ad02f947ddbdec6ae8fe0000038d000000f356bbb0c3f2a420746f3bf699
+000bc3d6f36cc816f5f732a94a00000030ffffffd07c55b44d0931cb493bf36605
+0042c107395b58e56082ee21390000033ffffffff757c4f8f0906451476abd3e18
+001499fe605ef8484e1671a0980000011a000000f1ca8efdbd68a5517f8a8f2340
+000d998171f90d3a99d8fc05e50000010d0000005edb5af755f49acf1285393413
+0021a6ede1d0a17478c39e206b000000830000003dabb015ddd541f954ae39f87d
+0059f6dd1f2a47ddeea78b197e0000016d0000009792ad974e31c67e59a174e86e
+0018637505fc8037f1bd0e80e0000001b8ffffff7e480ec53b3a3f7dc1b64c2f8e
+000e6fe56832c1b560a904070c0000028dffffff30acf9724ec1053869a447536a
+003dd22a6d26af551ae9264668000002c3fffffff61550bdf41f3110a84ecd3a5a
+0037472f5166bb12e3c57680b200000225fffffff6137c170eb42066b41ce69ffe
+005a614963e590b81e82e7cc060000036f00000028419c99200931cb493bf36605
+005fce6d66b4be992fa91381ee00000171000000a33343d38b5a04a3e21053d5d5
+004f92bfdf791ddeb04382d1b1000002130000007590bab29e6bd8a464c1d1da26
+001de4544ccb1052418da60be700000202ffffff07e99b59ce309f423be7a66049
+00429fcf6f78fb5b58bc63eecb00000394000000273f8bc659c241d2e415806a96
+00546e4808582c7b83cf7364a3000003b6ffffffa07a83aeea68a5517f8a8f2340
+0032c89bc505d33a258c8cbf9c00000152ffffffaa54c6f674a68d7d7d28924cfa
+003f6072c2f8f5712cc5b80b3b00000100000000f544513aa6d8e5489fa3dbc362
+006fcec66d41365609cd1cb00b0000001c000000796a2c2dd9906451476abd3e18
+00286173a80be8c7719dfe4f860000034bffffffbc7e2500a257c6638257aa8979
+004763c7f259d98a1a58cd1b740000009a00000064a8e75273ed8477d8ef3aef6c
+002012881c0f4b167eef45a6af0000008cffffff1738e9bf9857c6638257aa8979
+00c5030e07b2dd9628b56412ea01fbaea7547ea66085bd1f6c4338a782de2e09d5
+001b35bcc9a88696f2a27280d70000012cffffffb2c27bc7ba3a3f7dc1b64c2f8e
+001bf4599fd3365f18b4f4a9ab0000039bffffff8e29447b16f4b8d0fdd4b364ab
+002c840a7379e1d838132c8f53000003160000009fba41ab00e07f5fa347c00ee3
+00331ccf2d12f9f78cabd2495f00000397000000e75caed486a38e9c6e092c2b0a
+001e22035df2d6cb57b9ed5477000002d60000006d77894dbb3bbde2e231985ffc
+001af6d296ef56e02fd60f683d00000348ffffffd0b77f007ac241d2e415806a96
+000e6e7781063a9c24fa5dc8c800000253ffffff126e5e50c9c241d2e415806a96
+003e5081712c37abbbf8aa74b4000001c3ffffffb99811baf908e0e1d81c9b0f04
+003af8b78ff1b253859e4a3eb20000014fffffff4ee39c3aca1fefff39e657b70b
+005cdb816842d46b09df8468cc00000015ffffff5f99d5f8dde6b98c7386e5fdf9
+005ae9f8a343e5c489f1006c400000014f00000074565772ecdbc62c047401f34e
+002c84f8bbf0dfb2978114ba5b000002ce0000002a8da4930ac1053869a447536a
+0042e4ade073da96de1159fb2b0000017fffffffb062261ea87cdabd60f01597e1
+0046033c28c65a94898b24fa19000001fa000000983bed15a008e0e1d81c9b0f04
+003906007070666dfdaf81dc3e0000009f000000c852093299a38e9c6e092c2b0a
+002f7db69245c60b23136fd7070000036d000000a3d7c8c0fbe5955845059feb00
+000f8a74841fe50dd6a84b061400000120000000ffb8f8aa0f2bdd25d3eb684133
+004c82899354eca87ce54b377c00000320000000a6539fc8a6a9dba84469c667e9
+001e9d487212c51a8ebc9327ec000000da0000007a9f11b07c31c67e59a174e86e
+0009625c5c4273ef199ce0f57800000106000000f5f7a1941058ca7f698858bf25
+010000000000000000000000000000000000000000000000000000000000000000
+00b3030e08fdcef26d85d3eb4b29edec7474ae47810864a26cde0c866f6c405857
+00d4010e09c710b2229fb0d1989a30893f131d3144a0a7a23483fc24503aa9ba1d
+010000000000000000000000000000000000000000000000000000000000000000
+00fb020e0a22e60c041d5ab9a8af1ccd3e6fc8b3337b0a45177a5762261d8c3bdc
+010000000000000000000000000000000000000000000000000000000000000000
diff -ruN a/tests/cases/collide_out.hex b/tests/cases/collide_out.hex
--- a/tests/cases/collide_out.hex
+++ b/tests/cases/collide_out.hex
@@ -2000,4 +2000,72 @@
 37b3000200016dbc4f700782450000000036ffffff6387128fc5e07f5fa347c00ee3
 47b40003000100000000000000000000000000000000000000000000001100000e04
 47b5000400020000000000000024000007a8000007cc0000025f00000a2b00000e05
+47b6000400020000000000000024000007a8000007cc0000025f00000a2b00000e06
+07b700010002711fb370bba656fb000000e5ffffff956b06805f906451476abd3e18
+17b8000100022f67b2e81dcb8798000002a2ffffff4ff54ee266df318a11e2ed6ad9
+37b90001000271adbe6840a38548000002d9ffffff6814b4550db17cce809f35dbaa
+17ba000100025d1accf1c0f3a6ed00000006ffffff724a89163ef49acf1285393413
+07bb000100027b84372b88162e96000001fd000000e6ab0e69f868a5517f8a8f2340
+27bc0001000243e51405b7796aae00000351ffffff5451d12a2d087e89e4569f4c37
+37bd0001000234b15a30b5a733b50000024800000090af6c67b0ed8477d8ef3aef6c
+07be0001000267a67c355c213c3900000237ffffffca655c4c9364053dc2859a83bd
+37bf000100021fa65f2492f626f00000006f00000017d089bea3f4b8d0fdd4b364ab
+37c000010002ef8c50ce97a72a67000002850000008a2e29257c08e0e1d81c9b0f04
+27c100010002327d1fa0f90a3f8300000341ffffffc3e04518bb6bd8a464c1d1da26
+27c2000100023ad2588fd964838b0000006c0000004d0a9bc6c62bdd25d3eb684133
+07c30001000254243606d1797eba0000028f0000003556f07b72e5955845059feb00
+17c4000100026c5d8df6bcb1d0d80000036effffff75a9705934c1053869a447536a
+17c50001000203331f01a9ecfb85000000e1ffffff4a7517e31231c67e59a174e86e
+17c600010002fe81372ea8ed183700000213ffffffe25da1fa7121696db279959ca3
+17c7000100026dd7d499283bdd8b0000010ffffffffc2252cd92c1053869a447536a
+07c80001000219564ed194b4b47e0000024cfffffecfa39a2d7fdcd9b6d50d6c65d6
+07c900010002fdd865c08ad8edf1000007320000011d68949f41f2a420746f3bf699
+07ca00010002090cd5bffbea5c6b000001fa00000096f5c0792bb624270fa3c2358a
+07cb000100025b58e56082ee21390000033ffffffff757c4f8f0906451476abd3e18
+17cc000100026f074b38d0701325000002fe0000003d80a2d47ceaef0dcb5236abbd
+27cd000100026d7e07b0b9a59afb0000041cffffff7468f992fa54adced61e97669e
+27ce00010002d0a17478c39e206b000000830000003dabb015ddd541f954ae39f87d
+17cf0001000258cc26cba78b197e00000183000000a374b4b70431c67e59a174e86e
+07d0000100020008b196e635e6d4000002dcffffff86c27b4da9a458eae315156bf5
+27d1000100025ce90179f6b3f2b300000023ffffff319b33f0d040c7b3b1aa1b4113
+27d2000100020f9964b2d940a69b00000332ffffffd384688b097cdabd60f01597e1
+27d300010002b4be992fa91381ee00000171000000a33343d38b5a04a3e21053d5d5
+27d40001000266bb12e3c57680b200000225fffffff6137c170eb42066b41ce69ffe
+27d50001000253b0c1992775a75c0000032a00000072e990a09ce6b98c7386e5fdf9
+07d6000100026cc816f582e7cc060000039ffffffff8bdf24d6d0931cb493bf36605
+17d7000100024abb2d48a28b5e0d0000046ffffffe29b76952c6772691d2578e1446
+07d8000100025ef8484ecf7364a3000004d0000000924512aca768a5517f8a8f2340
+37d9000100025156b33a99b7dbad000000e8000000821cc6a85ab545c47a7fd0f9eb
+47da00040002000000000000000000000023000000320000000a0000003c00000e07
+37db0001000246d74baa9dfe4f86000006f5fffffe7cbd6025ae57c6638257aa8979
+37dc0001000259d98a1a58cd1b740000009a00000064a8e75273ed8477d8ef3aef6c
+37dd0001000279e1d838132c8f53000003160000009fba41ab00e07f5fa347c00ee3
+07de000100022e5ad11ddbd949e4000003d1ffffff189f1cd5555019b9b7a5f7128b
+37df0001000226b9d16bf936b79c00000187ffffff498033502d9561a3cd6f1f2f4a
+27e00001000278fb5b58bc63eecb0000092fffffff0a6569179cc241d2e415806a96
+27e100010002791ddeb04382d1b1000002130000007590bab29e6bd8a464c1d1da26
+07e20001000226af551ae9264668000002c3fffffff61550bdf41f3110a84ecd3a5a
+27e30001000242d46b09df8468cc00000015ffffff5f99d5f8dde6b98c7386e5fdf9
+17e40001000232c1b5608114ba5b0000055bffffff5b3a9e0558c1053869a447536a
+17e50001000254eca87ce54b377c00000320000000a6539fc8a6a9dba84469c667e9
+17e600010002f1b253859e4a3eb20000014fffffff4ee39c3aca1fefff39e657b70b
+47e70004000200000000000000000000000c0000000d000000070000001400000e08
+07e80002000245c60b23136fd7070000036d000000a3d7c8c0fbe5955845059feb00
+07e800020002f2d6cb57b9ed5477000002d60000006d77894dbb3bbde2e231985ffc
+07e80002000241365609cd1cb00b0000001c000000796a2c2dd9906451476abd3e18
+07e80002000205d33a258c8cbf9c00000152ffffffaa54c6f674a68d7d7d28924cfa
+17e90002000212c51a8ebc9327ec000000da0000007a9f11b07c31c67e59a174e86e
+17e9000200024273ef199ce0f57800000106000000f5f7a1941058ca7f698858bf25
+17e900020002f90d3a99d8fc05e50000010d0000005edb5af755f49acf1285393413
+17e900020002f8f5712cc5b80b3b00000100000000f544513aa6d8e5489fa3dbc362
+27ea00020002cb1052418da60be700000202ffffff07e99b59ce309f423be7a66049
+27ea000200021fe50dd6a84b061400000120000000ffb8f8aa0f2bdd25d3eb684133
+27ea00020002fc8037f1a27280d7000002e4ffffff310a8a8cf53a3f7dc1b64c2f8e
+27ea0002000273da96de1159fb2b0000017fffffffb062261ea87cdabd60f01597e1
+37eb00020002558d05c38336fabf000001b30000003df33cf8d8dbc62c047401f34e
+37eb000200022c37abbb8b24fa19000003bd00000051d3fed09908e0e1d81c9b0f04
+37eb00020002d3365f18b4f4a9ab0000039bffffff8e29447b16f4b8d0fdd4b364ab
+37eb0002000270666dfdabd2495f00000436000001afaeb8071fa38e9c6e092c2b0a
+47ec0003000200000000000000000000000000000000000000000000001000000e09
+47ed0004000300000000000000100000000000000000000000000000000000000e0a
 f0000000000000000000000000000000000000000000000000000000000000000000
