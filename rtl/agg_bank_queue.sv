module agg_bank_queue #(
  parameter int BANK_QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  logic [7:0]   push_slot,
  input  logic [223:0] push_record,
  input  logic         pop,
  output logic         head_valid,
  output logic [7:0]   head_slot,
  output logic [223:0] head_record,
  output logic         credit_return
);

  localparam int INDEX_WIDTH = $clog2(BANK_QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(BANK_QUEUE_DEPTH - 1);

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] occupancy;
  logic [231:0]           entry [BANK_QUEUE_DEPTH];

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index   <= '0;
      read_index    <= '0;
      occupancy     <= '0;
      credit_return <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      occupancy     <= occupancy + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      credit_return <= pop;
    end
  end

  // entry storage
  for (genvar index = 0; index < BANK_QUEUE_DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [231:0] data;

    agg_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_WIDTH'(index)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        data <= '0;
      end else begin
        data <= {push_slot, push_record};
      end
    end

    assign entry[index] = data;
  end

  // head of queue
  assign head_valid  = occupancy != '0;
  assign head_slot   = entry[read_index][231:224];
  assign head_record = entry[read_index][223:0];

endmodule
