module agg_out_stage (
  input  logic         clk,
  input  logic         rst_early,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         fifo_valid,
  input  logic [255:0] fifo_data,
  output logic         fifo_pop,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data
);

  logic         clear;
  logic         output_free;
  logic         output_load;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic         spare_clk;

  // out_valid is cleared one cycle ahead of the egress reset so that it is
  // low in every cycle of the reset
  assign clear = rst_early | rst;

  // the pop depends on registered state only, never on out_ready
  assign fifo_pop = fifo_valid & ~spare_valid & ~clear;

  assign output_free = ~out_valid | out_ready;
  assign output_load = output_free & (spare_valid | fifo_pop);

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= spare_valid | fifo_pop;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid | fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      out_data <= '0;
    end else if (output_load) begin
      out_data <= spare_valid ? spare_data : fifo_data;
    end
  end

  agg_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= fifo_data;
  end

endmodule
