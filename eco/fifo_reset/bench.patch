diff -ruN a/tb/agg_cdc_fifo_skew_tb.sv b/tb/agg_cdc_fifo_skew_tb.sv
--- a/tb/agg_cdc_fifo_skew_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/agg_cdc_fifo_skew_tb.sv	2026-12-24 17:18:23.043482834 +0000
@@ -0,0 +1,914 @@
+`timescale 1ps/100fs
+
+// the delay sits in the bench alone. Icarus merges a submodule's input port
+// with the net that drives it, so a force on u_*_sync.async_in would force the
+// register and every load of it. A bench copy of the synchronizer's first
+// stage is fed from the delayed wire instead, and stage1 is forced to it.
+
+module agg_cdc_fifo_skew_tb;
+
+  localparam int NCASES = 7;
+  localparam int NSKEWS = 3;
+  localparam int PHASE_STEP = 10;
+  localparam int READ_PERIOD = 1250;
+  localparam int NPHASES = READ_PERIOD / PHASE_STEP;
+  localparam real WRITE_HIGH = 454.5;
+  localparam real WRITE_LOW = 454.5;
+  localparam real READ_HALF = 625.0;
+  // the core clock's first edge sits half a picosecond after the run start,
+  // so that with the egress clock on whole picoseconds no core edge, and no
+  // delayed copy of a core register, ever falls on an egress edge
+  localparam real WRITE_OFFSET = 0.5;
+  localparam real DRIVE_DELAY = 50.0;
+  localparam int N_FRESH = 5;
+  // the scenario starts at this core edge, after the start handshakes, and
+  // its reset comes at a fixed core or egress edge
+  localparam int START_EDGE = 40;
+  localparam int CORE_RESET_EDGE = 100;
+  localparam int EGRESS_RESET_EDGE = 75;
+  // egress cycles after the last fresh word in which nothing may come out
+  localparam int QUIET_CYCLES = 24;
+  localparam int LOG_SIZE = 200;
+  localparam int LOG_PRINT = 60;
+  localparam real WATCHDOG_PS = 2.0e10;
+
+  localparam int C_CORE = 0;
+  localparam int C_EGRESS = 1;
+  localparam int C_CORE_WORDS = 2;
+  localparam int C_CORE_ONE_WORD = 3;
+  localparam int C_EGRESS_WORDS = 4;
+  localparam int C_CORE_DURING_EGRESS = 5;
+  localparam int C_EGRESS_DURING_CORE = 6;
+
+  localparam int T_WRITE_REQUEST = 0;
+  localparam int T_READ_REQUEST = 1;
+  localparam int T_WRITE_ACK = 2;
+  localparam int T_READ_ACK = 3;
+
+  function automatic string case_name(input int c);
+    case (c)
+      C_CORE: return "core_reset";
+      C_EGRESS: return "egress_reset";
+      C_CORE_WORDS: return "core_reset_words";
+      C_CORE_ONE_WORD: return "core_reset_one_word";
+      C_EGRESS_WORDS: return "egress_reset_words";
+      C_CORE_DURING_EGRESS: return "core_during_egress";
+      default: return "egress_during_core";
+    endcase
+  endfunction
+
+  function automatic int case_target(input int c);
+    case (c)
+      C_CORE, C_CORE_WORDS, C_CORE_ONE_WORD: return T_WRITE_REQUEST;
+      C_EGRESS, C_EGRESS_WORDS: return T_READ_REQUEST;
+      C_CORE_DURING_EGRESS: return T_WRITE_ACK;
+      default: return T_READ_ACK;
+    endcase
+  endfunction
+
+  function automatic string target_name(input int t);
+    case (t)
+      T_WRITE_REQUEST: return "write_request -> u_write_request_sync";
+      T_READ_REQUEST: return "read_request -> u_read_request_sync";
+      T_WRITE_ACK: return "write_ack -> u_write_ack_sync";
+      default: return "read_ack -> u_read_ack_sync";
+    endcase
+  endfunction
+
+  function automatic int skew_of(input int s);
+    case (s)
+      0: return 0;
+      1: return 100;
+      default: return 300;
+    endcase
+  endfunction
+
+  // DUT
+  logic write_clk = 1'b0;
+  logic read_clk = 1'b0;
+  logic write_rst = 1'b1;
+  logic read_rst = 1'b1;
+  logic scan_en = 1'b0;
+  logic write_valid = 1'b0;
+  logic [255:0] write_data = '0;
+  logic read_pop = 1'b0;
+  wire write_ready;
+  wire write_active;
+  wire drop_valid;
+  wire [3:0] drop_count;
+  wire read_valid;
+  wire [255:0] read_data;
+
+  agg_cdc_fifo dut (
+    .write_clk    (write_clk),
+    .write_rst    (write_rst),
+    .scan_en      (scan_en),
+    .write_valid  (write_valid),
+    .write_data   (write_data),
+    .write_ready  (write_ready),
+    .write_active (write_active),
+    .drop_valid   (drop_valid),
+    .drop_count   (drop_count),
+    .read_clk     (read_clk),
+    .read_rst     (read_rst),
+    .read_valid   (read_valid),
+    .read_data    (read_data),
+    .read_pop     (read_pop)
+  );
+
+  // run state
+  int run_id = 0;
+  int cur_case = 0;
+  int cur_skew = 0;
+  int cur_phase = 0;
+  int target = -1;
+  int skew_now = 0;
+  bit run_on = 1'b0;
+  bit checks_on = 1'b0;
+  bit scen_on = 1'b0;
+  bit trace_all = 1'b0;
+  // words left in the FIFO, after three read, in the cases with words
+  int held_words_n = 5;
+  bit verbose = 1'b0;
+  bit dump_log = 1'b0;
+  bit no_force = 1'b0;
+
+  function automatic int held_words(input int c);
+    return c == C_CORE_ONE_WORD ? 1 : held_words_n;
+  endfunction
+  real t0 = 0.0;
+  longint wcyc = 0;
+  longint rcyc = 0;
+
+  // failure of the current run
+  bit run_fail = 1'b0;
+  int run_fail_n = 0;
+  string run_fail_msg [0:3];
+  bit inj_fail_any = 1'b0;
+  bit delay_mattered = 1'b0;
+  int late_pops = 0;
+
+  function automatic real now_rel();
+    return $realtime - t0;
+  endfunction
+
+  function automatic string stamp();
+    return $sformatf("%9.1f ps (core edge %0d, egress edge %0d)", now_rel(), wcyc, rcyc);
+  endfunction
+
+  // event log of the current run
+  string evlog [0:LOG_SIZE-1];
+  int ev_n = 0;
+  int ev_lost = 0;
+  int ev_reset_idx = 0;
+  int ev_fail_idx = -1;
+  function automatic bit log_open();
+    return run_on && scen_on && ev_n < LOG_SIZE;
+  endfunction
+
+  function automatic void ev(input string s);
+    if (run_on && scen_on) begin
+      if (ev_n < LOG_SIZE) begin
+        evlog[ev_n] = $sformatf("%9.1f ps  w%0d r%0d  %s", now_rel(), wcyc, rcyc, s);
+        ev_n++;
+      end else begin
+        ev_lost++;
+      end
+    end
+  endfunction
+
+  function automatic void fail(input string s);
+    string m;
+    m = $sformatf("%s: %s", stamp(), s);
+    if (run_fail_n == 0) ev_fail_idx = ev_n;
+    if (run_fail_n < 4) run_fail_msg[run_fail_n] = m;
+    run_fail_n++;
+    run_fail = 1'b1;
+    ev($sformatf("** FAIL: %s", s));
+  endfunction
+
+  // clocks
+  event start_clocks;
+  real last_wedge = -1.0;
+  real last_redge = -1.0;
+  bit clocks_run = 1'b0;
+  bit wclk_busy = 1'b0;
+  bit rclk_busy = 1'b0;
+
+  always begin
+    @(start_clocks);
+    wclk_busy = 1'b1;
+    #(WRITE_OFFSET);
+    while (clocks_run) begin
+      // the edge counter and time are set before the edge, so that every
+      // process woken by the edge sees them
+      wcyc++;
+      last_wedge = $realtime;
+      write_clk = 1'b1;
+      #(WRITE_HIGH);
+      write_clk = 1'b0;
+      #(WRITE_LOW);
+    end
+    wclk_busy = 1'b0;
+  end
+
+  always begin
+    @(start_clocks);
+    rclk_busy = 1'b1;
+    #(cur_phase);
+    while (clocks_run) begin
+      rcyc++;
+      last_redge = $realtime;
+      read_clk = 1'b1;
+      #(READ_HALF);
+      read_clk = 1'b0;
+      #(READ_HALF);
+    end
+    rclk_busy = 1'b0;
+  end
+
+
+  // skew injection
+  // delayed wires (transport: every change is scheduled on its own)
+  logic dl_wreq, dl_rreq, dl_wack, dl_rack;
+  always @(dut.write_request) dl_wreq <= #(skew_now) dut.write_request;
+  always @(dut.read_request) dl_rreq <= #(skew_now) dut.read_request;
+  always @(dut.write_ack) dl_wack <= #(skew_now) dut.write_ack;
+  always @(dut.read_ack) dl_rack <= #(skew_now) dut.read_ack;
+
+  // bench copies of the synchronizers' first stages, fed by the delayed wires
+  logic cp_wreq, cp_rreq, cp_wack, cp_rack;
+  always @(posedge dut.u_write_request_sync.clk)
+    cp_wreq <= dut.u_write_request_sync.clear ? 1'b0 : dl_wreq;
+  always @(posedge dut.u_read_request_sync.clk)
+    cp_rreq <= dut.u_read_request_sync.clear ? 1'b0 : dl_rreq;
+  always @(posedge dut.u_write_ack_sync.clk)
+    cp_wack <= dut.u_write_ack_sync.clear ? 1'b0 : dl_wack;
+  always @(posedge dut.u_read_ack_sync.clk)
+    cp_rack <= dut.u_read_ack_sync.clear ? 1'b0 : dl_rack;
+
+  task automatic apply_force(input int t);
+    case (t)
+      T_WRITE_REQUEST: force dut.u_write_request_sync.stage1 = cp_wreq;
+      T_READ_REQUEST: force dut.u_read_request_sync.stage1 = cp_rreq;
+      T_WRITE_ACK: force dut.u_write_ack_sync.stage1 = cp_wack;
+      default: force dut.u_read_ack_sync.stage1 = cp_rack;
+    endcase
+  endtask
+
+  task automatic release_force(input int t);
+    case (t)
+      T_WRITE_REQUEST: release dut.u_write_request_sync.stage1;
+      T_READ_REQUEST: release dut.u_read_request_sync.stage1;
+      T_WRITE_ACK: release dut.u_write_ack_sync.stage1;
+      default: release dut.u_read_ack_sync.stage1;
+    endcase
+  endtask
+
+  function automatic void inj_fail(input string s);
+    inj_fail_any = 1'b1;
+    fail($sformatf("skew injection: %s", s));
+  endfunction
+
+  // the register changes only at its own clock's edges (not delayed itself)
+  always @(dut.write_request)
+    if (run_on && target == T_WRITE_REQUEST && wcyc > 0 && $realtime != last_wedge)
+      inj_fail("write_request changed away from a core edge");
+  always @(dut.read_request)
+    if (run_on && target == T_READ_REQUEST && rcyc > 0 && $realtime != last_redge)
+      inj_fail("read_request changed away from an egress edge");
+  always @(dut.write_ack)
+    if (run_on && target == T_WRITE_ACK && wcyc > 0 && $realtime != last_wedge)
+      inj_fail("write_ack changed away from a core edge");
+  always @(dut.read_ack)
+    if (run_on && target == T_READ_ACK && rcyc > 0 && $realtime != last_redge)
+      inj_fail("read_ack changed away from an egress edge");
+
+  // the delayed wire changes exactly SKEW ps after the register, change by change
+  real src_t [0:15];
+  int src_n = 0;
+  int dl_n = 0;
+  function automatic void src_change();
+    src_t[src_n % 16] = $realtime;
+    src_n++;
+  endfunction
+  function automatic void dl_change();
+    if (dl_n >= src_n) begin
+      inj_fail("delayed wire changed with no change of its register");
+    end else if (dl_n + 16 <= src_n) begin
+      inj_fail("delayed wire lags its register by more than 16 changes");
+    end else if ($realtime - src_t[dl_n % 16] - real'(skew_now) > 0.05 ||
+                 $realtime - src_t[dl_n % 16] - real'(skew_now) < -0.05) begin
+      inj_fail($sformatf("delayed wire changed %0.1f ps after its register, not %0d ps",
+                         $realtime - src_t[dl_n % 16], skew_now));
+    end
+    dl_n++;
+  endfunction
+  always @(dut.write_request) if (run_on && target == T_WRITE_REQUEST) src_change();
+  always @(dut.read_request) if (run_on && target == T_READ_REQUEST) src_change();
+  always @(dut.write_ack) if (run_on && target == T_WRITE_ACK) src_change();
+  always @(dut.read_ack) if (run_on && target == T_READ_ACK) src_change();
+  always @(dl_wreq) if (run_on && target == T_WRITE_REQUEST) dl_change();
+  always @(dl_rreq) if (run_on && target == T_READ_REQUEST) dl_change();
+  always @(dl_wack) if (run_on && target == T_WRITE_ACK) dl_change();
+  always @(dl_rack) if (run_on && target == T_READ_ACK) dl_change();
+
+  // at each edge of the synchronizer: its port carries the undelayed register,
+  // its first stage is the bench copy; note when the delay changed a sample
+  always @(posedge read_clk) if (run_on && target == T_WRITE_REQUEST) begin
+    if (dut.u_write_request_sync.async_in !== dut.write_request)
+      inj_fail("u_write_request_sync.async_in differs from write_request");
+    if (dut.u_write_request_sync.stage1 !== cp_wreq)
+      inj_fail("u_write_request_sync.stage1 does not follow the bench copy");
+    if (dut.u_write_request_sync.clear === 1'b0 && dl_wreq !== dut.write_request) begin
+      delay_mattered = 1'b1;
+      ev($sformatf("u_write_request_sync samples delayed write_request=%b (register is %b)", dl_wreq, dut.write_request));
+    end
+  end
+  always @(posedge write_clk) if (run_on && target == T_READ_REQUEST) begin
+    if (dut.u_read_request_sync.async_in !== dut.read_request)
+      inj_fail("u_read_request_sync.async_in differs from read_request");
+    if (dut.u_read_request_sync.stage1 !== cp_rreq)
+      inj_fail("u_read_request_sync.stage1 does not follow the bench copy");
+    if (dut.u_read_request_sync.clear === 1'b0 && dl_rreq !== dut.read_request) begin
+      delay_mattered = 1'b1;
+      ev($sformatf("u_read_request_sync samples delayed read_request=%b (register is %b)", dl_rreq, dut.read_request));
+    end
+  end
+  always @(posedge read_clk) if (run_on && target == T_WRITE_ACK) begin
+    if (dut.u_write_ack_sync.async_in !== dut.write_ack)
+      inj_fail("u_write_ack_sync.async_in differs from write_ack");
+    if (dut.u_write_ack_sync.stage1 !== cp_wack)
+      inj_fail("u_write_ack_sync.stage1 does not follow the bench copy");
+    if (dut.u_write_ack_sync.clear === 1'b0 && dl_wack !== dut.write_ack) begin
+      delay_mattered = 1'b1;
+      ev($sformatf("u_write_ack_sync samples delayed write_ack=%b (register is %b)", dl_wack, dut.write_ack));
+    end
+  end
+  always @(posedge write_clk) if (run_on && target == T_READ_ACK) begin
+    if (dut.u_read_ack_sync.async_in !== dut.read_ack)
+      inj_fail("u_read_ack_sync.async_in differs from read_ack");
+    if (dut.u_read_ack_sync.stage1 !== cp_rack)
+      inj_fail("u_read_ack_sync.stage1 does not follow the bench copy");
+    if (dut.u_read_ack_sync.clear === 1'b0 && dl_rack !== dut.read_ack) begin
+      delay_mattered = 1'b1;
+      ev($sformatf("u_read_ack_sync samples delayed read_ack=%b (register is %b)", dl_rack, dut.read_ack));
+    end
+  end
+
+  // words
+  // a word carries the run and its sequence number in bits 31:0 and a check
+  // pattern derived from them in the other seven lanes, so an entry holding
+  // power-up X, zero, a word of an earlier run or a mixed word is caught
+  function automatic logic [255:0] make_word(input int run, input int seq);
+    logic [31:0] tag;
+    logic [255:0] w;
+    tag = {run[15:0], seq[15:0]};
+    w[31:0] = tag;
+    for (int lane = 1; lane < 8; lane++)
+      w[32*lane +: 32] = tag ^ (32'h9E3779B9 * lane) ^ {tag[15:0], tag[31:16]};
+    return w;
+  endfunction
+
+  // write side driver
+  int push_left = 0;
+  int pushed = 0;
+  always @(posedge write_clk) if (run_on) begin
+    if (write_valid === 1'b1 && write_ready === 1'b1) begin
+      ev($sformatf("push seq %0d", pushed));
+      pushed++;
+      push_left--;
+    end
+    if (push_left > 0) begin
+      write_valid <= #(DRIVE_DELAY) 1'b1;
+      write_data <= #(DRIVE_DELAY) make_word(run_id, pushed);
+    end else begin
+      write_valid <= #(DRIVE_DELAY) 1'b0;
+      write_data <= #(DRIVE_DELAY) '0;
+    end
+    if (checks_on) begin
+      if ($isunknown(write_ready)) fail("write_ready is unknown");
+      if ($isunknown(write_active)) fail("write_active is unknown");
+      if ($isunknown(drop_valid)) fail("drop_valid is unknown");
+      if (write_rst === 1'b1 && write_ready !== 1'b0) fail("write_ready high in a cycle of the core reset");
+    end
+  end
+
+  // scoreboard
+  int n_pre = 0;             // words written before the scenario's reset
+  int popped = 0;
+  int popped_pre_before_egress = 0;
+  int last_seq = -1;
+  int fresh_popped = 0;
+  real t_core_rst = -1.0;    // first scenario core reset
+  real t_egress_rst = -1.0;  // first scenario egress reset
+  real t_last_rst = -1.0;
+  bit core_low_seen = 1'b0;
+  bit core_done = 1'b0;      // write_active rose again after the core reset
+  bit wa_low_seen = 1'b0;
+  int wa_high_run = 0;
+  int drop_pulses = 0;
+  int drop_sum = 0;
+  int drop_first = -1;
+
+  always @(posedge read_clk) if (run_on) begin
+    if (checks_on && $isunknown(read_valid)) fail("read_valid is unknown");
+    if (checks_on && read_rst === 1'b1 && read_valid !== 1'b0) fail("read_valid high in a cycle of the egress reset");
+    if (read_pop === 1'b1 && read_valid !== 1'b0) begin
+      if (read_valid === 1'b1) check_pop(read_data);
+      else if (checks_on) fail("read_valid is unknown while read_pop is high");
+    end
+  end
+
+  function automatic void check_pop(input logic [255:0] data);
+    logic [31:0] tag;
+    int run, seq;
+    if ($isunknown(data)) begin
+      fail($sformatf("popped word with unknown bits (an entry not written since power-up): %h", data[31:0]));
+      ev("pop of an unknown word");
+      popped++;
+      return;
+    end
+    tag = data[31:0];
+    run = tag[31:16];
+    seq = tag[15:0];
+    ev($sformatf("pop run %0d seq %0d", run, seq));
+    popped++;
+    if (data !== make_word(run, seq)) begin
+      fail($sformatf("popped word fails its check pattern (never written by the bench): lane0 %h", tag));
+      return;
+    end
+    if (run != (run_id & 16'hffff)) begin
+      fail($sformatf("popped a word of an earlier run (run %0d seq %0d), an entry not written since the reset", run, seq));
+      return;
+    end
+    if (seq >= pushed) begin
+      fail($sformatf("popped seq %0d, never written (%0d written so far)", seq, pushed));
+      return;
+    end
+    if (seq <= last_seq) begin
+      fail($sformatf("popped seq %0d again or out of order (last popped seq %0d)", seq, last_seq));
+      return;
+    end
+    if (seq < n_pre || n_pre == 0) begin
+      if (seq != last_seq + 1)
+        fail($sformatf("popped seq %0d, skipping words before the reset (last popped seq %0d)", seq, last_seq));
+      if (t_egress_rst >= 0.0 && $realtime > t_egress_rst)
+        fail($sformatf("seq %0d, written before the egress reset, came out after it (should be dropped)", seq));
+      else if (core_done)
+        fail($sformatf("seq %0d, written before the core reset, came out after the handshake ended", seq));
+      else if (t_core_rst >= 0.0 && $realtime > t_core_rst) begin
+        late_pops++;
+        ev($sformatf("(seq %0d written before the core reset, popped before the read side saw the request: tolerated)", seq));
+      end
+      if (t_egress_rst < 0.0 || $realtime <= t_egress_rst) popped_pre_before_egress++;
+    end else begin
+      if (last_seq >= n_pre && seq != last_seq + 1)
+        fail($sformatf("fresh seq %0d skips words (last popped seq %0d)", seq, last_seq));
+      if (last_seq < n_pre && seq != n_pre)
+        fail($sformatf("first fresh word popped is seq %0d, not %0d", seq, n_pre));
+      fresh_popped++;
+    end
+    last_seq = seq;
+  endfunction
+
+  // write side: drop pulses and the end of the handshake
+  always @(posedge write_clk) if (run_on && scen_on) begin
+    if (drop_valid === 1'b1) begin
+      drop_pulses++;
+      drop_sum += drop_count;
+      if (drop_first < 0) drop_first = drop_count;
+      ev($sformatf("drop_valid with drop_count %0d", drop_count));
+    end
+    if (t_core_rst >= 0.0 && $realtime > t_core_rst) begin
+      if (write_active === 1'b0) core_low_seen = 1'b1;
+      else if (write_active === 1'b1 && core_low_seen && !core_done) begin
+        core_done = 1'b1;
+        ev("write_active high again after the core reset");
+      end
+    end
+    if (t_last_rst >= 0.0) begin
+      if (write_active !== 1'b1) begin
+        wa_low_seen = 1'b1;
+        wa_high_run = 0;
+      end else begin
+        wa_high_run++;
+      end
+    end
+  end
+
+  // event log of the handshake and the pointers
+  always @(write_rst) if (log_open()) ev($sformatf("write_rst=%b", write_rst));
+  always @(read_rst) if (log_open()) ev($sformatf("read_rst=%b", read_rst));
+  always @(read_pop) if (log_open()) ev($sformatf("read_pop=%b", read_pop));
+  always @(write_active) if (log_open()) ev($sformatf("write_active=%b", write_active));
+  always @(read_valid) if (log_open()) ev($sformatf("read_valid=%b", read_valid));
+  always @(dut.write_request) if (log_open()) ev($sformatf("write_request=%b", dut.write_request));
+  always @(dut.write_ack) if (log_open()) ev($sformatf("write_ack=%b", dut.write_ack));
+  always @(dut.read_request) if (log_open()) ev($sformatf("read_request=%b", dut.read_request));
+  always @(dut.read_ack) if (log_open()) ev($sformatf("read_ack=%b", dut.read_ack));
+  always @(dut.write_gray) if (log_open()) ev($sformatf("write_gray=%b (write_pointer %0d)", dut.write_gray, dut.write_pointer));
+  always @(dut.read_gray) if (log_open()) ev($sformatf("read_gray=%b (read_pointer %0d)", dut.read_gray, dut.read_pointer));
+  always @(dut.write_gray_seen) if (log_open()) ev($sformatf("  read side: write_gray_seen=%b", dut.write_gray_seen));
+  always @(dut.write_request_seen) if (log_open()) ev($sformatf("  read side: write_request_seen=%b", dut.write_request_seen));
+  always @(dut.write_ack_seen) if (log_open()) ev($sformatf("  read side: write_ack_seen=%b", dut.write_ack_seen));
+  always @(dut.read_gray_seen) if (log_open()) ev($sformatf("  write side: read_gray_seen=%b", dut.read_gray_seen));
+  always @(dut.read_request_seen) if (log_open()) ev($sformatf("  write side: read_request_seen=%b", dut.read_request_seen));
+  always @(dut.read_ack_seen) if (log_open()) ev($sformatf("  write side: read_ack_seen=%b", dut.read_ack_seen));
+  always @(dl_wreq) if (target == T_WRITE_REQUEST) if (log_open()) ev($sformatf("  delayed write_request reaches u_write_request_sync: %b", dl_wreq));
+  always @(dl_rreq) if (target == T_READ_REQUEST) if (log_open()) ev($sformatf("  delayed read_request reaches u_read_request_sync: %b", dl_rreq));
+  always @(dl_wack) if (target == T_WRITE_ACK) if (log_open()) ev($sformatf("  delayed write_ack reaches u_write_ack_sync: %b", dl_wack));
+  always @(dl_rack) if (target == T_READ_ACK) if (log_open()) ev($sformatf("  delayed read_ack reaches u_read_ack_sync: %b", dl_rack));
+
+  // helpers
+  task automatic wait_wcyc(input longint n);
+    while (wcyc < n) @(posedge write_clk);
+  endtask
+
+  task automatic wait_rcyc(input longint n);
+    while (rcyc < n) @(posedge read_clk);
+  endtask
+
+  task automatic set_read_pop(input logic v);
+    @(posedge read_clk);
+    read_pop <= #(DRIVE_DELAY) v;
+  endtask
+
+  task automatic push_words(input int n, input int limit, input string what);
+    int k;
+    push_left = n;
+    k = 0;
+    while (push_left > 0 && k < limit) begin
+      @(posedge write_clk);
+      k++;
+    end
+    if (push_left > 0) begin
+      fail($sformatf("%s: %0d of %0d words not accepted within %0d core cycles", what, push_left, n, limit));
+      push_left = 0;
+    end
+  endtask
+
+  task automatic wait_popped(input int n, input int limit, input string what);
+    int k;
+    k = 0;
+    while (popped < n && k < limit) begin
+      @(posedge read_clk);
+      k++;
+    end
+    if (popped < n) fail($sformatf("%s: %0d of %0d words popped within %0d egress cycles", what, popped, n, limit));
+  endtask
+
+  task automatic mark_core_reset();
+    if (t_core_rst < 0.0 && t_egress_rst < 0.0) ev_reset_idx = ev_n;
+    if (t_core_rst < 0.0) t_core_rst = $realtime + DRIVE_DELAY;
+    t_last_rst = $realtime + DRIVE_DELAY;
+  endtask
+
+  task automatic mark_egress_reset();
+    if (t_core_rst < 0.0 && t_egress_rst < 0.0) ev_reset_idx = ev_n;
+    if (t_egress_rst < 0.0) t_egress_rst = $realtime + DRIVE_DELAY;
+    t_last_rst = $realtime + DRIVE_DELAY;
+  endtask
+
+  // core reset for n core cycles, asserted DRIVE_DELAY after this edge
+  task automatic pulse_write_rst(input int n);
+    mark_core_reset();
+    write_rst <= #(DRIVE_DELAY) 1'b1;
+    repeat (n) @(posedge write_clk);
+    write_rst <= #(DRIVE_DELAY) 1'b0;
+  endtask
+
+  task automatic pulse_read_rst(input int n, input bit pop_at_release);
+    mark_egress_reset();
+    read_rst <= #(DRIVE_DELAY) 1'b1;
+    repeat (n) @(posedge read_clk);
+    read_rst <= #(DRIVE_DELAY) 1'b0;
+    if (pop_at_release) read_pop <= #(DRIVE_DELAY) 1'b1;
+  endtask
+
+  // wait for an ack register to rise, at the edge of its own clock
+  task automatic wait_ack_rise(input bit write_side, input int limit, output bit ok);
+    int k;
+    k = 0;
+    ok = 1'b0;
+    while (!ok && k < limit) begin
+      if (write_side) @(posedge write_clk);
+      else @(posedge read_clk);
+      #1;
+      k++;
+      if (write_side ? dut.write_ack === 1'b1 : dut.read_ack === 1'b1) ok = 1'b1;
+    end
+  endtask
+
+  // one run
+  task automatic run_one(input int c, input int skew, input int phase);
+    bit ok;
+    int k;
+    int expect_drop;
+
+    run_id++;
+    cur_case = c;
+    cur_skew = skew;
+    cur_phase = phase;
+    run_fail = 1'b0;
+    run_fail_n = 0;
+    delay_mattered = 1'b0;
+    late_pops = 0;
+    ev_n = 0;
+    ev_lost = 0;
+    ev_reset_idx = 0;
+    ev_fail_idx = -1;
+    push_left = 0;
+    pushed = 0;
+    n_pre = 0;
+    popped = 0;
+    popped_pre_before_egress = 0;
+    last_seq = -1;
+    fresh_popped = 0;
+    t_core_rst = -1.0;
+    t_egress_rst = -1.0;
+    t_last_rst = -1.0;
+    core_low_seen = 1'b0;
+    core_done = 1'b0;
+    wa_low_seen = 1'b0;
+    wa_high_run = 0;
+    drop_pulses = 0;
+    drop_sum = 0;
+    drop_first = -1;
+    src_n = 0;
+    dl_n = 0;
+    wcyc = 0;
+    rcyc = 0;
+    checks_on = 1'b0;
+    scen_on = 1'b0;
+
+    target = case_target(c);
+    skew_now = skew;
+    if (!no_force) apply_force(target);
+    write_rst = 1'b1;
+    read_rst = 1'b1;
+    write_valid = 1'b0;
+    read_pop = 1'b0;
+    #1;
+    t0 = $realtime;
+    run_on = 1'b1;
+    clocks_run = 1'b1;
+    -> start_clocks;
+
+    // reset of both domains, then the start handshakes
+    fork
+      begin
+        repeat (6) @(posedge write_clk);
+        write_rst <= #(DRIVE_DELAY) 1'b0;
+      end
+      begin
+        repeat (6) @(posedge read_clk);
+        read_rst <= #(DRIVE_DELAY) 1'b0;
+      end
+    join
+    wait_wcyc(START_EDGE);
+    checks_on = 1'b1;
+    if (write_active !== 1'b1) fail($sformatf("write side not active %0d core cycles after the reset of both domains", START_EDGE));
+    if (popped != 0) fail("words popped before any was written");
+    scen_on = 1'b1;
+    ev($sformatf("scenario %s, skew %0d ps on %s, egress phase %0d ps", case_name(c), skew, target_name(target), phase));
+
+    // traffic before the reset
+    set_read_pop(1'b1);
+    if (c == C_CORE || c == C_EGRESS) begin
+      push_words(5, 40, "words before the reset");
+      n_pre = 5;
+      wait_popped(5, 40, "words before the reset");
+    end else begin
+      push_words(3, 40, "words read before the reset");
+      wait_popped(3, 40, "words read before the reset");
+      read_pop <= #(DRIVE_DELAY) 1'b0;
+      push_words(held_words(c), 40, "words held in the FIFO");
+      n_pre = 3 + held_words(c);
+    end
+    if (popped != (c == C_CORE || c == C_EGRESS ? 5 : 3))
+      fail($sformatf("%0d words popped before the reset", popped));
+
+    // the reset(s), at a fixed edge number so that the phase sweep moves the
+    // reset edge against the other clock in 10 ps steps
+    case (c)
+      C_CORE: begin
+        wait_wcyc(CORE_RESET_EDGE);
+        pulse_write_rst(1);
+      end
+      C_EGRESS: begin
+        wait_rcyc(EGRESS_RESET_EDGE);
+        pulse_read_rst(1, 1'b0);
+      end
+      C_CORE_WORDS, C_CORE_ONE_WORD: begin
+        wait_wcyc(CORE_RESET_EDGE);
+        fork
+          pulse_write_rst(4);
+          begin
+            // read_pop rises at the first egress edge after the reset
+            #(DRIVE_DELAY + 1);
+            set_read_pop(1'b1);
+          end
+        join
+      end
+      C_EGRESS_WORDS: begin
+        wait_rcyc(EGRESS_RESET_EDGE);
+        pulse_read_rst(4, 1'b1);
+      end
+      C_CORE_DURING_EGRESS: begin
+        wait_rcyc(EGRESS_RESET_EDGE);
+        pulse_read_rst(1, 1'b1);
+        // the core reset right after the edge at which write_ack rises
+        wait_ack_rise(1'b1, 100, ok);
+        if (!ok) fail("write_ack never rose after the egress reset");
+        else begin
+          ev("core reset asserted right after the write_ack edge");
+          write_rst <= #(DRIVE_DELAY - 1) 1'b1;
+          mark_core_reset();
+          t_core_rst = t_core_rst - 1.0;
+          t_last_rst = t_last_rst - 1.0;
+          @(posedge write_clk);
+          write_rst <= #(DRIVE_DELAY) 1'b0;
+        end
+      end
+      default: begin
+        wait_wcyc(CORE_RESET_EDGE);
+        pulse_write_rst(1);
+        wait_ack_rise(1'b0, 100, ok);
+        if (!ok) fail("read_ack never rose after the core reset");
+        else begin
+          ev("egress reset asserted right after the read_ack edge");
+          read_rst <= #(DRIVE_DELAY - 1) 1'b1;
+          mark_egress_reset();
+          t_egress_rst = t_egress_rst - 1.0;
+          t_last_rst = t_last_rst - 1.0;
+          @(posedge read_clk);
+          read_rst <= #(DRIVE_DELAY) 1'b0;
+          read_pop <= #(DRIVE_DELAY) 1'b1;
+        end
+      end
+    endcase
+
+    // the handshake has ended when the write side, having stopped, has been
+    // active again for 32 core cycles (the read side ends before or within
+    // a few egress cycles of it)
+    k = 0;
+    while (!(wa_low_seen && wa_high_run >= 32) && k < 600) begin
+      @(posedge write_clk);
+      k++;
+    end
+    if (!wa_low_seen) fail("write_active never fell after the reset");
+    else if (wa_high_run < 32) fail("handshake did not end within 600 core cycles (write side stays held)");
+
+    // the FIFO resumes: fresh words pass in order
+    push_words(N_FRESH, 100, "fresh words after the handshake");
+    k = 0;
+    while (fresh_popped < N_FRESH && k < 100) begin
+      @(posedge read_clk);
+      k++;
+    end
+    if (fresh_popped < N_FRESH)
+      fail($sformatf("FIFO did not resume: %0d of %0d fresh words came out", fresh_popped, N_FRESH));
+    // quiet time: nothing more may come out
+    repeat (QUIET_CYCLES) @(posedge read_clk);
+    if (last_seq != n_pre + N_FRESH - 1)
+      fail($sformatf("last word popped is seq %0d, expected %0d", last_seq, n_pre + N_FRESH - 1));
+
+    // dropped words, counted at an egress reset from the stopped pointers
+    case (c)
+      C_CORE, C_CORE_WORDS, C_CORE_ONE_WORD: begin
+        if (drop_sum != 0) fail($sformatf("drop_count %0d counted at a core reset alone", drop_sum));
+      end
+      C_EGRESS, C_EGRESS_WORDS, C_CORE_DURING_EGRESS: begin
+        expect_drop = n_pre - popped_pre_before_egress;
+        if (drop_pulses > 1) fail($sformatf("%0d drop_valid pulses for one egress reset", drop_pulses));
+        else if (drop_sum != expect_drop)
+          fail($sformatf("drop_count %0d (%0d pulses), %0d words were written and never read", drop_sum, drop_pulses, expect_drop));
+      end
+      default: begin
+        // the core reset came first and discarded the words, so the egress
+        // reset that follows finds an empty FIFO
+        if (drop_pulses > 1) fail($sformatf("%0d drop_valid pulses for one egress reset", drop_pulses));
+        else if (drop_sum != 0)
+          fail($sformatf("drop_count %0d at an egress reset after a core reset had emptied the FIFO", drop_sum));
+      end
+    endcase
+
+    // stop the clocks (both low) and leave the state for the next run's reset
+    run_on = 1'b0;
+    scen_on = 1'b0;
+    clocks_run = 1'b0;
+    wait (!wclk_busy && !rclk_busy);
+    if (!no_force) release_force(target);
+    push_left = 0;
+    #2000;
+  endtask
+
+  // main
+  int fails [NCASES][NSKEWS];
+  int effect [NCASES][NSKEWS];
+  int tolerated [NCASES][NSKEWS];
+  int ran [NCASES][NSKEWS];
+  bit printed [NCASES];
+  int only_case = -1;
+  int only_skew = -1;
+  int only_phase = -1;
+  bit any_fail = 1'b0;
+
+  function automatic bit selected(input int c, input int s);
+    return (only_case < 0 || c == only_case) && (only_skew < 0 || skew_of(s) == only_skew);
+  endfunction
+
+  task automatic print_failure(input int c, input int skew, input int phase);
+    int first, last;
+    $display("first failure of %s: skew %0d ps on %s, egress phase %0d ps (run %0d)",
+             case_name(c), skew, target_name(case_target(c)), phase, run_id);
+    for (int i = 0; i < run_fail_n && i < 4; i++) $display("  fail: %s", run_fail_msg[i]);
+    if (run_fail_n > 4) $display("  fail: ... %0d failures in this run", run_fail_n);
+    // from a few events before the scenario's reset up to the first failure
+    first = ev_reset_idx > 6 ? ev_reset_idx - 6 : 0;
+    last = ev_fail_idx >= 0 && ev_fail_idx < ev_n ? ev_fail_idx : ev_n - 1;
+    if (last < first) first = last > 6 ? last - 6 : 0;
+    $display("  events (ps from the run's start, core and egress edge numbers):");
+    if (last - first >= LOG_PRINT) begin
+      for (int i = first; i < first + LOG_PRINT / 2; i++) $display("    %s", evlog[i]);
+      $display("    ... %0d events left out", last - first + 1 - LOG_PRINT);
+      for (int i = last - LOG_PRINT / 2 + 1; i <= last; i++) $display("    %s", evlog[i]);
+    end else begin
+      for (int i = first; i <= last; i++) $display("    %s", evlog[i]);
+    end
+    if (ev_n >= LOG_SIZE) $display("    (log full after %0d events, later events not logged)", LOG_SIZE);
+  endtask
+
+  initial begin
+    void'($value$plusargs("case=%d", only_case));
+    void'($value$plusargs("skew=%d", only_skew));
+    void'($value$plusargs("phase=%d", only_phase));
+    if ($test$plusargs("trace")) trace_all = 1'b1;
+    if ($test$plusargs("verbose")) verbose = 1'b1;
+    if ($test$plusargs("dumplog")) dump_log = 1'b1;
+    // +noforce leaves the synchronizers alone (for comparing with skew 0)
+    if ($test$plusargs("noforce")) no_force = 1'b1;
+    void'($value$plusargs("held=%d", held_words_n));
+
+    for (int c = 0; c < NCASES; c++) begin
+      for (int s = 0; s < NSKEWS; s++) if (selected(c, s)) begin
+        fails[c][s] = 0;
+        effect[c][s] = 0;
+        tolerated[c][s] = 0;
+        ran[c][s] = 0;
+        for (int p = 0; p < NPHASES; p++) if (only_phase < 0 || p * PHASE_STEP == only_phase) begin
+          run_one(c, skew_of(s), p * PHASE_STEP);
+          ran[c][s]++;
+          if (verbose)
+            $display("run %0d %s skew %0d phase %0d: %0s, pushed %0d popped %0d (pre-reset %0d, tolerated %0d, fresh %0d), drop pulses %0d sum %0d, delay moved %0s sample",
+                     run_id, case_name(c), skew_of(s), p * PHASE_STEP, run_fail ? "FAIL" : "pass",
+                     pushed, popped, n_pre, late_pops, fresh_popped, drop_pulses, drop_sum,
+                     delay_mattered ? "a" : "no");
+          if (dump_log)
+            for (int i = 0; i < ev_n; i++) $display("log %0d: %s", run_id, evlog[i]);
+          if (delay_mattered) effect[c][s]++;
+          if (late_pops > 0) tolerated[c][s]++;
+          if (run_fail) begin
+            fails[c][s]++;
+            any_fail = 1'b1;
+            if (!printed[c] || trace_all) begin
+              print_failure(c, skew_of(s), p * PHASE_STEP);
+              printed[c] = 1'b1;
+            end
+          end
+        end
+        // the injection must have changed a synchronizer sample somewhere in
+        // a sweep with a skew, or the delay does not reach the synchronizer
+        if (skew_of(s) > 0 && ran[c][s] == NPHASES && effect[c][s] == 0) begin
+          $display("skew injection: %s skew %0d ps never changed a sample of the synchronizer", case_name(c), skew_of(s));
+          inj_fail_any = 1'b1;
+        end
+        if (skew_of(s) == 0 && effect[c][s] != 0) begin
+          $display("skew injection: %s skew 0 ps changed a sample of the synchronizer", case_name(c));
+          inj_fail_any = 1'b1;
+        end
+      end
+    end
+
+    $display("summary (egress phase swept over %0d ps in %0d ps steps):", READ_PERIOD, PHASE_STEP);
+    for (int c = 0; c < NCASES; c++) begin
+      for (int s = 0; s < NSKEWS; s++) if (selected(c, s)) begin
+        $display("%s skew %0d ps: %0d of %0d phases failed (delay moved a sample in %0d, pre-reset words popped after a core reset in %0d)",
+                 case_name(c), skew_of(s), fails[c][s], ran[c][s], effect[c][s], tolerated[c][s]);
+      end
+    end
+    if (inj_fail_any) $display("skew injection check failed");
+    if (any_fail || inj_fail_any) $display("SKEW FAIL");
+    else $display("SKEW PASS");
+    $finish;
+  end
+
+  initial begin
+    #(WATCHDOG_PS);
+    $display("watchdog: simulation passed %0.0f ps, case %s skew %0d phase %0d", WATCHDOG_PS, case_name(cur_case), cur_skew, cur_phase);
+    $display("SKEW FAIL");
+    $finish;
+  end
+
+endmodule
