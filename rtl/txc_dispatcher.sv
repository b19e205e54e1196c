// Slice dispatcher: tag table, lane credits, tile files and the feed bus.
module txc_dispatcher
  import txc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_early,
  input  logic mbist_active,
  input  logic [TILES-1:0] tile_enable,

  // STREAM WORDS
  input  logic word_valid,
  output logic word_ready,
  input  logic [1:0] word_kind,
  input  logic word_last,
  input  logic [4:0] word_tag,
  input  logic [31:0] word_tag_select,            // one-hot of word_tag
  input  logic [PAYLOAD_BITS-1:0] word_payload,
  output logic [31:0] stream_space,

  // TABLE BUILDER
  output logic builder_start,
  output logic [PAYLOAD_BITS-1:0] builder_data,   // header payload with start, then global words
  output logic builder_global_valid,
  input  logic builder_global_ready,
  input  logic builder_feed_valid,
  output logic builder_feed_ready,
  input  logic [2:0] builder_feed_op,
  input  logic [11:0] builder_feed_addr,
  input  logic [255:0] builder_feed_data,
  input  logic builder_done,
  input  logic builder_error,
  input  logic builder_busy,

  // TILES
  input  logic [TILES-1:0] tile_feed_ready,
  input  logic [TILES-1:0][LANES-1:0] tile_lane_credit,
  input  logic [TILES-1:0][LANES-1:0] tile_lane_done,
  output logic [TILES-1:0] feed_valid,
  output logic [TILES-1:0][2:0] feed_op,
  output logic [TILES-1:0][2:0] feed_lane,
  output logic [TILES-1:0][11:0] feed_addr,
  output logic [TILES-1:0] feed_last,
  output logic [TILES-1:0][255:0] feed_data,

  // STATUS
  output logic [7:0] error_pulse,
  output logic [TILES-1:0] tiles_loaded,
  output logic stalled
);

  localparam int ALL_LANES = TILES * LANES;
  localparam int INDEX_BITS = $clog2(ALL_LANES);
  localparam int INDEX_SPAN = 2 ** INDEX_BITS;
  localparam int COUNT_BITS = $clog2(MAX_OPEN_SLICES + 1);
  localparam int CREDIT_BITS = $clog2(FIFO_WORDS + 1);

  // A source that sends a word of tag t only while stream_space[t] is high can have at most four
  // earlier words between the port and the credit count: two in the input buffer and one each in
  // the lookup and decision stages. Space is therefore given at five free FIFO words.
  localparam int SPACE_CREDITS = 5;

  localparam logic [1:0] TAG_IDLE = 2'd0;
  localparam logic [1:0] TAG_OPEN = 2'd1;
  localparam logic [1:0] TAG_DROPPING = 2'd2;

  typedef struct packed {
    logic [1:0] state;
    logic [INDEX_BITS-1:0] index;
    logic [2:0] tile;
    logic [2:0] lane;
    logic [3:0] file;
  } tag_entry_t;

  // TILE PORT REGISTERS
  // The far tiles stand up to 700 um from the spine's west end, so each returning signal passes two registers
  // and placement can put the first one halfway. A later credit or done only holds a lane a cycle longer.
  logic [TILES-1:0] feed_ready_relay;
  logic [ALL_LANES-1:0] credit_relay;
  logic [ALL_LANES-1:0] done_relay;
  logic [TILES-1:0] feed_ready_q;
  logic [ALL_LANES-1:0] credit_return;
  logic [ALL_LANES-1:0] done_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_ready_relay <= '0;
      credit_relay <= '0;
      done_relay <= '0;
      feed_ready_q <= '0;
      credit_return <= '0;
      done_return <= '0;
    end else begin
      feed_ready_relay <= tile_feed_ready;
      credit_relay <= tile_lane_credit;
      done_relay <= tile_lane_done;
      feed_ready_q <= feed_ready_relay;
      credit_return <= credit_relay;
      done_return <= done_relay;
    end
  end

  // STATE
  tag_entry_t tag_table [32];
  logic [CREDIT_BITS-1:0] credits [ALL_LANES];
  logic [1:0] spacing [ALL_LANES];
  logic [ALL_LANES-1:0] lane_busy;      // opened, until its done pulse
  logic [ALL_LANES-1:0] lane_open;      // opened, until its marked last word is sent
  logic [COUNT_BITS-1:0] file_open_count [16];
  logic [TILES-1:0] hold_valid;
  logic [3:0] hold_file [TILES];
  logic [TILES-1:0] load_mask;
  logic [3:0] load_file;
  logic builder_active;
  logic [13:0] global_count;
  logic global_pending;                  // global_count is not zero
  logic global_to_builder;

  // LOOKUP STAGE
  logic lookup_valid;
  logic [1:0] lookup_kind;
  logic lookup_last;
  logic [4:0] lookup_tag;
  logic [PAYLOAD_BITS-1:0] lookup_payload;
  tag_entry_t lookup_entry;
  logic [31:0] lookup_tag_select;
  logic [ALL_LANES-1:0] lookup_lane;     // one-hot of lookup_entry.index
  logic [12:0] lookup_codebook_words;    // endpoint and selector section lengths of a header

  // DECISION STAGE
  logic decision_valid;
  logic [1:0] decision_kind;
  logic decision_last;
  logic [4:0] decision_tag;
  logic [PAYLOAD_BITS-1:0] decision_payload;
  tag_entry_t decision_entry;
  logic [31:0] decision_tag_select;
  logic [13:0] decision_global_words;    // section lengths of a header, summed ahead
  logic [ALL_LANES-1:0] decision_lane;   // one-hot of decision_entry.index

  logic decision_retire;
  logic decision_load;
  logic lookup_load;
  logic commit_valid;
  tag_entry_t commit_entry;

  // PIPELINE CONTROL
  assign decision_load = ~decision_valid | decision_retire;
  assign lookup_load = ~lookup_valid | decision_load;
  assign word_ready = lookup_load;

  // TABLE READ WITH BYPASS
  // The decision stage writes the tag table at the same edge that the lookup and decision
  // registers load. Both take the written entry when their tag matches. The lane also travels
  // one-hot, which spares the decision stage a decoder.
  tag_entry_t table_read;
  logic [ALL_LANES-1:0] table_lane;
  tag_entry_t word_entry;
  logic [ALL_LANES-1:0] word_lane;
  tag_entry_t lookup_entry_bypassed;
  logic [ALL_LANES-1:0] lookup_lane_bypassed;
  logic [ALL_LANES-1:0] eval_lane_select;

  always_comb begin
    table_read = '0;
    for (int t = 0; t < 32; t++) begin
      table_read = table_read | (tag_table[t] & {$bits(tag_entry_t){word_tag_select[t]}});
    end
    for (int l = 0; l < ALL_LANES; l++) begin
      table_lane[l] = table_read.index == INDEX_BITS'(l);
    end
    word_entry = table_read;
    word_lane = table_lane;
    if (commit_valid && decision_tag == word_tag) begin
      word_entry = commit_entry;
      word_lane = eval_lane_select;
    end
    lookup_entry_bypassed = lookup_entry;
    lookup_lane_bypassed = lookup_lane;
    if (commit_valid && decision_tag == lookup_tag) begin
      lookup_entry_bypassed = commit_entry;
      lookup_lane_bypassed = eval_lane_select;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      if (lookup_load) begin
        lookup_valid <= word_valid;
      end
      if (decision_load) begin
        decision_valid <= lookup_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_kind <= word_kind;
      lookup_last <= word_last;
      lookup_tag <= word_tag;
      lookup_payload <= word_payload;
      lookup_entry <= word_entry;
      lookup_tag_select <= word_tag_select;
      lookup_lane <= word_lane;
      lookup_codebook_words <= 13'(word_payload[43:32]) + 13'(word_payload[55:44]);
    end
    if (decision_load) begin
      decision_kind <= lookup_kind;
      decision_last <= lookup_last;
      decision_tag <= lookup_tag;
      decision_payload <= lookup_payload;
      decision_entry <= lookup_entry_bypassed;
      decision_tag_select <= lookup_tag_select;
      decision_global_words <= 14'(lookup_codebook_words) + 14'(lookup_payload[67:56]);
      decision_lane <= lookup_lane_bypassed;
    end
  end

  // LANE READINESS
  logic [ALL_LANES-1:0] lane_ok;
  logic [INDEX_SPAN-1:0] lane_free;
  logic [TILES-1:0] tile_open;
  logic [TILES-1:0] tile_busy;

  always_comb begin
    lane_free = '0;
    for (int l = 0; l < ALL_LANES; l++) begin
      lane_ok[l] = (credits[l] != '0) & (spacing[l] == 2'd0) & feed_ready_q[l / LANES];
      lane_free[l] = ~lane_busy[l] & ~lane_open[l];
    end
    for (int t = 0; t < TILES; t++) begin
      tile_open[t] = |lane_open[t*LANES +: LANES];
      tile_busy[t] = |(lane_open[t*LANES +: LANES] | lane_busy[t*LANES +: LANES]);
    end
  end

  // BUILDER FEED ARBITRATION
  // The builder may take the feed bus in any cycle except the one after it took it while a
  // stream operation waited. Its requests reach the tiles with a fixed delay, which keeps the
  // MAP_WRITE spacing that the builder makes.
  logic builder_turn;
  logic builder_took;
  logic feed_free;
  logic stream_wants;

  assign builder_feed_ready = builder_turn & ~mbist_active;
  assign builder_took = builder_feed_valid & builder_feed_ready;
  assign feed_free = ~builder_took;

  // SLICE OPEN EVALUATION
  // An open is matched against the tile files in one cycle, given a lane in the next and acted on
  // in the third. Only the decision stage opens or closes lanes and slices, and a tile that holds
  // the file keeps it while the open waits, so the choice still holds when it is acted on.
  logic [3:0] open_file;
  logic [TILES-1:0] tiles_holding;
  logic [TILES-1:0] tiles_with_file;
  logic open_no_file;
  logic open_too_many;
  logic pick_found;
  logic [INDEX_BITS-1:0] pick_index;
  logic [2:0] pick_tile;
  logic [2:0] pick_lane;
  logic [ALL_LANES-1:0] pick_select;

  assign open_file = decision_payload[56:53];

  always_comb begin
    int unsigned tile_count;
    tile_count = 0;
    for (int t = 0; t < TILES; t++) begin
      tiles_holding[t] = hold_valid[t] & (hold_file[t] == open_file);
      tiles_with_file[t] = tiles_holding[t] | (load_mask[t] & (load_file == open_file));
      tile_count = tile_count + {31'd0, tiles_with_file[t]};
    end
    open_no_file = tiles_with_file == '0;
    open_too_many = 32'(file_open_count[open_file]) >= LANES * tile_count;
  end

  logic matched;     // the decision word was there in the previous cycle
  logic match_no_file;
  logic match_too_many;
  logic [TILES-1:0] match_holding;

  always_ff @(posedge clk) begin
    matched <= decision_valid & ~decision_retire & ~rst;
    match_no_file <= open_no_file;
    match_too_many <= open_too_many;
    match_holding <= tiles_holding;
  end

  always_comb begin
    pick_found = 1'b0;
    pick_index = '0;
    pick_tile = '0;
    pick_lane = '0;
    pick_select = '0;
    for (int t = TILES - 1; t >= 0; t--) begin
      for (int l = LANES - 1; l >= 0; l--) begin
        if (match_holding[t] && feed_ready_q[t] && lane_free[t*LANES+l]) begin
          pick_found = 1'b1;
          pick_index = INDEX_BITS'(t * LANES + l);
          pick_tile = 3'(t);
          pick_lane = 3'(l);
          pick_select = ALL_LANES'(1) << (t * LANES + l);
        end
      end
    end
  end

  logic evaluated;   // the decision word was matched in the previous cycle
  logic eval_no_file;
  logic eval_too_many;
  logic eval_found;
  logic [INDEX_BITS-1:0] eval_index;
  logic [2:0] eval_tile;
  logic [2:0] eval_lane;

  // HEADER EVALUATION
  logic [TILES-1:0] header_tiles;
  logic [TILES-1:0] eval_header_tiles;
  logic eval_header_empty;
  logic eval_header_busy;
  logic eval_header_go;

  assign header_tiles = decision_payload[5:0] & tile_enable;

  always_ff @(posedge clk) begin
    evaluated <= matched & decision_valid & ~decision_retire & ~rst;
    eval_no_file <= match_no_file;
    eval_too_many <= match_too_many;
    eval_found <= pick_found;
    eval_index <= pick_index;
    eval_tile <= pick_tile;
    eval_lane <= pick_lane;
    eval_lane_select <= pick_select;
    eval_header_tiles <= header_tiles;
    eval_header_empty <= header_tiles == '0;
    eval_header_busy <= |(header_tiles & tile_open);
    eval_header_go <= ~|(header_tiles & tile_busy) & ~builder_active & ~builder_busy & ~builder_start & ~builder_global_valid;
  end

  // DECISION
  // The words that follow a header are taken as its global words whatever their kind field, also
  // after a dropped header, because the builder takes exactly the count that the header gives.
  logic lane_ok_selected;
  logic send_word;
  logic send_open;
  logic start_load;
  logic header_drop;
  logic global_push;
  logic global_take;
  logic [7:0] error_set;

  assign lane_ok_selected = |(lane_ok & decision_lane);

  always_comb begin
    decision_retire = 1'b0;
    send_word = 1'b0;
    send_open = 1'b0;
    start_load = 1'b0;
    header_drop = 1'b0;
    global_push = 1'b0;
    global_take = 1'b0;
    error_set = '0;
    error_set[STREAM_ERR_TABLE_ERROR] = builder_done & builder_error;
    commit_valid = 1'b0;
    commit_entry = decision_entry;
    if (decision_valid && !mbist_active && global_pending) begin
      if (!global_to_builder) begin
        decision_retire = 1'b1;
        global_take = 1'b1;
      end else if (!builder_global_valid && !builder_start) begin
        decision_retire = 1'b1;
        global_take = 1'b1;
        global_push = 1'b1;
      end
    end else if (decision_valid && !mbist_active) begin
      case (decision_kind)
        KIND_SLICE_DATA: begin
          if (decision_entry.state == TAG_OPEN) begin
            if (lane_ok_selected && feed_free) begin
              decision_retire = 1'b1;
              send_word = 1'b1;
              commit_valid = decision_last;
              commit_entry.state = TAG_IDLE;
            end
          end else if (decision_entry.state == TAG_DROPPING) begin
            decision_retire = 1'b1;
            commit_valid = decision_last;
            commit_entry.state = TAG_IDLE;
          end else begin
            decision_retire = 1'b1;
            error_set[STREAM_ERR_UNKNOWN_TAG] = 1'b1;
          end
        end
        KIND_SLICE_OPEN: begin
          if (decision_entry.state != TAG_IDLE) begin
            decision_retire = 1'b1;
            error_set[STREAM_ERR_DUPLICATE_TAG] = 1'b1;
          end else if (evaluated) begin
            if (eval_no_file) begin
              decision_retire = 1'b1;
              error_set[STREAM_ERR_NO_FILE] = 1'b1;
              commit_valid = 1'b1;
              commit_entry.state = TAG_DROPPING;
            end else if (eval_too_many) begin
              decision_retire = 1'b1;
              error_set[STREAM_ERR_TOO_MANY_SLICES] = 1'b1;
              commit_valid = 1'b1;
              commit_entry.state = TAG_DROPPING;
            end else if (eval_found && feed_free) begin
              decision_retire = 1'b1;
              send_open = 1'b1;
              commit_valid = 1'b1;
              commit_entry.state = TAG_OPEN;
              commit_entry.index = eval_index;
              commit_entry.tile = eval_tile;
              commit_entry.lane = eval_lane;
              commit_entry.file = open_file;
            end
          end
        end
        KIND_FILE_HEADER: begin
          if (matched) begin
            if (eval_header_empty) begin
              decision_retire = 1'b1;
              header_drop = 1'b1;
              error_set[STREAM_ERR_EMPTY_MASK] = 1'b1;
            end else if (eval_header_busy) begin
              decision_retire = 1'b1;
              header_drop = 1'b1;
              error_set[STREAM_ERR_BUSY_HEADER] = 1'b1;
            end else if (eval_header_go) begin
              decision_retire = 1'b1;
              start_load = 1'b1;
            end
          end
        end
        default: begin
          decision_retire = 1'b1;
          error_set[STREAM_ERR_STRAY_GLOBAL] = 1'b1;
        end
      endcase
    end
  end

  assign stream_wants = decision_valid & ~global_pending & (((decision_kind == KIND_SLICE_DATA) & (decision_entry.state == TAG_OPEN)) | ((decision_kind == KIND_SLICE_OPEN) & evaluated & eval_found & ~eval_no_file & ~eval_too_many));

  // TAG TABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < 32; t++) begin
        tag_table[t] <= '0;
      end
    end else begin
      for (int t = 0; t < 32; t++) begin
        if (commit_valid && decision_tag_select[t]) begin
          tag_table[t] <= commit_entry;
        end
      end
    end
  end

  // LANES
  logic [ALL_LANES-1:0] lane_sent;
  logic [ALL_LANES-1:0] lane_opened;

  always_comb begin
    for (int l = 0; l < ALL_LANES; l++) begin
      lane_sent[l] = send_word & decision_lane[l];
      lane_opened[l] = send_open & eval_lane_select[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < ALL_LANES; l++) begin
      if (rst) begin
        credits[l] <= CREDIT_BITS'(FIFO_WORDS);
        spacing[l] <= 2'd0;
        lane_busy[l] <= 1'b0;
        lane_open[l] <= 1'b0;
      end else begin
        credits[l] <= credits[l] + CREDIT_BITS'(credit_return[l]) - CREDIT_BITS'(lane_sent[l]);
        if (lane_sent[l]) begin
          spacing[l] <= 2'd3;
        end else if (spacing[l] != 2'd0) begin
          spacing[l] <= spacing[l] - 2'd1;
        end
        if (lane_opened[l]) begin
          lane_busy[l] <= 1'b1;
          lane_open[l] <= 1'b1;
        end else begin
          if (done_return[l]) begin
            lane_busy[l] <= 1'b0;
          end
          if (lane_sent[l] && decision_last) begin
            lane_open[l] <= 1'b0;
          end
        end
      end
    end
  end

  // PARTLY SENT SLICES PER FILE
  always_ff @(posedge clk) begin
    for (int f = 0; f < 16; f++) begin
      if (rst) begin
        file_open_count[f] <= '0;
      end else if (send_open && open_file == 4'(f)) begin
        file_open_count[f] <= file_open_count[f] + 1'b1;
      end else if (send_word && decision_last && decision_entry.file == 4'(f)) begin
        file_open_count[f] <= file_open_count[f] - 1'b1;
      end
    end
  end

  // TILE FILES
  // A header for file F takes its tiles away from their old files and takes F away from every
  // other tile. The tiles hold F once the builder reports done without error.
  always_ff @(posedge clk) begin
    if (rst || mbist_active) begin
      hold_valid <= '0;
      load_mask <= '0;
      builder_active <= 1'b0;
    end else if (start_load) begin
      for (int t = 0; t < TILES; t++) begin
        if (eval_header_tiles[t] || hold_file[t] == decision_payload[9:6]) begin
          hold_valid[t] <= 1'b0;
        end
      end
      load_mask <= eval_header_tiles;
      builder_active <= 1'b1;
    end else if (builder_done) begin
      for (int t = 0; t < TILES; t++) begin
        if (load_mask[t] && !builder_error) begin
          hold_valid[t] <= 1'b1;
        end
      end
      load_mask <= '0;
      builder_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_file <= '0;
      for (int t = 0; t < TILES; t++) begin
        hold_file[t] <= '0;
      end
    end else begin
      if (start_load) begin
        load_file <= decision_payload[9:6];
      end
      for (int t = 0; t < TILES; t++) begin
        if (builder_done && load_mask[t]) begin
          hold_file[t] <= load_file;
        end
      end
    end
  end

  assign tiles_loaded = hold_valid;

  // GLOBAL WORDS
  always_ff @(posedge clk) begin
    if (rst) begin
      global_count <= '0;
      global_pending <= 1'b0;
      global_to_builder <= 1'b0;
      builder_start <= 1'b0;
      builder_global_valid <= 1'b0;
    end else begin
      if (start_load || header_drop) begin
        global_count <= decision_global_words;
        global_pending <= decision_global_words != '0;
        global_to_builder <= start_load;
      end else if (global_take) begin
        global_count <= global_count - 14'd1;
        global_pending <= global_count != 14'd1;
      end
      builder_start <= start_load;
      if (global_push) begin
        builder_global_valid <= 1'b1;
      end else if (builder_global_ready) begin
        builder_global_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_load || global_push) begin
      builder_data <= decision_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      builder_turn <= 1'b1;
    end else begin
      builder_turn <= ~(builder_took & stream_wants);
    end
  end

  // FEED REGISTER
  logic [TILES-1:0] feed_valid_next;
  logic [2:0] stream_tile;
  logic [TILES-1:0] send_valid;
  logic [2:0] send_op;
  logic [2:0] send_lane;
  logic [11:0] send_addr;
  logic send_last;
  logic [255:0] send_data;

  assign stream_tile = send_open ? eval_tile : decision_entry.tile;

  always_comb begin
    feed_valid_next = '0;
    if (builder_took) begin
      feed_valid_next = load_mask & feed_ready_q;
    end else if (send_word || send_open) begin
      for (int t = 0; t < TILES; t++) begin
        feed_valid_next[t] = stream_tile == 3'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_valid <= '0;
    end else begin
      send_valid <= feed_valid_next & {TILES{~rst_early}};
    end
  end

  always_ff @(posedge clk) begin
    if (builder_took) begin
      send_op <= builder_feed_op;
      send_lane <= 3'd0;
      send_addr <= builder_feed_addr;
      send_last <= 1'b0;
      send_data <= builder_feed_data;
    end else if (send_word || send_open) begin
      send_op <= send_open ? FEED_SLICE_OPEN : FEED_SLICE_WORD;
      send_lane <= send_open ? eval_lane : decision_entry.lane;
      send_addr <= 12'd0;
      send_last <= send_word & decision_last;
      send_data <= send_open ? {199'd0, decision_payload[56:0]} : {16'd0, decision_payload};
    end
  end

  // FEED RELAYS
  // One relay register a column of tiles stands between the send register and the tiles' copies, because the east
  // column lies too far from the spine's west end for one cycle. Every operation is delayed by one more cycle and
  // keeps the spacing of SLICE_WORD and MAP_WRITE as sent.
  localparam int COLUMNS = TILES / 2;

  logic [TILES-1:0] relay_valid;
  logic [2:0] relay_op [COLUMNS];
  logic [2:0] relay_lane [COLUMNS];
  logic [11:0] relay_addr [COLUMNS];
  logic relay_last [COLUMNS];
  logic [255:0] relay_data [COLUMNS];

  always_ff @(posedge clk) begin
    if (rst) begin
      relay_valid <= '0;
    end else begin
      relay_valid <= send_valid & {TILES{~rst_early}};
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_feed_relay
    always_ff @(posedge clk) begin
      if (send_valid[c] || send_valid[c + COLUMNS]) begin
        relay_op[c] <= send_op;
        relay_lane[c] <= send_lane;
        relay_addr[c] <= send_addr;
        relay_last[c] <= send_last;
        relay_data[c] <= send_data;
      end
    end
  end

  // TILE FEED COPIES
  // Every tile has its own copy of the feed word, so that placement can put it beside the tile. The valid is held
  // low while the tile reports feed_ready low.
  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= '0;
    end else begin
      feed_valid <= relay_valid & tile_feed_ready & {TILES{~rst_early}};
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_feed_copy
    always_ff @(posedge clk) begin
      if (relay_valid[t]) begin
        feed_op[t] <= relay_op[t % COLUMNS];
        feed_lane[t] <= relay_lane[t % COLUMNS];
        feed_addr[t] <= relay_addr[t % COLUMNS];
        feed_last[t] <= relay_last[t % COLUMNS];
        feed_data[t] <= relay_data[t % COLUMNS];
      end
    end
  end

  // STREAM SPACE
  logic [INDEX_SPAN-1:0] lane_space;
  logic [31:0] space_next;

  always_comb begin
    lane_space = '0;
    for (int l = 0; l < ALL_LANES; l++) begin
      lane_space[l] = credits[l] >= CREDIT_BITS'(SPACE_CREDITS);
    end
    for (int t = 0; t < 32; t++) begin
      space_next[t] = (tag_table[t].state != TAG_OPEN) | lane_space[tag_table[t].index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_space <= '1;
    end else begin
      stream_space <= space_next;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      error_pulse <= '0;
      stalled <= 1'b0;
    end else begin
      error_pulse <= error_set;
      stalled <= decision_valid & ~decision_retire;
    end
  end

endmodule
