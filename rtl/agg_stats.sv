module agg_stats (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  input  logic         record_accepted,
  input  logic [3:0]   stat_merge,
  input  logic [3:0]   stat_install,
  input  logic [3:0]   stat_evict,
  input  logic [3:0]   stat_flush,
  input  logic         drop_valid,
  input  logic [3:0]   drop_count,

  output logic [31:0]  accepted,
  output logic [31:0]  merged,
  output logic [31:0]  installed,
  output logic [31:0]  evicted,
  output logic [31:0]  flushed,
  output logic [31:0]  dropped
);

  // event counts
  // the bank pulses are counted as they are registered, so the adders start
  // from a flip-flop
  function automatic logic [2:0] ones(input logic [3:0] events);
    return 3'(events[0]) + 3'(events[1]) + 3'(events[2]) + 3'(events[3]);
  endfunction

  logic       accept_seen;
  logic [2:0] merge_sum;
  logic [2:0] install_sum;
  logic [2:0] evict_sum;
  logic [2:0] flush_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_seen <= 1'b0;
      merge_sum <= '0;
      install_sum <= '0;
      evict_sum <= '0;
      flush_sum <= '0;
    end else begin
      accept_seen <= record_accepted;
      merge_sum <= ones(stat_merge);
      install_sum <= ones(stat_install);
      evict_sum <= ones(stat_evict);
      flush_sum <= ones(stat_flush);
    end
  end

  // counters
  // a clear loads the increment of its own cycle, so that no event is lost
  // between two responses
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= '0;
      merged <= '0;
      installed <= '0;
      evicted <= '0;
      flushed <= '0;
      dropped <= '0;
    end else if (clear) begin
      accepted <= 32'(accept_seen);
      merged <= 32'(merge_sum);
      installed <= 32'(install_sum);
      evicted <= 32'(evict_sum);
      flushed <= 32'(flush_sum);
      dropped <= drop_valid ? 32'(drop_count) : '0;
    end else begin
      accepted <= accepted + 32'(accept_seen);
      merged <= merged + 32'(merge_sum);
      installed <= installed + 32'(install_sum);
      evicted <= evicted + 32'(evict_sum);
      flushed <= flushed + 32'(flush_sum);
      if (drop_valid) begin
        dropped <= dropped + 32'(drop_count);
      end
    end
  end

endmodule
