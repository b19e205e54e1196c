// Endpoint and selector index of each block, with the lane's error checks in decode order.
module txc_endpoint_predictor
  import txc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         slice_start,

  input  logic [10:0]  endpoint_count,
  input  logic [10:0]  selector_count,
  input  logic [6:0]   history_size,

  // resolved record
  input  logic         record_valid,
  input  logic         record_pred_new,
  input  logic         record_pred_repeat,
  input  logic [7:0]   record_pred_symbol,
  input  logic [10:0]  record_delta_symbol,
  input  logic [1:0]   record_sel_kind,
  input  logic [10:0]  record_sel_symbol,
  input  logic [30:0]  record_info,
  output logic         record_pop,

  // row buffer write of the current row
  output logic         write_request,
  output logic [7:0]   write_address,
  output logic [59:0]  write_data,
  input  logic         write_grant,

  // block indexes
  input  logic         block_ready,
  output logic         block_valid,
  output logic [9:0]   block_endpoint,
  output logic [9:0]   block_selector,
  output logic         block_flush,      // no block: the slice ended in an error
  output logic         block_last,

  output logic         error_valid,
  output logic [2:0]   error_class,
  output logic         halt
);

  localparam logic [1:0] KIND_SELECTOR = 2'd1;
  localparam logic [1:0] KIND_RUN = 2'd2;
  localparam logic [1:0] STAGE_PRED = 2'd0;
  localparam logic [1:0] STAGE_DELTA = 2'd1;

  // RECORD REGISTER
  // The record is registered first, so the history and endpoint logic start from flops. The
  // symbol range checks are taken here too, to keep them off the history write enables.
  logic        held_valid;
  logic        pred_new;
  logic        pred_repeat;
  logic [7:0]  pred_symbol;
  logic [10:0] delta_symbol;
  logic [1:0]  sel_kind;
  logic [10:0] sel_symbol;
  logic        sel_listed;        // the selector symbol is a codebook index
  logic [10:0] history_offset;
  logic        delta_invalid;
  logic        run_overrun;
  logic        history_invalid;
  logic [10:0] record_history_offset;
  logic        record_run;          // fields of record_info, placed as in the info unpacking below
  logic [6:0]  record_blocks_left;
  logic [30:0] info;
  logic        take;

  assign record_pop = record_valid && (!held_valid || take);
  assign record_history_offset = record_sel_symbol - selector_count;
  assign record_run = record_info[30];
  assign record_blocks_left = record_info[17:11];

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      held_valid <= 1'b0;
    end else if (record_pop) begin
      held_valid <= 1'b1;
    end else if (take) begin
      held_valid <= 1'b0;
    end
    if (record_pop) begin
      pred_new <= record_pred_new;
      pred_repeat <= record_pred_repeat;
      pred_symbol <= record_pred_symbol;
      delta_symbol <= record_delta_symbol;
      sel_kind <= record_sel_kind;
      sel_symbol <= record_sel_symbol;
      sel_listed <= record_sel_symbol < selector_count;
      history_offset <= record_history_offset;
      delta_invalid <= record_delta_symbol >= endpoint_count;
      run_overrun <= record_sel_kind == KIND_RUN
                     && {1'b0, record_sel_symbol[5:0]} + 7'd2 > record_blocks_left;
      history_invalid <= record_sel_kind == KIND_SELECTOR && !record_run
                         && record_sel_symbol >= selector_count
                         && record_history_offset >= {4'd0, history_size};
      info <= record_info;
    end
  end

  // RECORD FIELDS
  logic        run;
  logic [11:0] above;
  logic [6:0]  blocks_left;
  logic [2:0]  loop_error;
  logic [1:0]  loop_error_stage;
  logic        last;
  logic        row_first;
  logic        col_first;
  logic        row_odd;
  logic        col_odd;
  logic        row_end;

  assign {run, above, blocks_left, loop_error, loop_error_stage, last,
          row_first, col_first, row_odd, col_odd, row_end} = info;

  // STATE
  logic [9:0]  previous_endpoint;
  logic [9:0]  above_left;
  logic [7:0]  previous_symbol;
  logic [7:0]  group_symbol;
  logic        stopped;
  logic [2:0]  entry_position;
  logic [4:0][11:0] row_entries;
  logic [5:0]  history_index;
  logic [9:0]  history_value;
  logic [9:0]  history_first;
  logic        row_end_written;

  // PREDICTION
  logic [7:0]  symbol;
  logic [1:0]  prediction;
  logic [1:0]  below;
  logic [11:0] delta_sum;
  logic [9:0]  endpoint;
  logic [9:0]  selector;
  logic        add_selector;
  logic        use_history;
  logic [2:0]  error_now;

  always_comb begin
    if (pred_new) begin
      symbol = pred_symbol;
    end else if (pred_repeat) begin
      symbol = previous_symbol;
    end else begin
      symbol = group_symbol;
    end
    if (row_odd) begin
      prediction = above[11:10];
      below = 2'd0;
    end else if (col_odd) begin
      prediction = symbol[3:2];
      below = symbol[7:6];
    end else begin
      prediction = symbol[1:0];
      below = symbol[5:4];
    end

    delta_sum = {2'd0, previous_endpoint} + {1'b0, delta_symbol};
    case (prediction)
      2'd0: endpoint = previous_endpoint;
      2'd1: endpoint = above[9:0];
      2'd2: endpoint = above_left;
      default: begin
        if (delta_sum >= {1'b0, endpoint_count}) begin
          endpoint = 10'(delta_sum - {1'b0, endpoint_count});
        end else begin
          endpoint = delta_sum[9:0];
        end
      end
    endcase

    history_index = history_offset[5:0];
    add_selector = 1'b0;
    use_history = 1'b0;
    if (run) begin
      selector = history_first;
    end else if (sel_listed) begin
      selector = sel_symbol[9:0];
      add_selector = 1'b1;
    end else begin
      selector = history_value;
      use_history = 1'b1;
    end

    // Checks in the order the slice is decoded.
    error_now = LANE_ERR_NONE;
    if (loop_error != LANE_ERR_NONE && loop_error_stage == STAGE_PRED) begin
      error_now = loop_error;
    end else if ((prediction == 2'd0 && col_first)
                 || (prediction == 2'd1 && row_first)
                 || (prediction == 2'd2 && (row_first || col_first))) begin
      error_now = LANE_ERR_INVALID_PREDICTION;
    end else if (loop_error != LANE_ERR_NONE && loop_error_stage == STAGE_DELTA) begin
      error_now = loop_error;
    end else if (prediction == 2'd3 && delta_invalid) begin
      error_now = LANE_ERR_INVALID_SYMBOL;
    end else if (loop_error != LANE_ERR_NONE) begin
      error_now = loop_error;
    end else if (run_overrun) begin
      error_now = LANE_ERR_COUNT_OVERRUN;
    end else if (history_invalid) begin
      error_now = LANE_ERR_INVALID_SYMBOL;
    end
  end

  // HANDSHAKE
  // The block waits while the previous row word is still waiting for the port.
  assign take = held_valid && block_ready && !write_request && !stopped;

  txc_selector_history u_history (
    .clk          (clk),
    .rst          (rst),
    .clear        (slice_start),
    .history_size (history_size),
    .read_index   (history_index),
    .read_value   (history_value),
    .first_value  (history_first),
    .add          (take && error_now == LANE_ERR_NONE && add_selector),
    .add_value    (selector),
    .use_entry    (take && error_now == LANE_ERR_NONE && use_history)
  );

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      previous_endpoint <= 10'd0;
      above_left <= 10'd0;
      previous_symbol <= 8'd0;
      group_symbol <= 8'd0;
      stopped <= 1'b0;
      entry_position <= 3'd0;
      write_request <= 1'b0;
      write_address <= 8'd0;
      block_valid <= 1'b0;
      error_valid <= 1'b0;
      halt <= 1'b0;
    end else begin
      block_valid <= 1'b0;
      error_valid <= 1'b0;
      if (write_grant) begin
        write_request <= 1'b0;
      end
      if (take) begin
        block_valid <= 1'b1;
        block_endpoint <= endpoint;
        block_selector <= selector;
        block_last <= last;
        block_flush <= error_now != LANE_ERR_NONE;
        if (error_now != LANE_ERR_NONE) begin
          error_valid <= 1'b1;
          error_class <= error_now;
          halt <= 1'b1;
          stopped <= 1'b1;
        end else begin
          previous_endpoint <= endpoint;
          above_left <= above[9:0];
          if (pred_new) begin
            previous_symbol <= pred_symbol;
          end
          if (pred_new || pred_repeat) begin
            group_symbol <= symbol;
          end
          row_entries[entry_position] <= {below, endpoint};
          if (entry_position == 3'd4 || row_end) begin
            entry_position <= 3'd0;
            write_request <= 1'b1;
          end else begin
            entry_position <= entry_position + 3'd1;
          end
          if (last) begin
            stopped <= 1'b1;
          end
        end
      end
      if (write_grant) begin
        write_address <= row_end_written ? 8'd0 : write_address + 8'd1;
      end
    end
  end

  // The word address restarts after the last word of a row.
  always_ff @(posedge clk) begin
    if (take && (entry_position == 3'd4 || row_end)) begin
      row_end_written <= row_end;
    end
  end

  assign write_data = row_entries;

endmodule
