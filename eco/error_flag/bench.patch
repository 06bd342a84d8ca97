diff -ruN a/model/agg_model.py b/model/agg_model.py
--- a/model/agg_model.py
+++ b/model/agg_model.py
@@ -122,12 +122,16 @@
         self.table = [[None] * SLOTS for _ in range(BANKS)]
         self.epoch = 0
         self.counters = dict.fromkeys(self.COUNTERS, 0)
+        self.error_flag = 0
         self.walk = None
         self.order_set = 0
         self.emitted = []
 
     def egress_reset(self, dropped_words):
-        """Only the count is modelled, since which words sat in the crossing FIFO depends on timing."""
+        """Only the count is modelled, since which words sat in the crossing FIFO depends on timing.
+
+        The error flag is kept, and a dropped STATS_CLEAR response has cleared it all the same.
+        """
         self.counters["dropped"] = (self.counters["dropped"] + dropped_words) & mask(32)
 
     def _count(self, name):
@@ -217,7 +221,7 @@
 
     def stats(self, tag):
         values = [self.counters[name] for name in self.COUNTERS]
-        beat = tag | self.epoch << 224 | KIND_STATS << 240
+        beat = tag | self.error_flag << 16 | self.epoch << 224 | KIND_STATS << 240
         for index, value in enumerate(values):
             beat |= value << (32 + 32 * index)
         self._emit(STREAM_RESPONSE, beat)
@@ -226,9 +230,11 @@
         """STATS, after which the counters restart, so every later event is reported by the next response."""
         self.stats(tag)
         self.counters = dict.fromkeys(self.COUNTERS, 0)
+        self.error_flag = 0
 
     def error(self, tag, opcode):
         self._emit(STREAM_RESPONSE, tag | opcode << 16 | self.epoch << 224 | KIND_ERROR << 240)
+        self.error_flag = 1
 
 
 # scenarios
@@ -383,6 +389,18 @@
     scenario.barrier()
     scenario.send(scenario.random_config(OP_STATS_CLEAR))
     scenario.flush_and_stats()
+
+    # error flag, with ERROR right ahead of STATS and STATS_CLEAR
+    scenario.send(scenario.random_config(0xC5))
+    scenario.send(scenario.random_config(OP_STATS))
+    for _ in range(40):
+        scenario.send(scenario.random_record(draw.choice(pool)))
+    scenario.send(scenario.random_config(OP_STATS))
+    scenario.send(scenario.random_config(OP_STATS_CLEAR))
+    scenario.send(scenario.random_config(0x04))
+    scenario.send(scenario.random_config(OP_STATS_CLEAR))
+    scenario.send(scenario.random_config(OP_STATS))
+    scenario.flush_and_stats()
     return scenario
 
 
@@ -509,6 +527,29 @@
     check_equal(cleared_again, 0x52 | 1 << 32 | 1 << 64 | KIND_STATS << 240, "STATS leaves the counters")
     check_equal(empty, 0x53 | KIND_STATS << 240, "STATS right after STATS_CLEAR")
 
+    # error flag
+    model = Combiner()
+    model.beat(config_beat(OP_STATS, 0x60))
+    model.beat(config_beat(0x10, 0x61))
+    model.beat(config_beat(OP_STATS, 0x62))
+    model.beat(config_beat(OP_STATS, 0x63))
+    model.egress_reset(2)
+    model.beat(config_beat(OP_STATS_CLEAR, 0x64))
+    model.beat(config_beat(OP_STATS_CLEAR, 0x65))
+    model.beat(config_beat(0xFF, 0x66))
+    model.beat(config_beat(OP_STATS, 0x67))
+    flags = [field(beat, 16, 16) for beat in beats(model) if field(beat, 240, 3) == KIND_STATS]
+    model.core_reset()
+    model.beat(config_beat(OP_STATS, 0x68))
+    flags.append(field(beats(model)[0], 16, 16))
+    check_equal(len(flags), 7, "STATS responses of the error flag case")
+    for flag, expected, what in zip(flags, (0, 1, 1, 1, 0, 1, 0),
+                                    ("STATS before any ERROR", "STATS after ERROR", "second STATS keeps the flag",
+                                     "egress reset keeps the flag, STATS_CLEAR reports it",
+                                     "STATS_CLEAR clears the flag", "ERROR after STATS_CLEAR",
+                                     "core reset clears the flag")):
+        check_equal(flag, expected, what)
+
     # epoch wrap and resets
     model = Combiner()
     model.epoch = 0xFFFF
