module agg_resp_queue #(
  parameter int WIDTH = 243
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  input  logic             push_flush_done,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  output logic             head_flush_done,
  input  logic             pop
);

  localparam int RESP_QUEUE_DEPTH = 4;
  localparam int INDEX_WIDTH = $clog2(RESP_QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(RESP_QUEUE_DEPTH + 1);

  logic [RESP_QUEUE_DEPTH-1:0]            entry_flush_done;
  logic [RESP_QUEUE_DEPTH-1:0][WIDTH-1:0] entry_word;
  logic [INDEX_WIDTH-1:0]                 write_index;
  logic [RESP_QUEUE_DEPTH-1:0]            read_select;

  for (genvar entry = 0; entry < RESP_QUEUE_DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;
    logic             flush_done;

    agg_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_index == INDEX_WIDTH'(entry))),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // the FLUSH_DONE flag is kept beside the word so that the arbiter does
    // not wait for the head word select and a kind compare
    always_ff @(posedge entry_clk) begin
      word <= push_word;
      flush_done <= push_flush_done;
    end

    assign entry_word[entry] = word;
    assign entry_flush_done[entry] = flush_done;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_select <= RESP_QUEUE_DEPTH'(1);
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[RESP_QUEUE_DEPTH-2:0], read_select[RESP_QUEUE_DEPTH-1]};
      end
    end
  end

  // occupancy
  // head_valid is a register computed from the next occupancy, so that the
  // arbiter starts from a flip-flop
  logic [COUNT_WIDTH-1:0] occupancy;
  logic [COUNT_WIDTH-1:0] occupancy_next;

  assign occupancy_next = occupancy + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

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
  assign head_flush_done = |(entry_flush_done & read_select);

  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < RESP_QUEUE_DEPTH; entry++) begin
      head_word = head_word | (entry_word[entry] & {WIDTH{read_select[entry]}});
    end
  end

endmodule
