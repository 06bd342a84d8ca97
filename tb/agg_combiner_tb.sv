`timescale 1ns/1ps

module agg_combiner_tb;

  localparam int KIND_EVICT = 1;
  localparam int KIND_FLUSH = 2;
  localparam int KIND_FLUSH_DONE = 3;
  localparam int KIND_STATS = 4;
  localparam int KIND_ERROR = 5;
  localparam logic [7:0] OP_FLUSH = 8'h01;
  localparam logic [7:0] OP_STATS = 8'h02;
  localparam logic [7:0] OP_STATS_CLEAR = 8'h03;
  localparam int TABLE_ENTRIES = 1024;
  localparam int STEPS = 8192;
  localparam int EXPECTED = 4096;
  localparam int WALK_BOUND = 1032;
  localparam int LATENCY_MARGIN = 96;
  localparam int BANK_CLEAR = 256;
  localparam int BARRIER_CYCLES = 20000;
  localparam int QUIET_CYCLES = 1200;
  localparam real EGRESS_HALF = 0.625;
  localparam real WATCHDOG_NS = 150000.0;
  localparam real EPOCH_WATCHDOG_NS = 1500000.0;
  localparam int EPOCH_FLUSHES = 2048;
  localparam int COUNTERS = 6;

  localparam int OUT_HIGH = 0;
  localparam int OUT_LOW = 1;
  localparam int OUT_RANDOM = 2;

  // ports
  logic core_clk = 1'b0;
  logic egress_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic egress_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  agg_combiner dut (
    .core_clk     (core_clk),
    .egress_clk   (egress_clk),
    .core_rst_n   (core_rst_n),
    .egress_rst_n (egress_rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "workload";
  string cases = "tests/cases/";
  int seed = 1;
  real core_period = 0.909;
  real core_high = 0.455;
  longint core_cycle = 0;
  longint egress_cycle = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (core cycle %0d, time %0.3f ns)", test_name, message, core_cycle, $realtime);
    $finish;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - core_high) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #(EGRESS_HALF) egress_clk = ~egress_clk;
  end

  initial begin
    #($test$plusargs("test=epoch") ? EPOCH_WATCHDOG_NS : WATCHDOG_NS);
    fail("watchdog expired");
  end

  // hashing and beats
  function automatic logic [9:0] hash(input logic [63:0] key);
    return key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ key[59:50] ^ {6'b0, key[63:60]};
  endfunction

  function automatic logic [63:0] key_at(input int index);
    logic [63:0] key;
    key = {$urandom(), $urandom()};
    key[9:0] = '0;
    key[9:0] = hash(key) ^ 10'(index);
    return key;
  endfunction

  function automatic logic [223:0] merge(input logic [223:0] group, input logic [223:0] record);
    logic [223:0] result;
    result[63:0] = group[63:0];
    result[127:64] = group[127:64] + record[127:64];
    result[159:128] = group[159:128] + record[159:128];
    result[191:160] = $signed(record[191:160]) < $signed(group[191:160]) ? record[191:160] : group[191:160];
    result[223:192] = $signed(record[223:192]) > $signed(group[223:192]) ? record[223:192] : group[223:192];
    return result;
  endfunction

  function automatic string show(input logic [255:0] beat);
    return $sformatf("kind %0d epoch %0d key %h sum %h count %0d min %0d max %0d [%h]", beat[242:240], beat[239:224],
                     beat[63:0], beat[127:64], beat[159:128], $signed(beat[191:160]), $signed(beat[223:192]), beat);
  endfunction

  // scoreboard state
  typedef struct packed {
    logic valid;
    logic [15:0] epoch;
    logic [223:0] group;
  } slot_t;

  typedef struct {
    logic [239:0] beat;
    bit pending;
    bit touched;
    bit lossable;
    bit by_egress;
    int generation;
  } group_expect_t;

  typedef struct {
    logic [255:0] beat;
    logic [255:0] care;
    bit stats;
    int unsigned evict_low;
    int unsigned evict_high;
    int unsigned walk_low;
    int unsigned walk_high;
    int unsigned sum_low;
    int unsigned sum_high;
    bit learn_dropped;
    bit clear;
    bit written;
    int egress_mark;
    bit flush;
    realtime accept_time;
    longint throttle_mark;
    longint received_mark;
    int reset_mark;
    bit lossable;
    bit by_egress;
    int generation;
  } response_expect_t;

  // counter values at the last STATS_CLEAR edge, one set per core reset
  typedef struct packed {
    logic [COUNTERS-1:0] known;
    logic [COUNTERS-1:0][31:0] value;
  } counter_base_t;

  slot_t shadow [TABLE_ENTRIES];
  group_expect_t slot_queue [TABLE_ENTRIES][$];
  response_expect_t response_queue [$];

  logic [15:0] epoch = '0;
  int generation = 0;
  int unsigned count_accepted = 0;
  int unsigned count_merged = 0;
  int unsigned count_installed = 0;
  int unsigned count_evicted = 0;
  int unsigned resolved_evict = 0;
  int unsigned resolved_walk = 0;
  int unsigned unresolved_touched = 0;
  int unsigned unresolved_untouched = 0;
  int unsigned unknown_kind = 0;
  bit dropped_known = 1'b1;
  int unsigned dropped_value = 0;
  counter_base_t base_by_generation [int];
  int clears_accepted = 0;
  int clears_checked = 0;
  int clears_lost = 0;
  logic [255:0] stats_seen [int];

  int outstanding = 0;
  int lossable_count = 0;
  longint beats_received = 0;
  longint groups_received = 0;
  longint throttle_cycles = 0;
  int reset_events = 0;
  int egress_resets = 0;
  bit egress_loss_window = 1'b0;
  bit egress_settled = 1'b1;
  realtime last_flush_done = 0.0;
  real worst_flush_latency = 0.0;
  int old_words = 0;
  bit episode_open = 1'b0;
  int episode_lost = 0;
  longint episode_dropped_before = -1;
  longint episode_dropped = 0;

  // group expectations
  function automatic void push_group(input int index, input logic [239:0] beat, input bit pending);
    group_expect_t entry;
    entry.beat = beat;
    entry.pending = pending;
    entry.touched = 1'b0;
    entry.lossable = egress_loss_window;
    entry.by_egress = egress_loss_window;
    entry.generation = generation;
    slot_queue[index].push_back(entry);
    if (entry.lossable)
      lossable_count++;
    else
      outstanding++;
    if (pending)
      unresolved_untouched++;
  endfunction

  function automatic void forget_pending(input group_expect_t entry);
    if (!entry.pending || entry.generation != generation)
      return;
    if (entry.touched)
      unresolved_touched--;
    else
      unresolved_untouched--;
  endfunction

  function automatic void lose_group(input group_expect_t entry);
    forget_pending(entry);
    if (entry.pending && entry.generation == generation)
      unknown_kind++;
    if (entry.by_egress && entry.generation == generation)
      episode_lost++;
    lossable_count--;
  endfunction

  function automatic void touch(input int index);
    foreach (slot_queue[index][position]) begin
      if (slot_queue[index][position].pending && !slot_queue[index][position].touched
          && slot_queue[index][position].generation == generation) begin
        slot_queue[index][position].touched = 1'b1;
        unresolved_untouched--;
        unresolved_touched++;
      end
    end
  endfunction

  // response expectations
  function automatic response_expect_t new_response(input logic [255:0] beat);
    response_expect_t response;
    response.beat = beat;
    response.care = '1;
    response.stats = 1'b0;
    response.evict_low = 0;
    response.evict_high = 0;
    response.walk_low = 0;
    response.walk_high = 0;
    response.sum_low = 0;
    response.sum_high = 0;
    response.learn_dropped = 1'b0;
    response.clear = 1'b0;
    response.written = 1'b0;
    response.egress_mark = egress_resets;
    response.flush = 1'b0;
    response.accept_time = $realtime;
    response.throttle_mark = throttle_cycles;
    response.received_mark = beats_received;
    response.reset_mark = reset_events;
    response.lossable = egress_loss_window;
    response.by_egress = egress_loss_window;
    response.generation = generation;
    return response;
  endfunction

  function automatic void push_response(input response_expect_t response);
    response_queue.push_back(response);
    if (response.lossable)
      lossable_count++;
    else
      outstanding++;
  endfunction

  // ingress side of the scoreboard
  function automatic void accept_record(input logic [255:0] beat);
    int index;
    slot_t entry;
    index = int'(hash(beat[63:0]));
    entry = shadow[index];
    count_accepted++;
    touch(index);
    if (entry.valid && entry.group[63:0] == beat[63:0] && entry.epoch == epoch) begin
      entry.group = merge(entry.group, beat[223:0]);
      count_merged++;
    end else begin
      if (entry.valid) begin
        push_group(index, {entry.epoch, entry.group}, 1'b0);
        count_evicted++;
      end
      entry.valid = 1'b1;
      entry.epoch = epoch;
      entry.group = beat[223:0];
      count_installed++;
    end
    shadow[index] = entry;
  endfunction

  function automatic void accept_flush(input logic [15:0] tag);
    response_expect_t response;
    int groups;
    groups = 0;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      if (shadow[index].valid) begin
        push_group(index, {shadow[index].epoch, shadow[index].group}, 1'b1);
        shadow[index].valid = 1'b0;
        groups++;
      end
    end
    response = new_response({13'b0, 3'(KIND_FLUSH_DONE), epoch, 160'b0, 32'(groups), 16'b0, tag});
    response.flush = 1'b1;
    push_response(response);
    epoch = epoch + 16'd1;
  endfunction

  function automatic void accept_stats(input logic [15:0] tag, input bit clear);
    response_expect_t response;
    int unsigned evict_low;
    int unsigned walk_low;
    int unsigned produced;
    evict_low = count_evicted + resolved_evict;
    walk_low = resolved_walk;
    produced = evict_low + walk_low + unresolved_touched + unknown_kind;
    response = new_response({13'b0, 3'(KIND_STATS), epoch, 32'(dropped_value), 32'(walk_low), 32'(evict_low),
                             32'(count_installed), 32'(count_merged), 32'(count_accepted), 16'b0, tag});
    response.care[191:128] = '0;
    response.stats = 1'b1;
    response.clear = clear;
    response.evict_low = evict_low;
    response.evict_high = evict_low + unresolved_touched + unknown_kind;
    response.walk_low = walk_low;
    response.walk_high = walk_low + unresolved_touched + unresolved_untouched + unknown_kind;
    response.sum_low = produced;
    response.sum_high = produced + unresolved_untouched;
    if (!dropped_known) begin
      response.care[223:192] = '0;
      response.learn_dropped = egress_settled;
    end
    push_response(response);
  endfunction

  function automatic void accept_beat(input logic [255:0] beat);
    if (!beat[255])
      accept_record(beat);
    else if (beat[247:240] == OP_FLUSH)
      accept_flush(beat[239:224]);
    else if (beat[247:240] == OP_STATS)
      accept_stats(beat[239:224], 1'b0);
    else if (beat[247:240] == OP_STATS_CLEAR) begin
      accept_stats(beat[239:224], 1'b1);
      clears_accepted++;
    end
    else
      push_response(new_response({13'b0, 3'(KIND_ERROR), epoch, 200'b0, beat[247:240], beat[239:224]}));
  endfunction

  // resets seen by the scoreboard
  function automatic void mark_lossable(input bit by_egress);
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      foreach (slot_queue[index][position]) begin
        if (!slot_queue[index][position].lossable) begin
          slot_queue[index][position].lossable = 1'b1;
          outstanding--;
          lossable_count++;
        end
        slot_queue[index][position].by_egress = by_egress;
      end
    end
    foreach (response_queue[position]) begin
      if (!response_queue[position].lossable) begin
        response_queue[position].lossable = 1'b1;
        outstanding--;
        lossable_count++;
      end
      response_queue[position].by_egress = by_egress;
    end
  endfunction

  function automatic void core_reset_seen();
    mark_lossable(1'b0);
    generation++;
    reset_events++;
    for (int index = 0; index < TABLE_ENTRIES; index++)
      shadow[index].valid = 1'b0;
    epoch = '0;
    count_accepted = 0;
    count_merged = 0;
    count_installed = 0;
    count_evicted = 0;
    resolved_evict = 0;
    resolved_walk = 0;
    unresolved_touched = 0;
    unresolved_untouched = 0;
    unknown_kind = 0;
    dropped_known = egress_port_high && !egress_loss_window;
    dropped_value = 0;
    base_by_generation[generation] = '{known: '1, value: '0};
    last_flush_done = 0.0;
    old_words = 0;
    episode_open = 1'b0;
  endfunction

  function automatic void egress_reset_seen();
    if (!episode_open) begin
      episode_open = 1'b1;
      episode_lost = 0;
      episode_dropped_before = dropped_known ? longint'(dropped_value) : -1;
    end
    mark_lossable(1'b1);
    foreach (response_queue[position]) begin
      if (response_queue[position].stats && !response_queue[position].written)
        response_queue[position].care[223:192] = '0;
    end
    dropped_known = 1'b0;
    egress_resets++;
    reset_events++;
  endfunction

  // egress side of the scoreboard
  function automatic void receive_group(input logic [255:0] seen);
    int index;
    int kind;
    group_expect_t entry;
    index = int'(hash(seen[63:0]));
    kind = int'(seen[242:240]);
    for (int position = 0; position < slot_queue[index].size(); position++) begin
      entry = slot_queue[index][position];
      if (entry.beat == seen[239:0] && (kind == KIND_EVICT || entry.pending)) begin
        if (kind == KIND_EVICT && entry.pending && !entry.touched)
          fail($sformatf("a closed-epoch group left as EVICT with no later record on its slot: %s", show(seen)));
        for (int skipped = 0; skipped < position; skipped++)
          lose_group(slot_queue[index][skipped]);
        repeat (position + 1) void'(slot_queue[index].pop_front());
        forget_pending(entry);
        if (entry.pending && entry.generation == generation) begin
          if (kind == KIND_EVICT)
            resolved_evict++;
          else
            resolved_walk++;
        end
        if (entry.lossable)
          lossable_count--;
        else
          outstanding--;
        if (entry.generation != generation)
          old_words++;
        return;
      end
      if (!entry.lossable) begin
        fail($sformatf("group beat out of order on bank %0d slot %0d: seen %s, expected %s%s", index % 4, index / 4,
                       show(seen), show({13'b0, 3'(entry.pending ? KIND_FLUSH : KIND_EVICT), entry.beat}),
                       entry.pending ? " (or EVICT)" : ""));
        return;
      end
    end
    fail($sformatf("unexpected group beat on bank %0d slot %0d: %s", index % 4, index / 4, show(seen)));
  endfunction

  // running sums
  // a STATS response counts from the last STATS_CLEAR edge and the expectation from the core
  // reset, so the response is compared after adding the counts of every STATS_CLEAR before it
  function automatic counter_base_t base_of(input int response_generation);
    if (!base_by_generation.exists(response_generation))
      base_by_generation[response_generation] = '{known: '1, value: '0};
    return base_by_generation[response_generation];
  endfunction

  function automatic logic [255:0] running_view(input response_expect_t expected, input logic [255:0] seen);
    counter_base_t base;
    logic [255:0] view;
    view = seen;
    if (!expected.stats)
      return view;
    base = base_of(expected.generation);
    for (int counter = 0; counter < COUNTERS; counter++)
      view[32 + 32 * counter +: 32] = seen[32 + 32 * counter +: 32] + base.value[counter];
    return view;
  endfunction

  function automatic bit counter_exact(input response_expect_t expected, input int counter);
    case (counter)
      3: return expected.evict_low == expected.evict_high;
      4: return expected.walk_low == expected.walk_high;
      5: return expected.care[223:192] == '1;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [31:0] counter_expected(input response_expect_t expected, input int counter);
    case (counter)
      3: return expected.evict_low;
      4: return expected.walk_low;
      default: return expected.beat[32 + 32 * counter +: 32];
    endcase
  endfunction

  // a counter whose share in a lost STATS_CLEAR is not exactly predicted stays unchecked until
  // a later STATS_CLEAR has an exact expectation for it
  function automatic void advance_base(input response_expect_t expected, input logic [255:0] view, input bit delivered);
    counter_base_t base;
    base = base_of(expected.generation);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (delivered && base.known[counter]) begin
        base.value[counter] = view[32 + 32 * counter +: 32];
      end else if (counter_exact(expected, counter)) begin
        base.value[counter] = counter_expected(expected, counter);
        base.known[counter] = 1'b1;
      end else begin
        base.known[counter] = 1'b0;
      end
    end
    base_by_generation[expected.generation] = base;
  endfunction

  function automatic bit response_matches(input response_expect_t expected, input logic [255:0] seen);
    counter_base_t base;
    logic [255:0] view;
    logic [255:0] care;
    int unsigned evicted;
    int unsigned walked;
    view = running_view(expected, seen);
    care = expected.care;
    if (expected.stats) begin
      base = base_of(expected.generation);
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (!base.known[counter])
          care[32 + 32 * counter +: 32] = '0;
      end
    end
    if (((view ^ expected.beat) & care) != '0)
      return 1'b0;
    if (!expected.stats)
      return 1'b1;
    evicted = view[159:128];
    walked = view[191:160];
    if (base.known[3] && (evicted < expected.evict_low || evicted > expected.evict_high))
      return 1'b0;
    if (base.known[4] && (walked < expected.walk_low || walked > expected.walk_high))
      return 1'b0;
    return !base.known[3] || !base.known[4]
           || evicted + walked >= expected.sum_low && evicted + walked <= expected.sum_high;
  endfunction

  function automatic void response_lost(input response_expect_t expected);
    lossable_count--;
    if (expected.by_egress && expected.generation == generation)
      episode_lost++;
    if (expected.clear) begin
      advance_base(expected, expected.beat, 1'b0);
      clears_lost++;
    end
  endfunction

  function automatic void check_flush_done(input response_expect_t expected, input logic [255:0] seen);
    group_expect_t kept [$];
    real cycles;
    real limit;
    realtime start;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      kept.delete();
      foreach (slot_queue[index][position]) begin
        if (slot_queue[index][position].generation == expected.generation
            && slot_queue[index][position].beat[239:224] == seen[239:224]) begin
          if (!slot_queue[index][position].lossable)
            fail($sformatf("FLUSH_DONE tag %h ahead of a group of epoch %0d: %s", seen[15:0], seen[239:224],
                           show({16'(KIND_FLUSH), slot_queue[index][position].beat})));
          lose_group(slot_queue[index][position]);
        end else begin
          kept.push_back(slot_queue[index][position]);
        end
      end
      slot_queue[index] = kept;
    end

    // the walk bound holds only where egress never held a beat back
    if (expected.generation == generation && expected.reset_mark == reset_events && expected.throttle_mark == throttle_cycles) begin
      start = expected.accept_time > last_flush_done ? expected.accept_time : last_flush_done;
      cycles = ($realtime - start) / core_period;
      limit = WALK_BOUND + LATENCY_MARGIN + real'(beats_received - expected.received_mark) * 2.0 * EGRESS_HALF / core_period;
      if (cycles > limit)
        fail($sformatf("FLUSH_DONE tag %h came %0.0f core cycles after its FLUSH, over the bound of %0.0f", seen[15:0],
                       cycles, limit));
      if (cycles > worst_flush_latency)
        worst_flush_latency = cycles;
    end
    last_flush_done = $realtime;
  endfunction

  function automatic void receive_response(input logic [255:0] seen);
    response_expect_t expected;
    logic [255:0] view;
    while (response_queue.size() > 0) begin
      expected = response_queue.pop_front();
      if (response_matches(expected, seen)) begin
        if (expected.lossable)
          lossable_count--;
        else
          outstanding--;
        if (expected.generation != generation)
          old_words++;
        if (expected.flush)
          check_flush_done(expected, seen);
        view = running_view(expected, seen);
        if (expected.learn_dropped && expected.egress_mark == egress_resets && expected.generation == generation
            && base_of(generation).known[5]) begin
          if (dropped_known && view[223:192] != dropped_value)
            fail($sformatf("STATS dropped count %0d, earlier STATS gave %0d", view[223:192], dropped_value));
          dropped_known = 1'b1;
          dropped_value = view[223:192];
        end
        if (expected.clear) begin
          advance_base(expected, view, 1'b1);
          clears_checked++;
        end
        return;
      end
      if (!expected.lossable) begin
        fail($sformatf("response mismatch: seen %h%s, expected %h%s", seen,
                       running_view(expected, seen) != seen ? $sformatf(" (%h with the earlier STATS_CLEAR counts)",
                                                                         running_view(expected, seen)) : "",
                       expected.beat,
                       expected.stats ? $sformatf(" with evicted %0d..%0d, walked %0d..%0d, their sum %0d..%0d",
                                                  expected.evict_low, expected.evict_high, expected.walk_low,
                                                  expected.walk_high, expected.sum_low, expected.sum_high) : ""));
        return;
      end
      response_lost(expected);
    end
    fail($sformatf("unexpected response %h", seen));
  endfunction

  // comparison with the model's files
  logic [263:0] steps [STEPS];
  logic [271:0] expected_file [EXPECTED];
  int file_list [8][$];
  int file_position [8];
  bit file_used [EXPECTED];
  bit file_active = 1'b0;
  string file_name = "";

  function automatic void file_compare(input int stream, input logic [255:0] seen);
    int position;
    int entry;
    logic [11:0] order_set;
    position = file_position[stream];
    if (position >= file_list[stream].size()) begin
      fail($sformatf("%s: more beats on stream %0d than the model gives: %s", file_name, stream, show(seen)));
      return;
    end
    order_set = expected_file[file_list[stream][position]][267:256];
    for (int search = position; search < file_list[stream].size(); search++) begin
      entry = file_list[stream][search];
      if (expected_file[entry][267:256] != order_set)
        break;
      if (!file_used[entry] && expected_file[entry][255:0] == seen) begin
        file_used[entry] = 1'b1;
        while (file_position[stream] < file_list[stream].size() && file_used[file_list[stream][file_position[stream]]])
          file_position[stream]++;
        return;
      end
    end
    fail($sformatf("%s: stream %0d differs from the model: seen %s, expected %s", file_name, stream, show(seen),
                   show(expected_file[file_list[stream][position]][255:0])));
  endfunction

  function automatic void receive(input logic [255:0] seen);
    beats_received++;
    if (seen[255:243] != '0)
      fail($sformatf("egress bits 255:243 are not zero: %h", seen));
    case (int'(seen[242:240]))
      KIND_EVICT, KIND_FLUSH: begin
        groups_received++;
        receive_group(seen);
        if (file_active)
          file_compare(int'(hash(seen[63:0]) & 10'd3), seen);
      end
      KIND_FLUSH_DONE, KIND_STATS, KIND_ERROR: begin
        if (int'(seen[242:240]) == KIND_STATS)
          stats_seen[int'(seen[15:0])] = seen;
        receive_response(seen);
        if (file_active)
          file_compare(4, seen);
      end
      default:
        fail($sformatf("egress beat of unknown kind %0d: %h", seen[242:240], seen));
    endcase
  endfunction

  // core-side monitor
  bit core_port_high = 1'b1;
  longint core_since_fall = 0;
  longint core_since_rise = 0;
  bit core_held = 1'b1;
  bit in_took = 1'b0;
  bit rate_logging = 1'b0;
  longint rate_log [$];

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      if (core_port_high) begin
        core_since_fall = 0;
        core_reset_seen();
      end
      core_port_high = 1'b0;
      core_since_rise = 0;
    end else if (!core_port_high) begin
      core_port_high = 1'b1;
    end
    core_since_fall++;
    if (core_port_high)
      core_since_rise++;
    core_held = !core_port_high || core_since_rise <= 3 + BANK_CLEAR - 1;

    if (core_since_fall >= 4 && core_held && in_ready === 1'b1)
      fail($sformatf("in_ready high %0d core cycles after core_rst_n fell, %0d after it rose", core_since_fall, core_since_rise));

    in_took = in_valid && in_ready === 1'b1;
    if (in_took && !core_held) begin
      accept_beat(in_data);
      if (rate_logging && !in_data[255])
        rate_log.push_back(core_cycle);
    end
  end

  // egress-side monitor
  bit egress_port_high = 1'b1;
  longint egress_since_fall = 0;
  longint egress_since_rise = 0;
  bit egress_armed = 1'b0;
  bit out_held = 1'b0;
  logic [255:0] out_held_data = '0;
  int out_mode = OUT_LOW;
  int out_ready_percent = 50;

  always @(posedge egress_clk) begin
    bit in_window;
    bit exempt;
    egress_cycle++;
    if (!egress_rst_n) begin
      if (egress_port_high) begin
        egress_since_fall = 0;
        if (egress_armed)
          egress_reset_seen();
      end
      egress_port_high = 1'b0;
      egress_since_rise = 0;
      egress_loss_window = egress_armed;
      egress_settled = 1'b0;
    end else if (!egress_port_high) begin
      egress_port_high = 1'b1;
    end
    egress_since_fall++;
    if (egress_port_high)
      egress_since_rise++;
    if (egress_port_high && egress_since_rise >= 20)
      egress_loss_window = 1'b0;
    if (egress_port_high && egress_since_rise >= 100)
      egress_settled = 1'b1;

    in_window = egress_since_fall >= 4 && (!egress_port_high || egress_since_rise <= 3);
    exempt = !egress_port_high || egress_since_rise <= 3;
    if (in_window)
      egress_armed = 1'b1;

    if (egress_armed) begin
      if (in_window && out_valid !== 1'b0)
        fail($sformatf("out_valid not low %0d egress cycles after egress_rst_n fell", egress_since_fall));
      if (out_held && !exempt && (out_valid !== 1'b1 || out_data !== out_held_data))
        fail($sformatf("egress beat changed before it was taken: held %h, now valid %b data %h", out_held_data, out_valid,
                       out_data));
      if (out_valid === 1'b1 && out_ready && !in_window)
        receive(out_data);
      out_held = out_valid === 1'b1 && !out_ready;
      out_held_data = out_data;
      if (!out_ready)
        throttle_cycles++;
    end
  end

  // egress ready
  initial begin
    forever begin
      @(negedge egress_clk);
      case (out_mode)
        OUT_HIGH: out_ready = 1'b1;
        OUT_LOW: out_ready = 1'b0;
        default: out_ready = $urandom_range(99) < out_ready_percent;
      endcase
    end
  end

  // stimulus
  logic [15:0] next_tag = 16'h0;
  logic [63:0] pool [$];

  task automatic send(input logic [255:0] beat);
    int waited;
    in_data = beat;
    in_valid = 1'b1;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > BARRIER_CYCLES)
        fail($sformatf("ingress has not taken a beat for %0d core cycles", waited));
    end while (!in_took);
    in_valid = 1'b0;
  endtask

  task automatic send_within(input logic [255:0] beat, input int limit, input string what);
    int waited;
    in_data = beat;
    in_valid = 1'b1;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s not taken within %0d core cycles", what, limit));
    end while (!in_took);
    in_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic logic [255:0] random_record(input logic [63:0] key);
    logic [255:0] beat;
    beat = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    beat[255] = 1'b0;
    beat[63:0] = key;
    if ($urandom_range(3) != 0) begin
      beat[127:64] = 64'($signed(32'($urandom())));
      beat[159:128] = 32'($urandom_range(1000));
    end
    return beat;
  endfunction

  function automatic logic [255:0] config_beat(input logic [7:0] opcode);
    logic [255:0] beat;
    beat = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    beat[255] = 1'b1;
    beat[247:240] = opcode;
    beat[239:224] = next_tag;
    next_tag = next_tag + 16'd1;
    return beat;
  endfunction

  function automatic logic [7:0] unknown_opcode();
    logic [7:0] opcode;
    case ($urandom_range(4))
      0: opcode = 8'h00;
      1: opcode = 8'h04;
      2: opcode = 8'hff;
      3: opcode = 8'h81;
      default: begin
        opcode = 8'($urandom());
        if (opcode == OP_FLUSH || opcode == OP_STATS || opcode == OP_STATS_CLEAR)
          opcode = 8'h40;
      end
    endcase
    return opcode;
  endfunction

  function automatic logic [7:0] config_opcode();
    case ($urandom_range(2))
      0: return OP_STATS;
      1: return OP_STATS_CLEAR;
      default: return unknown_opcode();
    endcase
  endfunction

  task automatic send_record(input logic [63:0] key);
    send(random_record(key));
  endtask

  task automatic send_config(input logic [7:0] opcode);
    send(config_beat(opcode));
  endtask

  function automatic logic [63:0] pool_key();
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  // distinct slots spread over every bank, or over the banks in bank_mask
  task automatic fill_pool(input int keys, input int per_slot, input int bank_mask);
    bit used [TABLE_ENTRIES];
    int index;
    int placed;
    used = '{default: 1'b0};
    placed = 0;
    while (placed < keys) begin
      index = $urandom_range(TABLE_ENTRIES - 1);
      if (used[index] || !bank_mask[index % 4])
        continue;
      used[index] = 1'b1;
      repeat (per_slot) pool.push_back(key_at(index));
      placed++;
    end
  endtask

  bit clear_draws = 1'b0;

  task automatic traffic(input int beats, input int flush_permille, input int config_permille, input int idle_percent);
    int draw;
    repeat (beats) begin
      draw = $urandom_range(999);
      if (draw < flush_permille)
        send_config(OP_FLUSH);
      else if (draw < flush_permille + config_permille && clear_draws)
        send_config(config_opcode());
      else if (draw < flush_permille + config_permille)
        send_config($urandom_range(1) ? OP_STATS : unknown_opcode());
      else
        send_record(pool_key());
      if ($urandom_range(99) < idle_percent)
        idle($urandom_range(1, 6));
    end
  endtask

  // waiting
  function automatic string first_outstanding();
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      foreach (slot_queue[index][position]) begin
        if (!slot_queue[index][position].lossable)
          return $sformatf("bank %0d slot %0d: %s", index % 4, index / 4,
                           show({13'b0, 3'(slot_queue[index][position].pending ? KIND_FLUSH : KIND_EVICT),
                                 slot_queue[index][position].beat}));
      end
    end
    foreach (response_queue[position]) begin
      if (!response_queue[position].lossable)
        return $sformatf("response %h", response_queue[position].beat);
    end
    return "nothing";
  endfunction

  task automatic barrier();
    int waited;
    waited = 0;
    while (outstanding != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > BARRIER_CYCLES) begin
        fail($sformatf("%0d egress beats missing after %0d core cycles, first: %s", outstanding, waited, first_outstanding()));
        return;
      end
    end
  endtask

  // lossable words still unseen after a quiet spell are taken as lost
  task automatic drain();
    barrier();
    if (lossable_count == 0)
      return;
    idle(QUIET_CYCLES);
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      while (slot_queue[index].size() > 0) begin
        if (!slot_queue[index][0].lossable)
          fail("an expected group beat is still outstanding after the barrier");
        lose_group(slot_queue[index].pop_front());
      end
    end
    while (response_queue.size() > 0) begin
      if (!response_queue[0].lossable)
        fail("an expected response is still outstanding after the barrier");
      response_lost(response_queue.pop_front());
    end
  endtask

  task automatic flush_and_stats();
    send_config(OP_FLUSH);
    barrier();
    send_config(OP_STATS);
    barrier();
  endtask

  // throughput
  real rate_uniform = -1.0;
  real rate_hot = -1.0;
  real rate_bank = -1.0;

  function automatic real measured_rate(input int skip_head, input int skip_tail);
    int first;
    int last;
    first = skip_head;
    last = rate_log.size() - 1 - skip_tail;
    if (last <= first) begin
      fail($sformatf("too few records (%0d) to measure a rate", rate_log.size()));
      return 0.0;
    end
    return real'(last - first) / real'(rate_log[last] - rate_log[first]);
  endfunction

  // runs of the model's files
  task automatic run_case(input string name);
    int stream;
    int position;
    file_name = name;
    for (int index = 0; index < STEPS; index++)
      steps[index] = '1;
    for (int index = 0; index < EXPECTED; index++) begin
      expected_file[index] = '1;
      file_used[index] = 1'b0;
    end
    $readmemh({cases, name, "_in.hex"}, steps);
    $readmemh({cases, name, "_out.hex"}, expected_file);
    for (stream = 0; stream < 5; stream++) begin
      file_list[stream].delete();
      file_position[stream] = 0;
    end
    for (position = 0; position < EXPECTED && expected_file[position][271:268] != 4'hf; position++) begin
      stream = int'(expected_file[position][271:268]);
      if (stream > 4)
        fail($sformatf("%s_out.hex line %0d names stream %0d", name, position, stream));
      file_list[stream].push_back(position);
    end
    if (position == EXPECTED || steps[0][263:256] == 8'hff)
      fail($sformatf("%s%s_in.hex or _out.hex is missing or has no end", cases, name));

    file_active = 1'b1;
    rate_log.delete();
    rate_logging = 1'b1;
    for (position = 0; position < STEPS && steps[position][263:256] != 8'hff; position++) begin
      case (steps[position][263:256])
        8'h00: send(steps[position][255:0]);
        8'h01: begin
          rate_logging = 1'b0;
          barrier();
        end
        8'h02: idle(int'(steps[position][31:0]));
        default: fail($sformatf("%s_in.hex line %0d has step code %h", name, position, steps[position][263:256]));
      endcase
    end
    barrier();
    rate_logging = 1'b0;
    file_active = 1'b0;
    for (stream = 0; stream < 5; stream++) begin
      if (file_position[stream] != file_list[stream].size())
        fail($sformatf("%s: %0d beats of stream %0d given by the model never came", name,
                       file_list[stream].size() - file_position[stream], stream));
    end
    $display("case %s: %0d egress beats as modelled", name, file_list[0].size() + file_list[1].size()
             + file_list[2].size() + file_list[3].size() + file_list[4].size());
  endtask

  // core reset while a beat waits at egress
  task automatic core_reset_holding_egress(input int low_cycles);
    out_mode = OUT_LOW;
    idle(80);
    if (out_valid !== 1'b1)
      fail("no beat waiting at egress ahead of the core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    idle(low_cycles);
    core_rst_n = 1'b1;
    idle(3 + BANK_CLEAR + 40);
    if (old_words != 0)
      fail("a beat left while out_ready was low");
    out_mode = OUT_HIGH;
    idle(200);
    $display("core reset of %0d cycles: %0d beats from before it left egress", low_cycles, old_words);
    if (old_words < 1 || old_words > 2)
      fail($sformatf("%0d beats from before the core reset left egress, expected 1 or 2", old_words));
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    idle(low_cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse_draining(input int ready_delay, input int low_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    idle(ready_delay);
    out_mode = OUT_HIGH;
    idle(low_cycles);
    core_rst_n = 1'b1;
  endtask

  // the crossing FIFO is cleared only after the egress release, so ingress must wait for it
  task automatic core_release_under_egress_reset(input int egress_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    egress_rst_n = 1'b0;
    idle(6);
    core_rst_n = 1'b1;
    for (int cycle = 0; cycle < egress_cycles; cycle++) begin
      @(negedge egress_clk);
      if (in_ready !== 1'b0)
        fail("in_ready high while the egress reset holds the crossing FIFO");
    end
    egress_rst_n = 1'b1;
    out_mode = OUT_HIGH;
    while (egress_since_rise < 4) begin
      @(negedge egress_clk);
      if (in_ready !== 1'b0)
        fail("in_ready high before the crossing FIFO was cleared after the egress release");
    end
  endtask

  task automatic egress_reset_pulse(input int low_cycles, input bit ready_after);
    @(negedge egress_clk);
    egress_rst_n = 1'b0;
    repeat (low_cycles - 1) @(negedge egress_clk);
    if (ready_after)
      out_mode = OUT_HIGH;
    @(negedge egress_clk);
    egress_rst_n = 1'b1;
  endtask

  task automatic close_egress_episode(input int least_dropped);
    longint dropped;
    while (!egress_settled)
      idle(1);
    send_config(OP_STATS);
    drain();
    if (!dropped_known || episode_dropped_before < 0) begin
      fail("the dropped count after the egress reset is unknown");
      return;
    end
    dropped = longint'(dropped_value) - episode_dropped_before;
    episode_dropped = dropped;
    $display("egress reset: %0d words lost, STATS counts %0d dropped", episode_lost, dropped);
    if (dropped < least_dropped)
      fail($sformatf("STATS counts %0d dropped words, expected at least %0d with a full crossing FIFO", dropped,
                     least_dropped));
    if (episode_lost < dropped || episode_lost > dropped + 2)
      fail($sformatf("%0d words lost in the egress reset, STATS counts %0d dropped (at most 2 more may be lost)",
                     episode_lost, dropped));
    episode_open = 1'b0;
  endtask

  // reset ports bypass the synchronizers in test mode, with scan_en held low
  task automatic test_mode_resets();
    out_mode = OUT_LOW;
    repeat (3) send_config(OP_STATS);
    idle(100);
    if (out_valid !== 1'b1 || in_ready !== 1'b1)
      fail("no response waiting at egress ahead of the test-mode resets");

    // egress reset
    @(negedge egress_clk);
    test_mode = 1'b1;
    repeat (6) @(negedge egress_clk);
    if (out_valid !== 1'b1)
      fail("out_valid fell when test_mode rose with egress_rst_n high");
    if (in_ready !== 1'b1)
      fail("in_ready fell when test_mode rose with core_rst_n high");
    egress_rst_n = 1'b0;
    @(negedge egress_clk);
    if (out_valid !== 1'b0)
      fail("out_valid still high one egress edge after egress_rst_n fell in test mode");
    repeat (3) @(negedge egress_clk);
    test_mode = 1'b0;
    repeat (4) @(negedge egress_clk);
    egress_rst_n = 1'b1;
    out_mode = OUT_HIGH;
    close_egress_episode(0);

    // core reset
    flush_and_stats();
    @(negedge core_clk);
    test_mode = 1'b1;
    idle(6);
    if (in_ready !== 1'b1)
      fail("in_ready fell when test_mode rose with core_rst_n high");
    core_rst_n = 1'b0;
    idle(1);
    if (in_ready !== 1'b0)
      fail("in_ready still high one core edge after core_rst_n fell in test mode");
    idle(3);
    test_mode = 1'b0;
    idle(4);
    core_rst_n = 1'b1;
    idle(3 + BANK_CLEAR);
    for (int waited = 0; in_ready !== 1'b1; waited++) begin
      if (waited > 4 * BANK_CLEAR)
        fail("in_ready did not rise after the test-mode core reset");
      idle(1);
    end
    pool.delete();
    fill_pool(40, 1, 4'b1111);
    traffic(200, 0, 0, 0);
    flush_and_stats();
  endtask

  // a full table, then egress stopped under a FLUSH, responses and one-bank records
  task automatic fill_table();
    pool.delete();
    fill_pool(200, 1, 4'b1111);
    out_mode = OUT_HIGH;
    traffic(600, 0, 0, 0);
    barrier();
    out_mode = OUT_LOW;
  endtask

  task automatic load_every_stage();
    send_config(OP_FLUSH);
    repeat (6) send_config(OP_STATS);
    repeat (6) send_config(unknown_opcode());
    pool.delete();
    fill_pool(60, 2, 4'b0001);
    traffic(600, 0, 5, 0);
  endtask

  // STATS_CLEAR
  // expect_counts checks the raw fields of one STATS response by tag, a negative value skips a field
  function automatic void expect_counts(input logic [15:0] tag, input string what, input longint accepted,
                                        input longint merged, input longint installed, input longint evicted,
                                        input longint walked, input longint dropped);
    longint wanted [COUNTERS];
    logic [255:0] seen;
    if (!stats_seen.exists(int'(tag))) begin
      fail($sformatf("%s: no STATS response with tag %h came", what, tag));
      return;
    end
    seen = stats_seen[int'(tag)];
    wanted = '{accepted, merged, installed, evicted, walked, dropped};
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (wanted[counter] >= 0 && longint'(seen[32 + 32 * counter +: 32]) != wanted[counter])
        fail($sformatf("%s: STATS tag %h counter %0d is %0d, expected %0d (%h)", what, tag, counter,
                       seen[32 + 32 * counter +: 32], wanted[counter], seen));
    end
  endfunction

  function automatic logic [15:0] fresh_tag();
    stats_seen.delete(int'(next_tag));
    return next_tag;
  endfunction

  // only where every response in the scoreboard has already been written to the response queue,
  // so that an egress reset after it leaves their dropped counts exact
  function automatic void mark_written();
    foreach (response_queue[position])
      response_queue[position].written = 1'b1;
  endfunction

  // counts restart at the clear edge
  task automatic stats_clear_counts();
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] third;
    pool.delete();
    fill_pool(24, 1, 4'b1111);
    out_mode = OUT_HIGH;
    send_config(OP_STATS_CLEAR);
    barrier();

    foreach (pool[index])
      send_record(pool[index]);
    repeat (76) send_record(pool_key());
    first = fresh_tag();
    send_config(OP_STATS_CLEAR);
    barrier();

    repeat (30) send_record(pool_key());
    send_config(OP_FLUSH);
    barrier();
    second = fresh_tag();
    send_config(OP_STATS_CLEAR);
    barrier();
    third = fresh_tag();
    send_config(OP_STATS);
    barrier();

    expect_counts(first, "STATS_CLEAR after 100 records", 100, 76, 24, 0, 0, 0);
    expect_counts(second, "STATS_CLEAR after 30 records and a FLUSH", 30, 30, 0, 0, 24, 0);
    expect_counts(third, "STATS right after a STATS_CLEAR", 0, 0, 0, 0, 0, 0);
    $display("stats clear counts: 100 records, then 30 and a walk of 24 groups, then none, each reported once");
  endtask

  // a record with in_valid held high behind STATS_CLEAR
  task automatic stats_clear_record_behind();
    logic [15:0] cleared;
    logic [15:0] after;
    logic [63:0] hot_key;
    out_mode = OUT_HIGH;
    hot_key = pool_key();
    for (int lead = 0; lead < 12; lead++) begin
      send_config(OP_STATS_CLEAR);
      barrier();
      if (lead % 3 == 2)
        idle(lead);
      for (int record = 0; record < lead; record++)
        send_record(lead % 2 ? hot_key : pool_key());
      cleared = fresh_tag();
      send_config(OP_STATS_CLEAR);
      send_record(lead % 2 ? hot_key : pool_key());
      after = fresh_tag();
      send_config(lead % 4 == 3 ? OP_STATS_CLEAR : OP_STATS);
      barrier();
      expect_counts(cleared, $sformatf("STATS_CLEAR after %0d records", lead), lead, -1, -1, -1, -1, 0);
      expect_counts(after, "response after the record behind STATS_CLEAR", 1, -1, -1, -1, -1, 0);
    end
    $display("stats clear record behind: 12 trials, the record counted after the clear every time");
  endtask

  // a STATS_CLEAR response dropped from the crossing FIFO by an egress reset
  task automatic stats_clear_lost();
    logic [15:0] cleared;
    logic [15:0] after;
    int lost_before;
    pool.delete();
    fill_pool(32, 1, 4'b1111);
    out_mode = OUT_HIGH;
    flush_and_stats();

    // the STATS responses ahead fill the output stage, so the clear waits in the crossing FIFO
    out_mode = OUT_LOW;
    traffic(40, 0, 0, 0);
    repeat (3) send_config(OP_STATS);
    cleared = fresh_tag();
    send_config(OP_STATS_CLEAR);
    traffic(20, 0, 0, 0);
    idle(100);
    mark_written();
    lost_before = clears_lost;
    egress_reset_pulse(4, 1'b1);
    after = fresh_tag();
    close_egress_episode(2);

    if (stats_seen.exists(int'(cleared)) || clears_lost != lost_before + 1)
      fail($sformatf("the STATS_CLEAR response tag %h was not dropped by the egress reset", cleared));
    expect_counts(after, "STATS after a lost STATS_CLEAR", 20, -1, -1, 0, 0, episode_dropped);
    $display("stats clear lost: tag %h dropped with its counts, the next STATS shows 20 records and %0d dropped words",
             cleared, episode_dropped);
    flush_and_stats();
  endtask

  // egress reset stepped across three STATS_CLEARs with a record behind them
  // the release is stepped first, then the assertion, since the dropped words are counted a few
  // cycles after the reset falls and that is where they can meet a clear edge. The assertion is
  // stepped by a quarter of a core cycle, because the phase of egress_clk moves the drop by one
  // or two core cycles and whole-cycle steps can jump over an edge. Every trial leaves the same
  // words in the output stage, lost without being counted, so each trial must show as many
  // uncounted words as the first trial, which has no STATS_CLEAR.
  task automatic stats_clear_reset_sweep(input bit step_assertion);
    logic [15:0] cleared [3];
    logic [15:0] after;
    string counts;
    int steps;
    int first;
    int last;
    realtime accept_time;
    realtime step_time;
    real distance;
    longint uncounted;
    pool.delete();
    fill_pool(32, 1, 4'b1111);
    out_mode = OUT_HIGH;
    flush_and_stats();
    steps = step_assertion ? 4 : 1;
    first = step_assertion ? -14 * steps : -5;
    last = step_assertion ? -steps : 5;
    uncounted = -1;
    for (int step = first - 1; step <= last; step++) begin
      out_mode = OUT_LOW;
      repeat (6) send_config(unknown_opcode());
      idle(80);
      @(negedge core_clk);
      if (!step_assertion)
        egress_rst_n = 1'b0;
      accept_time = 0.0;
      fork
        begin
          idle(24);
          if (step >= first) begin
            foreach (cleared[clear]) begin
              cleared[clear] = fresh_tag();
              send_config(OP_STATS_CLEAR);
              if (clear == 0)
                accept_time = $realtime;
            end
            send_record(pool_key());
          end
        end
        begin
          if (step % steps == 0) begin
            idle(25 + step / steps);
          end else begin
            idle(24 + step / steps);
            #(real'(steps + step % steps) * core_period / real'(steps));
          end
          step_time = $realtime;
          if (step_assertion) begin
            egress_rst_n = 1'b0;
            idle(24);
          end
          egress_rst_n = 1'b1;
          out_mode = OUT_HIGH;
        end
      join
      after = fresh_tag();
      close_egress_episode(1);

      if (uncounted < 0) begin
        uncounted = episode_lost - episode_dropped;
        continue;
      end
      distance = (step_time - accept_time) / core_period;
      if (episode_lost - episode_dropped != uncounted)
        fail($sformatf("egress reset %s %0.2f core cycles from the first STATS_CLEAR: %0d words lost, %0d counted as dropped, %s %0d",
                       step_assertion ? "asserted" : "released", distance, episode_lost, episode_dropped,
                       "expected uncounted", uncounted));
      expect_counts(after, "STATS after the stepped egress reset", 1, -1, -1, 0, 0, -1);
      counts = "";
      foreach (cleared[clear])
        counts = {counts, $sformatf(" %0d", stats_seen[int'(cleared[clear])][223:192])};
      $display("stats clear egress reset %s at %0.2f core cycles: dropped%s in the STATS_CLEARs, %0d after them",
               step_assertion ? "asserted" : "released", distance, counts, stats_seen[int'(after)][223:192]);
    end
  endtask

  // tests
  task automatic test_workload();
    run_case("uniform");
    rate_uniform = measured_rate(500, 100);
  endtask

  task automatic test_hot();
    logic [63:0] hot_key;
    logic [63:0] evicted_key;
    real rate_after;
    int index;

    run_case("hot");
    rate_hot = measured_rate(100, 100);

    // FLUSH inside a hot stream
    hot_key = key_at($urandom_range(TABLE_ENTRIES - 1));
    for (int round = 0; round < 2; round++) begin
      out_mode = round == 0 ? OUT_HIGH : OUT_RANDOM;
      out_ready_percent = 50;
      for (int record = 0; record < 1600; record++) begin
        if (record % 400 == 150)
          send_config(OP_FLUSH);
        if (record == 900)
          send_config(OP_STATS);
        send_record(hot_key);
      end
      out_mode = OUT_HIGH;
      flush_and_stats();
    end

    // hot group after an eviction held by egress
    index = $urandom_range(TABLE_ENTRIES - 1);
    evicted_key = key_at(index);
    hot_key = key_at(index);
    out_mode = OUT_LOW;
    send_record(evicted_key);
    send_record(hot_key);
    rate_log.delete();
    rate_logging = 1'b1;
    fork
      begin
        idle(1000);
        out_mode = OUT_HIGH;
      end
    join_none
    repeat (2400) send_record(hot_key);
    rate_logging = 1'b0;
    rate_after = measured_rate(100, 100);
    $display("hot rate %0.4f, after an eviction held by egress %0.4f", rate_hot, rate_after);
    if (rate_after < rate_hot - 0.001)
      fail($sformatf("hot rate fell from %0.4f to %0.4f after an eviction held by egress", rate_hot, rate_after));
    if (rate_after < rate_hot)
      rate_hot = rate_after;
    flush_and_stats();
  endtask

  task automatic test_bank();
    run_case("bank");
    rate_bank = measured_rate(200, 100);
  endtask

  task automatic test_collide();
    run_case("collide");
    pool.delete();
    fill_pool(12, 3, 4'b1111);
    out_mode = OUT_RANDOM;
    out_ready_percent = 30;
    traffic(1500, 0, 20, 5);
    out_mode = OUT_HIGH;
    flush_and_stats();
  endtask

  task automatic test_flush();
    logic [63:0] hot_key;
    pool.delete();
    fill_pool(240, 1, 4'b1111);
    fill_pool(8, 4, 4'b1111);

    // FLUSH under throttled uniform traffic
    out_mode = OUT_RANDOM;
    out_ready_percent = 60;
    traffic(4000, 2, 2, 0);
    out_mode = OUT_HIGH;
    flush_and_stats();

    // second FLUSH while the first FLUSH_DONE is held back
    for (int size = 0; size < 2; size++) begin
      out_mode = OUT_LOW;
      fork
        begin
          idle(2500);
          out_mode = OUT_HIGH;
        end
      join_none
      traffic(size ? 150 : 10, 0, 0, 0);
      send_config(OP_FLUSH);
      traffic(size ? 150 : 10, 0, 0, 0);
      send_config(OP_FLUSH);
      traffic(size ? 100 : 10, 0, 0, 0);
      send_config(OP_STATS);
      send_config(OP_FLUSH);
      barrier();
      send_config(OP_STATS);
      barrier();
    end

    // the same with twelve groups in the first epoch and four in the second
    // twelve groups are more than the crossing FIFO and the output stage hold, so the first
    // FLUSH_DONE is still queued when the second FLUSH arrives. Equal group counts would hide a
    // FLUSH_DONE that counted the next epoch's groups.
    for (int trial = 0; trial < 2; trial++) begin
      out_mode = OUT_LOW;
      fork
        begin
          idle(2500);
          out_mode = OUT_HIGH;
        end
      join_none
      for (int slot = 0; slot < 3; slot++) begin
        for (int bank = 0; bank < 4; bank++)
          send_record(key_at(4 * (64 * trial + 8 * slot + 1) + bank));
      end
      send_config(OP_FLUSH);
      for (int bank = 0; bank < 4; bank++)
        send_record(key_at(4 * (64 * trial + 32) + bank));
      send_config(OP_FLUSH);
      send_config(OP_STATS);
      barrier();
      send_config(OP_FLUSH);
      barrier();
    end

    // walk bound with free egress
    out_mode = OUT_HIGH;
    send_config(OP_FLUSH);
    barrier();
    traffic(8, 0, 0, 0);
    barrier();
    send_config(OP_FLUSH);
    barrier();
    traffic(1500, 1, 0, 0);
    flush_and_stats();

    // walk bound against a hot group
    // a record every cycle to the walked bank contends with the walker for the
    // table port and the emission credits
    pool.delete();
    fill_pool(160, 1, 4'b0001);
    foreach (pool[index])
      send_record(pool[index]);
    barrier();
    hot_key = key_at(0);
    send_config(OP_FLUSH);
    repeat (1200) send_record(hot_key);
    flush_and_stats();
    $display("flush: longest FLUSH to FLUSH_DONE with free egress %0.0f core cycles", worst_flush_latency);
  endtask

  task automatic test_config();
    pool.delete();
    fill_pool(64, 2, 4'b1111);

    // bursts with egress stopped
    out_mode = OUT_LOW;
    fork
      begin
        idle(2000);
        out_mode = OUT_HIGH;
      end
    join_none
    traffic(50, 0, 0, 0);
    for (int burst = 0; burst < 48; burst++) begin
      send_config(burst % 2 ? (burst % 3 ? OP_STATS : OP_STATS_CLEAR) : unknown_opcode());
      if (burst % 8 == 7)
        traffic(4, 0, 0, 0);
    end
    barrier();

    // mixed with records and FLUSH under throttling
    out_mode = OUT_RANDOM;
    out_ready_percent = 30;
    clear_draws = 1'b1;
    traffic(1500, 15, 300, 0);
    clear_draws = 1'b0;
    repeat (20) send_config(unknown_opcode());
    send_config(OP_FLUSH);
    send_config(OP_STATS);
    send_config(unknown_opcode());
    out_mode = OUT_HIGH;
    barrier();
    send_config(OP_STATS);
    barrier();

    // ERROR while a walk waits for egress
    // the walk of a full table stalls on emission credits with out_ready low, so
    // the barrier stays closed and only an ERROR that skips it lets the records pass
    fill_table();
    send_config(OP_FLUSH);
    idle(200);
    send_within(config_beat(unknown_opcode()), 8, "ERROR beat behind a stalled walk");
    for (int record = 0; record < 3; record++)
      send_within(random_record(pool_key()), 8, "record after an ERROR behind a stalled walk");
    idle(100);
    if (out_ready !== 1'b0 || outstanding == 0)
      fail("the walk was not held by egress during the ERROR check");
    out_mode = OUT_HIGH;
    barrier();
    flush_and_stats();

    stats_clear_counts();
    stats_clear_record_behind();
    flush_and_stats();
  endtask

  task automatic test_core_reset();
    pool.delete();
    fill_pool(160, 1, 4'b1111);
    fill_pool(8, 3, 4'b1111);
    out_mode = OUT_HIGH;
    traffic(400, 0, 0, 0);

    // long and single-cycle resets with a beat held at egress
    for (int round = 0; round < 2; round++) begin
      out_mode = OUT_RANDOM;
      out_ready_percent = 70;
      fork
        traffic(900, 2, 10, 0);
        begin
          idle(500);
          core_reset_holding_egress(round == 0 ? 24 : 1);
        end
      join
      out_mode = OUT_HIGH;
      flush_and_stats();
      drain();
    end

    // core reset while egress drains a full crossing FIFO from a random position
    for (int round = 0; round < 8; round++) begin
      out_mode = OUT_RANDOM;
      out_ready_percent = 50;
      fork
        traffic(600, 0, 10, 0);
        begin
          idle($urandom_range(100, 300));
          out_mode = OUT_LOW;
          idle(400);
          core_reset_pulse_draining(round % 3, 1 + round);
        end
      join
      out_mode = OUT_HIGH;
      drain();
    end

    // reset during a walk with free egress
    traffic(500, 0, 0, 0);
    fork
      begin
        send_config(OP_FLUSH);
        traffic(300, 0, 0, 0);
      end
      begin
        idle(40);
        core_reset_pulse(1);
      end
    join
    flush_and_stats();
    drain();
  endtask

  task automatic test_egress_reset();
    pool.delete();
    fill_pool(100, 1, 4'b1111);
    fill_pool(20, 3, 4'b1111);
    out_mode = OUT_HIGH;
    traffic(600, 0, 0, 0);
    flush_and_stats();
    traffic(400, 0, 0, 0);
    barrier();

    // full crossing FIFO, long reset and single-cycle reset
    for (int round = 0; round < 2; round++) begin
      out_mode = OUT_LOW;
      fork
        traffic(700, 0, 20, 0);
        begin
          idle(1500);
          egress_reset_pulse(round == 0 ? 8 : 1, 1'b1);
        end
      join
      out_mode = OUT_HIGH;
      close_egress_episode(1);
      flush_and_stats();
      traffic(300, 0, 0, 0);
    end

    // throttled traffic
    out_mode = OUT_RANDOM;
    out_ready_percent = 60;
    fork
      traffic(800, 3, 20, 0);
      begin
        idle(400);
        egress_reset_pulse(3, 1'b0);
      end
    join
    out_mode = OUT_HIGH;
    close_egress_episode(0);
    flush_and_stats();

    stats_clear_lost();
    stats_clear_reset_sweep(1'b0);
    stats_clear_reset_sweep(1'b1);
    flush_and_stats();
  endtask

  task automatic test_reset_stages();
    // core reset alone
    fill_table();
    fork
      load_every_stage();
      begin
        idle(1500);
        if (out_valid !== 1'b1)
          fail("no beat waiting at egress ahead of the core reset");
        core_reset_pulse(4);
        idle(3 + BANK_CLEAR + 40);
        if (old_words != 0)
          fail("a beat left while out_ready was low");
        out_mode = OUT_HIGH;
      end
    join
    barrier();
    if (old_words < 1 || old_words > 2)
      fail($sformatf("%0d beats from before the core reset left egress, expected 1 or 2", old_words));
    flush_and_stats();
    drain();

    // egress reset alone
    fill_table();
    fork
      load_every_stage();
      begin
        idle(1500);
        egress_reset_pulse(2, 1'b1);
      end
    join
    close_egress_episode(1);
    flush_and_stats();

    // both together
    fill_table();
    fork
      load_every_stage();
      begin
        idle(1500);
        fork
          core_reset_pulse(6);
          egress_reset_pulse(4, 1'b1);
        join
        out_mode = OUT_HIGH;
      end
    join
    drain();
    send_config(OP_STATS);
    drain();
    flush_and_stats();

    // core released first, egress held past the bank clear
    fill_table();
    fork
      load_every_stage();
      begin
        idle(1500);
        core_release_under_egress_reset(400);
      end
    join
    drain();
    send_config(OP_STATS);
    drain();
    flush_and_stats();

    test_mode_resets();
  endtask

  task automatic test_random();
    int phase;
    clear_draws = 1'b1;
    pool.delete();
    fill_pool(96, 1, 4'b1111);
    fill_pool(12, 4, 4'b1111);
    fill_pool(16, 1, 4'b0100);
    for (int round = 0; round < 24; round++) begin
      phase = $urandom_range(5);
      out_mode = $urandom_range(3) == 0 ? OUT_HIGH : OUT_RANDOM;
      out_ready_percent = $urandom_range(20, 95);
      case (phase)
        0: traffic(400, 0, 0, 0);
        1: traffic(300, 10, 100, 10);
        2: repeat (300) send_record(pool[0]);
        3: begin
          out_mode = OUT_LOW;
          fork
            begin
              idle($urandom_range(100, 800));
              out_mode = OUT_HIGH;
            end
          join_none
          traffic(200, 20, 200, 0);
        end
        4: if (seed % 2 == 0) begin
          fork
            traffic(300, 5, 50, 0);
            begin
              idle($urandom_range(20, 300));
              if ($urandom_range(1))
                core_reset_pulse($urandom_range(1, 4));
              else
                egress_reset_pulse($urandom_range(1, 4), 1'b0);
            end
          join
        end else begin
          traffic(300, 5, 50, 20);
        end
        default: traffic(300, 3, 30, 0);
      endcase
    end
    out_mode = OUT_HIGH;
    drain();
    send_config(OP_STATS);
    drain();
    flush_and_stats();
    $display("random: %0d STATS_CLEAR sent, %0d checked against the running sums, %0d lost, sums known %b",
             clears_accepted, clears_checked, clears_lost, base_of(generation).known);
  endtask

  // epoch past bit 11
  // only FLUSH moves the epoch, so the FLUSHes go back to back on empty tables and
  // ingress paces them one walk apart
  task automatic test_epoch();
    pool.delete();
    fill_pool(24, 1, 4'b1111);
    out_mode = OUT_HIGH;
    repeat (EPOCH_FLUSHES - 1) send_config(OP_FLUSH);
    barrier();

    // groups, STATS and ERROR on either side of epoch 2048
    for (int round = 0; round < 2; round++) begin
      traffic(24, 0, 0, 0);
      send_config(OP_STATS);
      send_config(unknown_opcode());
      send_config(OP_FLUSH);
      traffic(24, 0, 0, 0);
      barrier();
    end
    flush_and_stats();
    send_config(unknown_opcode());
    barrier();
    if (epoch != 16'(EPOCH_FLUSHES + 2))
      fail($sformatf("the run ended at epoch %0d, expected %0d", epoch, EPOCH_FLUSHES + 2));
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    void'($urandom(seed));
    for (int index = 0; index < TABLE_ENTRIES; index++)
      shadow[index] = '0;

    // reset both domains with the clocks running
    core_rst_n = 1'b0;
    egress_rst_n = 1'b0;
    idle(16);
    core_rst_n = 1'b1;
    @(negedge egress_clk);
    egress_rst_n = 1'b1;
    out_mode = OUT_HIGH;
    for (int waited = 0; in_ready !== 1'b1; waited++) begin
      if (waited > 4 * BANK_CLEAR + 200)
        fail("in_ready did not rise after reset");
      @(negedge core_clk);
    end
    if (!egress_armed)
      fail("the egress reset never took effect");

    case (test_name)
      "workload": test_workload();
      "hot": test_hot();
      "bank": test_bank();
      "collide": test_collide();
      "flush": test_flush();
      "config": test_config();
      "core_reset": test_core_reset();
      "egress_reset": test_egress_reset();
      "reset_stages": test_reset_stages();
      "random": test_random();
      "epoch": test_epoch();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // everything sent must have left
    out_mode = OUT_HIGH;
    drain();
    if (outstanding != 0 || lossable_count != 0)
      fail($sformatf("%0d beats outstanding and %0d unaccounted at the end", outstanding, lossable_count));
    if (rate_uniform >= 0.0)
      $display("FIGURE uniform_rate %0.4f", rate_uniform);
    if (rate_hot >= 0.0)
      $display("FIGURE hot_rate %0.4f", rate_hot);
    if (rate_bank >= 0.0)
      $display("FIGURE bank_rate %0.4f", rate_bank);
    $display("%s: %0d egress beats checked, %0d of them groups, over %0d core cycles", test_name, beats_received,
             groups_received, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
