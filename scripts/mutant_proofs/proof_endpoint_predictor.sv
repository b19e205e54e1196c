// Endpoint predictor fed only records in which a block at an even row and column has a new or repeated symbol.
module proof_endpoint_predictor (
  input  logic         clk,
  input  logic         rst,
  input  logic         slice_start,
  input  logic [10:0]  endpoint_count,
  input  logic [10:0]  selector_count,
  input  logic [6:0]   history_size,
  input  logic         record_valid,
  input  logic         record_pred_new,
  input  logic         record_pred_repeat,
  input  logic [7:0]   record_pred_symbol,
  input  logic [10:0]  record_delta_symbol,
  input  logic [1:0]   record_sel_kind,
  input  logic [10:0]  record_sel_symbol,
  input  logic [30:0]  record_info,
  output logic         record_pop,
  output logic         write_request,
  output logic [7:0]   write_address,
  output logic [59:0]  write_data,
  input  logic         write_grant,
  input  logic         block_ready,
  output logic         block_valid,
  output logic [9:0]   block_endpoint,
  output logic [9:0]   block_selector,
  output logic         block_flush,
  output logic         block_last,
  output logic         error_valid,
  output logic [2:0]   error_class,
  output logic         halt
);

  // Bits 2 and 1 of the record's info are row_odd and col_odd.
  logic group_start;
  logic pred_repeat;

  assign group_start = !record_info[2] && !record_info[1];
  assign pred_repeat = record_pred_repeat || (group_start && !record_pred_new);

  txc_endpoint_predictor u_predictor (
    .clk                 (clk),
    .rst                 (rst),
    .slice_start         (slice_start),
    .endpoint_count      (endpoint_count),
    .selector_count      (selector_count),
    .history_size        (history_size),
    .record_valid        (record_valid),
    .record_pred_new     (record_pred_new),
    .record_pred_repeat  (pred_repeat),
    .record_pred_symbol  (record_pred_symbol),
    .record_delta_symbol (record_delta_symbol),
    .record_sel_kind     (record_sel_kind),
    .record_sel_symbol   (record_sel_symbol),
    .record_info         (record_info),
    .record_pop          (record_pop),
    .write_request       (write_request),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_grant         (write_grant),
    .block_ready         (block_ready),
    .block_valid         (block_valid),
    .block_endpoint      (block_endpoint),
    .block_selector      (block_selector),
    .block_flush         (block_flush),
    .block_last          (block_last),
    .error_valid         (error_valid),
    .error_class         (error_class),
    .halt                (halt)
  );

endmodule
