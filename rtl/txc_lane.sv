// One decode lane: ETC1S slice bits in, BC1 or BC4 lines out.
module txc_lane
  import txc_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // feed
  input  logic          open_valid,
  input  logic [56:0]   open_data,
  input  logic          word_valid,
  input  logic [239:0]  word_data,
  input  logic          word_last,
  input  logic          map_write_valid,
  input  logic [11:0]   map_place,
  input  logic [10:0]   map_symbol,
  input  logic          reg_write_valid,
  input  logic [7:0]    reg_row,
  input  logic [255:0]  reg_data,

  // status
  output logic          credit,
  output logic          done,
  output logic          busy,
  output logic          error_valid,
  output logic [2:0]    error_class,

  // lines
  output logic          line_valid,
  input  logic          line_ready,
  output logic [127:0]  line_data,
  output logic [31:0]   line_addr,
  output logic [7:0]    line_strb,
  output logic          line_last,

  // row buffer and symbol map
  output logic          rowbuf_ce,
  output logic          rowbuf_we,
  output logic [7:0]    rowbuf_addr,
  output logic [63:0]   rowbuf_wdata,
  input  logic [63:0]   rowbuf_rdata,
  output logic          map_ce,
  output logic          map_we,
  output logic [7:0]    map_addr,
  output logic [127:0]  map_wdata,
  input  logic [127:0]  map_rdata,

  // codebook crossbars
  output logic          ep_req_valid,
  output logic [9:0]    ep_req_index,
  input  logic          ep_req_grant,
  input  logic          ep_rsp_valid,
  input  logic [63:0]   ep_rsp_data,
  output logic          sel_req_valid,
  output logic [9:0]    sel_req_index,
  input  logic          sel_req_grant,
  input  logic          sel_rsp_valid,
  input  logic [31:0]   sel_rsp_data
);

  // SLICE OPEN
  // The slice starts a cycle after its open word, from a register of the lane's own, so that
  // the restart of every unit fans out from a local flop and reads the fields from flops. The
  // input FIFO restarts with the open word itself, because the first slice word may follow it
  // in the next cycle.
  logic        slice_start;
  logic [9:0]  width_m1;
  logic [9:0]  height_m1;
  logic        format_held;
  logic [31:0] line_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_start <= 1'b0;
    end else begin
      slice_start <= open_valid;
    end
    if (open_valid) begin
      width_m1 <= open_data[9:0];
      height_m1 <= open_data[19:10];
      format_held <= open_data[20];
      line_base <= open_data[52:21];
    end
  end

  // TABLES
  logic [3:0][15:0][16:0] limit;
  logic [3:0][15:0][11:0] offset;
  logic [256:0][1:0]      steering;
  logic [10:0]            endpoint_count;
  logic [10:0]            selector_count;
  logic [6:0]             history_size;
  logic [2:0]             special_valid;
  logic [2:0][15:0]       special_code;
  logic [2:0][15:0]       special_mask;
  logic                   tables_ready;

  txc_lane_tables u_tables (
    .clk             (clk),
    .rst             (rst),
    .reg_write_valid (reg_write_valid),
    .reg_row         (reg_row),
    .reg_data        (reg_data),
    .limit           (limit),
    .offset          (offset),
    .steering        (steering),
    .endpoint_count  (endpoint_count),
    .selector_count  (selector_count),
    .history_size    (history_size),
    .special_valid   (special_valid),
    .special_code    (special_code),
    .special_mask    (special_mask),
    .ready           (tables_ready)
  );

  // ROW BUFFER PORT
  // Priority: staged input word, predictor write, row-above read, input read. The staged
  // word must win so that it is written before the next word can arrive.
  logic        fifo_write_request;
  logic [7:0]  fifo_write_address;
  logic [63:0] fifo_write_data;
  logic        fifo_write_grant;
  logic        fifo_read_request;
  logic [7:0]  fifo_read_address;
  logic        fifo_read_grant;
  logic        row_write_request;
  logic [7:0]  row_write_address;
  logic [59:0] row_write_data;
  logic        row_write_grant;
  logic        above_read_request;
  logic [7:0]  above_read_address;
  logic        above_read_grant;

  assign fifo_write_grant = fifo_write_request;
  assign row_write_grant = row_write_request && !fifo_write_request;
  assign above_read_grant = above_read_request && !fifo_write_request && !row_write_request;
  assign fifo_read_grant = fifo_read_request && !fifo_write_request && !row_write_request
                           && !above_read_request;

  always_comb begin
    rowbuf_ce = fifo_write_request || row_write_request || above_read_request || fifo_read_request;
    rowbuf_we = fifo_write_request || row_write_request;
    if (fifo_write_request) begin
      rowbuf_addr = fifo_write_address;
      rowbuf_wdata = fifo_write_data;
    end else if (row_write_request) begin
      rowbuf_addr = row_write_address;
      rowbuf_wdata = {4'd0, row_write_data};
    end else if (above_read_request) begin
      rowbuf_addr = above_read_address;
      rowbuf_wdata = fifo_write_data;
    end else begin
      rowbuf_addr = fifo_read_address;
      rowbuf_wdata = fifo_write_data;
    end
  end

  // INPUT
  logic        decode_finished;
  logic        chunk_valid;
  logic [15:0] chunk_data;
  logic        chunk_take;
  logic        input_drained;

  txc_input_fifo u_input (
    .clk           (clk),
    .rst           (rst),
    .slice_start   (open_valid),
    .drain         (decode_finished),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .write_request (fifo_write_request),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .write_grant   (fifo_write_grant),
    .read_request  (fifo_read_request),
    .read_address  (fifo_read_address),
    .read_grant    (fifo_read_grant),
    .read_data     (rowbuf_rdata),
    .chunk_valid   (chunk_valid),
    .chunk_data    (chunk_data),
    .chunk_take    (chunk_take),
    .credit        (credit),
    .drained       (input_drained)
  );

  logic        above_valid;
  logic [11:0] above_entry;
  logic        above_pop;

  txc_above_buffer u_above (
    .clk           (clk),
    .rst           (rst),
    .slice_start   (slice_start),
    .width_m1      (width_m1),
    .word_written  (row_write_grant),
    .written_data  (row_write_data),
    .read_request  (above_read_request),
    .read_address  (above_read_address),
    .read_grant    (above_read_grant),
    .read_data     (rowbuf_rdata[59:0]),
    .entry_valid   (above_valid),
    .entry         (above_entry),
    .entry_pop     (above_pop)
  );

  // HUFFMAN DECODER
  logic        halt;
  logic        map_loading;
  logic        run_value_valid;
  logic [5:0]  run_value;
  logic [1:0]  record_free;
  logic        record_valid;
  logic        record_pred_new;
  logic        record_pred_repeat;
  logic [8:0]  record_pred_rank;
  logic        record_delta;
  logic [11:0] record_delta_offset;
  logic [11:0] record_delta_code;
  logic [1:0]  record_sel_kind;
  logic [11:0] record_sel_offset;
  logic [11:0] record_sel_code;
  logic        record_run;
  logic [11:0] record_above;
  logic [6:0]  record_blocks_left;
  logic [2:0]  record_error;
  logic [1:0]  record_error_stage;
  logic        record_last;
  logic        record_row_first;
  logic        record_col_first;
  logic        record_row_odd;
  logic        record_col_odd;
  logic        record_row_end;

  txc_huffman_decoder u_decoder (
    .clk                 (clk),
    .rst                 (rst),
    .slice_start         (slice_start),
    .tables_ready        (tables_ready && !map_loading),
    .halt                (halt),
    .width_m1            (width_m1),
    .height_m1           (height_m1),
    .limit               (limit),
    .prediction_offset   (offset[0]),
    .delta_offset        (offset[1]),
    .selector_offset     (offset[2]),
    .run_offset          (offset[3]),
    .steering            (steering),
    .special_valid       (special_valid),
    .special_code        (special_code),
    .special_mask        (special_mask),
    .chunk_valid         (chunk_valid),
    .chunk_data          (chunk_data),
    .chunk_take          (chunk_take),
    .above_valid         (above_valid),
    .above_entry         (above_entry),
    .above_pop           (above_pop),
    .run_value_valid     (run_value_valid),
    .run_value           (run_value),
    .record_free         (record_free),
    .record_valid        (record_valid),
    .record_pred_new     (record_pred_new),
    .record_pred_repeat  (record_pred_repeat),
    .record_pred_rank    (record_pred_rank),
    .record_delta        (record_delta),
    .record_delta_offset (record_delta_offset),
    .record_delta_code   (record_delta_code),
    .record_sel_kind     (record_sel_kind),
    .record_sel_offset   (record_sel_offset),
    .record_sel_code     (record_sel_code),
    .record_run          (record_run),
    .record_above        (record_above),
    .record_blocks_left  (record_blocks_left),
    .record_error        (record_error),
    .record_error_stage  (record_error_stage),
    .record_last         (record_last),
    .record_row_first    (record_row_first),
    .record_col_first    (record_col_first),
    .record_row_odd      (record_row_odd),
    .record_col_odd      (record_col_odd),
    .record_row_end      (record_row_end),
    .finished            (decode_finished)
  );

  // SYMBOL LOOKUP
  logic        head_valid;
  logic        head_pred_new;
  logic        head_pred_repeat;
  logic [7:0]  head_pred_symbol;
  logic [10:0] head_delta_symbol;
  logic [1:0]  head_sel_kind;
  logic [10:0] head_sel_symbol;
  logic [30:0] head_info;
  logic        head_pop;

  txc_symbol_lookup u_lookup (
    .clk                (clk),
    .rst                (rst),
    .slice_start        (slice_start),
    .halt               (halt),
    .push               (record_valid),
    .push_pred_new      (record_pred_new),
    .push_pred_repeat   (record_pred_repeat),
    .push_pred_rank     (record_pred_rank),
    .push_delta         (record_delta),
    .push_delta_offset  (record_delta_offset),
    .push_delta_code    (record_delta_code),
    .push_sel_kind      (record_sel_kind),
    .push_sel_offset    (record_sel_offset),
    .push_sel_code      (record_sel_code),
    .push_info          ({record_run, record_above, record_blocks_left, record_error,
                          record_error_stage, record_last, record_row_first, record_col_first,
                          record_row_odd, record_col_odd, record_row_end}),
    .free               (record_free),
    .head_valid         (head_valid),
    .head_pred_new      (head_pred_new),
    .head_pred_repeat   (head_pred_repeat),
    .head_pred_symbol   (head_pred_symbol),
    .head_delta_symbol  (head_delta_symbol),
    .head_sel_kind      (head_sel_kind),
    .head_sel_symbol    (head_sel_symbol),
    .head_info          (head_info),
    .head_pop           (head_pop),
    .run_value_valid    (run_value_valid),
    .run_value          (run_value),
    .loading            (map_loading),
    .map_write_valid    (map_write_valid),
    .map_place          (map_place),
    .map_symbol         (map_symbol),
    .map_ce             (map_ce),
    .map_we             (map_we),
    .map_addr           (map_addr),
    .map_wdata          (map_wdata),
    .map_rdata          (map_rdata)
  );

  // ENDPOINT AND SELECTOR
  logic        block_ready;
  logic        block_valid;
  logic [9:0]  block_endpoint;
  logic [9:0]  block_selector;
  logic        block_flush;
  logic        block_last;

  txc_endpoint_predictor u_predictor (
    .clk                 (clk),
    .rst                 (rst),
    .slice_start         (slice_start),
    .endpoint_count      (endpoint_count),
    .selector_count      (selector_count),
    .history_size        (history_size),
    .record_valid        (head_valid),
    .record_pred_new     (head_pred_new),
    .record_pred_repeat  (head_pred_repeat),
    .record_pred_symbol  (head_pred_symbol),
    .record_delta_symbol (head_delta_symbol),
    .record_sel_kind     (head_sel_kind),
    .record_sel_symbol   (head_sel_symbol),
    .record_info         (head_info),
    .record_pop          (head_pop),
    .write_request       (row_write_request),
    .write_address       (row_write_address),
    .write_data          (row_write_data),
    .write_grant         (row_write_grant),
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

  // FETCH AND LINES
  logic [7:0]  slot_busy;
  logic        slot_reserve;
  logic [2:0]  slot_reserve_index;
  logic        write_valid;
  logic [2:0]  write_slot;
  logic [63:0] write_data;
  logic        write_last;
  logic        write_flush;
  logic        lines_finished;

  txc_block_fetch u_fetch (
    .clk                (clk),
    .rst                (rst),
    .slice_start        (slice_start),
    .format             (format_held),
    .block_valid        (block_valid),
    .block_endpoint     (block_endpoint),
    .block_selector     (block_selector),
    .block_flush        (block_flush),
    .block_last         (block_last),
    .block_ready        (block_ready),
    .ep_req_valid       (ep_req_valid),
    .ep_req_index       (ep_req_index),
    .ep_req_grant       (ep_req_grant),
    .ep_rsp_valid       (ep_rsp_valid),
    .ep_rsp_data        (ep_rsp_data),
    .sel_req_valid      (sel_req_valid),
    .sel_req_index      (sel_req_index),
    .sel_req_grant      (sel_req_grant),
    .sel_rsp_valid      (sel_rsp_valid),
    .sel_rsp_data       (sel_rsp_data),
    .slot_busy          (slot_busy),
    .slot_reserve       (slot_reserve),
    .slot_reserve_index (slot_reserve_index),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .write_data         (write_data),
    .write_last         (write_last),
    .write_flush        (write_flush)
  );

  txc_line_buffer u_lines (
    .clk                (clk),
    .rst                (rst),
    .slice_start        (slice_start),
    .line_base          (line_base),
    .slot_busy          (slot_busy),
    .slot_reserve       (slot_reserve),
    .slot_reserve_index (slot_reserve_index),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .write_data         (write_data),
    .write_last         (write_last),
    .write_flush        (write_flush),
    .line_valid         (line_valid),
    .line_ready         (line_ready),
    .line_data          (line_data),
    .line_addr          (line_addr),
    .line_strb          (line_strb),
    .line_last          (line_last),
    .finished           (lines_finished)
  );

  // SLICE END
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (open_valid) begin
        busy <= 1'b1;
      end else if (busy && !done && decode_finished && lines_finished && input_drained) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
