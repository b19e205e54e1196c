// Smoke testbench of one tile: resets, feed writes, ring access, memory test and one decode.
module txc_tile_tb;
  import txc_pkg::*;

  localparam logic [2:0] TILE_ID = 3'd2;
  localparam int TILE_STOP = 3;           // tile_id + 1
  localparam int BENCH_STOP = 0;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.417 clk = !clk;
  always #5 ring_clk = !ring_clk;

  // DESIGN UNDER TEST
  logic                   rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   feed_valid = 1'b0;
  logic [2:0]             feed_op = '0;
  logic [2:0]             feed_lane = '0;
  logic [11:0]            feed_addr = '0;
  logic                   feed_last = 1'b0;
  logic [255:0]           feed_data = '0;
  logic                   feed_ready;
  logic [LANES-1:0]       lane_credit;
  logic [LANES-1:0]       lane_done;
  logic                   line_valid;
  logic                   line_ready = 1'b1;
  logic [127:0]           line_data;
  logic [31:0]            line_addr;
  logic [7:0]             line_strb;
  logic                   line_last;
  logic                   tile_ring_in_valid;
  logic [7:0]             tile_ring_in_data;
  logic                   ring_out_valid;
  logic [7:0]             ring_out_data;
  logic [TILE_CHAINS-1:0] scan_out;
  logic                   mbist_en = 1'b0;
  logic                   mbist_done;
  logic                   mbist_fail;

  txc_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tile_id        (TILE_ID),
    .feed_valid     (feed_valid),
    .feed_op        (feed_op),
    .feed_lane      (feed_lane),
    .feed_addr      (feed_addr),
    .feed_last      (feed_last),
    .feed_data      (feed_data),
    .feed_ready     (feed_ready),
    .lane_credit    (lane_credit),
    .lane_done      (lane_done),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_data      (line_data),
    .line_addr      (line_addr),
    .line_strb      (line_strb),
    .line_last      (line_last),
    .ring_in_valid  (tile_ring_in_valid),
    .ring_in_data   (tile_ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // BENCH RING STOP
  // A second stop in front of the tile, as the top's stop is on the chip.
  logic             ring_in_valid = 1'b0;
  logic [7:0]       ring_in_data = '0;
  logic             bench_rst = 1'b1;
  logic [16*8-1:0]  bench_values;
  logic             bench_write_valid;
  logic [3:0]       bench_write_addr;
  logic [7:0]       bench_write_data;
  int               bench_writes = 0;

  for (genvar address = 0; address < 16; address++) begin : g_bench_value
    assign bench_values[8 * address +: 8] = 8'(8'hC0 + address);
  end

  txc_ring_stop u_bench_stop (
    .ring_clk       (ring_clk),
    .ring_rst       (!ring_rst_n),
    .stop_id        (3'(BENCH_STOP)),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (tile_ring_in_valid),
    .ring_out_data  (tile_ring_in_data),
    .clk            (clk),
    .rst            (bench_rst),
    .read_values    (bench_values),
    .write_valid    (bench_write_valid),
    .write_addr     (bench_write_addr),
    .write_data     (bench_write_data)
  );

  always @(posedge clk) begin
    bench_rst <= !rst_n;
    if (bench_write_valid) begin
      bench_writes++;
    end
  end

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic expect_equal(string what, logic [255:0] actual, logic [255:0] expected);
    checks++;
    if (actual !== expected) begin
      fail($sformatf("%s is %h, expected %h", what, actual, expected));
    end
  endtask

  // OUTPUT MONITORS
  logic [127:0] beats [$];
  logic [31:0]  beat_addr [$];
  logic [7:0]   beat_strb [$];
  int           credits [LANES];
  int           dones [LANES];
  logic         quiet_required = 1'b0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      credits[lane] = 0;
      dones[lane] = 0;
    end
  end

  always @(posedge clk) begin
    if (line_valid && line_ready) begin
      beats.push_back(line_data);
      beat_addr.push_back(line_addr);
      beat_strb.push_back(line_strb);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      credits[lane] += int'(lane_credit[lane]);
      dones[lane] += int'(lane_done[lane]);
    end
    if (quiet_required && (line_valid || |lane_credit || |lane_done)) begin
      fail("functional port active during the memory test");
    end
    if (scan_out !== '0) begin
      fail("scan_out not tied low");
    end
  end

  // FEED
  task automatic feed(logic [2:0] op, logic [2:0] lane, logic [11:0] addr, logic last, logic [255:0] data);
    @(negedge clk);
    if (!feed_ready) begin
      fail("feed operation while feed_ready is low");
    end
    feed_valid <= 1'b1;
    feed_op <= op;
    feed_lane <= lane;
    feed_addr <= addr;
    feed_last <= last;
    feed_data <= data;
    @(negedge clk);
    feed_valid <= 1'b0;
  endtask

  // RING ACCESS
  logic [7:0] ring_bytes [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_bytes.push_back(ring_out_data);
    end
  end

  task automatic ring_once(logic write, int stop, logic [7:0] address, logic [7:0] data,
                           output logic [7:0] value, output logic acknowledged);
    ring_bytes.delete();
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {write, 3'(stop), 4'd0};
    @(negedge ring_clk);
    ring_in_data <= address;
    @(negedge ring_clk);
    ring_in_data <= data;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    repeat (3) @(negedge ring_clk);
    if (ring_bytes.size() != 3) begin
      fail($sformatf("ring returned %0d bytes", ring_bytes.size()));
      value = 'x;
      acknowledged = 1'b0;
    end else begin
      if ((ring_bytes[0] & 8'hF7) != {write, 3'(stop), 4'd0} || ring_bytes[1] != address) begin
        fail($sformatf("ring packet header came back as %h %h", ring_bytes[0], ring_bytes[1]));
      end
      value = ring_bytes[2];
      acknowledged = ring_bytes[0][3];
    end
  endtask

  // Retries while the stop refuses the access.
  task automatic ring_access(logic write, int stop, logic [7:0] address, logic [7:0] data, output logic [7:0] value);
    logic acknowledged;
    for (int attempt = 0; attempt < 10; attempt++) begin
      ring_once(write, stop, address, data, value, acknowledged);
      if (acknowledged) begin
        return;
      end
    end
    fail($sformatf("ring access to stop %0d address %h never acknowledged", stop, address));
  endtask

  task automatic ring_read_expect(int stop, logic [7:0] address, logic [7:0] expected, string what);
    logic [7:0] value;
    // Shadow copies may lag by a few ring cycles.
    repeat (10) @(negedge ring_clk);
    ring_access(1'b0, stop, address, 8'h00, value);
    expect_equal(what, 256'(value), 256'(expected));
  endtask

  // RESETS
  task automatic core_reset_cycle(int low_cycles);
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // Stage 2 drops feed_ready at the second rising edge after rst_n falls, and stage 3 lets it
  // rise at the third edge after rst_n rises.
  task automatic check_reset_timing();
    logic [3:0] ready_after;
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    for (int edge_count = 0; edge_count < 4; edge_count++) begin
      @(posedge clk);
      #0.05;
      ready_after[edge_count] = feed_ready;
    end
    expect_equal("feed_ready after the edges of reset entry", 256'(ready_after), 256'(4'b0001));
    @(posedge clk);
    #0.05;
    expect_equal("credits and line valid in reset", 256'({line_valid, lane_credit, lane_done}), 256'(0));
    repeat (5) @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    for (int edge_count = 0; edge_count < 4; edge_count++) begin
      @(posedge clk);
      #0.05;
      ready_after[edge_count] = feed_ready;
    end
    expect_equal("feed_ready after the edges of reset exit", 256'(ready_after), 256'(4'b1100));
  endtask

  // TABLES
  localparam logic [15:0] COLOR0 = 16'h8C71;   // R5 = G5 = B5 = 16, modifier 8 up
  localparam logic [15:0] COLOR1 = 16'h7BEF;   // and 8 down
  localparam logic [63:0] ENDPOINT = {14'd0, COLOR1, COLOR0, 3'd0, 5'd16, 5'd16, 5'd16};
  localparam logic [31:0] SELECTORS = 32'hE4E4_E4E4;
  localparam logic [31:0] INDICES = 32'h2D2D_2D2D;

  function automatic logic [255:0] endpoint_row(int row);
    logic [255:0] data;
    for (int bank = 0; bank < 4; bank++) begin
      data[64 * bank +: 64] = {8'(row), 8'(bank), 16'(row * 131 + bank), 32'(row * 7 + bank * 1000)};
    end
    return data;
  endfunction

  function automatic logic [127:0] selector_row(int row);
    logic [127:0] data;
    for (int bank = 0; bank < 4; bank++) begin
      data[32 * bank +: 32] = {8'(bank), 8'(row), 16'(row * 3 + bank)};
    end
    return data;
  endfunction

  // Each of tables 0 to 2 holds one symbol of length 1, table 3 none.
  task automatic load_single_symbol_tables(logic [10:0] prediction_symbol);
    int base [4] = '{MAP_BASE_PREDICTION, MAP_BASE_DELTA, MAP_BASE_SELECTOR, MAP_BASE_RUN};
    for (int table_number = 0; table_number < 4; table_number++) begin
      logic [255:0] low_limits;
      logic [255:0] high_limits;
      logic [255:0] offsets;
      low_limits = '0;
      high_limits = '0;
      offsets = '0;
      for (int length = 1; length <= 16; length++) begin
        logic [16:0] limit;
        logic [11:0] offset;
        limit = table_number < 3 ? 17'h08000 : 17'h00000;
        offset = table_number < 3 && length > 1 ? 12'(base[table_number] + 1 - (1 << (length - 1)))
                                                : 12'(base[table_number]);
        if (length <= 8) begin
          low_limits[24 * (length - 1) +: 17] = limit;
        end else begin
          high_limits[24 * (length - 9) +: 17] = limit;
        end
        offsets[12 * (length - 1) +: 12] = offset;
      end
      feed(FEED_REG_WRITE, 3'd0, 12'(ROW_LIMITS + 2 * table_number), 1'b0, low_limits);
      feed(FEED_REG_WRITE, 3'd0, 12'(ROW_LIMITS + 2 * table_number + 1), 1'b0, high_limits);
      feed(FEED_REG_WRITE, 3'd0, 12'(ROW_OFFSETS + table_number), 1'b0, offsets);
    end
    feed(FEED_REG_WRITE, 3'd0, 12'(ROW_SCALARS), 1'b0,
         256'({7'h7F, 11'h7FF, 9'h1FF, 7'd1, 11'd1, 11'd1}));
    for (int row = 0; row < 5; row++) begin
      feed(FEED_REG_WRITE, 3'd0, 12'(ROW_STEERING + row), 1'b0,
           row == 0 && prediction_symbol == 11'd255 ? 256'h0F : 256'h00);
    end
    feed(FEED_MAP_WRITE, 3'd0, 12'(MAP_BASE_PREDICTION), 1'b0, 256'(prediction_symbol));
    @(negedge clk);
    feed(FEED_MAP_WRITE, 3'd0, 12'(MAP_BASE_DELTA), 1'b0, 256'(0));
    @(negedge clk);
    feed(FEED_MAP_WRITE, 3'd0, 12'(MAP_BASE_SELECTOR), 1'b0, 256'(0));
    @(negedge clk);
    feed(FEED_EP_WRITE, 3'd0, 12'd0, 1'b0, 256'(ENDPOINT));
    feed(FEED_SEL_WRITE, 3'd0, 12'd0, 1'b0, 256'(SELECTORS));
    feed(FEED_FILE_SET, 3'd0, 12'd0, 1'b0, 256'(5'h13));
    repeat (10) @(negedge clk);
  endtask

  // The second word is surplus: it is dropped but still returns a credit.
  task automatic open_one_block_slice(int lane, logic [31:0] line_address);
    feed(FEED_SLICE_OPEN, 3'(lane), 12'd0, 1'b0, 256'({4'd3, line_address, 1'b0, 10'd0, 10'd0}));
    repeat (4) @(negedge clk);
    feed(FEED_SLICE_WORD, 3'(lane), 12'd0, 1'b0, 256'd0);
    repeat (4) @(negedge clk);
    feed(FEED_SLICE_WORD, 3'(lane), 12'd0, 1'b1, 256'd0);
  endtask

  task automatic wait_done(int lane, int count);
    for (int cycle = 0; cycle < 2000 && dones[lane] < count; cycle++) begin
      @(negedge clk);
    end
    if (dones[lane] < count) begin
      fail($sformatf("lane %0d did not finish its slice", lane));
    end
  endtask

  // TESTS
  task automatic test_reset();
    // exact stage timing of feed_ready
    check_reset_timing();

    // a write in the first cycle of feed_ready lands
    core_reset_cycle(6);
    wait (feed_ready);
    feed(FEED_EP_WRITE, 3'd0, 12'd7, 1'b0, endpoint_row(7));
    repeat (4) @(negedge clk);
    expect_equal("endpoint bank 2 row 7 after the first write", 256'(dut.u_ep_bank2.u_macro.mem[7]),
                 256'(endpoint_row(7)[128 +: 64]));

    // a ring reset alone keeps the core registers, and a core reset alone keeps the ring working
    feed(FEED_FILE_SET, 3'd0, 12'd0, 1'b0, 256'(5'h19));
    ring_read_expect(TILE_STOP, 8'h01, 8'h19, "FILE before the ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_read_expect(TILE_STOP, 8'h01, 8'h19, "FILE after the ring reset");
    core_reset_cycle(20);
    wait (feed_ready);
    ring_read_expect(TILE_STOP, 8'h01, 8'h00, "FILE after the core reset");

    // a core reset with a slice half sent frees the lane
    feed(FEED_SLICE_OPEN, 3'd1, 12'd0, 1'b0, 256'({4'd3, 32'h0000_0200, 1'b0, 10'd3, 10'd3}));
    repeat (4) @(negedge clk);
    feed(FEED_SLICE_WORD, 3'd1, 12'd0, 1'b0, 256'd0);
    ring_read_expect(TILE_STOP, 8'h00, 8'h02, "LANE_BUSY with a slice half sent");
    core_reset_cycle(10);
    wait (feed_ready);
    ring_read_expect(TILE_STOP, 8'h00, 8'h00, "LANE_BUSY after the core reset");
  endtask

  task automatic test_feed();
    for (int row = 0; row < 256; row++) begin
      feed(FEED_EP_WRITE, 3'd0, 12'(row), 1'b0, endpoint_row(row));
      feed(FEED_SEL_WRITE, 3'd0, 12'(row), 1'b0, 256'(selector_row(row)));
    end
    repeat (4) @(negedge clk);
    for (int row = 0; row < 256; row++) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [63:0] endpoint_word;
        logic [31:0] selector_word;
        case (bank)
          0: begin endpoint_word = dut.u_ep_bank0.u_macro.mem[row]; selector_word = dut.u_sel_bank0.u_macro.mem[row]; end
          1: begin endpoint_word = dut.u_ep_bank1.u_macro.mem[row]; selector_word = dut.u_sel_bank1.u_macro.mem[row]; end
          2: begin endpoint_word = dut.u_ep_bank2.u_macro.mem[row]; selector_word = dut.u_sel_bank2.u_macro.mem[row]; end
          default: begin endpoint_word = dut.u_ep_bank3.u_macro.mem[row]; selector_word = dut.u_sel_bank3.u_macro.mem[row]; end
        endcase
        expect_equal($sformatf("endpoint entry %0d", 4 * row + bank), 256'(endpoint_word),
                     256'(endpoint_row(row)[64 * bank +: 64]));
        expect_equal($sformatf("selector entry %0d", 4 * row + bank), 256'(selector_word),
                     256'(selector_row(row)[32 * bank +: 32]));
      end
    end

    // symbol map fields of every lane, written two cycles apart
    for (int place_index = 0; place_index < 40; place_index++) begin
      logic [11:0] place;
      place = 12'(place_index * 67 + 5);
      feed(FEED_MAP_WRITE, 3'd0, place, 1'b0, 256'(11'(place ^ 12'h5A5)));
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    for (int place_index = 0; place_index < 40; place_index++) begin
      logic [11:0] place;
      logic [127:0] words [LANES];
      place = 12'(place_index * 67 + 5);
      words[0] = dut.u_map0.u_macro.mem[place[7:0]];
      words[1] = dut.u_map1.u_macro.mem[place[7:0]];
      words[2] = dut.u_map2.u_macro.mem[place[7:0]];
      words[3] = dut.u_map3.u_macro.mem[place[7:0]];
      for (int lane = 0; lane < LANES; lane++) begin
        expect_equal($sformatf("lane %0d map place %0d", lane, place), 256'(words[lane][11 * place[11:8] +: 11]),
                     256'(11'(place ^ 12'h5A5)));
      end
    end

    // file register
    feed(FEED_FILE_SET, 3'd0, 12'd0, 1'b0, 256'(5'h1A));
    ring_read_expect(TILE_STOP, 8'h01, 8'h1A, "FILE after a file set");
    feed(FEED_FILE_SET, 3'd0, 12'd0, 1'b0, 256'(5'h0A));
    ring_read_expect(TILE_STOP, 8'h01, 8'h0A, "FILE after an invalid file set");
  endtask

  task automatic test_ring();
    logic [7:0] value;
    logic acknowledged;
    // both stops answer, other stops pass the packet unchanged
    ring_read_expect(BENCH_STOP, 8'h05, 8'hC5, "bench stop register 5");
    ring_read_expect(TILE_STOP, 8'h00, 8'h00, "LANE_BUSY when idle");
    ring_read_expect(TILE_STOP, 8'h08, 8'h00, "MBIST before a test");
    ring_read_expect(TILE_STOP, 8'h0A, 8'h00, "CONFLICTS_LO after reset");
    ring_read_expect(TILE_STOP, 8'h40, 8'h00, "a register past the map");
    ring_once(1'b0, 6, 8'h01, 8'h77, value, acknowledged);
    expect_equal("data of a packet for an absent stop", 256'({acknowledged, value}), 256'({1'b0, 8'h77}));
    ring_once(1'b1, TILE_STOP, 8'h09, 8'h0F, value, acknowledged);
    expect_equal("write acknowledge and data", 256'({acknowledged, value}), 256'({1'b1, 8'h0F}));
    ring_access(1'b1, BENCH_STOP, 8'h02, 8'h01, value);
    repeat (4) @(negedge ring_clk);
    expect_equal("writes performed by the bench stop", 256'(bench_writes), 256'(1));
    feed(FEED_FILE_SET, 3'd0, 12'd0, 1'b0, 256'(5'h17));
    ring_read_expect(TILE_STOP, 8'h01, 8'h17, "FILE");
  endtask

  // Conflict and error sources are forced, because one lane decode cannot make them on demand.
  // A released register keeps the forced value until its next clock edge, which counts once more.
  task automatic test_status();
    @(negedge clk);
    force dut.ep_conflict = 1'b1;
    repeat (100) @(negedge clk);
    force dut.sel_conflict = 1'b1;
    repeat (50) @(negedge clk);
    release dut.ep_conflict;
    repeat (50) @(negedge clk);
    release dut.sel_conflict;
    ring_read_expect(TILE_STOP, 8'h0A, 8'd252, "CONFLICTS_LO");
    ring_read_expect(TILE_STOP, 8'h0B, 8'd0, "CONFLICTS_HI");
    @(negedge clk);
    force dut.ep_conflict = 1'b1;
    force dut.sel_conflict = 1'b1;
    repeat (33000) @(negedge clk);
    release dut.ep_conflict;
    release dut.sel_conflict;
    ring_read_expect(TILE_STOP, 8'h0A, 8'hFF, "CONFLICTS_LO saturated");
    ring_read_expect(TILE_STOP, 8'h0B, 8'hFF, "CONFLICTS_HI saturated");

    // lane 3: first class kept, count saturates at 31
    @(negedge clk);
    force dut.error_class[3] = LANE_ERR_INVALID_SYMBOL;
    force dut.error_valid[3] = 1'b1;
    @(negedge clk);
    force dut.error_class[3] = LANE_ERR_COUNT_OVERRUN;
    repeat (39) @(negedge clk);
    release dut.error_valid[3];
    release dut.error_class[3];
    ring_read_expect(TILE_STOP, 8'h06, {5'd31, LANE_ERR_INVALID_SYMBOL}, "LANE_ERR of lane 3 saturated");
    ring_read_expect(TILE_STOP, 8'h02, 8'h08, "ERR_SUMMARY with lane 3");
    begin
      logic [7:0] value;
      ring_access(1'b1, TILE_STOP, 8'h09, 8'h07, value);
    end
    ring_read_expect(TILE_STOP, 8'h06, {5'd31, LANE_ERR_INVALID_SYMBOL}, "LANE_ERR of lane 3 after clearing others");
    begin
      logic [7:0] value;
      ring_access(1'b1, TILE_STOP, 8'h09, 8'h08, value);
    end
    ring_read_expect(TILE_STOP, 8'h06, 8'h00, "LANE_ERR of lane 3 after its clear");
  endtask

  task automatic test_mbist();
    int expected_index;
    logic [7:0] expected_register;
    logic expect_fail;
    expect_fail = $value$plusargs("expect_fail=%d", expected_index);
    expected_register = expect_fail ? {2'b00, 4'(expected_index), 2'b11} : 8'h01;

    feed(FEED_FILE_SET, 3'd0, 12'd0, 1'b0, 256'(5'h15));
    ring_read_expect(TILE_STOP, 8'h01, 8'h15, "FILE before the memory test");

    // a test cut short returns to idle
    @(negedge clk);
    mbist_en = 1'b1;
    repeat (700) @(negedge clk);
    mbist_en = 1'b0;
    repeat (4) @(negedge clk);
    expect_equal("mbist outputs after a test cut short", 256'({mbist_done, mbist_fail, dut.bist_mode}), 256'(0));

    @(negedge clk);
    mbist_en = 1'b1;
    quiet_required = 1'b1;
    // The tile must drop feed operations meanwhile, so this slice starts no lane.
    repeat (20) @(negedge clk);
    open_one_block_slice(0, 32'h0000_0040);
    for (int cycle = 0; cycle < 20000 && !mbist_done; cycle++) begin
      @(negedge clk);
    end
    expect_equal("mbist_done", 256'(mbist_done), 256'(1));
    expect_equal("mbist_fail", 256'(mbist_fail), 256'(expect_fail));
    ring_read_expect(TILE_STOP, 8'h08, expected_register, "MBIST register");
    repeat (50) @(negedge clk);
    expect_equal("mbist_done held", 256'({mbist_done, mbist_fail}), 256'({1'b1, expect_fail}));

    @(negedge clk);
    mbist_en = 1'b0;
    quiet_required = 1'b0;
    repeat (4) @(negedge clk);
    expect_equal("mbist outputs after mbist_en falls", 256'({mbist_done, mbist_fail}), 256'(0));
    ring_read_expect(TILE_STOP, 8'h01, 8'h00, "FILE after the memory test");
    ring_read_expect(TILE_STOP, 8'h08, 8'h00, "MBIST register after the memory test");

    // functional access works again
    feed(FEED_EP_WRITE, 3'd0, 12'd200, 1'b0, endpoint_row(200));
    repeat (4) @(negedge clk);
    expect_equal("endpoint bank 1 row 200 after the memory test", 256'(dut.u_ep_bank1.u_macro.mem[200]),
                 256'(endpoint_row(200)[64 +: 64]));
  endtask

  task automatic test_decode();
    logic [63:0] block;
    block = {INDICES, COLOR1, COLOR0};

    // one block through lane 2: delta prediction, endpoint 0, selector 0
    load_single_symbol_tables(11'd255);
    beats.delete();
    feed(FEED_SLICE_OPEN, 3'd2, 12'd0, 1'b0, 256'({4'd3, 32'h0001_2345, 1'b0, 10'd0, 10'd0}));
    ring_read_expect(TILE_STOP, 8'h00, 8'h04, "LANE_BUSY with a slice open on lane 2");
    feed(FEED_SLICE_WORD, 3'd2, 12'd0, 1'b0, 256'd0);
    repeat (4) @(negedge clk);
    feed(FEED_SLICE_WORD, 3'd2, 12'd0, 1'b1, 256'd0);
    wait_done(2, 1);
    repeat (10) @(negedge clk);
    expect_equal("beats of the line", 256'(beats.size()), 256'(4));
    if (beats.size() == 4) begin
      expect_equal("block 0 of the line", 256'(beats[0][63:0]), 256'(block));
      expect_equal("line address", 256'(beat_addr[0]), 256'(32'h0001_2345));
      expect_equal("line strobes", 256'(beat_strb[0]), 256'(8'h01));
    end
    expect_equal("credits of lane 2", 256'(credits[2]), 256'(2));

    // a left prediction in column 0 is an error of lane 1
    load_single_symbol_tables(11'd0);
    open_one_block_slice(1, 32'h0000_0100);
    wait_done(1, 1);
    ring_read_expect(TILE_STOP, 8'h03 + 8'd1, {5'd1, LANE_ERR_INVALID_PREDICTION}, "LANE_ERR of lane 1");
    ring_read_expect(TILE_STOP, 8'h02, 8'h02, "ERR_SUMMARY");
    ring_read_expect(TILE_STOP, 8'h01, 8'h13, "FILE of the loaded tables");
    begin
      logic [7:0] value;
      ring_access(1'b1, TILE_STOP, 8'h09, 8'h02, value);
    end
    ring_read_expect(TILE_STOP, 8'h03 + 8'd1, 8'h00, "LANE_ERR of lane 1 after clear");
    ring_read_expect(TILE_STOP, 8'h02, 8'h00, "ERR_SUMMARY after clear");
  endtask

  // SEQUENCE
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    // Both resets are held for several ring cycles, so that every synchronizer stage has reset.
    repeat (5) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (feed_ready);
    repeat (20) @(negedge ring_clk);

    if (test == "reset" || test == "all") begin
      test_reset();
    end
    if (test == "feed" || test == "all") begin
      test_feed();
    end
    if (test == "ring" || test == "all") begin
      test_ring();
    end
    if (test == "status" || test == "all") begin
      test_status();
    end
    if (test == "mbist" || test == "all") begin
      test_mbist();
    end
    if (test == "decode" || test == "all") begin
      test_decode();
    end

    if (checks == 0) begin
      fail($sformatf("no checks ran for test %s", test));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tile %s: %0d errors in %0d checks", test, errors, checks);
    end
    $display("PASS tile %s: %0d checks", test, checks);
    $finish;
  end

  // WATCHDOG
  initial begin
    #400000;
    $fatal(1, "FAIL tile: watchdog");
  end

endmodule
