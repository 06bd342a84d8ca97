module agg_stats (
  input  logic         clk,
  input  logic         rst,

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

  // event registers
  logic       accept_seen;
  logic [3:0] merge_seen;
  logic [3:0] install_seen;
  logic [3:0] evict_seen;
  logic [3:0] flush_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_seen <= 1'b0;
      merge_seen <= '0;
      install_seen <= '0;
      evict_seen <= '0;
      flush_seen <= '0;
    end else begin
      accept_seen <= record_accepted;
      merge_seen <= stat_merge;
      install_seen <= stat_install;
      evict_seen <= stat_evict;
      flush_seen <= stat_flush;
    end
  end

  // counters
  logic [2:0] merge_sum;
  logic [2:0] install_sum;
  logic [2:0] evict_sum;
  logic [2:0] flush_sum;

  function automatic logic [2:0] ones(input logic [3:0] events);
    return 3'(events[0]) + 3'(events[1]) + 3'(events[2]) + 3'(events[3]);
  endfunction

  assign merge_sum = ones(merge_seen);
  assign install_sum = ones(install_seen);
  assign evict_sum = ones(evict_seen);
  assign flush_sum = ones(flush_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= '0;
      merged <= '0;
      installed <= '0;
      evicted <= '0;
      flushed <= '0;
      dropped <= '0;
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
