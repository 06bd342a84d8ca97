module agg_egress (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               fifo_write_rst,
  input  logic               egress_clk,
  input  logic               egress_rst_early,
  input  logic               egress_rst,
  input  logic               scan_en,

  input  logic [3:0]         emit_valid,
  input  logic [3:0][239:0]  emit_group,
  input  logic [3:0]         emit_flush,
  output logic [3:0]         emit_credit_return,
  input  logic [3:0]         walk_busy,
  input  logic [3:0]         stat_merge,
  input  logic [3:0]         stat_install,
  input  logic [3:0]         stat_evict,
  input  logic [3:0]         stat_flush,

  input  logic [15:0]        epoch,
  input  logic               walk_start,
  input  logic               resp_valid,
  input  logic [2:0]         resp_kind,
  input  logic [15:0]        resp_tag,
  input  logic [7:0]         resp_opcode,
  input  logic [15:0]        resp_epoch,
  input  logic               record_accepted,
  output logic               resp_credit_return,
  output logic               flush_done_sent,
  output logic               fifo_ready,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [255:0]       out_data
);

  localparam int SOURCES = 5;
  localparam int RESP_SOURCE = 4;
  localparam logic [2:0] KIND_EVICT = 3'd1;
  localparam logic [2:0] KIND_FLUSH = 3'd2;
  localparam logic [2:0] KIND_FLUSH_DONE = 3'd3;
  localparam logic [2:0] KIND_STATS = 3'd4;
  localparam logic [2:0] KIND_ERROR = 3'd5;

  logic [SOURCES-1:0] grant;

  // ingress and bank status registers
  logic [15:0] epoch_seen;
  logic        walk_start_seen;
  logic [3:0]  walk_busy_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      epoch_seen <= '0;
      walk_start_seen <= 1'b0;
      walk_busy_seen <= '0;
    end else begin
      epoch_seen <= epoch;
      walk_start_seen <= walk_start;
      walk_busy_seen <= walk_busy;
    end
  end

  // statistics
  logic        request_valid;
  logic [2:0]  request_kind;
  logic [7:0]  request_opcode;
  logic [31:0] accepted;
  logic [31:0] merged;
  logic [31:0] installed;
  logic [31:0] evicted;
  logic [31:0] flushed;
  logic [31:0] dropped;
  logic        drop_valid;
  logic [3:0]  drop_count;
  logic        stats_clear;

  // the counters restart at the edge that writes a STATS_CLEAR response
  // into the response queue, the same edge that reads them
  assign stats_clear = request_valid & (request_kind == KIND_STATS) & request_opcode[0];

  agg_stats u_stats (
    .clk             (core_clk),
    .rst             (core_rst),
    .clear           (stats_clear),
    .record_accepted (record_accepted),
    .stat_merge      (stat_merge),
    .stat_install    (stat_install),
    .stat_evict      (stat_evict),
    .stat_flush      (stat_flush),
    .drop_valid      (drop_valid),
    .drop_count      (drop_count),
    .accepted        (accepted),
    .merged          (merged),
    .installed       (installed),
    .evicted         (evicted),
    .flushed         (flushed),
    .dropped         (dropped)
  );

  // response requests
  // the STATS counters are sampled as the request is written, which is as
  // many cycles after the beat left ingress as the record count takes
  logic [15:0] request_tag;
  logic [15:0] request_epoch;
  logic [207:0] request_payload;
  logic [242:0] request_word;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= resp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_kind <= resp_kind;
    request_tag <= resp_tag;
    request_opcode <= resp_opcode;
    request_epoch <= resp_epoch;
  end

  always_comb begin
    request_payload = '0;
    if (request_kind == KIND_STATS) begin
      request_payload = {dropped, flushed, evicted, installed, merged, accepted, 16'b0};
    end else if (request_kind == KIND_ERROR) begin
      request_payload[7:0] = request_opcode;
    end
  end

  assign request_word = {request_kind, request_epoch, request_payload, request_tag};

  logic         resp_head_valid;
  logic [242:0] resp_head_word;
  logic [15:0]  closed_epoch;
  logic         resp_head_flush_done;

  agg_resp_queue #(
    .WIDTH (243)
  ) u_resp_queue (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .push            (request_valid),
    .push_word       (request_word),
    .push_flush_done (request_kind == KIND_FLUSH_DONE),
    .head_valid      (resp_head_valid),
    .head_word       (resp_head_word),
    .head_flush_done (resp_head_flush_done),
    .pop             (grant[RESP_SOURCE])
  );

  assign closed_epoch = resp_head_word[239:224];

  // emission queues
  logic [15:0]       closed_epoch_seen;
  logic [3:0]        emit_head_valid;
  logic [3:0][239:0] emit_head_group;
  logic [3:0]        emit_head_flush;
  logic [3:0]        push_stale;
  logic [3:0]        closed_pending;

  for (genvar bank = 0; bank < 4; bank++) begin : g_emit
    agg_emit_queue u_emit_queue (
      .clk            (core_clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .push_valid     (emit_valid[bank]),
      .push_group     (emit_group[bank]),
      .push_flush     (emit_flush[bank]),
      .epoch          (epoch_seen),
      .closed_epoch   (closed_epoch_seen),
      .push_stale     (push_stale[bank]),
      .closed_pending (closed_pending[bank]),
      .head_valid     (emit_head_valid[bank]),
      .head_group     (emit_head_group[bank]),
      .head_flush     (emit_head_flush[bank]),
      .pop            (grant[bank])
    );
  end

  // groups of the closed epoch emitted since the walk started
  // the count of stale pushes is registered to keep the epoch compare off the
  // adder, and FLUSH_DONE is released at least two cycles after the last push
  logic [31:0] flush_count;
  logic [2:0]  stale_sum;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stale_sum <= '0;
    end else begin
      stale_sum <= 3'(push_stale[0]) + 3'(push_stale[1]) + 3'(push_stale[2]) + 3'(push_stale[3]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | walk_start_seen) begin
      flush_count <= '0;
    end else begin
      flush_count <= flush_count + 32'(stale_sum);
    end
  end

  // FLUSH_DONE release
  // the head epoch is registered before the compare with the emission
  // queues, and both flags drop after every response pop so that they never
  // apply to a new head
  logic        head_flush_done_seen;
  logic        flush_done_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head_flush_done_seen <= 1'b0;
      flush_done_ready <= 1'b0;
    end else begin
      head_flush_done_seen <= resp_head_valid & resp_head_flush_done & ~grant[RESP_SOURCE];
      flush_done_ready <= head_flush_done_seen
                        & ~(|walk_busy_seen)
                        & ~(|closed_pending)
                        & ~grant[RESP_SOURCE];
    end
  end

  always_ff @(posedge core_clk) begin
    closed_epoch_seen <= closed_epoch;
  end

  // round-robin arbiter
  logic                            write_ready;
  logic [SOURCES-1:0]              candidate;
  logic                            resp_eligible;
  logic [SOURCES-1:0]              upper_mask;
  logic [SOURCES-1:0]              upper_candidate;
  logic [SOURCES-1:0]              pick_from;
  logic [SOURCES-1:0]              pick;
  logic [SOURCES-1:0][255:0]       source_word;
  logic [3:0][2:0]                 emit_kind;
  logic [31:0]                     resp_count;
  logic [255:0]                    grant_word;
  logic                            stage_valid;
  logic [255:0]                    stage_word;
  logic                            stage_free;
  logic                            stage_clk;

  // the word is selected without the stage and fifo state, which only gates
  // the grant, to keep the fifo handshake off the 256-bit select
  assign resp_eligible = ~resp_head_flush_done | flush_done_ready;
  assign candidate[3:0] = emit_head_valid;
  assign candidate[RESP_SOURCE] = resp_head_valid & resp_eligible;

  assign upper_candidate = candidate & upper_mask;
  assign pick_from = (|upper_candidate) ? upper_candidate : candidate;
  assign pick = pick_from & (~pick_from + 1'b1);
  assign grant = pick & {SOURCES{stage_free}};

  // the mask of the sources above the last grant is kept as a register
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      upper_mask <= '0;
    end else if (|grant) begin
      for (int source = 0; source < SOURCES; source++) begin
        upper_mask[source] <= |(grant & ((SOURCES'(1) << source) - 1'b1));
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_word
    assign emit_kind[bank] = emit_head_flush[bank] ? KIND_FLUSH : KIND_EVICT;
    assign source_word[bank] = {13'b0, emit_kind[bank], emit_head_group[bank]};
  end

  assign resp_count = resp_head_flush_done ? flush_count : 32'b0;
  assign source_word[RESP_SOURCE] = {13'b0, resp_head_word} | {192'b0, resp_count, 32'b0};

  always_comb begin
    grant_word = '0;
    for (int source = 0; source < SOURCES; source++) begin
      grant_word = grant_word | (source_word[source] & {256{pick[source]}});
    end
  end

  // stage register
  // the granted word is registered before the crossing fifo so that the
  // arbiter and its 256-bit select do not share a cycle with the fifo write
  assign stage_free = ~stage_valid | write_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= |grant;
    end
  end

  agg_clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (|grant),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= grant_word;
  end

  // returns to the banks and to ingress
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      emit_credit_return <= '0;
      resp_credit_return <= 1'b0;
      flush_done_sent <= 1'b0;
    end else begin
      emit_credit_return <= grant[3:0];
      resp_credit_return <= grant[RESP_SOURCE];
      flush_done_sent <= grant[RESP_SOURCE] & resp_head_flush_done;
    end
  end

  // crossing to the egress clock
  logic         write_active;
  logic         read_valid;
  logic [255:0] read_data;
  logic         read_pop;

  agg_cdc_fifo u_cdc_fifo (
    .write_clk    (core_clk),
    .write_rst    (fifo_write_rst),
    .scan_en      (scan_en),
    .write_valid  (stage_valid),
    .write_data   (stage_word),
    .write_ready  (write_ready),
    .write_active (write_active),
    .drop_valid   (drop_valid),
    .drop_count   (drop_count),
    .read_clk     (egress_clk),
    .read_rst     (egress_rst),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_pop     (read_pop)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fifo_ready <= 1'b0;
    end else begin
      fifo_ready <= write_active;
    end
  end

  agg_out_stage u_out_stage (
    .clk        (egress_clk),
    .rst_early  (egress_rst_early),
    .rst        (egress_rst),
    .scan_en    (scan_en),
    .fifo_valid (read_valid),
    .fifo_data  (read_data),
    .fifo_pop   (read_pop),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

endmodule
