module agg_bank #(
  parameter int BANK_QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bcast_valid,
  input  logic [7:0]   bcast_slot,
  input  logic [223:0] bcast_record,
  output logic         credit_return,
  input  logic [15:0]  epoch,
  input  logic         walk_start,
  output logic         walk_busy,
  output logic         init_done,
  output logic         idle,
  output logic         emit_valid,
  output logic [239:0] emit_group,
  output logic         emit_flush,
  input  logic         emit_credit_return,
  output logic         stat_merge,
  output logic         stat_install,
  output logic         stat_evict,
  output logic         stat_flush
);

  logic         head_valid;
  logic [7:0]   head_slot;
  logic [223:0] head_record;
  logic         pop;
  logic         pipe_idle;
  logic         table_enable;
  logic         table_write;
  logic [7:0]   table_address;
  logic [127:0] key_sum_write_data;
  logic [127:0] key_sum_read_data;
  logic [127:0] count_write_data;
  logic [127:0] count_read_data;

  agg_bank_queue #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .push          (bcast_valid),
    .push_slot     (bcast_slot),
    .push_record   (bcast_record),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_record   (head_record),
    .credit_return (credit_return)
  );

  agg_bank_pipe u_pipe (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_record        (head_record),
    .pop                (pop),
    .epoch              (epoch),
    .walk_start         (walk_start),
    .walk_busy          (walk_busy),
    .init_done          (init_done),
    .pipe_idle          (pipe_idle),
    .emit_valid         (emit_valid),
    .emit_group         (emit_group),
    .emit_flush         (emit_flush),
    .emit_credit_return (emit_credit_return),
    .stat_merge         (stat_merge),
    .stat_install       (stat_install),
    .stat_evict         (stat_evict),
    .stat_flush         (stat_flush),
    .table_enable       (table_enable),
    .table_write        (table_write),
    .table_address      (table_address),
    .key_sum_write_data (key_sum_write_data),
    .count_write_data   (count_write_data),
    .key_sum_read_data  (key_sum_read_data),
    .count_read_data    (count_read_data)
  );

  // key and sum
  agg_table_ram u_key_sum_ram (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (key_sum_write_data),
    .read_data  (key_sum_read_data)
  );

  // count, min, max, valid and epoch
  agg_table_ram u_count_ram (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (count_write_data),
    .read_data  (count_read_data)
  );

  // a record in the broadcast register counts as pending
  assign idle = pipe_idle & ~head_valid & ~bcast_valid;

endmodule
