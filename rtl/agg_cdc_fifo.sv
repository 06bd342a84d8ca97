module agg_cdc_fifo (
  input  logic         write_clk,
  input  logic         write_rst,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  output logic         write_ready,
  output logic         write_active,
  output logic         drop_valid,
  output logic [3:0]   drop_count,

  input  logic         read_clk,
  input  logic         read_rst,
  output logic         read_valid,
  output logic [255:0] read_data,
  input  logic         read_pop
);

  localparam int DEPTH = 8;
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = gray[2] ^ binary[3];
    binary[1] = gray[1] ^ binary[2];
    binary[0] = gray[0] ^ binary[1];
    return binary;
  endfunction

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic       write_request;
  logic       write_ack;
  logic       read_request;
  logic       read_ack;

  // write side synchronizers
  logic [3:0] read_gray_seen;
  logic       read_request_seen;
  logic       read_ack_seen;

  agg_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .clear    (write_rst | write_request | write_ack),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  agg_sync #(
    .WIDTH (1)
  ) u_read_request_sync (
    .clk      (write_clk),
    .clear    (write_rst),
    .async_in (read_request),
    .sync_out (read_request_seen)
  );

  agg_sync #(
    .WIDTH (1)
  ) u_read_ack_sync (
    .clk      (write_clk),
    .clear    (write_rst),
    .async_in (read_ack),
    .sync_out (read_ack_seen)
  );

  // write side handshake
  logic       write_hold;
  logic       write_full;
  logic       write_push;
  logic       ack_raise;
  logic [1:0] settle;

  assign write_hold = write_rst | write_request | write_ack | read_request_seen | read_ack_seen;
  assign write_full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_ready = ~write_hold & ~write_full;
  assign write_active = ~write_hold;
  assign write_push = write_valid & write_ready;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_request <= 1'b1;
    end else if (read_ack_seen) begin
      write_request <= 1'b0;
    end
  end

  // the read pointer copy is sampled only after SETTLE_CYCLES more cycles,
  // because its synchronizer can lag the request synchronizer by a cycle
  assign ack_raise = read_request_seen & ~write_ack & (write_request | (settle == SETTLE_CYCLES));

  always_ff @(posedge write_clk) begin
    if (write_rst | ~read_request_seen) begin
      settle <= '0;
    end else if (~write_ack & (settle != SETTLE_CYCLES)) begin
      settle <= settle + 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_ack <= 1'b0;
    end else if (ack_raise) begin
      write_ack <= 1'b1;
    end else if (~read_request_seen) begin
      write_ack <= 1'b0;
    end
  end

  // dropped words, not counted when the write side itself is being cleared
  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      drop_valid <= 1'b0;
      drop_count <= '0;
    end else begin
      drop_valid <= ack_raise & ~write_request;
      drop_count <= write_pointer - from_gray(read_gray_seen);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst | ack_raise) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // storage
  logic [DEPTH-1:0][255:0] storage;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] word;

    agg_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (write_push & (write_pointer[2:0] == 3'(entry))),
      .reset       (write_rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // the gate opens on reset, so the entry holds its word through a write
    // reset because the read side can take it until it sees the request
    always_ff @(posedge entry_clk) begin
      if (~write_rst) begin
        word <= write_data;
      end
    end

    assign storage[entry] = word;
  end

  // read side synchronizers
  logic [3:0] write_gray_seen;
  logic       write_request_seen;
  logic       write_ack_seen;

  agg_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .clear    (read_rst | read_request | read_ack),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  agg_sync #(
    .WIDTH (1)
  ) u_write_request_sync (
    .clk      (read_clk),
    .clear    (read_rst),
    .async_in (write_request),
    .sync_out (write_request_seen)
  );

  agg_sync #(
    .WIDTH (1)
  ) u_write_ack_sync (
    .clk      (read_clk),
    .clear    (read_rst),
    .async_in (write_ack),
    .sync_out (write_ack_seen)
  );

  // read side handshake
  logic read_hold;

  assign read_hold = read_rst | read_request | read_ack | write_request_seen | write_ack_seen;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_request <= 1'b1;
    end else if (write_ack_seen) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= write_request_seen;
    end
  end

  // the read reset leaves the read pointer alone so that the write side can
  // still count the dropped words from it, and the handshake clears it
  logic [DEPTH-1:0] read_select;

  always_ff @(posedge read_clk) begin
    if (write_request_seen | write_ack_seen) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
    end else if (read_pop & read_valid) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // the word is read from write-side storage once the synchronized pointer
  // shows it, through a one-hot select that keeps the decode off the 256-bit mux
  assign read_valid = ~read_hold & (write_gray_seen != read_gray);

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | (storage[entry] & {256{read_select[entry]}});
    end
  end

endmodule
