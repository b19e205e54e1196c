// Table builder: decodes a file's global sections and writes its tables to the loading tiles.
module txc_table_builder
  import txc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [239:0] header_payload,

  input  logic         global_valid,
  output logic         global_ready,
  input  logic [239:0] global_data,

  output logic         feed_req_valid,
  input  logic         feed_req_ready,
  output logic [2:0]   feed_req_op,
  output logic [11:0]  feed_req_addr,
  output logic [255:0] feed_req_data,

  output logic         done,
  output logic         error,
  output logic         busy
);

  typedef enum logic [3:0] {
    IDLE,
    ENDPOINT_TABLE,
    ENDPOINT_GREY,
    ENDPOINT_DECODE,
    SELECTOR_OPEN,
    SELECTOR_FLAGS,
    SELECTOR_TABLE,
    SELECTOR_DECODE,
    SLICE_OPEN,
    SLICE_TABLE,
    SCALARS,
    FINISH,
    FILE_WAIT,
    FAIL
  } state_t;

  typedef enum logic [3:0] {
    TABLE_LENGTHS,
    TABLE_FLUSH,
    TABLE_HISTORY,
    TABLE_BUILD,
    TABLE_CHECK,
    TABLE_LIMITS_LOW,
    TABLE_LIMITS_HIGH,
    TABLE_OFFSETS,
    TABLE_SLOT,
    TABLE_SCAN,
    TABLE_PAD,
    TABLE_STEERING
  } step_t;

  state_t      state;
  step_t       step;
  logic        step_entry;                // first cycle of a step
  logic [1:0]  table_index;
  logic [1:0]  slot_row_index;
  logic        fail;
  logic        fail_seen;                 // a check failed in the cycle before
  logic        failed;
  logic        sub_cancel;                // returns the sub-units to idle after a failure
  logic        scan_done_seen;

  // FILE HEADER
  logic [3:0]  file_number;
  logic [10:0] endpoint_count;
  logic [10:0] selector_count;
  logic        header_bad;
  logic        unused_header;             // tile mask and reserved bits are the dispatcher's

  assign unused_header = ^{header_payload[239:68], header_payload[5:0]};
  assign header_bad = header_payload[20:10] == 11'd0 || header_payload[20:10] > 11'd1024 ||
                      header_payload[31:21] == 11'd0 || header_payload[31:21] > 11'd1024;

  // BIT READER
  logic [15:0] window;
  logic [15:0] window_length;
  logic [15:0] window_huffman;
  logic        window_valid;
  logic [4:0]  consume_count;
  logic [4:0]  length_consume;
  logic        huffman_take;
  logic [16:0] huffman_select;
  logic [4:0]  field_consume;
  logic        next_section;
  logic [1:0]  section;
  logic        section_open;
  logic        all_consumed;
  logic        reader_cancel;

  assign consume_count = length_consume | field_consume;

  txc_builder_bit_reader u_bit_reader (
    .clk          (clk),
    .rst          (rst),
    .start        (state == IDLE && start),
    .section_words(header_payload[67:32]),
    .cancel       (reader_cancel),
    .global_valid (global_valid),
    .global_ready (global_ready),
    .global_data  (global_data),
    .window       (window),
    .window_length(window_length),
    .window_huffman(window_huffman),
    .window_valid (window_valid),
    .consume_count(consume_count),
    .consume_take (huffman_take),
    .consume_select(huffman_select),
    .next_section (next_section),
    .section      (section),
    .section_open (section_open),
    .all_consumed (all_consumed)
  );

  // CODE BUILDER
  logic         count_clear;
  logic         count_add;
  logic [4:0]   count_length;
  logic [10:0]  count_amount;
  logic         length_build;
  logic         table_build;
  logic [11:0]  build_base;
  logic         build_ready;
  logic [151:0] limits;
  logic [191:0] offsets;
  logic [15:0]  used_lengths;
  logic [10:0]  used_count;
  logic         oversubscribed;

  txc_builder_code_builder u_code_builder (
    .clk           (clk),
    .rst           (rst),
    .cancel        (sub_cancel),
    .clear         (count_clear),
    .add_valid     (count_add),
    .add_length    (count_length),
    .add_amount    (count_amount),
    .build         (length_build || table_build),
    .base          (length_build ? 12'd0 : build_base),
    .ready         (build_ready),
    .limits        (limits),
    .offsets       (offsets),
    .used_lengths  (used_lengths),
    .used_count    (used_count),
    .oversubscribed(oversubscribed)
  );

  // LIMIT AND OFFSET VIEWS
  logic [16*17-1:0] full_limits;
  logic [48:0]      length_offsets;
  logic [127:0]     lookup_offsets;
  logic [79:0]      slot_offsets;
  logic [239:0]     slot_image;
  logic [79:0]      slot_row;

  for (genvar l = 1; l <= 16; l++) begin : g_views
    localparam int POSITION = (l - 1) * (l + 2) / 2;
    if (l == 16) begin : g_full
      assign full_limits[17 * (l - 1) +: 17] = limits[POSITION +: 17];
    end else begin : g_shifted
      assign full_limits[17 * (l - 1) +: 17] = {limits[POSITION +: l + 1], (16 - l)'(0)};
    end
    if (l <= 7) begin : g_length
      assign length_offsets[7 * (l - 1) +: 7] = offsets[12 * (l - 1) +: 7];
    end
    assign lookup_offsets[8 * (l - 1) +: 8] = offsets[12 * (l - 1) +: 8];
    assign slot_offsets[5 * (l - 1) +: 5] = offsets[12 * (l - 1) +: 5];
  end

  assign slot_image = {8'd0, slot_offsets, limits};

  always_comb begin
    case (slot_row_index)
      2'd0:    slot_row = slot_image[79:0];
      2'd1:    slot_row = slot_image[159:80];
      default: slot_row = slot_image[239:160];
    endcase
  end

  // LENGTH DECODER
  logic        length_start;
  logic        length_done;
  logic        length_error;
  logic [10:0] symbol_count;
  logic [10:0] max_count;
  logic        exact_257;
  logic        write_valid;
  logic [4:0]  write_value;
  logic [7:0]  write_count;
  logic        write_ready;

  txc_builder_length_decoder u_length_decoder (
    .clk          (clk),
    .rst          (rst),
    .start        (length_start),
    .cancel       (sub_cancel),
    .max_count    (max_count),
    .exact_257    (exact_257),
    .done         (length_done),
    .error        (length_error),
    .symbol_count (symbol_count),
    .window       (window_length),
    .window_valid (window_valid),
    .consume_count(length_consume),
    .count_clear  (count_clear),
    .count_add    (count_add),
    .count_length (count_length),
    .count_amount (count_amount),
    .build        (length_build),
    .build_ready  (build_ready),
    .oversubscribed(oversubscribed),
    .limits       (limits[34:0]),
    .offsets      (length_offsets),
    .write_valid  (write_valid),
    .write_value  (write_value),
    .write_count  (write_count),
    .write_ready  (write_ready)
  );

  // LENGTH STORE
  logic         codebook_mode;
  logic [1:0]   ring_size;
  logic         store_flush;
  logic         rotate;
  logic [79:0]  bottom_row;
  logic         map_start;
  logic         map_push;
  logic         map_pad;
  logic [5:0]   map_rows;
  logic [31:0]  map_select;
  logic [2:0]   map_entry_index;
  logic [7:0]   map_read;
  logic         slot_push;
  logic [719:0] slot_rows;
  logic [7:0]   map_byte;

  assign codebook_mode = state != SLICE_OPEN && state != SLICE_TABLE;

  always_comb begin
    if (symbol_count <= 11'd256) begin
      ring_size = 2'd0;
    end else if (symbol_count <= 11'd512) begin
      ring_size = 2'd1;
    end else begin
      ring_size = 2'd2;
    end
  end

  txc_builder_length_store u_length_store (
    .clk          (clk),
    .rst          (rst),
    .codebook_mode(codebook_mode),
    .ring_size    (ring_size),
    .table_start  (length_start),
    .write_valid  (write_valid),
    .write_value  (write_value),
    .write_count  (write_count),
    .write_ready  (write_ready),
    .flush        (store_flush),
    .rotate       (rotate),
    .bottom_row   (bottom_row),
    .map_start    (map_start),
    .map_push     (map_push),
    .map_symbol   (map_byte),
    .map_pad      (map_pad),
    .map_rows     (map_rows),
    .map_select   (map_select),
    .map_entry_index(map_entry_index),
    .map_read     (map_read),
    .slot_push    (slot_push),
    .slot_row     (slot_row),
    .slot_rows    (slot_rows)
  );

  // RANK SCAN
  logic        scan_start;
  logic        scan_done;
  logic        emit_valid;
  logic        emit_ready;
  logic [10:0] emit_symbol;
  logic [10:0] emit_rank;
  logic        emit;

  txc_builder_rank_scan u_rank_scan (
    .clk         (clk),
    .rst         (rst),
    .cancel      (sub_cancel),
    .start       (scan_start),
    .symbol_count(symbol_count),
    .ring_size   (ring_size),
    .used_lengths(used_lengths),
    .used_count  (used_count),
    .done        (scan_done),
    .bottom_row  (bottom_row),
    .rotate      (rotate),
    .emit_valid  (emit_valid),
    .emit_ready  (emit_ready),
    .emit_symbol (emit_symbol),
    .emit_rank   (emit_rank)
  );

  assign emit = emit_valid && emit_ready;

  // CODEBOOK DECODER
  logic       request_valid;
  logic [1:0] request_slot;
  logic [1:0] next_slot;
  logic       request_raw;
  logic       request_ready;
  logic       decoder_hold;
  logic       symbol_valid;
  logic [7:0] symbol;
  logic       decoder_error;

  txc_builder_huffman_decoder u_huffman_decoder (
    .clk            (clk),
    .rst            (rst),
    .cancel         (sub_cancel),
    .request_valid  (request_valid),
    .request_slot   (request_slot),
    .next_slot      (next_slot),
    .request_raw    (request_raw),
    .request_ready  (request_ready),
    .hold           (decoder_hold),
    .window         (window_huffman),
    .window_valid   (window_valid),
    .consume_take   (huffman_take),
    .consume_select (huffman_select),
    .slot_rows      (slot_rows),
    .builder_limits (limits),
    .builder_offsets(lookup_offsets),
    .map_wide       (state == SELECTOR_DECODE),
    .map_select     (map_select),
    .map_entry_index(map_entry_index),
    .map_read       (map_read),
    .symbol_valid   (symbol_valid),
    .symbol         (symbol),
    .error          (decoder_error)
  );

  // ENDPOINT AND SELECTOR DECODERS
  logic        endpoint_start;
  logic        endpoint_done;
  logic        endpoint_request;
  logic [1:0]  endpoint_slot;
  logic [1:0]  endpoint_next_slot;
  logic        endpoint_hold;
  logic        selector_start;
  logic        selector_done;
  logic        selector_request;
  logic        selector_raw;
  logic        selector_hold;
  logic        raw_selectors;
  logic        fill_ready;
  logic        entry_write;
  logic [1:0]  entry_slot;
  logic [49:0] entry;
  logic        endpoint_send;
  logic [7:0]  endpoint_row;
  logic        byte_write;
  logic [3:0]  byte_index;
  logic [7:0]  byte_value;
  logic        selector_send;
  logic [7:0]  selector_row;

  txc_builder_endpoint_decoder u_endpoint_decoder (
    .clk           (clk),
    .rst           (rst),
    .cancel        (sub_cancel),
    .start         (endpoint_start),
    .endpoint_count(endpoint_count),
    .grey          (window[0]),
    .done          (endpoint_done),
    .request_valid (endpoint_request),
    .request_slot  (endpoint_slot),
    .next_slot     (endpoint_next_slot),
    .request_ready (request_ready),
    .symbol_valid  (symbol_valid && state == ENDPOINT_DECODE),
    .symbol        (symbol[4:0]),
    .hold          (endpoint_hold),
    .fill_ready    (fill_ready),
    .entry_write   (entry_write),
    .entry_slot    (entry_slot),
    .entry         (entry),
    .row_send      (endpoint_send),
    .row           (endpoint_row)
  );

  txc_builder_selector_decoder u_selector_decoder (
    .clk           (clk),
    .rst           (rst),
    .cancel        (sub_cancel),
    .start         (selector_start),
    .selector_count(selector_count),
    .raw           (raw_selectors),
    .done          (selector_done),
    .request_valid (selector_request),
    .request_raw   (selector_raw),
    .request_ready (request_ready),
    .symbol_valid  (symbol_valid && state == SELECTOR_DECODE),
    .symbol        (symbol),
    .hold          (selector_hold),
    .fill_ready    (fill_ready),
    .byte_write    (byte_write),
    .byte_index    (byte_index),
    .byte_value    (byte_value),
    .row_send      (selector_send),
    .row           (selector_row)
  );

  always_comb begin
    request_valid = 1'b0;
    request_slot = 2'd3;
    next_slot = 2'd3;
    request_raw = 1'b0;
    decoder_hold = 1'b0;
    if (state == ENDPOINT_DECODE) begin
      request_valid = endpoint_request;
      request_slot = endpoint_slot;
      next_slot = endpoint_next_slot;
      decoder_hold = endpoint_hold;
    end else if (state == SELECTOR_DECODE) begin
      request_valid = selector_request;
      request_raw = selector_raw;
      decoder_hold = selector_hold;
    end
  end

  // SPECIAL RANKS AND STEERING
  // The run symbol is selector count + history size, and table 2 may hold at most one symbol
  // more than that, so the run symbol is either the last symbol of table 2 or absent. Its rank
  // is taken from the last symbol while table 2 is scanned, before the history size is read.
  logic [8:0]  repeat_rank;
  logic [10:0] last_rank;
  logic        last_used;
  logic [6:0]  escape_rank;
  logic [10:0] selector_symbols;
  logic [6:0]  history_size;
  logic [5:0]  steering_index;
  logic [2:0]  steering_row;
  logic        steering_full;
  logic [3:0]  steering_nibble;
  logic        nibble_write;
  logic [5:0]  nibble_index;
  logic [3:0]  nibble_value;
  logic [10:0] run_rank;
  logic [12:0] history_field;
  logic [11:0] run_symbol;

  assign steering_nibble = {emit_symbol[7:6] == 2'd3, emit_symbol[5:4] == 2'd3,
                            emit_symbol[3:2] == 2'd3, emit_symbol[1:0] == 2'd3};

  // A steering nibble is written one cycle after its rank leaves, to keep the scan compare
  // out of the row assembly path. The row request that follows waits at least that long.
  always_ff @(posedge clk) begin
    if (rst) begin
      nibble_write <= 1'b0;
      nibble_index <= '0;
      nibble_value <= '0;
    end else begin
      nibble_write <= state == SLICE_TABLE && table_index == 2'd0 && emit;
      nibble_index <= steering_index;
      nibble_value <= steering_nibble;
    end
  end
  assign history_field = window[12:0];

  // HISTORY LIMIT
  // Table 2 may hold at most selector count + history size + 1 symbols. The least history size
  // that allows its symbol count is kept in a register, clamped to 0..127, so that the check on
  // the history field is one short compare; fields over 64 fail on their own.
  logic [11:0] history_excess;
  logic [6:0]  history_limit;

  assign history_excess = {1'b0, selector_symbols} - {1'b0, selector_count} - 12'd1;

  always_ff @(posedge clk) begin
    if (history_excess[11]) begin
      history_limit <= '0;
    end else if (history_excess[10:7] != 4'd0) begin
      history_limit <= 7'h7F;
    end else begin
      history_limit <= history_excess[6:0];
    end
  end
  assign run_symbol = {1'b0, selector_count} + {5'd0, history_size};
  assign run_rank = selector_symbols == 11'(run_symbol + 12'd1) && last_used ? last_rank : 11'h7FF;

  // FEED REQUESTS
  logic         feed_request;
  logic [2:0]   feed_op;
  logic [11:0]  feed_addr;
  logic         feed_load;
  logic [241:0] feed_data;
  logic         feed_request_ready;
  logic [11:0]  table_base;
  logic [241:0] limits_low_row;
  logic [241:0] limits_high_row;
  logic [241:0] offsets_row;
  logic [241:0] scalars_row;
  logic         file_set_taken;

  always_comb begin
    limits_low_row = '0;
    limits_high_row = '0;
    for (int l = 0; l < 8; l++) begin
      limits_low_row[24 * l +: 17] = full_limits[17 * l +: 17];
      limits_high_row[24 * l +: 17] = full_limits[17 * (l + 8) +: 17];
    end
    offsets_row = {50'd0, offsets};
    scalars_row = {186'd0, escape_rank, run_rank, repeat_rank, history_size, selector_count,
                   endpoint_count};
    case (table_index)
      2'd0:    table_base = 12'(MAP_BASE_PREDICTION);
      2'd1:    table_base = 12'(MAP_BASE_DELTA);
      2'd2:    table_base = 12'(MAP_BASE_SELECTOR);
      default: table_base = 12'(MAP_BASE_RUN);
    endcase
  end

  assign file_set_taken = feed_req_valid && feed_req_ready && feed_req_op == FEED_FILE_SET;

  always_comb begin
    feed_request = 1'b0;
    feed_op = FEED_REG_WRITE;
    feed_addr = '0;
    feed_load = 1'b0;
    feed_data = '0;
    if (state == ENDPOINT_DECODE) begin
      feed_request = endpoint_send;
      feed_op = FEED_EP_WRITE;
      feed_addr = {4'd0, endpoint_row};
    end else if (state == SELECTOR_DECODE) begin
      feed_request = selector_send;
      feed_op = FEED_SEL_WRITE;
      feed_addr = {4'd0, selector_row};
    end else if (state == SLICE_TABLE) begin
      case (step)
        TABLE_LIMITS_LOW: begin
          feed_request = 1'b1;
          feed_addr = {8'd0, 1'b0, table_index, 1'b0} + 12'(ROW_LIMITS);
          feed_load = 1'b1;
          feed_data = limits_low_row;
        end
        TABLE_LIMITS_HIGH: begin
          feed_request = 1'b1;
          feed_addr = {8'd0, 1'b0, table_index, 1'b1} + 12'(ROW_LIMITS);
          feed_load = 1'b1;
          feed_data = limits_high_row;
        end
        TABLE_OFFSETS: begin
          feed_request = 1'b1;
          feed_addr = {10'd0, table_index} + 12'(ROW_OFFSETS);
          feed_load = 1'b1;
          feed_data = offsets_row;
        end
        TABLE_SCAN: begin
          if (steering_full) begin
            feed_request = 1'b1;
            feed_addr = {9'd0, steering_row} + 12'(ROW_STEERING);
          end else begin
            feed_request = emit_valid;
            feed_op = FEED_MAP_WRITE;
            feed_addr = table_base + {1'b0, emit_rank};
          end
        end
        TABLE_STEERING: begin
          feed_request = 1'b1;
          feed_addr = {9'd0, steering_row} + 12'(ROW_STEERING);
        end
        default: feed_request = 1'b0;
      endcase
    end else if (state == SCALARS) begin
      feed_request = 1'b1;
      feed_addr = 12'(ROW_SCALARS);
      feed_load = 1'b1;
      feed_data = scalars_row;
    end else if (state == FINISH) begin
      feed_request = all_consumed;
      feed_op = FEED_FILE_SET;
      feed_load = 1'b1;
      feed_data = {237'd0, 1'b1, file_number};
    end else if (state == FAIL) begin
      feed_request = all_consumed;
      feed_op = FEED_FILE_SET;
      feed_load = 1'b1;
      feed_data = {237'd0, 1'b0, file_number};
    end
  end

  assign emit_ready = state == SLICE_TABLE ? feed_request_ready && !steering_full : 1'b1;

  txc_builder_feed_sequencer u_feed_sequencer (
    .clk           (clk),
    .rst           (rst),
    .feed_req_valid(feed_req_valid),
    .feed_req_ready(feed_req_ready),
    .feed_req_op   (feed_req_op),
    .feed_req_addr (feed_req_addr),
    .feed_req_data (feed_req_data),
    .request_valid (feed_request),
    .request_op    (feed_op),
    .request_addr  (feed_addr),
    .request_load  (feed_load),
    .request_data  (feed_data),
    .request_symbol(emit_symbol),
    .request_ready (feed_request_ready),
    .fill_ready    (fill_ready),
    .entry_write   (entry_write),
    .entry_slot    (entry_slot),
    .entry         (entry),
    .byte_write    (byte_write),
    .byte_index    (byte_index),
    .byte_value    (byte_value),
    .nibble_write  (nibble_write),
    .nibble_index  (nibble_index),
    .nibble        (nibble_value)
  );

  // STEP CONTROL
  logic in_table;
  logic last_slot_row;
  logic map_target_reached;
  logic [5:0] map_target;

  assign in_table = state == ENDPOINT_TABLE || state == SELECTOR_TABLE || state == SLICE_TABLE;
  assign last_slot_row = slot_row_index == 2'd2;
  assign map_target = state == SELECTOR_TABLE ? 6'd32 : {2'd0, table_index, 2'd0} + 6'd4;
  assign map_target_reached = map_rows == map_target;

  assign length_start = in_table && step == TABLE_LENGTHS && step_entry;
  assign store_flush = in_table && step == TABLE_FLUSH && write_ready;
  assign table_build = in_table && step == TABLE_BUILD && step_entry;
  assign slot_push = state == ENDPOINT_TABLE && step == TABLE_SLOT;
  assign scan_start = in_table && step == TABLE_SCAN && step_entry;
  assign map_pad = in_table && step == TABLE_PAD && !map_target_reached;
  // Codebook map entries are pushed a cycle after they leave the scan, for the same reason.
  always_ff @(posedge clk) begin
    if (rst) begin
      map_push <= 1'b0;
      map_byte <= '0;
    end else begin
      map_push <= emit && state != SLICE_TABLE;
      map_byte <= emit_symbol[7:0];
    end
  end
  assign map_start = (state == IDLE && start) || (state == SELECTOR_FLAGS && window_valid);
  assign endpoint_start = state == ENDPOINT_GREY && window_valid;
  assign selector_start = (state == SELECTOR_FLAGS && window_valid && window[2]) ||
                          (state == SELECTOR_TABLE && step == TABLE_PAD && map_target_reached);
  assign raw_selectors = state == SELECTOR_FLAGS;

  always_comb begin
    max_count = 11'd1089;
    exact_257 = 1'b0;
    build_base = table_base;
    case (state)
      ENDPOINT_TABLE: begin
        max_count = table_index == 2'd3 ? 11'd8 : 11'd32;
        build_base = {5'd0, table_index, 5'd0};
      end
      SELECTOR_TABLE: begin
        max_count = 11'd256;
        build_base = '0;
      end
      default: begin
        case (table_index)
          2'd0: begin
            max_count = 11'd257;
            exact_257 = 1'b1;
          end
          2'd1:    max_count = endpoint_count;
          2'd2:    max_count = 11'd1089;
          default: max_count = 11'd64;
        endcase
      end
    endcase
  end

  // FIELD READS
  always_comb begin
    field_consume = '0;
    next_section = 1'b0;
    if (window_valid) begin
      if (state == ENDPOINT_GREY) begin
        field_consume = 5'd1;
      end else if (state == SELECTOR_FLAGS) begin
        field_consume = 5'd3;
      end else if (state == SLICE_TABLE && step == TABLE_HISTORY) begin
        field_consume = 5'd13;
        next_section = 1'b1;
      end
    end
    if ((state == ENDPOINT_DECODE && endpoint_done) || (state == SELECTOR_DECODE && selector_done)) begin
      next_section = 1'b1;
    end
  end

  // ERRORS
  always_comb begin
    fail = 1'b0;
    if (in_table && length_error) begin
      fail = 1'b1;
    end
    if (in_table && step == TABLE_CHECK && oversubscribed) begin
      fail = 1'b1;
    end
    if ((state == ENDPOINT_DECODE || state == SELECTOR_DECODE) && decoder_error) begin
      fail = 1'b1;
    end
    if (state == SELECTOR_FLAGS && window_valid && window[1:0] != 2'd0) begin
      fail = 1'b1;
    end
    if (state == SLICE_TABLE && step == TABLE_HISTORY && window_valid &&
        (history_field == 13'd0 || history_field > 13'd64 ||
         history_limit > history_field[6:0])) begin
      fail = 1'b1;
    end
  end

  // Checks are registered before they stop the sub-units, to keep the window compares out of
  // the wide cancel fan-out; the cycle in between is harmless because the file is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_seen <= 1'b0;
    end else begin
      fail_seen <= fail && state != FAIL;
    end
  end

  assign sub_cancel = fail_seen || state == FAIL;
  assign reader_cancel = fail_seen || (state == IDLE && start && header_bad);

  // SEQUENCE
  // Each table is finished before the next is read: its code is built, a slice table's REG
  // rows are sent, and its ranks leave in order into the codebook map or as MAP_WRITEs. Row
  // 0x0C and FILE_SET go last.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= TABLE_LENGTHS;
      step_entry <= 1'b0;
      table_index <= '0;
      slot_row_index <= '0;
      file_number <= '0;
      endpoint_count <= '0;
      selector_count <= '0;
      repeat_rank <= 9'h1FF;
      last_rank <= '0;
      last_used <= 1'b0;
      escape_rank <= 7'h7F;
      selector_symbols <= '0;
      history_size <= '0;
      steering_index <= '0;
      steering_row <= '0;
      steering_full <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      failed <= 1'b0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      step_entry <= 1'b0;

      if (fail_seen) begin
        state <= FAIL;
        failed <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              failed <= 1'b0;
              file_number <= header_payload[9:6];
              endpoint_count <= header_payload[20:10];
              selector_count <= header_payload[31:21];
              repeat_rank <= 9'h1FF;
              last_used <= 1'b0;
              escape_rank <= 7'h7F;
              selector_symbols <= '0;
              history_size <= '0;
              table_index <= '0;
              step <= TABLE_LENGTHS;
              step_entry <= 1'b1;
              state <= header_bad ? FAIL : ENDPOINT_TABLE;
            end
          end

          ENDPOINT_GREY: begin
            if (window_valid) begin
              state <= ENDPOINT_DECODE;
            end
          end

          ENDPOINT_DECODE: begin
            if (endpoint_done) begin
              state <= SELECTOR_OPEN;
            end
          end

          SELECTOR_OPEN: begin
            if (section == 2'd1 && section_open) begin
              state <= SELECTOR_FLAGS;
            end
          end

          SELECTOR_FLAGS: begin
            if (window_valid) begin
              if (window[2]) begin
                state <= SELECTOR_DECODE;
              end else begin
                state <= SELECTOR_TABLE;
                step <= TABLE_LENGTHS;
                step_entry <= 1'b1;
              end
            end
          end

          SELECTOR_DECODE: begin
            if (selector_done) begin
              state <= SLICE_OPEN;
            end
          end

          SLICE_OPEN: begin
            if (section == 2'd2 && section_open) begin
              state <= SLICE_TABLE;
              table_index <= '0;
              step <= TABLE_LENGTHS;
              step_entry <= 1'b1;
              steering_index <= '0;
              steering_row <= '0;
              steering_full <= 1'b0;
            end
          end

          SCALARS: begin
            if (feed_request_ready) begin
              state <= FINISH;
            end
          end

          FINISH: begin
            if (all_consumed && feed_request_ready) begin
              state <= FILE_WAIT;
            end
          end

          FILE_WAIT: begin
            if (file_set_taken) begin
              state <= IDLE;
              done <= 1'b1;
              error <= failed;
            end
          end

          FAIL: begin
            failed <= 1'b1;
            if (all_consumed && feed_request_ready) begin
              state <= FILE_WAIT;
            end
          end

          default: begin
            // TABLE STEPS
            case (step)
              TABLE_LENGTHS: begin
                if (length_done) begin
                  step <= TABLE_FLUSH;
                  if (state == SLICE_TABLE && table_index == 2'd2) begin
                    selector_symbols <= symbol_count;
                  end
                end
              end

              TABLE_FLUSH: begin
                if (write_ready) begin
                  if (state == SLICE_TABLE && table_index == 2'd3) begin
                    step <= TABLE_HISTORY;
                  end else begin
                    step <= TABLE_BUILD;
                    step_entry <= 1'b1;
                  end
                end
              end

              TABLE_HISTORY: begin
                if (window_valid) begin
                  history_size <= history_field[6:0];
                  step <= TABLE_BUILD;
                  step_entry <= 1'b1;
                end
              end

              TABLE_BUILD: begin
                if (!step_entry && build_ready) begin
                  step <= TABLE_CHECK;
                end
              end

              TABLE_CHECK: begin
                slot_row_index <= '0;
                step_entry <= 1'b1;
                if (state == SLICE_TABLE) begin
                  step <= TABLE_LIMITS_LOW;
                end else if (state == ENDPOINT_TABLE && table_index != 2'd3) begin
                  step <= TABLE_SLOT;
                end else begin
                  step <= TABLE_SCAN;
                end
              end

              TABLE_LIMITS_LOW: begin
                if (feed_request_ready) begin
                  step <= TABLE_LIMITS_HIGH;
                end
              end

              TABLE_LIMITS_HIGH: begin
                if (feed_request_ready) begin
                  step <= TABLE_OFFSETS;
                end
              end

              TABLE_OFFSETS: begin
                if (feed_request_ready) begin
                  step <= TABLE_SCAN;
                  step_entry <= 1'b1;
                end
              end

              TABLE_SLOT: begin
                slot_row_index <= slot_row_index + 2'd1;
                if (last_slot_row) begin
                  step <= TABLE_SCAN;
                  step_entry <= 1'b1;
                end
              end

              TABLE_SCAN: begin
                if (emit) begin
                  if (state == SLICE_TABLE && table_index == 2'd0) begin
                    if (emit_symbol == 11'd256) begin
                      repeat_rank <= emit_rank[8:0];
                    end
                    if (steering_index == 6'd59) begin
                      steering_full <= 1'b1;
                    end else begin
                      steering_index <= steering_index + 6'd1;
                    end
                  end
                  if (state == SLICE_TABLE && table_index == 2'd2 && emit_symbol == symbol_count - 11'd1) begin
                    last_rank <= emit_rank;
                    last_used <= 1'b1;
                  end
                  if (state == SLICE_TABLE && table_index == 2'd3 && emit_symbol == 11'd63) begin
                    escape_rank <= emit_rank[6:0];
                  end
                end
                if (steering_full && feed_request_ready) begin
                  steering_full <= 1'b0;
                  steering_index <= '0;
                  steering_row <= steering_row + 3'd1;
                end
                if (!step_entry && !steering_full && !emit_valid && scan_done_seen) begin
                  step <= TABLE_PAD;
                end
              end

              TABLE_PAD: begin
                if (state == SLICE_TABLE) begin
                  if (table_index == 2'd0) begin
                    step <= TABLE_STEERING;
                  end else if (table_index == 2'd3) begin
                    state <= SCALARS;
                  end else begin
                    table_index <= table_index + 2'd1;
                    step <= TABLE_LENGTHS;
                    step_entry <= 1'b1;
                  end
                end else if (map_target_reached) begin
                  if (state == SELECTOR_TABLE) begin
                    state <= SELECTOR_DECODE;
                  end else if (table_index == 2'd3) begin
                    state <= ENDPOINT_GREY;
                  end else begin
                    table_index <= table_index + 2'd1;
                    step <= TABLE_LENGTHS;
                    step_entry <= 1'b1;
                  end
                end
              end

              TABLE_STEERING: begin
                if (feed_request_ready) begin
                  steering_row <= steering_row + 3'd1;
                  steering_index <= '0;
                  if (steering_row == 3'd4) begin
                    table_index <= 2'd1;
                    step <= TABLE_LENGTHS;
                    step_entry <= 1'b1;
                  end
                end
              end

              default: step <= TABLE_LENGTHS;
            endcase
          end
        endcase
      end
    end
  end

  // SCAN COMPLETION
  always_ff @(posedge clk) begin
    if (rst || scan_start) begin
      scan_done_seen <= 1'b0;
    end else if (scan_done) begin
      scan_done_seen <= 1'b1;
    end
  end

  assign busy = state != IDLE;

endmodule