diff -ruN a/tb/agg_combiner_tb.sv b/tb/agg_combiner_tb.sv
--- a/tb/agg_combiner_tb.sv
+++ b/tb/agg_combiner_tb.sv
@@ -191,6 +191,10 @@
   int clears_checked = 0;
   int clears_lost = 0;
   logic [255:0] stats_seen [int];
+  logic [255:0] errors_seen [int];
+  bit error_flag = 1'b0;
+  int flags_checked = 0;
+  int flags_set = 0;
 
   int outstanding = 0;
   int lossable_count = 0;
@@ -341,7 +345,8 @@
     walk_low = resolved_walk;
     produced = evict_low + walk_low + unresolved_touched + unknown_kind;
     response = new_response({13'b0, 3'(KIND_STATS), epoch, 32'(dropped_value), 32'(walk_low), 32'(evict_low),
-                             32'(count_installed), 32'(count_merged), 32'(count_accepted), 16'b0, tag});
+                             32'(count_installed), 32'(count_merged), 32'(count_accepted), 15'b0, error_flag,
+                             tag});
     response.care[191:128] = '0;
     response.stats = 1'b1;
     response.clear = clear;
@@ -356,6 +361,8 @@
       response.learn_dropped = egress_settled;
     end
     push_response(response);
+    if (clear)
+      error_flag = 1'b0;
   endfunction
 
   function automatic void accept_beat(input logic [255:0] beat);
