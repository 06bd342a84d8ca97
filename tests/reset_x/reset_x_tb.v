`timescale 1ps/100fs

module reset_x_tb;

  localparam real CORE_HALF_PERIOD = 454.5;
  localparam real EGRESS_HALF_PERIOD = 625.0;
  localparam integer RESET_CYCLES = 16;
  localparam integer RUN_CYCLES = 600;

  reg          core_clk = 1'b0;
  reg          egress_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          egress_rst_n = 1'b0;
  reg          in_valid = 1'b0;
  reg  [255:0] in_data = 256'd0;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [11:0]  scan_in = 12'd0;
  wire         in_ready;
  wire         out_valid;
  wire [255:0] out_data;
  wire [11:0]  scan_out;

  // out_ready stays low, so that out_valid can only become known through its reset
  reg          out_ready = 1'b0;

  agg_combiner dut (.*);

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(EGRESS_HALF_PERIOD) egress_clk = ~egress_clk;

  // +no_reset keeps both reset ports high from the start, which must fail
  initial begin
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
      egress_rst_n = 1'b1;
    end
  end

  // release on a falling edge, clear of the sampling edge
  integer core_released_cycles = -1;
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released_cycles = 0;
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge egress_clk);
    @(negedge egress_clk);
    egress_rst_n = 1'b1;
  end
  always @(posedge core_clk) begin
    if (core_released_cycles >= 0) core_released_cycles = core_released_cycles + 1;
  end

  reset_x_monitor #(.NAME("in_ready"), .CLOCK("core")) u_in_ready_monitor (
    .clk   (core_clk),
    .value (in_ready)
  );

  reset_x_monitor #(.NAME("out_valid"), .CLOCK("egress")) u_out_valid_monitor (
    .clk   (egress_clk),
    .value (out_valid)
  );

  integer in_ready_rise = -1;
  always @(negedge core_clk) begin
    if (in_ready === 1'b1 && in_ready_rise < 0 && core_released_cycles >= 0)
      in_ready_rise = core_released_cycles;
  end

  initial begin
    wait (core_released_cycles == RUN_CYCLES);
    @(negedge core_clk);
    u_in_ready_monitor.report;
    u_out_valid_monitor.report;
    if (in_ready_rise >= 0)
      $display("reset_x: in_ready rises %0d core cycles after core_rst_n is released", in_ready_rise);
    else
      $display("reset_x: in_ready is not high within %0d core cycles after core_rst_n is released", RUN_CYCLES);
    if (u_in_ready_monitor.unknown == 0 && u_out_valid_monitor.unknown == 0 && in_ready_rise >= 0)
      $display("reset_x: end of run, no unknown output");
    else
      $display("reset_x: end of run, with failures");
    $finish;
  end

endmodule

// The reset ports fall at time zero and the domain reset is asserted from
// the third edge after that, so registers cleared by it are known from the
// fourth. The value is sampled at the falling edge, half a cycle clear of
// the zero-delay updates at the rising edge.
module reset_x_monitor #(
  parameter NAME = "",
  parameter CLOCK = "",
  parameter integer SETTLE_EDGES = 4
) (
  input clk,
  input value
);

  integer edges = 0;
  integer checked = 0;
  integer unknown = 0;

  always @(posedge clk) edges = edges + 1;

  always @(negedge clk) begin
    if (edges >= SETTLE_EDGES) begin
      checked = checked + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("reset_x: %0s is %b at %0t ps, %0s edge %0d", NAME, value, $time, CLOCK, edges);
      end
    end
  end

  task report;
    $display("reset_x: %0s known at %0d of %0d %0s edges checked", NAME, checked - unknown, checked, CLOCK);
  endtask

endmodule
