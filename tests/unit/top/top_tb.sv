// Unit testbench of the transcoder top with tile models.
`timescale 1ps / 1ps

module top_tb;
  import txc_pkg::*;
  import top_tb_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #417 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;

  // DEVICE
  logic rst_n;
  logic ring_rst_n;
  logic stream_in_valid;
  logic stream_in_ready;
  logic [255:0] stream_in_data;
  logic [31:0] stream_in_space;
  logic l2_wr_valid;
  logic l2_wr_ready;
  logic [31:0] l2_wr_addr;
  logic [511:0] l2_wr_data;
  logic [63:0] l2_wr_strb;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS_TOP_PORTS-1:0] scan_in;
  logic [SCAN_CHAINS_TOP_PORTS-1:0] scan_out;
  logic mbist_en;
  logic mbist_done;
  logic mbist_fail;

  txc_top dut (.*);

  // SETTINGS
  int unsigned ready_percent = 100;     // l2_wr_ready probability
  bit compliant = 1'b1;                 // source waits for stream_in_space

  // RESET RULES AT THE PORTS
  // Registers may start at any value, so the ports are judged once the first reset has held for
  // four cycles.
  int unsigned reset_cycles = 0;
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (reset_cycles < 4) reset_cycles <= (dut.rst === 1'b1) ? reset_cycles + 1 : 0;
    reset_seen <= reset_cycles >= 4;
  end

  always @(negedge clk) begin
    if (reset_seen) begin
      if (stream_in_ready && (dut.rst || dut.rst_early)) fail("stream_in_ready high while the core logic is in reset");
      if (l2_wr_valid && (dut.rst || dut.rst_early)) fail("l2_wr_valid high while the core logic is in reset");
      if (stream_in_ready && dut.mbist_run) fail("stream_in_ready high during memory test");
    end
  end

  // L2 PORT AND LINE SCOREBOARD
  bit expected_lines [logic [31:0]];

  // Ready is chosen at the falling edge and both sides are then seen as the rising edge will see them.
  always @(negedge clk) begin
    l2_wr_ready = ($urandom_range(99) < ready_percent);
    if ($test$plusargs("trace")) begin
      for (int t = 0; t < TILES; t++) begin
        if (dut.u_output_merger.completes[t]) $display("%0t merger tile %0d completes %08h", $time, t, dut.line_addr[t]);
      end
      if (dut.u_output_merger.out_load && dut.u_output_merger.grant_valid) $display("%0t merger takes %06b", $time, dut.u_output_merger.grant);
      if (l2_wr_valid && l2_wr_ready) $display("%0t l2 line %08h", $time, l2_wr_addr);
    end
    if (l2_wr_valid && l2_wr_ready && reset_seen) begin
      if (!expected_lines.exists(l2_wr_addr)) begin
        fail($sformatf("unexpected line %0h", l2_wr_addr));
      end else begin
        expected_lines.delete(l2_wr_addr);
      end
      if (l2_wr_data != line_pattern(l2_wr_addr)) begin
        fail($sformatf("line %0h data", l2_wr_addr));
      end
      for (int b = 0; b < 64; b++) begin
        if (l2_wr_strb[b] != strobe_pattern(l2_wr_addr)[b / 8]) begin
          fail($sformatf("line %0h strobe %0h", l2_wr_addr, l2_wr_strb));
          break;
        end
      end
    end
  end

  // BUILDER HANDSHAKES
  int unsigned builder_starts = 0;
  int unsigned globals_taken = 0;
  always @(posedge clk) begin
    if (dut.builder_start) builder_starts++;
    if (dut.builder_global_valid && dut.builder_global_ready) globals_taken++;
  end

  // STREAM ERRORS SEEN
  logic [7:0] errors_seen = '0;
  always @(posedge clk) errors_seen <= errors_seen | dut.stream_error;

  // CREDIT STALLS
  // A compliant source must never find the decision stage waiting for a credit.
  int unsigned credit_stalls = 0;
  always @(negedge clk) begin
    if (dut.u_dispatcher.decision_valid && dut.u_dispatcher.decision_kind == KIND_SLICE_DATA && dut.u_dispatcher.decision_entry.state == 2'd1
        && dut.u_dispatcher.credits[dut.u_dispatcher.decision_entry.index] == 0 && !dut.rst) begin
      credit_stalls++;
    end
  end

  // ROUND ROBIN
  // While an assembler is full, no more than TILES-1 lines of other tiles may pass it.
  int unsigned passed [TILES];
  int unsigned most_passed = 0;
  always @(negedge clk) begin
    if (dut.u_output_merger.out_load && dut.u_output_merger.grant_valid && !dut.rst) begin
      for (int t = 0; t < TILES; t++) begin
        if (dut.u_output_merger.grant[t]) begin
          passed[t] = 0;
        end else if (dut.u_output_merger.full[t]) begin
          passed[t]++;
          if (passed[t] > most_passed) most_passed = passed[t];
          if (passed[t] > TILES - 1) fail($sformatf("tile %0d passed over %0d times", t, passed[t]));
        end
      end
    end
  end

  // GATED CLOCK EDGES
  int unsigned edge_count [7];
  int unsigned edge_before [7];
  bit log_edges = 1'b0;
  logic [6:0] edge_log [$];
  for (genvar t = 0; t < TILES; t++) begin : g_edges
    initial edge_count[t] = 0;
    always @(posedge dut.tile_clk[t]) edge_count[t]++;
  end
  initial edge_count[6] = 0;
  always @(posedge dut.top_clk) edge_count[6]++;
  always @(negedge clk) begin
    logic [6:0] seen;
    for (int n = 0; n < 7; n++) begin
      seen[n] = edge_count[n] != edge_before[n];
      edge_before[n] = edge_count[n];
    end
    if (log_edges) edge_log.push_back(seen);
  end

  // RING ORDER
  always @(negedge ring_clk) begin
    if (dut.u_tile3.ring_in_valid !== dut.u_ring_master.stop_out_valid || dut.u_tile0.ring_in_data !== dut.u_tile3.ring_out_data
        || dut.u_tile1.ring_in_data !== dut.u_tile0.ring_out_data || dut.u_tile4.ring_in_data !== dut.u_tile1.ring_out_data
        || dut.u_tile5.ring_in_data !== dut.u_tile4.ring_out_data || dut.u_tile2.ring_in_data !== dut.u_tile5.ring_out_data) begin
      fail("ring order");
    end
  end

  logic [7:0] ring_bytes [$];
  always @(posedge ring_clk) begin
    if (ring_out_valid) ring_bytes.push_back(ring_out_data);
  end

  // WORDS
  function automatic logic [255:0] header_word(input logic [5:0] mask, input logic [3:0] file, input int endpoints,
                                               input int endpoint_words, input int selector_words, input int table_words);
    logic [255:0] word;
    word = '0;
    word[255:254] = KIND_FILE_HEADER;
    word[5:0] = mask;
    word[9:6] = file;
    word[20:10] = 11'(endpoints);
    word[31:21] = 11'd16;
    word[43:32] = 12'(endpoint_words);
    word[55:44] = 12'(selector_words);
    word[67:56] = 12'(table_words);
    return word;
  endfunction

  function automatic logic [255:0] open_word(input logic [4:0] tag, input logic [3:0] file, input logic [31:0] base);
    logic [255:0] word;
    word = '0;
    word[255:254] = KIND_SLICE_OPEN;
    word[252:248] = tag;
    word[9:0] = 10'd7;
    word[19:10] = 10'd3;
    word[52:21] = base;
    word[56:53] = file;
    return word;
  endfunction

  function automatic logic [255:0] data_word(input logic [4:0] tag, input logic [31:0] base, input int seq, input bit last);
    logic [255:0] word;
    word = '0;
    word[255:254] = KIND_SLICE_DATA;
    word[253] = last;
    word[252:248] = tag;
    word[31:0] = base;
    word[47:32] = 16'(seq);
    word[48] = last;
    word[239:200] = {$urandom, 8'hA5};
    return word;
  endfunction

  function automatic logic [255:0] global_word(input int n);
    logic [255:0] word;
    word = '0;
    word[255:254] = KIND_GLOBAL_DATA;
    word[31:0] = 32'(n);
    return word;
  endfunction

  // FILE WORDS
  // With +file_words=PATH the header and global words of an encoded file are used for every load,
  // with the tile mask, file number and endpoint count patched in; otherwise a header with
  // placeholder global words serves the stand-in builder.
  logic [255:0] file_words [0:4095];
  bit real_files = 1'b0;

  initial begin
    string path;
    if ($value$plusargs("file_words=%s", path)) begin
      $readmemh(path, file_words);
      real_files = 1'b1;
    end
  end

  function automatic logic [255:0] file_header(input logic [5:0] mask, input logic [3:0] file, input int endpoints, input int globals);
    logic [255:0] word;
    if (!real_files) return header_word(mask, file, endpoints, globals, 0, 0);
    word = file_words[0];
    word[5:0] = mask;
    word[9:6] = file;
    if (endpoints == 0) word[20:10] = '0;
    return word;
  endfunction

  function automatic int file_globals(input logic [255:0] header);
    return int'(header[43:32]) + int'(header[55:44]) + int'(header[67:56]);
  endfunction

  function automatic logic [255:0] file_global(input int n);
    return real_files ? file_words[1 + n] : global_word(n);
  endfunction

  // STREAM DRIVER
  // A compliant source presents a slice data word only in cycles where its tag has space.
  task automatic put(input logic [255:0] word);
    bit done;
    int unsigned waited;
    done = 1'b0;
    waited = 0;
    while (!done) begin
      @(negedge clk);
      waited++;
      if (waited == 50000) begin
        fail("stream stalled");
        dump_state();
        finish_tests();
      end
      stream_in_data = word;
      stream_in_valid = !compliant || word[255:254] != KIND_SLICE_DATA || stream_in_space[word[252:248]];
      if (stream_in_valid && stream_in_ready) begin
        done = 1'b1;
        @(posedge clk);
        #1;
        stream_in_valid = 1'b0;
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic load_file(input logic [5:0] mask, input logic [3:0] file, input int endpoints, input int globals);
    logic [255:0] header;
    header = file_header(mask, file, endpoints, globals);
    put(header);
    for (int n = 0; n < file_globals(header); n++) put(file_global(n));
  endtask

  task automatic wait_loaded(input logic [5:0] mask);
    int unsigned waited;
    waited = 0;
    while ((dut.tiles_loaded & mask) != mask && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000) fail($sformatf("tiles %0h never loaded", mask));
  endtask

  task automatic dump_state();
    $display("  decision valid %0d kind %0d tag %0d state %0d index %0d evaluated %0d stalled %0d",
             dut.u_dispatcher.decision_valid, dut.u_dispatcher.decision_kind, dut.u_dispatcher.decision_tag, dut.u_dispatcher.decision_entry.state,
             dut.u_dispatcher.decision_entry.index, dut.u_dispatcher.evaluated, dut.u_dispatcher.stalled);
    $display("  lane_busy %06h lane_open %06h loaded %02h feed_ready %02h", dut.u_dispatcher.lane_busy, dut.u_dispatcher.lane_open,
             dut.tiles_loaded, dut.u_dispatcher.feed_ready_q);
    for (int l = 0; l < TILES * LANES; l++) $write(" %0d", dut.u_dispatcher.credits[l]);
    $display("");
    $display("  merger full %06b ready %06b grant %06b/%0d out %0d", dut.u_output_merger.full, dut.u_output_merger.ready_q,
             dut.u_output_merger.grant, dut.u_output_merger.grant_valid, dut.u_output_merger.out_valid);
    foreach (expected_lines[a]) $display("  missing %08h", a);
  endtask

  task automatic wait_lines(input int limit);
    int unsigned waited;
    waited = 0;
    while (expected_lines.num() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected_lines.num() != 0) begin
      fail($sformatf("%0d lines missing", expected_lines.num()));
      dump_state();
    end
  endtask

  task automatic check_errors(input logic [7:0] expected, input string what);
    idle(12);
    if (errors_seen != expected) fail($sformatf("%s: errors %08b, expected %08b", what, errors_seen, expected));
    errors_seen = '0;
  endtask

  // SLICE TRAFFIC
  // Slices of several files, their data words interleaved at random. Every good word becomes one line.
  int unsigned next_base = 1;

  task automatic run_slices(input int count, input int first_tag, input logic [3:0] file_a, input logic [3:0] file_b,
                            input int open_limit, input int most_words);
    logic [31:0] base [32];
    int words [32];
    int sent [32];
    logic [3:0] file [32];
    bit opened [32];
    int started;
    int active;
    int finished;
    started = 0;
    active = 0;
    finished = 0;
    for (int s = 0; s < 32; s++) begin
      opened[s] = 1'b0;
      words[s] = 0;
    end
    while (finished < count) begin
      int s;
      s = first_tag + $urandom_range(open_limit - 1);
      if (!opened[s] && words[s] == 0 && started < count) begin
        base[s] = next_base * 4096;
        next_base++;
        words[s] = 1 + $urandom_range(most_words - 1);
        sent[s] = 0;
        file[s] = (s % 2 == 0) ? file_a : file_b;
        put(open_word(5'(s), file[s], base[s]));
        opened[s] = 1'b1;
        started++;
        active++;
      end else if (opened[s]) begin
        bit last;
        last = sent[s] == words[s] - 1;
        expected_lines[base[s] + 32'(sent[s])] = 1'b1;
        put(data_word(5'(s), base[s], sent[s], last));
        sent[s]++;
        if (last) begin
          opened[s] = 1'b0;
          words[s] = 0;
          finished++;
        end
      end
    end
  endtask

  // RING ACCESS
  task automatic ring_access(input bit write, input logic [2:0] stop, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] read_data, output bit acknowledged);
    int unsigned waited;
    ring_bytes.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, stop, 4'd0};
    @(negedge ring_clk);
    ring_in_data = address;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_bytes.size() < 3 && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if ($test$plusargs("trace")) foreach (ring_bytes[n]) $display("%0t ring byte %02h", $time, ring_bytes[n]);
    if (ring_bytes.size() < 3) begin
      fail("ring packet lost");
      read_data = 'x;
      acknowledged = 1'b0;
    end else begin
      acknowledged = ring_bytes[0][3];
      read_data = ring_bytes[2];
      if (ring_bytes[1] != address) fail("ring address byte changed");
    end
  endtask

  task automatic ring_read(input logic [2:0] stop, input logic [7:0] address, input logic [7:0] expected, input string what);
    logic [7:0] value;
    bit acknowledged;
    ring_access(1'b0, stop, address, 8'h00, value, acknowledged);
    if (!acknowledged) fail($sformatf("%s: read not acknowledged", what));
    if (value != expected) fail($sformatf("%s: read %02h, expected %02h", what, value, expected));
  endtask

  task automatic ring_write(input logic [2:0] stop, input logic [7:0] address, input logic [7:0] data);
    logic [7:0] value;
    bit acknowledged;
    ring_access(1'b1, stop, address, data, value, acknowledged);
    if (!acknowledged) fail("ring write not acknowledged");
    repeat (4) @(negedge ring_clk);
  endtask

  // RESET
  task automatic core_reset(input int hold);
    @(negedge clk);
    rst_n = 1'b0;
    idle(hold);
    rst_n = 1'b1;
    expected_lines.delete();
  endtask

  task automatic log_cycles(input int cycles);
    @(posedge clk);
    edge_log.delete();
    log_edges = 1'b1;
    idle(cycles);
    #1;
    log_edges = 1'b0;
  endtask

  // TEST ACCOUNTING
  int unsigned tests_passed = 0;
  int unsigned tests_failed = 0;
  int unsigned failures_before = 0;
  string test_name = "";

  task automatic begin_test(input string name);
    if (test_name != "") begin
      if (failures == failures_before) tests_passed++;
      else tests_failed++;
      $display("%s %s", failures == failures_before ? "PASS" : "FAIL", test_name);
    end
    test_name = name;
    failures_before = failures;
  endtask

  task automatic finish_tests();
    begin_test("");
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  endtask

  // TESTS
  initial begin
    int unsigned waited;
    int unsigned previous;
    logic [7:0] value;
    bit acknowledged;

    begin_test("power-up");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    stream_in_valid = 1'b0;
    stream_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    // Both resets span several ring clock cycles, so that the ring stops' handshakes settle.
    idle(120);
    if (stream_in_ready || l2_wr_valid) fail("ports active during reset");
    builder_starts = 0;
    globals_taken = 0;

    // FIRST CYCLE AFTER RESET
    begin_test("reset release");
    stream_in_data = file_header(6'h03, 4'd1, 64, 3);
    stream_in_valid = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    waited = 0;
    while (!stream_in_ready) begin
      @(negedge clk);
      waited++;
    end
    if (waited < 3) fail($sformatf("stream_in_ready rose %0d cycles after release", waited));
    errors_seen = '0;
    @(posedge clk);
    #1;
    stream_in_valid = 1'b0;
    waited = file_globals(stream_in_data);
    for (int n = 0; n < waited; n++) put(file_global(n));
    wait_loaded(6'h03);
    if (globals_taken != file_globals(file_header(6'h03, 4'd1, 64, 3))) fail("builder global words");

    // RING
    begin_test("ring");
    repeat (4) @(negedge ring_clk);
    ring_read(3'd0, 8'h00, 8'hC7, "ID");
    ring_read(3'd0, 8'h03, 8'h3F, "TILE_ENABLE");
    ring_read(3'd0, 8'h05, 8'h03, "TILES_LOADED");
    ring_read(3'd3, 8'h0F, 8'h02, "tile 2 id");
    ring_read(3'd1, 8'h01, 8'h11, "tile 0 file");
    ring_read(3'd6, 8'h01, 8'h00, "tile 5 file");

    // INTERLEAVED SLICES
    begin_test("interleaved slices");
    load_file(6'h3C, 4'd2, 64, 2);
    wait_loaded(6'h3C);
    compliant = 1'b1;
    consume_interval = 10;
    credit_stalls = 0;
    run_slices(60, 0, 4'd1, 4'd2, 16, 24);
    wait_lines(20000);
    if (credit_stalls != 0) fail($sformatf("compliant source met %0d credit stalls", credit_stalls));
    check_errors(8'h00, "interleaved slices");

    // SPACE THRESHOLD
    // One slice sent as fast as its space allows, against a slow lane, keeps the pipeline full of
    // words of one tag.
    begin_test("space threshold");
    consume_interval = 30;
    credit_stalls = 0;
    for (int round = 0; round < 2; round++) begin
      logic [31:0] base;
      base = 32'h0A00_0000 + 32'(round * 4096);
      put(open_word(5'd30, 4'(round + 1), base));
      for (int n = 0; n < 40; n++) begin
        expected_lines[base + 32'(n)] = 1'b1;
        put(data_word(5'd30, base, n, n == 39));
      end
    end
    wait_lines(20000);
    if (credit_stalls != 0) fail($sformatf("compliant source met %0d credit stalls", credit_stalls));
    check_errors(8'h00, "space threshold");

    // CREDITS UNDER A SOURCE THAT IGNORES SPACE
    begin_test("credits");
    compliant = 1'b0;
    consume_interval = 40;
    credit_stalls = 0;
    run_slices(12, 0, 4'd1, 4'd2, 6, 40);
    wait_lines(40000);
    if (credit_stalls == 0) fail("credit back-pressure never reached");
    compliant = 1'b1;
    consume_interval = 6;
    check_errors(8'h00, "credits");

    // MERGER UNDER BACK-PRESSURE
    begin_test("merger round robin");
    ready_percent = 30;
    consume_interval = 2;
    most_passed = 0;
    run_slices(48, 0, 4'd1, 4'd2, 16, 16);
    wait_lines(40000);
    if (most_passed < 2) fail("merger never had competing tiles");
    ready_percent = 100;
    check_errors(8'h00, "merger");

    // STREAM ERRORS
    begin_test("unknown tag");
    put(data_word(5'd25, 32'hDEAD0000, 0, 1'b0));
    check_errors(8'h01 << STREAM_ERR_UNKNOWN_TAG, "unknown tag");

    begin_test("duplicate tag");
    expected_lines[32'h0100_0000] = 1'b1;
    expected_lines[32'h0100_0001] = 1'b1;
    put(open_word(5'd3, 4'd1, 32'h0100_0000));
    put(open_word(5'd3, 4'd1, 32'h0200_0000));
    put(data_word(5'd3, 32'h0100_0000, 0, 1'b0));
    put(data_word(5'd3, 32'h0100_0000, 1, 1'b1));
    wait_lines(5000);
    check_errors(8'h01 << STREAM_ERR_DUPLICATE_TAG, "duplicate tag");

    begin_test("no file");
    previous = dut.u_tile0.words_taken + dut.u_tile1.words_taken;
    put(open_word(5'd4, 4'd9, 32'h0300_0000));
    put(data_word(5'd4, 32'h0300_0000, 0, 1'b0));
    check_errors(8'h01 << STREAM_ERR_NO_FILE, "no file");
    put(open_word(5'd4, 4'd1, 32'h0310_0000));
    put(data_word(5'd4, 32'h0300_0000, 1, 1'b1));
    check_errors(8'h01 << STREAM_ERR_DUPLICATE_TAG, "open of a dropping tag");
    expected_lines[32'h0400_0000] = 1'b1;
    put(open_word(5'd4, 4'd1, 32'h0400_0000));
    put(data_word(5'd4, 32'h0400_0000, 0, 1'b1));
    wait_lines(5000);
    check_errors(8'h00, "slice after a dropped one");

    begin_test("slice limit");
    consume_interval = 20;
    for (int s = 0; s < 9; s++) begin
      put(open_word(5'(s), 4'd1, 32'h0500_0000 + 32'(s * 4096)));
      if (s < 8) begin
        expected_lines[32'h0500_0000 + 32'(s * 4096)] = 1'b1;
        put(data_word(5'(s), 32'h0500_0000 + 32'(s * 4096), 0, 1'b0));
      end
    end
    put(data_word(5'd8, 32'h0500_0000 + 32'(8 * 4096), 0, 1'b1));
    check_errors(8'h01 << STREAM_ERR_TOO_MANY_SLICES, "slice limit");

    begin_test("busy header");
    previous = globals_taken;
    put(header_word(6'h01, 4'd3, 64, 2, 0, 0));
    put(global_word(0));
    put(global_word(1));
    check_errors(8'h01 << STREAM_ERR_BUSY_HEADER, "busy header");
    if (globals_taken != previous) fail("busy header passed global words");
    for (int s = 0; s < 8; s++) begin
      expected_lines[32'h0500_0001 + 32'(s * 4096)] = 1'b1;
      put(data_word(5'(s), 32'h0500_0000 + 32'(s * 4096), 1, 1'b1));
    end
    wait_lines(10000);
    check_errors(8'h00, "slice limit release");

    begin_test("stray global");
    put(global_word(7));
    check_errors(8'h01 << STREAM_ERR_STRAY_GLOBAL, "stray global");

    begin_test("header waits for decoding lanes");
    consume_interval = 800;
    previous = dut.u_tile2.table_writes;
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 3; n++) expected_lines[32'h0600_0000 + 32'(s * 4096 + n)] = 1'b1;
      put(open_word(5'(10 + s), 4'd2, 32'h0600_0000 + 32'(s * 4096)));
      for (int n = 0; n < 3; n++) put(data_word(5'(10 + s), 32'h0600_0000 + 32'(s * 4096), n, n == 2));
    end
    if (dut.u_tile2.lanes_active() == 0) fail("no slice decoding in tile 2");
    load_file(6'h04, 4'd5, 64, 1);
    waited = 0;
    while (!(dut.u_tile2.file_valid && dut.u_tile2.file_number == 4'd5) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (dut.u_tile2.table_writes == previous || waited >= 20000) fail("header to decoding tiles did not load");
    if (dut.u_tile2.lanes_active() != 0) fail("tile 2 loaded while decoding");
    wait_lines(20000);
    consume_interval = 6;
    check_errors(8'h00, "header waits");

    begin_test("table error");
    load_file(6'h04, 4'd5, 0, 1);
    idle(50);
    if ((dut.tiles_loaded & 6'h04) != 0) fail("tile holds a file after a table error");
    put(open_word(5'd20, 4'd5, 32'h0700_0000));
    put(data_word(5'd20, 32'h0700_0000, 0, 1'b1));
    check_errors((8'h01 << STREAM_ERR_TABLE_ERROR) | (8'h01 << STREAM_ERR_NO_FILE), "table error");

    begin_test("empty mask");
    previous = builder_starts;
    load_file(6'h00, 4'd6, 64, 2);
    idle(10);
    if (builder_starts != previous) fail("builder started on an empty mask");
    ring_write(3'd0, 8'h03, 8'h0C);
    load_file(6'h30, 4'd6, 64, 1);
    check_errors(8'h01 << STREAM_ERR_EMPTY_MASK, "empty mask");
    ring_read(3'd0, 8'h03, 8'h0C, "TILE_ENABLE written");
    ring_read(3'd0, 8'h01, 8'hFF, "STREAM_ERR");
    ring_write(3'd0, 8'h02, 8'h0F);
    ring_read(3'd0, 8'h01, 8'hF0, "STREAM_ERR after clear");
    ring_write(3'd0, 8'h03, 8'h3F);

    // FILE MOVES TO OTHER TILES
    begin_test("file moves");
    load_file(6'h20, 4'd7, 64, 1);
    wait_loaded(6'h20);
    load_file(6'h10, 4'd7, 64, 1);
    waited = 0;
    while (!(dut.u_tile4.file_valid && dut.u_tile4.file_number == 4'd7) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    idle(5);
    if (dut.tiles_loaded[5]) fail("tile 5 kept file 7 after a header gave it to tile 4");
    previous = dut.u_tile4.words_taken;
    for (int s = 0; s < 3; s++) begin
      expected_lines[32'h0B00_0000 + 32'(s * 4096)] = 1'b1;
      put(open_word(5'(s), 4'd7, 32'h0B00_0000 + 32'(s * 4096)));
      put(data_word(5'(s), 32'h0B00_0000 + 32'(s * 4096), 0, 1'b1));
    end
    wait_lines(5000);
    if (dut.u_tile4.words_taken != previous + 3) fail("file 7 slices not in tile 4");
    check_errors(8'h00, "file moves");

    // MEMORY TEST
    begin_test("memory test");
    mbist_fail_tile = 4;
    @(negedge clk);
    mbist_en = 1'b1;
    waited = 0;
    while (!mbist_done && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    if (!mbist_done || !mbist_fail) fail("memory test result");
    // Ring reads come from a shadow copy that may be eight ring cycles old.
    repeat (10) @(negedge ring_clk);
    ring_read(3'd0, 8'h04, 8'h03, "STATUS during memory test");
    mbist_en = 1'b0;
    idle(5);
    if (mbist_done || mbist_fail) fail("memory test result not cleared");
    repeat (10) @(negedge ring_clk);
    ring_read(3'd0, 8'h04, 8'h00, "STATUS after memory test");
    if (dut.tiles_loaded != 0) fail("tiles hold files after memory test");
    put(open_word(5'd1, 4'd1, 32'h0800_0000));
    check_errors(8'h01 << STREAM_ERR_NO_FILE, "file after memory test");
    put(data_word(5'd1, 32'h0800_0000, 0, 1'b1));

    // SHIFT PHASES
    begin_test("shift phases");
    for (int b = 0; b < SCAN_CHAINS_TOP_PORTS; b++) scan_in[b] = 1'($urandom);
    #1;
    for (int t = 0; t < TILES; t++) begin
      if (scan_out[t*TILE_CHAINS +: TILE_CHAINS] != ~scan_in[t*TILE_CHAINS +: TILE_CHAINS]) fail("tile scan wiring");
    end
    if (scan_out[TILES*TILE_CHAINS +: TOP_CHAINS] != 0) fail("top scan outputs");
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    log_cycles(40);
    scan_en = 1'b0;
    idle(2);
    if (edge_log.size() != 40) fail($sformatf("shift edges logged %0d", edge_log.size()));
    for (int n = 0; n < edge_log.size(); n++) begin
      logic [6:0] expected;
      case (n % 4)
        0: expected = 7'b0001001;
        1: expected = 7'b0010010;
        2: expected = 7'b0100100;
        default: expected = 7'b1000000;
      endcase
      if (edge_log[n] != expected) fail($sformatf("shift edge %0d clocked %07b", n, edge_log[n]));
    end
    log_cycles(8);
    if (edge_log.size() != 8) fail("capture edges not logged");
    foreach (edge_log[n]) if (edge_log[n] != 7'h7F) fail("capture clocks");
    test_mode = 1'b0;
    log_cycles(8);
    foreach (edge_log[n]) if (edge_log[n] != 7'h7F) fail("functional clocks");

    // RESET IN MID-TRAFFIC
    begin_test("core reset in traffic");
    core_reset(4);
    idle(10);
    load_file(6'h3F, 4'd1, 64, 1);
    wait_loaded(6'h3F);
    fork
      begin
        consume_interval = 4;
        run_slices(40, 0, 4'd1, 4'd1, 20, 30);
      end
      begin
        idle(300);
        core_reset(3);
      end
    join_any
    disable fork;
    @(negedge clk);
    stream_in_valid = 1'b0;
    idle(5);
    waited = 0;
    while (!stream_in_ready) begin
      @(negedge clk);
      waited++;
    end
    if (dut.tiles_loaded != 0) fail("tiles hold files after core reset");
    errors_seen = '0;
    put(open_word(5'd2, 4'd1, 32'h0900_0000));
    put(data_word(5'd2, 32'h0900_0000, 0, 1'b1));
    put(data_word(5'd9, 32'h0900_0000, 0, 1'b1));
    check_errors((8'h01 << STREAM_ERR_NO_FILE) | (8'h01 << STREAM_ERR_UNKNOWN_TAG), "after core reset");
    idle(20);
    expected_lines.delete();
    load_file(6'h01, 4'd1, 64, 1);
    wait_loaded(6'h01);
    run_slices(4, 0, 4'd1, 4'd1, 4, 4);
    wait_lines(5000);

    begin_test("ring reset");
    ring_write(3'd0, 8'h03, 8'h3E);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // The stops leave reset three ring cycles after the release. The first read may be refused
    // until the shadow copy is refreshed, and a read that is acknowledged must carry the value.
    repeat (3) @(posedge ring_clk);
    waited = 0;
    acknowledged = 1'b0;
    while (!acknowledged && waited < 4) begin
      ring_access(1'b0, 3'd0, 8'h03, 8'h00, value, acknowledged);
      waited++;
    end
    if (!acknowledged) fail("no acknowledged read after a ring reset");
    if (value != 8'h3E) fail($sformatf("TILE_ENABLE after a ring reset %02h", value));
    ring_read(3'd0, 8'h05, 8'h01, "TILES_LOADED over a ring reset");

    idle(20);
    finish_tests();
  end

  // WATCHDOG
  initial begin
    #2ms;
    fail("timeout");
    finish_tests();
  end

endmodule
