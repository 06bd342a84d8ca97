module agg_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  // no flop in the kit has an asynchronous reset, so both edges of the
  // reset are taken synchronously and need a running clock
  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_n_async;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  // the early copy leads the domain reset by one cycle, so that a ready
  // register cleared from it is low in every cycle of the reset
  assign rst_early = test_mode ? ~rst_n_async : ~stage2_n;
  assign rst       = test_mode ? ~rst_n_async : ~stage3_n;

endmodule
