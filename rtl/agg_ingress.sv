module agg_ingress #(
  parameter int BANK_QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_early,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,

  output logic [3:0]   bcast_valid,
  output logic [7:0]   bcast_slot,
  output logic [223:0] bcast_record,
  input  logic [3:0]   credit_return,
  input  logic [3:0]   bank_idle,
  input  logic [3:0]   init_done,
  output logic [15:0]  epoch,
  output logic         walk_start,

  output logic         resp_valid,
  output logic [2:0]   resp_kind,
  output logic [15:0]  resp_tag,
  output logic [7:0]   resp_opcode,
  output logic [15:0]  resp_epoch,
  output logic         record_accepted,
  input  logic         resp_credit_return,
  input  logic         flush_done_sent,
  input  logic         fifo_ready
);

  localparam int CREDIT_WIDTH = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int RESP_QUEUE_DEPTH = 4;
  localparam logic [7:0] OPCODE_FLUSH = 8'h01;
  localparam logic [7:0] OPCODE_STATS = 8'h02;
  localparam logic [2:0] KIND_FLUSH_DONE = 3'd3;
  localparam logic [2:0] KIND_STATS = 3'd4;
  localparam logic [2:0] KIND_ERROR = 3'd5;
  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  logic         head_valid;
  logic [255:0] head_data;
  logic         head_load;
  logic         head_pop;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_valid_next;
  logic         head_clk;
  logic         skid_clk;
  logic         started;

  // input skid buffer
  assign head_load = ~head_valid | head_pop;

  always_comb begin
    if (head_load) begin
      skid_valid_next = 1'b0;
    end else if (in_ready) begin
      skid_valid_next = in_valid;
    end else begin
      skid_valid_next = skid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | (in_valid & in_ready);
      end
      skid_valid <= skid_valid_next;
    end
  end

  // in_ready is cleared one cycle ahead of the core reset so that no beat
  // is taken while the reset is asserted
  always_ff @(posedge clk) begin
    if (rst_early | rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= started & ~skid_valid_next;
    end
  end

  agg_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : in_data;
  end

  agg_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_ready & ~head_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // start after the init walks and the crossing fifo clear
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (&init_done & fifo_ready) begin
      started <= 1'b1;
    end
  end

  // decode
  logic        head_config;
  logic [7:0]  head_opcode;
  logic [15:0] head_tag;
  logic [1:0]  head_bank;
  logic [7:0]  head_slot;
  logic        head_flush;
  logic        head_stats;

  assign head_config = head_data[255];
  assign head_opcode = head_data[247:240];
  assign head_tag = head_data[239:224];
  assign head_flush = head_opcode == OPCODE_FLUSH;
  // STATS_CLEAR (0x03) is a STATS that also restarts the counters. The
  // compare drops bit 0 rather than adding a term, because config_pop is on
  // the worst core path.
  assign head_stats = head_opcode[7:1] == OPCODE_STATS[7:1];

  agg_hash u_hash (
    .key  (head_data[63:0]),
    .bank (head_bank),
    .slot (head_slot)
  );

  // credits and barrier
  logic [3:0][CREDIT_WIDTH-1:0] bank_credit;
  logic [3:0]                   bank_credit_free;
  logic [3:0]                   bank_credit_full;
  logic [3:0]                   bank_take;
  logic [2:0]                   resp_credit;
  logic [3:0]                   idle_seen;
  logic [2:0]                   quiet;
  logic                         flush_pending;
  logic                         barrier_open;
  logic                         record_pop;
  logic                         config_pop;
  logic                         flush_pop;
  logic                         record_go;
  logic                         config_go;

  for (genvar bank = 0; bank < 4; bank++) begin : g_credit
    assign bank_credit_free[bank] = bank_credit[bank] != '0;
    assign bank_credit_full[bank] = bank_credit[bank] == CREDIT_WIDTH'(BANK_QUEUE_DEPTH);
    assign bank_take[bank] = record_pop & (head_bank == 2'(bank));

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_credit[bank] <= CREDIT_WIDTH'(BANK_QUEUE_DEPTH);
      end else if (bank_take[bank] & ~credit_return[bank]) begin
        bank_credit[bank] <= bank_credit[bank] - 1'b1;
      end else if (~bank_take[bank] & credit_return[bank]) begin
        bank_credit[bank] <= bank_credit[bank] + 1'b1;
      end
    end
  end

  // the idle flags arrive through one register, so they can still show an
  // idle bank for a few cycles after walk_start, and the quiet count covers them
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_seen <= '0;
    end else begin
      idle_seen <= bank_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= '0;
    end else if (flush_pop) begin
      quiet <= QUIET_CYCLES;
    end else if (quiet != '0) begin
      quiet <= quiet - 1'b1;
    end
  end

  // the barrier is registered to keep the credit compare off the epoch path,
  // and it closes after every pop so that it never applies to a new head
  always_ff @(posedge clk) begin
    if (rst) begin
      barrier_open <= 1'b0;
    end else begin
      barrier_open <= (&bank_credit_full) & (&idle_seen) & (quiet == '0) & ~head_pop;
    end
  end

  always_comb begin
    if (~head_flush & ~head_stats) begin
      config_go = resp_credit != '0;
    end else if (head_flush) begin
      config_go = (resp_credit != '0) & barrier_open & ~flush_pending;
    end else begin
      config_go = (resp_credit != '0) & barrier_open;
    end
  end

  assign record_go = bank_credit_free[head_bank];
  assign record_pop = head_valid & ~head_config & record_go;
  assign config_pop = head_valid & head_config & config_go;
  assign flush_pop = config_pop & head_flush;
  assign head_pop = record_pop | config_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_credit <= 3'(RESP_QUEUE_DEPTH);
    end else if (config_pop & ~resp_credit_return) begin
      resp_credit <= resp_credit - 1'b1;
    end else if (~config_pop & resp_credit_return) begin
      resp_credit <= resp_credit + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
    end else if (flush_pop) begin
      flush_pending <= 1'b1;
    end else if (flush_done_sent) begin
      flush_pending <= 1'b0;
    end
  end

  // broadcast register
  logic bcast_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_valid <= '0;
      record_accepted <= 1'b0;
    end else begin
      bcast_valid <= bank_take;
      record_accepted <= record_pop;
    end
  end

  agg_clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (record_pop),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_slot <= head_slot;
    bcast_record <= head_data[223:0];
  end

  // epoch and walk start
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= '0;
      walk_start <= 1'b0;
    end else begin
      walk_start <= flush_pop;
      if (flush_pop) begin
        epoch <= epoch + 1'b1;
      end
    end
  end

  // response requests
  // every response is pushed two cycles after its beat leaves, which keeps
  // responses in order and puts FLUSH_DONE after walk_start
  logic        request_valid;
  logic [2:0]  request_kind;
  logic [15:0] request_tag;
  logic [7:0]  request_opcode;
  logic [15:0] request_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      request_valid <= config_pop;
      resp_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (config_pop) begin
      if (head_flush) begin
        request_kind <= KIND_FLUSH_DONE;
      end else if (head_stats) begin
        request_kind <= KIND_STATS;
      end else begin
        request_kind <= KIND_ERROR;
      end
      request_tag <= head_tag;
      request_opcode <= head_opcode;
      request_epoch <= epoch;
    end
  end

  always_ff @(posedge clk) begin
    resp_kind <= request_kind;
    resp_tag <= request_tag;
    resp_opcode <= request_opcode;
    resp_epoch <= request_epoch;
  end

endmodule
