module agg_bank_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [7:0]   head_slot,
  input  logic [223:0] head_record,
  output logic         pop,
  input  logic [15:0]  epoch,
  input  logic         walk_start,
  output logic         walk_busy,
  output logic         init_done,
  output logic         pipe_idle,
  output logic         emit_valid,
  output logic [239:0] emit_group,
  output logic         emit_flush,
  input  logic         emit_credit_return,
  output logic         stat_merge,
  output logic         stat_install,
  output logic         stat_evict,
  output logic         stat_flush,
  output logic         table_enable,
  output logic         table_write,
  output logic [7:0]   table_address,
  output logic [127:0] key_sum_write_data,
  output logic [127:0] count_write_data,
  input  logic [127:0] key_sum_read_data,
  input  logic [127:0] count_read_data
);

  localparam int EMIT_QUEUE_DEPTH = 4;
  localparam int CREDIT_WIDTH = $clog2(EMIT_QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [31:0] max;
    logic [31:0] min;
    logic [31:0] count;
    logic [63:0] sum;
    logic [63:0] key;
  } record_t;

  // the low 240 bits are the group bus layout
  typedef struct packed {
    logic        valid;
    logic [15:0] epoch;
    record_t     data;
  } entry_t;

  logic [14:0]             unused_count_bits;
  logic                    init_busy;
  logic [7:0]              init_index;
  logic                    walk_active;
  logic [7:0]              walk_index;
  logic [1:0]              walk_wait;
  logic [CREDIT_WIDTH-1:0] free_credits;
  logic                    release_credit;
  logic [CREDIT_WIDTH-1:0] credits_kept;

  logic                    port_free;
  logic [2:0]              head_match;
  logic [2:0]              walker_match;
  logic [1:0]              head_distance;
  logic [1:0]              walker_distance;
  logic                    record_hold;
  logic                    record_credit;
  logic                    head_eligible;
  logic                    head_issue;
  logic                    walker_issue;
  logic                    issue;
  logic [7:0]              issue_slot;
  logic [1:0]              issue_distance;
  logic                    issue_read;
  logic [7:0]              read_slot;

  logic                    s1_clk;
  logic                    s1_valid;
  logic                    s1_walker;
  logic [1:0]              s1_distance;
  logic [7:0]              s1_slot;
  record_t                 s1_record;
  entry_t                  table_entry;
  logic [63:0]             s1_source_key;
  logic                    s1_source_valid;
  logic                    s1_source_current;
  logic                    s1_key_equal;
  logic                    s1_merge;

  entry_t                  s1_source;
  logic                    far_clk;
  entry_t                  s2_far_source;
  logic                    s2_clk;
  logic                    s2_valid;
  logic                    s2_walker;
  logic                    s2_near;
  logic                    s2_add_near;
  logic                    s2_add_far;
  logic                    s2_source_current;
  logic                    s2_merge;
  logic                    s2_evict;
  logic                    s2_flush;
  logic [7:0]              s2_slot;
  record_t                 s2_record;
  entry_t                  s2_source;
  entry_t                  s2_result;
  logic [63:0]             source_sum;
  logic [31:0]             source_count;
  logic [31:0]             merged_min;
  logic [31:0]             merged_max;

  logic                    s3_clk;
  logic                    s3_valid;
  logic                    s3_store;
  logic [7:0]              s3_slot;
  entry_t                  s3_entry;
  logic                    written_clk;
  entry_t                  written_entry;

  // init walk
  assign init_busy = ~init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done  <= 1'b0;
      init_index <= '0;
    end else if (init_busy) begin
      init_done  <= init_index == 8'd255;
      init_index <= init_index + 8'd1;
    end
  end

  // flush walk
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_index  <= '0;
      walk_wait   <= '0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      walk_index  <= '0;
      walk_wait   <= 2'd3;
    end else if (walker_issue) begin
      walk_active <= walk_index != 8'd255;
      walk_index  <= walk_index + 8'd1;
      walk_wait   <= 2'd0;
    end else if (walk_wait != 2'd3) begin
      walk_wait <= walk_wait + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b0;
    end else begin
      walk_busy <= walk_start | walk_active | s1_walker | s2_walker;
    end
  end

  // emission credits
  always_ff @(posedge clk) begin
    if (rst) begin
      free_credits <= CREDIT_WIDTH'(EMIT_QUEUE_DEPTH);
    end else begin
      free_credits <= issue ? credits_kept - CREDIT_WIDTH'(1) : credits_kept;
    end
  end

  assign credits_kept = free_credits + CREDIT_WIDTH'(release_credit) + CREDIT_WIDTH'(emit_credit_return);

  // s0 slot compare
  assign head_match   = {s3_valid & (s3_slot == head_slot), s2_valid & (s2_slot == head_slot), s1_valid & (s1_slot == head_slot)};
  assign walker_match = {s3_valid & (s3_slot == walk_index), s2_valid & (s2_slot == walk_index), s1_valid & (s1_slot == walk_index)};

  always_comb begin
    if (head_match[0]) begin
      head_distance = 2'd1;
    end else if (head_match[1]) begin
      head_distance = 2'd2;
    end else if (head_match[2]) begin
      head_distance = 2'd3;
    end else begin
      head_distance = 2'd0;
    end
    if (walker_match[0]) begin
      walker_distance = 2'd1;
    end else if (walker_match[1]) begin
      walker_distance = 2'd2;
    end else if (walker_match[2]) begin
      walker_distance = 2'd3;
    end else begin
      walker_distance = 2'd0;
    end
  end

  // s0 issue
  // during a walk the head is held in the cycle after a walker issue and once
  // the walker has waited three cycles, and records leave the walker one credit.
  // the walker then finds the port free within four cycles, also after a credit stall
  assign port_free     = ~s3_store;
  assign record_hold   = s1_walker | (walk_active & walk_wait == 2'd3);
  assign record_credit = walk_active ? free_credits > CREDIT_WIDTH'(1) : free_credits != '0;
  assign head_eligible = head_valid & init_done & ~record_hold & record_credit;
  assign head_issue    = head_eligible & (port_free | head_distance != 2'd0);
  assign walker_issue  = walk_active & ~head_issue & free_credits != '0 & (port_free | walker_distance != 2'd0);

  assign issue          = head_issue | walker_issue;
  assign issue_slot     = walker_issue ? walk_index : head_slot;
  assign issue_distance = walker_issue ? walker_distance : head_distance;
  assign issue_read     = issue & issue_distance == 2'd0;
  assign pop            = head_issue;

  // table port
  // with the port free an eligible head always issues, so the read address
  // does not wait for the slot compare
  assign read_slot     = head_eligible ? head_slot : walk_index;
  assign table_enable  = init_busy | s3_store | issue_read;
  assign table_write   = init_busy | s3_store;
  assign table_address = init_busy ? init_index : s3_store ? s3_slot : read_slot;

  assign key_sum_write_data = s3_entry[127:0];
  assign count_write_data   = {15'd0, s3_entry.epoch, s3_entry.valid & init_done, s3_entry[223:128]};
  assign table_entry        = {count_read_data[96], count_read_data[112:97], count_read_data[95:0], key_sum_read_data};
  assign unused_count_bits  = count_read_data[127:113];

  // s1 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid    <= 1'b0;
      s1_walker   <= 1'b0;
      s1_distance <= '0;
    end else begin
      s1_valid    <= issue;
      s1_walker   <= walker_issue;
      s1_distance <= issue_distance;
    end
  end

  agg_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (rst) begin
      s1_slot   <= '0;
      s1_record <= '0;
    end else begin
      s1_slot   <= issue_slot;
      s1_record <= head_record;
    end
  end

  // s1 source lookahead
  // every source but the operation one ahead is known in s1, so it is captured
  // here with its key compare and s2 only chooses it or the s3 result. the
  // operation one ahead is always a record (the head is held after a walker
  // issue), so its result holds the record key and the current epoch
  always_comb begin
    case (s1_distance)
      2'd2: s1_source = s3_entry;
      2'd3: s1_source = written_entry;
      default: s1_source = table_entry;
    endcase
    if (s1_distance == 2'd1) begin
      s1_source_key     = s2_record.key;
      s1_source_valid   = 1'b1;
      s1_source_current = 1'b1;
    end else begin
      s1_source_key     = s1_source.data.key;
      s1_source_valid   = s1_source.valid;
      s1_source_current = s1_source.epoch == epoch;
    end
  end

  assign s1_key_equal = s1_source_key == s1_record.key;
  assign s1_merge     = s1_valid & ~s1_walker & s1_source_valid & s1_source_current & s1_key_equal;

  // s2 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid          <= 1'b0;
      s2_walker         <= 1'b0;
      s2_near           <= 1'b0;
      s2_add_near       <= 1'b0;
      s2_add_far        <= 1'b0;
      s2_source_current <= 1'b0;
      s2_merge          <= 1'b0;
      s2_evict          <= 1'b0;
      s2_flush          <= 1'b0;
    end else begin
      s2_valid          <= s1_valid;
      s2_walker         <= s1_walker;
      s2_near           <= s1_distance == 2'd1;
      s2_add_near       <= (s1_merge | s1_walker) & s1_distance == 2'd1;
      s2_add_far        <= (s1_merge | s1_walker) & s1_distance != 2'd1;
      s2_source_current <= s1_source_current;
      s2_merge          <= s1_merge;
      s2_evict          <= s1_valid & ~s1_walker & s1_source_valid & ~(s1_source_current & s1_key_equal);
      s2_flush          <= s1_walker & s1_source_valid & ~s1_source_current;
    end
  end

  agg_clock_gate u_far_gate (
    .clk         (clk),
    .enable      (s1_valid & s1_distance != 2'd1),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  always_ff @(posedge far_clk) begin
    if (rst) begin
      s2_far_source <= '0;
    end else begin
      s2_far_source <= s1_source;
    end
  end

  agg_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (rst) begin
      s2_slot   <= '0;
      s2_record <= '0;
    end else begin
      s2_slot   <= s1_slot;
      // a walker carries a zero record so that its sum and count pass the adders unchanged
      s2_record <= s1_walker ? '0 : s1_record;
    end
  end

  // s2 source select
  assign s2_source = s2_near ? s3_entry : s2_far_source;

  // s2 merge
  // an install clears the source operand instead of selecting after the adder,
  // which keeps the s3 to s2 loop at one select and one adder
  assign source_sum   = ({64{s2_add_near}} & s3_entry.data.sum) | ({64{s2_add_far}} & s2_far_source.data.sum);
  assign source_count = ({32{s2_add_near}} & s3_entry.data.count) | ({32{s2_add_far}} & s2_far_source.data.count);
  assign merged_min   = ($signed(s2_source.data.min) < $signed(s2_record.min)) ? s2_source.data.min : s2_record.min;
  assign merged_max   = ($signed(s2_source.data.max) > $signed(s2_record.max)) ? s2_source.data.max : s2_record.max;

  always_comb begin
    s2_result.data.sum   = source_sum + s2_record.sum;
    s2_result.data.count = source_count + s2_record.count;
    if (s2_walker) begin
      s2_result.valid    = s2_source.valid & s2_source_current;
      s2_result.epoch    = s2_source.epoch;
      s2_result.data.key = s2_source.data.key;
      s2_result.data.min = s2_source.data.min;
      s2_result.data.max = s2_source.data.max;
    end else if (s2_merge) begin
      s2_result.valid    = 1'b1;
      s2_result.epoch    = epoch;
      s2_result.data.key = s2_record.key;
      s2_result.data.min = merged_min;
      s2_result.data.max = merged_max;
    end else begin
      s2_result.valid    = 1'b1;
      s2_result.epoch    = epoch;
      s2_result.data.key = s2_record.key;
      s2_result.data.min = s2_record.min;
      s2_result.data.max = s2_record.max;
    end
  end

  assign release_credit = s2_valid & ~s2_evict & ~s2_flush;

  // s3 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid     <= 1'b0;
      s3_store     <= 1'b0;
      emit_valid   <= 1'b0;
      emit_flush   <= 1'b0;
      stat_merge   <= 1'b0;
      stat_install <= 1'b0;
      stat_evict   <= 1'b0;
      stat_flush   <= 1'b0;
    end else begin
      s3_valid     <= s2_valid;
      s3_store     <= s2_valid & (~s2_walker | s2_flush);
      emit_valid   <= s2_evict | s2_flush;
      emit_flush   <= s2_flush;
      stat_merge   <= s2_merge;
      stat_install <= s2_valid & ~s2_walker & ~s2_merge;
      stat_evict   <= s2_evict;
      stat_flush   <= s2_flush;
    end
  end

  agg_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (rst) begin
      s3_slot    <= '0;
      s3_entry   <= '0;
      emit_group <= '0;
    end else begin
      s3_slot    <= s2_slot;
      s3_entry   <= s2_result;
      emit_group <= s2_source[239:0];
    end
  end

  // last written entry
  agg_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (rst) begin
      written_entry <= '0;
    end else begin
      written_entry <= s3_entry;
    end
  end

  assign pipe_idle = init_done & ~walk_busy & ~s1_valid & ~s2_valid & ~s3_valid;

endmodule
