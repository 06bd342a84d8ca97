module agg_emit_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [239:0] push_group,
  input  logic         push_flush,

  input  logic [15:0]  epoch,
  input  logic [15:0]  closed_epoch,
  output logic         push_stale,
  output logic         closed_pending,

  output logic         head_valid,
  output logic [239:0] head_group,
  output logic         head_flush,
  input  logic         pop
);

  localparam int EMIT_QUEUE_DEPTH = 4;
  localparam int INDEX_WIDTH = $clog2(EMIT_QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(EMIT_QUEUE_DEPTH + 1);

  // arrival register
  // the bank drives the push from its S3 flip-flops, so the south strip wires
  // end here in flip-flop inputs and the gate enable only
  logic         arrival_valid;
  logic [239:0] arrival_group;
  logic         arrival_flush;
  logic         arrival_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= push_valid;
    end
  end

  agg_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (push_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_group <= push_group;
    arrival_flush <= push_flush;
  end

  assign push_stale = arrival_valid & (arrival_group[239:224] != epoch);

  // entries
  logic [EMIT_QUEUE_DEPTH-1:0]        entry_valid;
  logic [EMIT_QUEUE_DEPTH-1:0][239:0] entry_group;
  logic [EMIT_QUEUE_DEPTH-1:0]        entry_flush;
  logic [EMIT_QUEUE_DEPTH-1:0]        entry_closed;
  logic                               arrival_closed;
  logic [INDEX_WIDTH-1:0]             write_index;
  logic [EMIT_QUEUE_DEPTH-1:0]        read_select;

  for (genvar entry = 0; entry < EMIT_QUEUE_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [239:0] group;
    logic         flush;

    agg_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (arrival_valid & (write_index == INDEX_WIDTH'(entry))),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      group <= arrival_group;
      flush <= arrival_flush;
    end

    assign entry_group[entry] = group;
    assign entry_flush[entry] = flush;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[entry] <= 1'b0;
      end else if (arrival_valid & (write_index == INDEX_WIDTH'(entry))) begin
        entry_valid[entry] <= 1'b1;
      end else if (pop & read_select[entry]) begin
        entry_valid[entry] <= 1'b0;
      end
    end

    assign entry_closed[entry] = entry_valid[entry] & (entry_group[entry][239:224] == closed_epoch);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_select <= EMIT_QUEUE_DEPTH'(1);
    end else begin
      if (arrival_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[EMIT_QUEUE_DEPTH-2:0], read_select[EMIT_QUEUE_DEPTH-1]};
      end
    end
  end

  assign arrival_closed = arrival_valid & (arrival_group[239:224] == closed_epoch);
  assign closed_pending = (|entry_closed) | arrival_closed;

  // occupancy
  // head_valid is a register computed from the next occupancy, so that the
  // arbiter starts from a flip-flop
  logic [COUNT_WIDTH-1:0] occupancy;
  logic [COUNT_WIDTH-1:0] occupancy_next;

  assign occupancy_next = occupancy + COUNT_WIDTH'(arrival_valid) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      head_valid <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      head_valid <= occupancy_next != '0;
    end
  end

  // head through a one-hot select
  assign head_flush = |(entry_flush & read_select);

  always_comb begin
    head_group = '0;
    for (int entry = 0; entry < EMIT_QUEUE_DEPTH; entry++) begin
      head_group = head_group | (entry_group[entry] & {240{read_select[entry]}});
    end
  end

endmodule