@@ -369,8 +376,10 @@
       accept_stats(beat[239:224], 1'b1);
       clears_accepted++;
     end
-    else
+    else begin
       push_response(new_response({13'b0, 3'(KIND_ERROR), epoch, 200'b0, beat[247:240], beat[239:224]}));
+      error_flag = 1'b1;
+    end
   endfunction
 
   // resets seen by the scoreboard
@@ -411,6 +420,7 @@
     unresolved_touched = 0;
     unresolved_untouched = 0;
     unknown_kind = 0;
+    error_flag = 1'b0;
     dropped_known = egress_port_high && !egress_loss_window;
     dropped_value = 0;
     base_by_generation[generation] = '{known: '1, value: '0};
@@ -694,8 +704,14 @@
           file_compare(int'(hash(seen[63:0]) & 10'd3), seen);
       end
       KIND_FLUSH_DONE, KIND_STATS, KIND_ERROR: begin
-        if (int'(seen[242:240]) == KIND_STATS)
+        if (int'(seen[242:240]) == KIND_STATS) begin
           stats_seen[int'(seen[15:0])] = seen;
+          flags_checked++;
+          if (seen[16])
+            flags_set++;
+        end
+        if (int'(seen[242:240]) == KIND_ERROR)
+          errors_seen[int'(seen[15:0])] = seen;
         receive_response(seen);
         if (file_active)
           file_compare(4, seen);
@@ -1249,6 +1265,7 @@
 
   function automatic logic [15:0] fresh_tag();
     stats_seen.delete(int'(next_tag));
+    errors_seen.delete(int'(next_tag));
     return next_tag;
   endfunction
 
@@ -1435,6 +1452,212 @@
     end
   endtask
 
+  // error flag
+  // flag_step sends one configuration beat and notes the flag that its STATS response must carry
+  logic [15:0] flag_tags [$];
+  bit flag_wanted [$];
+
+  function automatic void expect_flag(input logic [15:0] tag, input string what, input bit flag);
+    if (!stats_seen.exists(int'(tag)))
+      fail($sformatf("%s: no STATS response with tag %h came", what, tag));
+    else if (stats_seen[int'(tag)][16] != flag)
+      fail($sformatf("%s: STATS tag %h carries error flag %0d, expected %0d (%h)", what, tag,
+                     stats_seen[int'(tag)][16], flag, stats_seen[int'(tag)]));
+  endfunction
+
+  task automatic flag_step(input logic [7:0] opcode, input bit flag);
+    flag_tags.push_back(fresh_tag());
+    flag_wanted.push_back(flag);
+    send_config(opcode);
+  endtask
+
+  function automatic void expect_flags(input string what);
+    foreach (flag_tags[index])
+      expect_flag(flag_tags[index], $sformatf("%s, step %0d", what, index), flag_wanted[index]);
+    flag_tags.delete();
+    flag_wanted.delete();
+  endfunction
+
+  // ERROR against STATS and STATS_CLEAR, back to back and a few cycles apart
+  task automatic error_flag_sequence();
+    pool.delete();
+    fill_pool(32, 2, 4'b1111);
+    out_mode = OUT_HIGH;
+    send_config(OP_STATS_CLEAR);
+    barrier();
+
+    flag_step(OP_STATS, 1'b0);
+    send_config(unknown_opcode());
+    flag_step(OP_STATS, 1'b1);
+    traffic(20, 0, 0, 0);
+    flag_step(OP_STATS, 1'b1);
+    flag_step(OP_STATS_CLEAR, 1'b1);
+    flag_step(OP_STATS, 1'b0);
+    barrier();
+    expect_flags("ERROR, then STATS and STATS_CLEAR");
+
+    // records ahead hold STATS at ingress, and the beat right behind it waits there too
+    for (int gap = 0; gap < 4; gap++) begin
+      traffic(3 * gap, 0, 0, 0);
+      flag_step(OP_STATS, 1'b0);
+      idle(gap);
+      send_config(unknown_opcode());
+      idle(gap);
+      flag_step(OP_STATS_CLEAR, 1'b1);
+      idle(gap);
+      send_config(unknown_opcode());
+      idle(gap);
+      flag_step(OP_STATS, 1'b1);
+      traffic(3 * gap, 0, 0, 0);
+      send_config(unknown_opcode());
+      idle(gap);
+      flag_step(OP_STATS_CLEAR, 1'b1);
+      flag_step(OP_STATS, 1'b0);
+    end
+    barrier();
+    expect_flags("ERROR next to STATS and STATS_CLEAR");
+
+    // with egress stopped the responses wait in the queues, where the flag has already seen them
+    out_mode = OUT_LOW;
+    fork
+      begin
+        idle(600);
+        out_mode = OUT_HIGH;
+      end
+    join_none
+    repeat (4) send_config(unknown_opcode());
+    flag_step(OP_STATS, 1'b1);
+    flag_step(OP_STATS_CLEAR, 1'b1);
+    repeat (8) flag_step(OP_STATS, 1'b0);
+    send_config(unknown_opcode());
+    flag_step(OP_STATS_CLEAR, 1'b1);
+    barrier();
+    expect_flags("ERROR with egress stopped");
+    $display("error flag: set by ERROR, kept by STATS, reported and cleared by STATS_CLEAR");
+  endtask
+
+  // ERROR and STATS_CLEAR responses dropped from the crossing FIFO by an egress reset
+  // the three STATS ahead fill the output stage and leave one word ahead in the crossing FIFO
+  task automatic error_flag_lost();
+    logic [15:0] error_tag;
+    logic [15:0] cleared;
+    logic [15:0] after;
+    pool.delete();
+    fill_pool(32, 1, 4'b1111);
+    out_mode = OUT_HIGH;
+    send_config(OP_STATS_CLEAR);
+    flush_and_stats();
+
+    out_mode = OUT_LOW;
+    traffic(40, 0, 0, 0);
+    repeat (3) send_config(OP_STATS);
+    error_tag = fresh_tag();
+    send_config(unknown_opcode());
+    traffic(20, 0, 0, 0);
+    idle(100);
+    mark_written();
+    egress_reset_pulse(4, 1'b1);
+    after = fresh_tag();
+    close_egress_episode(2);
+    if (errors_seen.exists(int'(error_tag)))
+      fail($sformatf("the ERROR response tag %h was not dropped by the egress reset", error_tag));
+    expect_flag(after, "STATS after a dropped ERROR", 1'b1);
+
+    out_mode = OUT_LOW;
+    repeat (2) send_config(OP_STATS);
+    send_config(unknown_opcode());
+    cleared = fresh_tag();
+    send_config(OP_STATS_CLEAR);
+    idle(100);
+    mark_written();
+    egress_reset_pulse(4, 1'b1);
+    after = fresh_tag();
+    close_egress_episode(2);
+    if (stats_seen.exists(int'(cleared)))
+      fail($sformatf("the STATS_CLEAR response tag %h was not dropped by the egress reset", cleared));
+    expect_flag(after, "STATS after a dropped STATS_CLEAR", 1'b0);
+    $display("error flag lost: ERROR tag %h dropped with the flag kept, STATS_CLEAR tag %h dropped with the flag",
+             error_tag, cleared);
+    flush_and_stats();
+  endtask
+
+  // a reset in mid-traffic after an ERROR, with a configuration beat offered from the first
+  // cycle after the reset
+  task automatic error_flag_core_reset(input bit error_first, input int low_cycles);
+    logic [15:0] first;
+    logic [15:0] after;
+    pool.delete();
+    fill_pool(64, 2, 4'b1111);
+    out_mode = OUT_RANDOM;
+    out_ready_percent = 50;
+    traffic(300, 2, 40, 0);
+    send_config(unknown_opcode());
+    traffic(30, 0, 0, 0);
+
+    // the record on ingress as the port falls may be taken, and is then discarded
+    in_data = random_record(pool_key());
+    in_valid = 1'b1;
+    core_rst_n = 1'b0;
+    first = fresh_tag();
+    fork
+      begin
+        idle(low_cycles);
+        core_rst_n = 1'b1;
+      end
+      begin
+        idle(4);
+        send(config_beat(error_first ? unknown_opcode() : OP_STATS));
+      end
+    join
+    if (!error_first)
+      send_config(unknown_opcode());
+    after = fresh_tag();
+    send_config(OP_STATS);
+    traffic(200, 2, 40, 0);
+    out_mode = OUT_HIGH;
+    flush_and_stats();
+    drain();
+    if (!error_first)
+      expect_flag(first, "STATS in the first cycle after a core reset", 1'b0);
+    expect_flag(after, "STATS after the first ERROR past a core reset", 1'b1);
+  endtask
+
+  task automatic error_flag_egress_reset(input bit clear_first, input int low_cycles);
+    logic [15:0] first;
+    logic [15:0] after;
+    pool.delete();
+    fill_pool(64, 2, 4'b1111);
+    out_mode = OUT_RANDOM;
+    out_ready_percent = 50;
+    traffic(300, 2, 40, 0);
+    send_config(unknown_opcode());
+    traffic(30, 0, 0, 0);
+
+    // records go on through the reset, and the configuration beat follows its release
+    egress_rst_n = 1'b0;
+    repeat (low_cycles) send_record(pool_key());
+    egress_rst_n = 1'b1;
+    first = fresh_tag();
+    send_config(clear_first ? OP_STATS_CLEAR : OP_STATS);
+    after = fresh_tag();
+    send_config(OP_STATS);
+    traffic(200, 2, 40, 0);
+    out_mode = OUT_HIGH;
+    close_egress_episode(0);
+    flush_and_stats();
+    expect_flag(first, $sformatf("%s in the first cycle after an egress reset", clear_first ? "STATS_CLEAR" : "STATS"),
+                1'b1);
+    expect_flag(after, "STATS right behind it", !clear_first);
+  endtask
+
+  task automatic error_flag_resets();
+    error_flag_core_reset(1'b0, 4);
+    error_flag_core_reset(1'b1, 12);
+    error_flag_egress_reset(1'b0, 2);
+    error_flag_egress_reset(1'b1, 9);
+    $display("error flag resets: cleared by a core reset, kept by an egress reset");
+  endtask
+
   // tests
   task automatic test_workload();
     run_case("uniform");
@@ -1647,6 +1870,7 @@
 
     stats_clear_counts();
     stats_clear_record_behind();
+    error_flag_sequence();
     flush_and_stats();
   endtask
 
@@ -1747,6 +1971,7 @@
     flush_and_stats();
 
     stats_clear_lost();
+    error_flag_lost();
     stats_clear_reset_sweep(1'b0);
     stats_clear_reset_sweep(1'b1);
     flush_and_stats();
@@ -1819,6 +2044,7 @@
     flush_and_stats();
 
     test_mode_resets();
+    error_flag_resets();
   endtask
 
   task automatic test_random();
@@ -1951,6 +2177,7 @@
       $display("FIGURE bank_rate %0.4f", rate_bank);
     $display("%s: %0d egress beats checked, %0d of them groups, over %0d core cycles", test_name, beats_received,
              groups_received, core_cycle);
+    $display("error flag: %0d STATS responses checked, %0d of them with the flag set", flags_checked, flags_set);
     $display("BENCH PASS");
     $finish;
   end
diff -ruN a/tests/cases/collide_in.hex b/tests/cases/collide_in.hex
--- a/tests/cases/collide_in.hex
+++ b/tests/cases/collide_in.hex
@@ -2701,3 +2701,54 @@
 010000000000000000000000000000000000000000000000000000000000000000
 00fb020e0a22e60c041d5ab9a8af1ccd3e6fc8b3337b0a45177a5762261d8c3bdc
 010000000000000000000000000000000000000000000000000000000000000000
+00f0c50e0b5c6a85c5263c5b100921a6849d48b884ae86fa0406a95de014ca3dae
+00da020e0c8d57b0b1a674b973ac865b564a92d32ffb3cefc5997ecf99ee720771
+0073c533fcba5d3f0981d922c200000021ffffff118064b6c0eaef0dcb5236abbd
+0053a29152d1f54f70b8e8cb8e00000314000000ad8ee5c1ff08ad89bbf8c7f38e
+0069e5cc457074a9f1342f952700000044000000f47f3952f95019b9b7a5f7128b
+005638999e3759966fdf098ad10000022d000000fc889f56b208e0e1d81c9b0f04
+007169e4e1f9270718d17ae46c000001dd000000f0e83796f3c241d2e415806a96
+000d55f0635c390635eaed9ac3000003280000006d76dc21a25019b9b7a5f7128b
+000981723130c44feb0e99cbb30000008affffff61a126b9b6b624270fa3c2358a
+00533fc5a1d5236388a8c320870000010400000090279230f23bbde2e231985ffc
+005b3256143ed0aa42bacde25700000328ffffffef48eafc89a458eae315156bf5
+0058806174786ea4f7f2dedbec0000039a0000002ca0e5ffaa750dbc2f49f98185
+005faab9da55a67eeffd8d9fba0000005000000071095f6ebbeaef0dcb5236abbd
+000725938d78bda125164107c400000076ffffff649f3ebfdfdf318a11e2ed6ad9
+0040c016420d145f1683a3651a0000030900000060d36cbefc01c85b010b7b1a7e
+00041eb04a3f1d25a61233b65500000214000000107d7e010f57c6638257aa8979
+0014d5ca995c847756cda7087e00000052000000a62679c5e87cdabd60f01597e1
+007046691bef98860497c990000000029affffff151761d07be07f5fa347c00ee3
+0015bdbda5b83b91d685308bd80000019dfffffff0b2a39d063bbde2e231985ffc
+0069343a39e0575060b86e18e30000012b000000b587696befed8477d8ef3aef6c
+005618162a22082aa4128392be000003ad0000002d32dc3455c241d2e415806a96
+000a1d9569e3771395d154bb00000000e6ffffff71d811e96de07f5fa347c00ee3
+0060a6c70f52008aea9db1dce700000286ffffff464956f5a7ed8477d8ef3aef6c
+006f93d9263b146e07afa1913700000043ffffff4364c60cf11d44d844c4ca9a05
+0078593acf4a1ea1f60e6662b5000000fa000000807033093ebdeaa1be759dbb7f
+003e22a5f704d31cdad2badb5f000001aaffffffcca2eb8c5731c67e59a174e86e
+006850ac3f27dcf9cfd4a318fb000001850000009f97d52e16b545c47a7fd0f9eb
+001e781f57e639159cb277b4b1000003ad0000003467ec2418e5955845059feb00
+005a7471807f8c6d0d71585f3d000001410000006ecb623b10309f423be7a66049
+002502112503632729ddab3bd100000155ffffff516c92b7c57cdabd60f01597e1
+00310dc87a6f431142cf5f969e000000ea0000009b52ca5504a8a1a9f6ef1ae87a
+005147553604283fe7b6f5eb4a000003a4ffffff3d13ce431aeaef0dcb5236abbd
+0020eed06456c03a9301f8d3d2000001e4000000753670008868a5517f8a8f2340
+0051c35313770d380b75cb6039000003a4ffffffb81cd6444dc241d2e415806a96
+004f83eee1f1d8231f8f372e82000001ef000000fc58eadaa9bd5f1e0cd32001f0
+002cbb802acc4d4db4c8e14431000001470000003c4954aafef2a420746f3bf699
+0058a8a6a8454dae13e93ecaaf00000388ffffffd60ab9f7ad68a5517f8a8f2340
+0054e273fbd7515bf1cd2a78230000020afffffffe4a7e624adbc62c047401f34e
+003853f1430e24fe3f03211fb9000002b80000000711ff17abb545c47a7fd0f9eb
+0078df720d3b1f53f8efa08dd5000002f9000000372abce19ccc90b1ab1ebcbf42
+003ba12d0a5e93190841edc3a2000002bcffffff8e3b7c01071f3110a84ecd3a5a
+003fce2f92474c5a6a1e4369cc000002810000009f02f636beb17cce809f35dbaa
+00d7020e0dd9fbd24fcbc53211b90e00cae87f5d6debe66ded543d5739a1c08414
+0086030e0e5c6dde7fd152b3328b83fd9deb21bc76c34334b5b20d99fffe956c6f
+00c3040e0f55e187312fa69e0b0c96ab9eabf7a25a2caf64360bc70b2d7974edd9
+008d030e10df978369f36f6ab164a5ccd8fa517ba21f811d947615a54b3646f03a
+00ff020e11e321ca0c948b7b121aab7e1ff02efe9d5764193d4814a3e0c7c60e2f
+0080010e127e785184d917d422e4a260acb0bb0f97b2ea925f543207f21fe50bec
+010000000000000000000000000000000000000000000000000000000000000000
+008b020e139ad511202cfeaa1d8170994f85d99f8d6da41f6175a2ade25237904b
+010000000000000000000000000000000000000000000000000000000000000000
diff -ruN a/tests/cases/collide_out.hex b/tests/cases/collide_out.hex
--- a/tests/cases/collide_out.hex
+++ b/tests/cases/collide_out.hex
@@ -1999,8 +1999,8 @@
 37b30002000119083d150dae119200000357000000c9f72ef01c750dbc2f49f98185
 37b3000200016dbc4f700782450000000036ffffff6387128fc5e07f5fa347c00ee3
 47b40003000100000000000000000000000000000000000000000000001100000e04
-47b5000400020000000000000024000007a8000007cc0000025f00000a2b00000e05
-47b6000400020000000000000024000007a8000007cc0000025f00000a2b00000e06
+47b5000400020000000000000024000007a8000007cc0000025f00000a2b00010e05
+47b6000400020000000000000024000007a8000007cc0000025f00000a2b00010e06
 07b700010002711fb370bba656fb000000e5ffffff956b06805f906451476abd3e18
 17b8000100022f67b2e81dcb8798000002a2ffffff4ff54ee266df318a11e2ed6ad9
 37b90001000271adbe6840a38548000002d9ffffff6814b4550db17cce809f35dbaa
@@ -2068,4 +2068,45 @@
 37eb0002000270666dfdabd2495f00000436000001afaeb8071fa38e9c6e092c2b0a
 47ec0003000200000000000000000000000000000000000000000000001000000e09
 47ed0004000300000000000000100000000000000000000000000000000000000e0a
+47ee0005000300000000000000000000000000000000000000000000000000c50e0b
+47ef0004000300000000000000100000000000000000000000000000000000010e0c
+07f0000100037074a9f1eaed9ac30000036c00000161f615749b5019b9b7a5f7128b
+17f10001000355a67eef81d922c200000071ffffff8289c4257beaef0dcb5236abbd
+37f200010003786ea4f7f2dedbec0000039a0000002ca0e5ffaa750dbc2f49f98185
+37f300010003ef98860497c990000000029affffff151761d07be07f5fa347c00ee3
+37f400010003e0575060b86e18e30000012b000000b587696befed8477d8ef3aef6c
+37f500010003e3771395d154bb00000000e6ffffff71d811e96de07f5fa347c00ee3
+07f600010003d523638885308bd8000002a100000080da35cdf83bbde2e231985ffc
+37f70001000352008aea9db1dce700000286ffffff464956f5a7ed8477d8ef3aef6c
+07f8000100033ed0aa42bacde25700000328ffffffef48eafc89a458eae315156bf5
+27f9000100030d145f1683a3651a0000030900000060d36cbefc01c85b010b7b1a7e
+17fa000100034a1ea1f60e6662b5000000fa000000807033093ebdeaa1be759dbb7f
+17fb0001000378bda125164107c400000076ffffff649f3ebfdfdf318a11e2ed6ad9
+07fc0001000330c44feb0e99cbb30000008affffff61a126b9b6b624270fa3c2358a
+37fd00010003d1f54f70b8e8cb8e00000314000000ad8ee5c1ff08ad89bbf8c7f38e
+37fe00010003f1d8231f8f372e82000001ef000000fc58eadaa9bd5f1e0cd32001f0
+37ff00010003d7515bf1cd2a78230000020afffffffe4a7e624adbc62c047401f34e
+080000010003e639159cb277b4b1000003ad0000003467ec2418e5955845059feb00
+3801000100033759966fdf098ad10000022d000000fc889f56b208e0e1d81c9b0f04
+48020004000300000000000000100000001200000020000000080000002800010e0d
+48030004000300000000000000100000001200000020000000080000002800010e0e
+48040005000300000000000000000000000000000000000000000000000000040e0f
+48050004000300000000000000000000000000000000000000000000000000010e10
+48060004000300000000000000000000000000000000000000000000000000000e11
+0807000200035e93190841edc3a2000002bcffffff8e3b7c01071f3110a84ecd3a5a
+0807000200033b146e07afa1913700000043ffffff4364c60cf11d44d844c4ca9a05
+08070002000356c03a93e93ecaaf0000056c0000004b4129f83568a5517f8a8f2340
+080700020003cc4d4db4c8e14431000001470000003c4954aafef2a420746f3bf699
+18080002000304d31cdad2badb5f000001aaffffffcca2eb8c5731c67e59a174e86e
+1808000200036f431142cf5f969e000000ea0000009b52ca5504a8a1a9f6ef1ae87a
+18080002000304283fe7b6f5eb4a000003a4ffffff3d13ce431aeaef0dcb5236abbd
+2809000200037f8c6d0d71585f3d000001410000006ecb623b10309f423be7a66049
+280900020003770d380bd17ae46c0000092e000000d637ea0f95c241d2e415806a96
+2809000200035c847756cda7087e000001a7fffffff7930c7dad7cdabd60f01597e1
+380a000200033b1f53f8efa08dd5000002f9000000372abce19ccc90b1ab1ebcbf42
+380a00020003474c5a6a1e4369cc000002810000009f02f636beb17cce809f35dbaa
+380a000200033f1d25a61233b65500000214000000107d7e010f57c6638257aa8979
+380a0002000327dcf9cfd4a318fb0000043d000000a6a9d445c1b545c47a7fd0f9eb
+480b0003000300000000000000000000000000000000000000000000000e00000e12
+480c00040004000000000000000e0000000000000000000000000000000000000e13
 f0000000000000000000000000000000000000000000000000000000000000000000
