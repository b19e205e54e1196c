// Self-checking top-level testbench of the texture transcoder.
`timescale 1ns/1ps

module txc_tb;
  import txc_pkg::*;

  // SIZES
  localparam int MAX_COMMANDS = 65536;
  localparam int MAX_LINES = 65536;
  localparam int MAX_SLICES = 8192;
  localparam int MAX_LABELS = 256;
  localparam int MAX_GROUPS = 256;
  localparam int RING_LATENCY = 8;        // seven stops and the output register
  localparam int RING_TIMEOUT = 64;       // ring cycles
  localparam int RING_SERVED = 16;        // ring edges after release from which every access is served
  localparam int HANG_CYCLES = 10000;     // cycles without progress
  localparam int PRINT_LIMIT = 20;

  // COMMAND CODES
  localparam logic [5:0] OP_END = 6'h00;
  localparam logic [5:0] OP_SEND = 6'h01;
  localparam logic [5:0] OP_SLICE = 6'h02;
  localparam logic [5:0] OP_DATA = 6'h03;
  localparam logic [5:0] OP_WAIT_SENT = 6'h04;
  localparam logic [5:0] OP_WAIT_DONE = 6'h05;
  localparam logic [5:0] OP_IDLE = 6'h06;
  localparam logic [5:0] OP_RING_WRITE = 6'h07;
  localparam logic [5:0] OP_RING_READ = 6'h08;
  localparam logic [5:0] OP_RING_PAIR = 6'h09;
  localparam logic [5:0] OP_CORE_RESET = 6'h0A;
  localparam logic [5:0] OP_RING_RESET = 6'h0B;
  localparam logic [5:0] OP_MBIST = 6'h0C;
  localparam logic [5:0] OP_MODE = 6'h0D;
  localparam logic [5:0] OP_LANE_ERR = 6'h0E;
  localparam logic [5:0] OP_FIGURE = 6'h0F;
  localparam logic [5:0] OP_WATCHDOG = 6'h10;
  localparam logic [5:0] OP_NOTE = 6'h11;
  localparam logic [5:0] OP_EXPECT_BUSY = 6'h12;
  localparam logic [5:0] OP_RING_RAW = 6'h13;
  localparam logic [5:0] OP_MEASURE = 6'h14;
  localparam logic [5:0] OP_SCAN = 6'h15;
  localparam logic [5:0] OP_RING_FIRST = 6'h16;
  localparam logic [5:0] OP_FULL_LANES = 6'h17;
  localparam logic [5:0] OP_CAPTURE_RING = 6'h18;
  localparam logic [5:0] OP_RING_READ_PAIR = 6'h19;
  localparam logic [5:0] OP_TILE_ORDER = 6'h1A;

  // POOL SLICE FLAGS
  localparam int FLAG_MEASURED = 0;
  localparam int FLAG_RATE = 1;
  localparam int FLAG_ANY_TAG = 3;
  localparam int POOL_TAGS = 24;          // tags 0 to 23 are given out by the source
  localparam int OPEN_SCAN = 256;
  localparam int SPACE_DELAY = 32;        // cycles from a tag's last word to its space bit
  localparam int SPACE_STALL = 64;        // cycles a word presented under its space bit may wait
  localparam int FULL_TIMEOUT = 3000;     // cycles for every open lane to fill while L2 is held

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic stream_in_valid = 1'b0;
  logic stream_in_ready;
  logic [255:0] stream_in_data = '0;
  logic [31:0] stream_in_space;
  logic l2_wr_valid;
  logic l2_wr_ready = 1'b1;
  logic [31:0] l2_wr_addr;
  logic [511:0] l2_wr_data;
  logic [63:0] l2_wr_strb;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS_TOP_PORTS-1:0] scan_in = '0;
  logic [SCAN_CHAINS_TOP_PORTS-1:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  txc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .stream_in_valid(stream_in_valid),
    .stream_in_ready(stream_in_ready),
    .stream_in_data(stream_in_data),
    .stream_in_space(stream_in_space),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_ready(l2_wr_ready),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_data(l2_wr_data),
    .l2_wr_strb(l2_wr_strb),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // RUN SETTINGS
  string test_name = "";
  string case_dir;
  string sram_fault = "";
  bit fault_run = 1'b0;
  int seed = 1;
  bit trace = 1'b0;
  real clk_period_ns = 0.833;
  real ring_period_ns = 10.0;
  longint cycle_limit = 400000;

  // ERRORS
  int error_count = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint last_progress = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= PRINT_LIMIT)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (error_count == PRINT_LIMIT + 1)
      $display("BENCH ERROR further errors not printed");
  endfunction

  // CLOCKS
  logic clk_stopped = 1'b0;

  initial begin
    realtime low_time;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    low_time = $rtoi(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(low_time);
      wait (!clk_stopped);
      clk = 1'b1;
      #(clk_period_ns - low_time) clk = 1'b0;
    end
  end

  initial begin
    realtime low_time;
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    low_time = $rtoi(ring_period_ns * 500.0) / 1000.0;
    #(0.3);
    forever begin
      #(low_time) ring_clk = 1'b1;
      #(ring_period_ns - low_time) ring_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle = cycle + 1;

  // MODE PORTS
  // scan_en and test_mode change only while clk is stopped, at least one shift period after its last rising edge
  // and at least two before its next, so that every copy of the shift phase counter sees the change before the same
  // edge.
  localparam realtime SHIFT_PERIOD_NS = 1.66675;
  realtime last_clk_rise = -1.0e6;
  realtime last_mode_change = -1.0e6;

  always @(posedge clk) begin
    if ($realtime - last_mode_change < 2.0 * SHIFT_PERIOD_NS)
      fail($sformatf("clk rose %.3f ns after scan_en or test_mode changed", $realtime - last_mode_change));
    last_clk_rise = $realtime;
  end

  always @(scan_en or test_mode) begin
    if ($realtime > 0.0) begin
      if ($realtime - last_clk_rise < SHIFT_PERIOD_NS)
        fail($sformatf("scan_en or test_mode changed %.3f ns after clk rose", $realtime - last_clk_rise));
      last_mode_change = $realtime;
    end
  end

  task automatic set_mode_ports(input logic test, input logic scan);
    @(negedge clk);
    clk_stopped = 1'b1;
    #(SHIFT_PERIOD_NS + 0.1);
    test_mode = test;
    scan_en = scan;
    #(2.0 * SHIFT_PERIOD_NS + 0.1);
    clk_stopped = 1'b0;
  endtask
  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  // CASE DATA
  logic [327:0] commands [MAX_COMMANDS];
  logic [639:0] lines [MAX_LINES];
  int command_count = 0;
  int line_count = 0;
  int line_of_address [bit [31:0]];
  bit line_seen [MAX_LINES];

  function automatic logic [5:0] command_op(input int index);
    return commands[index][325:320];
  endfunction

  function automatic logic [1:0] command_condition(input int index);
    return commands[index][327:326];
  endfunction

  function automatic logic [31:0] command_a(input int index);
    return commands[index][319:288];
  endfunction

  function automatic logic [31:0] command_b(input int index);
    return commands[index][287:256];
  endfunction

  function automatic logic [255:0] command_data(input int index);
    return commands[index][255:0];
  endfunction

  // Line entry: flags (bit 0 present, bit 1 optional), label, slice, address, strobes, data.
  function automatic int line_label(input int index);
    return int'(lines[index][631:624]);
  endfunction

  function automatic int line_slice(input int index);
    return int'(lines[index][623:608]);
  endfunction

  function automatic logic [31:0] line_address(input int index);
    return lines[index][607:576];
  endfunction

  function automatic logic [63:0] line_strobes(input int index);
    return lines[index][575:512];
  endfunction

  function automatic logic [511:0] line_data(input int index);
    return lines[index][511:0];
  endfunction

  // SLICE AND LABEL BOOKKEEPING
  int slice_required [MAX_SLICES];
  int slice_seen [MAX_SLICES];
  int slice_blocks [MAX_SLICES];
  int slice_first_blocks [MAX_SLICES];
  longint slice_first_cycle [MAX_SLICES];
  longint slice_last_cycle [MAX_SLICES];
  logic [31:0] slice_last_address [MAX_SLICES];
  bit slice_complete [MAX_SLICES];
  int slice_pool [MAX_SLICES];
  int label_required [MAX_LABELS];
  int label_seen [MAX_LABELS];
  int group_completed [MAX_GROUPS];

  // POOL SOURCE STATE
  int pool_count = 0;
  int pool_command [MAX_SLICES];
  int pool_words [MAX_SLICES];
  int pool_sent [MAX_SLICES];
  int pool_tag [MAX_SLICES];
  int pool_group [MAX_SLICES];
  int pool_gate [MAX_SLICES];
  int pool_slice [MAX_SLICES];
  logic [7:0] pool_flags [MAX_SLICES];
  int pending_open [$];
  int active_slices [$];
  int rr_position = 0;
  bit tag_busy [32];
  longint tag_last_sent [32];
  bit pool_flush = 1'b0;

  // STREAM DRIVER STATE
  bit sequencer_request = 1'b0;
  bit sequencer_honour = 1'b0;
  int global_words_owed = 0;              // words that the last header takes as global data
  logic [255:0] sequencer_word;
  int presenter = -2;                     // -2 nothing, -1 sequencer, else pool slice
  bit presenting_open = 1'b0;
  int open_position = 0;
  int gap_percent = 0;
  int l2_low_percent = 0;
  int l2_period = 0;                      // when set, l2_wr_ready is high in one cycle of every l2_period
  bit space_strict = 1'b0;                // pool words presented under their space bit must go
  longint words_accepted = 0;

  // WORKLOAD WINDOW
  // A measured slice is in flight from the acceptance of its open word until its last expected
  // line is taken at l2_wr. The window opens at the acceptance of the open word that brings the
  // measured slices in flight to 6 x LANES and closes at the acceptance of the last measured
  // open word (the case gives their number). When that word is the one that opened the window,
  // the window closes at the first measured slice completion instead. Blocks are counted from
  // the strobes of the lines taken inside the window.
  int measured_opened = 0;
  int measured_completed = 0;
  bit window_started = 1'b0;
  bit window_ended = 1'b0;
  int measured_total = 0;
  bit end_at_first_completion = 1'b0;
  longint window_start = 0;
  longint window_end = 0;
  longint window_blocks = 0;
  longint total_blocks = 0;
  longint lines_written = 0;

  // CASE LOADING
  function automatic void abort(input string message);
    $display("BENCH ERROR %s", message);
    $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endfunction

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  initial begin : load
    string case_root;
    case_root = "tests/cases";
    void'($value$plusargs("case_root=%s", case_root));
    if ($value$plusargs("sram_fault=%s", sram_fault))
      fault_run = 1'b1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    // Every table is cleared here, because gate-level runs start the bench's variables at random.
    for (int i = 0; i < MAX_COMMANDS; i++)
      commands[i] = '0;
    for (int i = 0; i < MAX_LINES; i++) begin
      lines[i] = '0;
      line_seen[i] = 1'b0;
    end
    for (int s = 0; s < MAX_SLICES; s++) begin
      slice_required[s] = 0;
      slice_seen[s] = 0;
      slice_blocks[s] = 0;
      slice_first_blocks[s] = 0;
      slice_first_cycle[s] = 0;
      slice_last_cycle[s] = 0;
      slice_last_address[s] = '0;
      slice_complete[s] = 1'b0;
      slice_pool[s] = -1;
      pool_sent[s] = 0;
    end
    for (int l = 0; l < MAX_LABELS; l++) begin
      label_required[l] = 0;
      label_seen[l] = 0;
    end
    for (int g = 0; g < MAX_GROUPS; g++)
      group_completed[g] = 0;
    for (int t = 0; t < 32; t++) begin
      tag_busy[t] = 1'b0;
      tag_last_sent[t] = -100;
      tag_open[t] = 1'b0;
      tag_closed_at[t] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      abort("no +test=NAME given");
    else begin
      case_dir = {case_root, "/", test_name};
      if (!readable({case_dir, "/commands.hex"}) || !readable({case_dir, "/lines.hex"}))
        abort({"cannot read the case files in ", case_dir});
    end
    if (!finished) begin
      $readmemh({case_dir, "/commands.hex"}, commands);
      $readmemh({case_dir, "/lines.hex"}, lines);
      while (command_count < MAX_COMMANDS && !$isunknown(commands[command_count][325:320])
             && command_op(command_count) != OP_END)
        command_count++;
      if (command_count == MAX_COMMANDS || $isunknown(commands[command_count][325:320]))
        abort({"the command list of ", case_dir, " has no end mark"});
    end
    if (!finished) begin
      load_lines();
      $display("BENCH case: %0d commands, %0d lines to check%s", command_count,
               line_count, fault_run ? {", fault in ", sram_fault} : "");
    end
  end

  function automatic void load_lines();
    while (line_count < MAX_LINES && lines[line_count][632] === 1'b1) begin
      int slice;
      logic [31:0] address;
      address = line_address(line_count);
      slice = line_slice(line_count);
      if (slice >= MAX_SLICES) begin
        abort($sformatf("slice number %0d out of range", slice));
        return;
      end
      if (line_of_address.exists(address)) begin
        abort($sformatf("line 0x%08h listed twice", address));
        return;
      end
      line_of_address[address] = line_count;
      if (!lines[line_count][633]) begin
        slice_required[slice]++;
        label_required[line_label(line_count)]++;
      end
      line_count++;
    end
  endfunction

  // STREAM SOURCE
  // The source decides at the falling edge, where stream_in_space shows the current cycle, and
  // holds a presented word until it is taken. A pool slice opens only when its group has
  // completed enough slices to leave a lane free for it, so an open word never waits at the
  // dispatcher. Data words go round robin to the open slices whose space bit is high, which
  // feeds every lane at the rate it consumes. A file header takes the next words of the stream
  // as its global data whatever their kind, so the pool stays off the port until they are sent.
  function automatic int free_pool_tag();
    for (int t = 0; t < POOL_TAGS; t++)
      if (!tag_busy[t])
        return t;
    return -1;
  endfunction

  function automatic bit pool_open_ready(input int entry);
    if (group_completed[pool_group[entry]] < pool_gate[entry])
      return 1'b0;
    if (pool_flags[entry][FLAG_ANY_TAG])
      return free_pool_tag() >= 0;
    return !tag_busy[pool_tag[entry]];
  endfunction

  // Slices of one group open in list order, and groups do not wait for each other.
  function automatic int next_open();
    bit [MAX_GROUPS-1:0] seen;
    seen = '0;
    for (int i = 0; i < pending_open.size() && i < OPEN_SCAN; i++) begin
      int entry;
      entry = pending_open[i];
      if (!seen[pool_group[entry]]) begin
        seen[pool_group[entry]] = 1'b1;
        if (pool_open_ready(entry))
          return i;
      end
    end
    return -1;
  endfunction

  function automatic logic [255:0] retagged(input logic [255:0] word, input int tag);
    return {word[255:253], 5'(tag), word[247:0]};
  endfunction

  function automatic bit pool_data_ready(input int entry);
    int tag;
    tag = pool_tag[entry];
    return stream_in_space[tag] === 1'b1 && cycle - tag_last_sent[tag] >= 4;
  endfunction

  always @(negedge clk) begin : source
    if (pool_flush) begin
      pending_open.delete();
      active_slices.delete();
      for (int t = 0; t < 32; t++)
        tag_busy[t] = 1'b0;
      if (presenter >= 0) begin
        presenter = -2;
        stream_in_valid = 1'b0;
      end
      global_words_owed = 0;
      pool_flush = 1'b0;
    end

    if (presenter == -2) begin
      bit gap;
      gap = gap_percent > 0 && $urandom_range(99) < gap_percent;
      stream_in_valid = 1'b0;
      if (!gap && sequencer_request
          && (!sequencer_honour || stream_in_space[sequencer_word[252:248]] === 1'b1)) begin
        presenter = -1;
        stream_in_data = sequencer_word;
        stream_in_valid = 1'b1;
      end else if (global_words_owed > 0) begin
        stream_in_valid = 1'b0;
      end else if (!gap && pending_open.size() > 0 && next_open() >= 0) begin
        open_position = next_open();
        presenter = pending_open[open_position];
        presenting_open = 1'b1;
        if (pool_flags[presenter][FLAG_ANY_TAG])
          pool_tag[presenter] = free_pool_tag();
        stream_in_data = retagged(command_data(pool_command[presenter]), pool_tag[presenter]);
        stream_in_valid = 1'b1;
      end else if (!gap && active_slices.size() > 0) begin
        int count;
        count = active_slices.size();
        for (int i = 0; i < count; i++) begin
          int position;
          position = (rr_position + i) % count;
          if (presenter == -2 && pool_data_ready(active_slices[position])) begin
            presenter = active_slices[position];
            presenting_open = 1'b0;
            rr_position = position + 1;
            stream_in_data = retagged(command_data(pool_command[presenter] + 1 + pool_sent[presenter]),
                                      pool_tag[presenter]);
            stream_in_valid = 1'b1;
          end
        end
      end
    end

    if (l2_period > 0)
      l2_wr_ready = cycle % l2_period == 0;
    else
      l2_wr_ready = !(l2_low_percent > 0 && $urandom_range(99) < l2_low_percent);
  end

  // STREAM ACCEPTANCE
  // A tag counts as open from its open word to its marked last word, as the source sees it.
  bit tag_open [32];
  longint tag_closed_at [32];

  function automatic void note_tag(input logic [255:0] word);
    int tag;
    tag = int'(word[252:248]);
    if (word[255:254] == KIND_SLICE_OPEN)
      tag_open[tag] = 1'b1;
    else if (word[255:254] == KIND_SLICE_DATA && word[253] && tag_open[tag]) begin
      tag_open[tag] = 1'b0;
      tag_closed_at[tag] = cycle;
    end
  endfunction

  function automatic void complete_slice(input int slice);
    int entry;
    if (slice_complete[slice])
      return;
    slice_complete[slice] = 1'b1;
    entry = slice_pool[slice];
    if (entry < 0)
      return;
    group_completed[pool_group[entry]]++;
    if (pool_flags[entry][FLAG_MEASURED]) begin
      measured_completed++;
      if (window_started && !window_ended && end_at_first_completion) begin
        window_ended = 1'b1;
        window_end = cycle;
      end
    end
    if (pool_flags[entry][FLAG_RATE])
      check_lane_rate(slice);
  endfunction

  function automatic void check_lane_rate(input int slice);
    longint span;
    int blocks;
    span = slice_last_cycle[slice] - slice_first_cycle[slice];
    blocks = slice_blocks[slice] - slice_first_blocks[slice];
    if (blocks <= 0)
      return;
    $display("BENCH slice %0d: %0d blocks after its first line in %0d cycles", slice, blocks, span);
    // One block per four cycles per lane, with 5% for bank conflicts and line merging.
    if (span * 100 > longint'(blocks) * 4 * 105)
      fail($sformatf("slice %0d: %0d blocks after its first line took %0d cycles (over 4.2 a block)",
                     slice, blocks, span));
  endfunction

  function automatic void accept_pool_word(input int entry);
    int tag;
    tag = pool_tag[entry];
    if (presenting_open) begin
      pending_open.delete(open_position);
      active_slices.push_back(entry);
      tag_busy[tag] = 1'b1;
      if (pool_flags[entry][FLAG_MEASURED]) begin
        measured_opened++;
        if (measured_opened == measured_total) begin
          if (window_started && !window_ended) begin
            window_ended = 1'b1;
            window_end = cycle;
          end
        end
        if (!window_started && measured_opened - measured_completed >= MAX_OPEN_SLICES) begin
          window_started = 1'b1;
          window_start = cycle;
          if (measured_opened == measured_total)
            end_at_first_completion = 1'b1;
        end
      end
      return;
    end

    pool_sent[entry]++;
    tag_last_sent[tag] = cycle;
    if (pool_sent[entry] == pool_words[entry]) begin
      for (int i = 0; i < active_slices.size(); i++)
        if (active_slices[i] == entry) begin
          active_slices.delete(i);
          break;
        end
      tag_busy[tag] = 1'b0;
      if (slice_required[pool_slice[entry]] == 0)
        complete_slice(pool_slice[entry]);
    end
  endfunction

  always @(posedge clk) begin : acceptance
    if (stream_in_valid === 1'b1 && stream_in_ready === 1'b1) begin
      note_tag(stream_in_data);
      words_accepted++;
      last_progress = cycle;
      if (presenter >= 0 && global_words_owed > 0)
        fail($sformatf("bench fault: pool word taken with %0d global words of the last header to come",
                       global_words_owed));
      if (global_words_owed > 0)
        global_words_owed--;
      else if (stream_in_data[255:254] == KIND_FILE_HEADER)
        global_words_owed = int'(stream_in_data[43:32]) + int'(stream_in_data[55:44]) + int'(stream_in_data[67:56]);
      if (presenter == -1)
        sequencer_request = 1'b0;
      else if (presenter >= 0)
        accept_pool_word(presenter);
      presenter = -2;
    end
  end

  // SPACE OF FULL LANES
  // In the strict steps no file loads and nothing else holds the stream, so a pool data word,
  // which is only presented while its space bit is high, must never wait on its lane's FIFO.
  int space_stall_cycles = 0;

  always @(posedge clk) begin : full_lane_space
    if (space_strict && presenter >= 0 && !presenting_open && stream_in_valid === 1'b1
        && stream_in_ready !== 1'b1)
      space_stall_cycles++;
    else
      space_stall_cycles = 0;
    if (space_stall_cycles == SPACE_STALL)
      fail($sformatf("a word of tag %0d presented under stream_in_space waited %0d cycles", stream_in_data[252:248],
                     SPACE_STALL));
  end

  // Waits until the given number of pool slices are open, each with words left to send, and
  // the lane of every one is full, as its space bit shows.
  task automatic wait_full_lanes(input int count);
    longint started;
    bit full;
    started = cycle;
    full = 1'b0;
    while (!full && cycle - started < FULL_TIMEOUT) begin
      @(negedge clk);
      full = pending_open.size() == 0 && active_slices.size() == count;
      foreach (active_slices[i])
        if (stream_in_space[pool_tag[active_slices[i]]] !== 1'b0)
          full = 1'b0;
    end
    if (!full) begin
      fail($sformatf("%0d lanes not full %0d cycles after L2 stopped taking lines (%0d slices open, %0d not open)",
                     count, FULL_TIMEOUT, active_slices.size(), pending_open.size()));
      foreach (active_slices[i])
        if (stream_in_space[pool_tag[active_slices[i]]] !== 1'b0)
          $display("BENCH tag %0d: space high, %0d of %0d words sent", pool_tag[active_slices[i]],
                   pool_sent[active_slices[i]], pool_words[active_slices[i]]);
    end
    else
      $display("BENCH %0d lanes full, every space bit low, after %0d cycles", active_slices.size(), cycle - started);
    last_progress = cycle;
  endtask

  // TILE ORDER AT THE MERGER
  // While every tile holds lines and the L2 takes one line in several cycles, the round robin
  // must give each tile exactly one line in any TILES consecutive lines. The case marks the
  // lines of tile t with label first + t.
  // LANE ORDER IN A TILE
  // When the case also asks for the lane order, each tile's lines in the window come from LANES
  // slices, one on each of its lanes, and every lane holds finished lines. The line arbiter's round
  // robin over the lanes (interface, Codebook banks and lines) must then give each slice exactly one
  // line in any LANES consecutive lines of its tile. A tile's first LANES lines in the window are not
  // judged: the merger's assemblers took them while the lanes were still finishing their first lines.
  int order_lines_left = 0;
  int order_first_label = 0;
  int order_seen = 0;
  int order_recent [TILES];
  bit order_lanes = 1'b0;
  int order_tile_seen [TILES];
  int order_tile_recent [TILES][LANES];

  function automatic void check_tile_order(input int label, input int slice, input logic [31:0] address);
    int tile;
    if (order_lines_left == 0 || label < order_first_label || label >= order_first_label + TILES)
      return;
    tile = label - order_first_label;
    for (int back = 1; back < TILES && back <= order_seen; back++)
      if (order_recent[(order_seen - back) % TILES] == tile) begin
        fail($sformatf("line 0x%08h from tile %0d, %0d lines after its previous line; every tile holds lines",
                       address, tile, back));
        break;
      end
    order_recent[order_seen % TILES] = tile;
    order_seen++;
    if (order_lanes) begin
      for (int back = 1; back < LANES && order_tile_seen[tile] >= LANES; back++)
        if (order_tile_recent[tile][(order_tile_seen[tile] - back) % LANES] == slice) begin
          fail($sformatf("line 0x%08h of slice %0d, %0d lines of tile %0d after its previous line; every lane holds lines",
                         address, slice, back, tile));
          break;
        end
      order_tile_recent[tile][order_tile_seen[tile] % LANES] = slice;
      order_tile_seen[tile]++;
    end
    order_lines_left--;
    if (order_lines_left == 0)
      $display("BENCH tile order%s kept over %0d lines", order_lanes ? " and lane order" : "", order_seen);
  endfunction

  // L2 WRITE CHECK
  bit held_valid = 1'b0;
  logic [31:0] held_address;
  logic [511:0] held_data;
  logic [63:0] held_strobes;
  bit core_reset_window = 1'b0;

  function automatic void check_line();
    int index;
    int slice;
    logic [63:0] expected_strobes;
    logic [511:0] expected_data;
    lines_written++;
    last_progress = cycle;
    if (!line_of_address.exists(l2_wr_addr)) begin
      fail($sformatf("unexpected line 0x%08h strobes %016h", l2_wr_addr, l2_wr_strb));
      return;
    end
    index = line_of_address[l2_wr_addr];
    slice = line_slice(index);
    if (line_seen[index]) begin
      fail($sformatf("line 0x%08h written twice", l2_wr_addr));
      return;
    end
    line_seen[index] = 1'b1;

    expected_strobes = line_strobes(index);
    expected_data = line_data(index);
    if (l2_wr_strb !== expected_strobes)
      fail($sformatf("line 0x%08h (slice %0d): strobes %016h, expected %016h", l2_wr_addr, slice,
                     l2_wr_strb, expected_strobes));
    for (int b = 0; b < 64; b++)
      if (expected_strobes[b] && l2_wr_data[8*b +: 8] !== expected_data[8*b +: 8]) begin
        fail($sformatf("line 0x%08h (slice %0d) byte %0d: %02h, expected %02h; line %0128h, expected %0128h",
                       l2_wr_addr, slice, b, l2_wr_data[8*b +: 8], expected_data[8*b +: 8],
                       l2_wr_data, expected_data));
        break;
      end

    if (slice_seen[slice] > 0 && l2_wr_addr <= slice_last_address[slice])
      fail($sformatf("line 0x%08h of slice %0d left after line 0x%08h", l2_wr_addr, slice,
                     slice_last_address[slice]));
    slice_last_address[slice] = l2_wr_addr;
    if (slice_seen[slice] == 0) begin
      slice_first_cycle[slice] = cycle;
      slice_first_blocks[slice] = $countones(l2_wr_strb) / 8;
    end
    slice_last_cycle[slice] = cycle;
    slice_blocks[slice] += $countones(l2_wr_strb) / 8;
    total_blocks += $countones(l2_wr_strb) / 8;
    if (window_started && !window_ended && cycle > window_start)
      window_blocks += $countones(l2_wr_strb) / 8;

    if (!lines[index][633]) begin
      check_tile_order(line_label(index), slice, l2_wr_addr);
      slice_seen[slice]++;
      label_seen[line_label(index)]++;
      if (slice_seen[slice] == slice_required[slice])
        complete_slice(slice);
    end
  endfunction

  function automatic bit same_bytes(input logic [511:0] first, input logic [511:0] second, input logic [63:0] strobes);
    for (int b = 0; b < 64; b++)
      if (strobes[b] && first[8*b +: 8] !== second[8*b +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  // Outputs are judged only once the first reset has acted, since gate-level runs start the
  // registers at random.
  bit core_reset_acted = 1'b0;
  bit ring_reset_acted = 1'b0;

  // The design's own assertions likewise hold only from the release of the first resets on. A
  // gate-level run starts the reset synchronizers at random too, and the top's clock gates can
  // pass an edge at time 0, at which the crossbar's response check fired in the top's gate-level
  // run before any reset.
  initial begin : assertions_after_reset
    $assertoff;
    wait (core_reset_acted && ring_reset_acted);
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    $asserton;
  end

  // Scan shift and capture load the registers of a netlist with the chains' data, so its lines and
  // its tag space are not judged from the start of a scan run until the core reset that follows it
  // has acted.
  bit scrambled = 1'b0;

  always @(posedge clk) begin : l2_check
    if (held_valid && !scrambled && !core_reset_window && rst_n === 1'b1) begin
      if (l2_wr_valid !== 1'b1)
        fail($sformatf("l2_wr_valid fell before line 0x%08h was taken", held_address));
      else if (l2_wr_addr !== held_address || l2_wr_strb !== held_strobes
               || !same_bytes(held_data, l2_wr_data, held_strobes))
        fail($sformatf("line 0x%08h changed while l2_wr_ready was low", held_address));
    end
    held_valid = core_reset_acted && !scrambled && l2_wr_valid === 1'b1 && l2_wr_ready !== 1'b1;
    held_address = l2_wr_addr;
    held_data = l2_wr_data;
    held_strobes = l2_wr_strb;
    if (core_reset_acted && !scrambled && l2_wr_valid === 1'b1 && l2_wr_ready === 1'b1)
      check_line();
  end

  // RESET AND MODE ASSERTIONS
  // The port ready and the write valid must be low from the third rising edge that sees rst_n
  // low (two synchronizer stages) up to and including the third edge after its release.
  int core_low_edges = 0;
  int core_high_edges = 100;
  int ring_low_edges = 0;
  int ring_high_edges = 100;
  bit ring_reset_window = 1'b0;
  bit expect_first_access = 1'b0;
  int mbist_high_edges = 0;
  bit outputs_checked = 1'b0;

  always @(posedge clk) begin : core_reset_check
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges == 1 && core_low_edges < 3)
        fail("core reset held for fewer than three cycles");
      core_low_edges = 0;
    end
    core_reset_window = (rst_n === 1'b0 && core_low_edges >= 3) || (rst_n === 1'b1 && core_high_edges <= 3);
    if (core_reset_window) begin
      core_reset_acted = 1'b1;
      scrambled = 1'b0;
    end
    if (core_reset_window) begin
      if (stream_in_ready !== 1'b0)
        fail("stream_in_ready not low while the core logic is in reset");
      if (l2_wr_valid !== 1'b0)
        fail("l2_wr_valid not low while the core logic is in reset");
    end

    if (rst_n === 1'b1 && core_high_edges > 3 && stream_in_ready === 1'b1 && expect_first_access) begin
      expect_first_access = 1'b0;
      if (stream_in_valid !== 1'b1)
        fail("no word offered in the first cycle of stream_in_ready after reset");
      else
        $display("BENCH first word after core reset accepted at cycle %0d, %0d cycles after release",
                 cycle, core_high_edges);
    end

    // A tag that is not open must show space once the dispatcher has seen its last word.
    if (rst_n === 1'b0)
      for (int t = 0; t < 32; t++) begin
        tag_open[t] = 1'b0;
        tag_closed_at[t] = cycle;
      end
    else if (core_high_edges > SPACE_DELAY && !scrambled)
      for (int t = 0; t < 32; t++)
        if (!tag_open[t] && cycle - tag_closed_at[t] > SPACE_DELAY && stream_in_space[t] !== 1'b1)
          fail($sformatf("stream_in_space[%0d] low %0d cycles after the tag closed", t,
                         cycle - tag_closed_at[t]));

    mbist_high_edges = mbist_en === 1'b1 ? mbist_high_edges + 1 : 0;
    if (mbist_high_edges >= 3 && stream_in_ready !== 1'b0)
      fail("stream_in_ready not low while mbist_en is high");

    if (rst_n === 1'b1 && core_high_edges > 4 && ring_rst_n === 1'b1) begin
      if ($isunknown({stream_in_ready, stream_in_space, l2_wr_valid, mbist_done, mbist_fail}))
        fail("unknown value on a control output after reset");
      if (l2_wr_valid === 1'b1 && $isunknown({l2_wr_addr, l2_wr_strb}))
        fail("unknown line address or strobes");
      outputs_checked = 1'b1;
    end
  end

  // RING DRIVER AND MONITOR
  longint ring_release_cycle = 0;         // first ring edge that saw ring_rst_n high
  bit ring_capture = 1'b0;                // the ring runs on clk in capture mode
  bit ring_scrambled = 1'b0;              // from a scan run until the ring reset after it
  logic [7:0] ring_received [$];
  longint ring_received_cycle [$];
  int ring_expected = 0;

  always @(posedge ring_clk) begin : ring_monitor
    if (ring_rst_n === 1'b0) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      if (ring_high_edges == 1)
        ring_release_cycle = ring_cycle;
      if (ring_high_edges == 1 && ring_low_edges < 3)
        fail("ring reset held for fewer than three ring cycles");
      ring_low_edges = 0;
    end
    ring_reset_window = (ring_rst_n === 1'b0 && ring_low_edges >= 3) || (ring_rst_n === 1'b1 && ring_high_edges <= 3);
    if (ring_reset_window) begin
      ring_reset_acted = 1'b1;
      ring_scrambled = 1'b0;
    end
    if (ring_reset_window && ring_out_valid !== 1'b0)
      fail("ring_out_valid not low while the ring logic is in reset");
    if (ring_rst_n === 1'b1 && ring_high_edges > 4 && $isunknown(ring_out_valid))
      fail("unknown ring_out_valid after reset");

    if (ring_out_valid === 1'b1 && !ring_reset_window && ring_reset_acted && !ring_capture && !ring_scrambled) begin
      if (ring_expected == 0)
        fail($sformatf("unexpected ring byte %02h", ring_out_data));
      else begin
        ring_received.push_back(ring_out_data);
        ring_received_cycle.push_back(ring_cycle);
      end
    end
  end

  // Sends count bytes back to back and collects as many returned bytes.
  task automatic ring_transfer(input logic [7:0] bytes_out [6], input int count,
                               output logic [7:0] bytes_in [6], output bit ok);
    longint sent_cycle [6];
    int waited;
    ok = 1'b1;
    ring_received.delete();
    ring_received_cycle.delete();
    ring_expected = count;
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes_out[i];
      sent_cycle[i] = ring_cycle + 1;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (ring_received.size() < count && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_received.size() < count) begin
      fail($sformatf("ring packet %02h %02h %02h: %0d of %0d bytes returned", bytes_out[0],
                     bytes_out[1], bytes_out[2], ring_received.size(), count));
      ok = 1'b0;
    end else begin
      for (int i = 0; i < count; i++) begin
        bytes_in[i] = ring_received[i];
        if (ring_received_cycle[i] - sent_cycle[i] != RING_LATENCY)
          fail($sformatf("ring byte %0d returned after %0d ring cycles, expected %0d", i,
                         ring_received_cycle[i] - sent_cycle[i], RING_LATENCY));
      end
    end
    @(negedge ring_clk);
    ring_expected = 0;
    last_progress = cycle;
  endtask

  task automatic ring_read(input int stop, input int address, output logic [7:0] value, output bit ok);
    logic [7:0] bytes_out [6];
    logic [7:0] bytes_in [6];
    bytes_out[0] = {1'b0, 3'(stop), 4'b0000};
    bytes_out[1] = 8'(address);
    bytes_out[2] = 8'h00;
    ring_transfer(bytes_out, 3, bytes_in, ok);
    value = bytes_in[2];
    if (ok && (bytes_in[0] !== (bytes_out[0] | 8'h08) || bytes_in[1] !== bytes_out[1])) begin
      fail($sformatf("ring read stop %0d address %02h returned %02h %02h, expected %02h %02h", stop,
                     address, bytes_in[0], bytes_in[1], bytes_out[0] | 8'h08, bytes_out[1]));
      ok = 1'b0;
    end
  endtask

  // Two reads in back-to-back packets, each checked against its expected value.
  task automatic ring_read_pair(input logic [31:0] first, input logic [31:0] second, input logic [15:0] expected);
    logic [7:0] bytes_out [6];
    logic [7:0] bytes_in [6];
    bit ok;
    bytes_out[0] = {1'b0, first[18:16], 4'b0000};
    bytes_out[1] = first[15:8];
    bytes_out[2] = 8'h00;
    bytes_out[3] = {1'b0, second[18:16], 4'b0000};
    bytes_out[4] = second[15:8];
    bytes_out[5] = 8'h00;
    ring_transfer(bytes_out, 6, bytes_in, ok);
    if (!ok)
      return;
    for (int p = 0; p < 2; p++)
      if (bytes_in[3*p] !== (bytes_out[3*p] | 8'h08) || bytes_in[3*p+1] !== bytes_out[3*p+1]
          || bytes_in[3*p+2] !== expected[8*p +: 8])
        fail($sformatf("ring read stop %0d address %02h returned %02h %02h %02h, expected %02h %02h %02h",
                       bytes_out[3*p][6:4], bytes_out[3*p+1], bytes_in[3*p], bytes_in[3*p+1], bytes_in[3*p+2],
                       bytes_out[3*p] | 8'h08, bytes_out[3*p+1], expected[8*p +: 8]));
  endtask

  function automatic void check_write_return(input logic [7:0] sent [3], input logic [7:0] back [3],
                                             input int expected_ack);
    if (back[0][7:4] !== sent[0][7:4] || back[0][2:0] !== 3'b000 || back[1] !== sent[1] || back[2] !== sent[2])
      fail($sformatf("ring write %02h %02h %02h returned %02h %02h %02h", sent[0], sent[1], sent[2],
                     back[0], back[1], back[2]));
    else if (expected_ack != 2 && back[0][3] != expected_ack[0])
      fail($sformatf("ring write stop %0d address %02h data %02h: acknowledge %0d, expected %0d",
                     sent[0][6:4], sent[1], sent[2], back[0][3], expected_ack));
  endfunction

  function automatic void write_packet(input logic [31:0] field, output logic [7:0] packet [3]);
    packet[0] = {1'b1, field[18:16], 4'b0000};
    packet[1] = field[15:8];
    packet[2] = field[7:0];
  endfunction

  task automatic ring_write(input logic [31:0] field, input int expected_ack);
    logic [7:0] bytes_out [6];
    logic [7:0] bytes_in [6];
    logic [7:0] sent [3];
    logic [7:0] back [3];
    bit ok;
    write_packet(field, sent);
    for (int i = 0; i < 3; i++)
      bytes_out[i] = sent[i];
    ring_transfer(bytes_out, 3, bytes_in, ok);
    for (int i = 0; i < 3; i++)
      back[i] = bytes_in[i];
    if (ok)
      check_write_return(sent, back, expected_ack);
  endtask

  task automatic ring_write_pair(input logic [31:0] first, input logic [31:0] second,
                                 input int first_ack, input int second_ack);
    logic [7:0] bytes_out [6];
    logic [7:0] bytes_in [6];
    logic [7:0] sent [3];
    logic [7:0] back [3];
    logic [7:0] sent_second [3];
    logic [7:0] back_second [3];
    bit ok;
    write_packet(first, sent);
    write_packet(second, sent_second);
    for (int i = 0; i < 3; i++) begin
      bytes_out[i] = sent[i];
      bytes_out[i + 3] = sent_second[i];
    end
    ring_transfer(bytes_out, 6, bytes_in, ok);
    for (int i = 0; i < 3; i++) begin
      back[i] = bytes_in[i];
      back_second[i] = bytes_in[i + 3];
    end
    if (ok) begin
      check_write_return(sent, back, first_ack);
      check_write_return(sent_second, back_second, second_ack);
    end
  endtask

  // Sends count raw bytes, which no stop may act on, and expects them back unchanged apart from
  // the acknowledge bit of the first, which a stop may set before it knows the packet is cut.
  task automatic ring_raw(input logic [255:0] data, input int count);
    logic [7:0] bytes_out [6];
    logic [7:0] bytes_in [6];
    bit ok;
    for (int i = 0; i < 6; i++)
      bytes_out[i] = data[8*i +: 8];
    ring_transfer(bytes_out, count, bytes_in, ok);
    if (!ok)
      return;
    for (int i = 0; i < count; i++)
      if ((bytes_in[i] & (i == 0 ? 8'hF7 : 8'hFF)) !== (bytes_out[i] & (i == 0 ? 8'hF7 : 8'hFF)))
        fail($sformatf("raw ring byte %0d sent %02h returned %02h", i, bytes_out[i], bytes_in[i]));
  endtask

  // Reads until the masked value matches (mode 0) or is non-zero (mode 1). Mode 2 prints it, and
  // mode 3 also adds it, shifted by the low bits of the expectation, to the conflict count.
  longint conflict_total = 0;
  bit conflicts_read = 1'b0;

  task automatic ring_check(input logic [31:0] field, input logic [31:0] expectation);
    int stop;
    int address;
    int tries;
    int mode;
    logic [7:0] mask;
    logic [7:0] expected;
    logic [7:0] value;
    bit ok;
    bit matched;
    stop = int'(field[18:16]);
    address = int'(field[15:8]);
    expected = expectation[7:0];
    mask = expectation[15:8];
    tries = expectation[23:16] == 0 ? 1 : int'(expectation[23:16]);
    mode = int'(expectation[25:24]);
    matched = 1'b0;
    for (int attempt = 0; attempt < tries && !matched; attempt++) begin
      ring_read(stop, address, value, ok);
      if (!ok)
        return;
      if (mode >= 2) begin
        $display("BENCH ring stop %0d register %02h = %02h", stop, address, value);
        if (mode == 3) begin
          conflict_total += longint'(value) << expectation[3:0];
          conflicts_read = 1'b1;
        end
        return;
      end
      matched = mode == 0 ? (value & mask) === (expected & mask) : (value & mask) !== 8'h00;
    end
    if (!matched && mode == 0)
      fail($sformatf("ring stop %0d register %02h = %02h, expected %02h under mask %02h", stop, address,
                     value, expected, mask));
    else if (!matched)
      fail($sformatf("ring stop %0d register %02h = %02h, expected non-zero under mask %02h", stop,
                     address, value, mask));
  endtask

  // First read after a ring reset, in the first ring cycle whose bytes are forwarded. The stop
  // holds no shadow copy taken after the reset yet, so it must pass the packet unchanged and
  // unacknowledged. The same read from the edge on which every access is served must succeed.
  task automatic ring_first_access(input logic [31:0] field, input logic [31:0] expectation);
    logic [7:0] bytes_out [6];
    logic [7:0] bytes_in [6];
    bit ok;
    bytes_out[0] = {1'b0, field[18:16], 4'b0000};
    bytes_out[1] = field[15:8];
    bytes_out[2] = 8'h00;
    ring_transfer(bytes_out, 3, bytes_in, ok);
    if (ok && (bytes_in[0] !== bytes_out[0] || bytes_in[1] !== bytes_out[1] || bytes_in[2] !== 8'h00))
      fail($sformatf("first ring read after reset returned %02h %02h %02h, expected it unchanged (%02h %02h 00)",
                     bytes_in[0], bytes_in[1], bytes_in[2], bytes_out[0], bytes_out[1]));
    while (ring_cycle < ring_release_cycle + RING_SERVED)
      @(negedge ring_clk);
    ring_check(field, expectation);
  endtask

  // Capture mode (test_mode high, scan_en low) clocks every ring stop with clk, so the packet
  // is sent and collected on clk while ring_clk keeps running. Bytes must return after the
  // same eight stages as in functional mode.
  task automatic ring_capture_read(input logic [31:0] field, input logic [7:0] expected);
    logic [7:0] bytes_out [3];
    logic [7:0] received [$];
    longint sent_cycle;
    longint received_cycle [$];
    bytes_out[0] = {1'b0, field[18:16], 4'b0000};
    bytes_out[1] = field[15:8];
    bytes_out[2] = 8'h00;
    @(negedge clk);
    ring_capture = 1'b1;
    set_mode_ports(1'b1, 1'b0);
    repeat (16) @(negedge clk);

    sent_cycle = cycle;
    for (int i = 0; i < 3; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes_out[i];
      @(negedge clk);
      if (ring_out_valid === 1'b1) begin
        received.push_back(ring_out_data);
        received_cycle.push_back(cycle);
      end
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (4 * RING_LATENCY) begin
      @(negedge clk);
      if (ring_out_valid === 1'b1) begin
        received.push_back(ring_out_data);
        received_cycle.push_back(cycle);
      end
    end

    if (received.size() != 3)
      fail($sformatf("capture-mode ring read stop %0d address %02h: %0d bytes returned, expected 3",
                     field[18:16], field[15:8], received.size()));
    else begin
      for (int i = 0; i < 3; i++)
        if (received_cycle[i] - sent_cycle - i != RING_LATENCY)
          fail($sformatf("capture-mode ring byte %0d returned after %0d cycles, expected %0d", i,
                         received_cycle[i] - sent_cycle - i, RING_LATENCY));
      if (received[0] !== (bytes_out[0] | 8'h08) || received[1] !== bytes_out[1] || received[2] !== expected)
        fail($sformatf("capture-mode ring read returned %02h %02h %02h, expected %02h %02h %02h", received[0],
                       received[1], received[2], bytes_out[0] | 8'h08, bytes_out[1], expected));
      else
        $display("BENCH capture-mode ring read stop %0d address %02h = %02h", field[18:16], field[15:8],
                 received[2]);
    end

    set_mode_ports(1'b0, 1'b0);
    repeat (8) @(posedge ring_clk);
    ring_capture = 1'b0;
    last_progress = cycle;
  endtask

  // Finds the one lane of a tile that reports an error, checks its class and count, clears it.
  task automatic lane_error_check(input int tile, input int error_class, input int count);
    logic [7:0] summary;
    logic [7:0] value;
    bit ok;
    int lane;
    int attempt;
    summary = '0;
    attempt = 0;
    while (attempt < 40) begin
      ring_read(tile + 1, 8'h02, summary, ok);
      if (!ok || summary[LANES-1:0] != '0 || error_class == 0)
        break;
      attempt++;
    end
    if (!ok)
      return;
    if (error_class == 0) begin
      if (summary[LANES-1:0] != '0)
        fail($sformatf("tile %0d reports lane errors %02h, expected none", tile, summary));
      return;
    end
    if ($countones(summary[LANES-1:0]) != 1) begin
      fail($sformatf("tile %0d error summary %02h, expected exactly one lane", tile, summary));
      return;
    end
    lane = 0;
    for (int l = 0; l < LANES; l++)
      if (summary[l])
        lane = l;
    ring_read(tile + 1, 8'h03 + lane, value, ok);
    if (ok && (value[2:0] != 3'(error_class) || value[7:3] != 5'(count)))
      fail($sformatf("tile %0d lane %0d error register %02h: class %0d count %0d, expected class %0d count %0d",
                     tile, lane, value, value[2:0], value[7:3], error_class, count));
    // The next check of this tile finds the clear through the summary and the count.
    ring_write({13'b0, 3'(tile + 1), 8'h09, 8'(1 << lane)}, 1);
  endtask

  // RESETS
  task automatic core_reset(input int delay, input int hold, input bit access_after);
    realtime offset;
    repeat (delay) @(posedge clk);
    offset = clk_period_ns * (0.15 + 0.1 * (delay % 7));
    #(offset) rst_n = 1'b0;
    $display("BENCH core reset asserted at cycle %0d", cycle);
    repeat (hold) @(posedge clk);
    #(clk_period_ns * 0.3) rst_n = 1'b1;
    pool_flush = 1'b1;
    expect_first_access = access_after;
    while (pool_flush)
      @(negedge clk);
  endtask

  // Returns after the fourth ring edge from the release, so the next packet's first byte is
  // taken at the fifth, the first edge whose bytes the stops forward.
  task automatic ring_reset(input int delay, input int hold);
    repeat (delay) @(posedge ring_clk);
    #(ring_period_ns * 0.3) ring_rst_n = 1'b0;
    $display("BENCH ring reset asserted at cycle %0d", cycle);
    repeat (hold) @(posedge ring_clk);
    #(ring_period_ns * 0.2) ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // MBIST
  task automatic mbist_run(input bit start, input bit expect_fail);
    longint started;
    if (!start) begin
      @(negedge clk);
      mbist_en = 1'b0;
      repeat (8) @(negedge clk);
      return;
    end
    @(negedge clk);
    mbist_en = 1'b1;
    started = cycle;
    while (mbist_done !== 1'b1) begin
      @(negedge clk);
      last_progress = cycle;
    end
    $display("BENCH MBIST done after %0d cycles, fault flag %0d", cycle - started, mbist_fail);
    if (mbist_fail !== expect_fail)
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, expect_fail));
  endtask

  // SCAN MODES
  // Shift and capture scramble the registers, so the case follows this with a core reset.
  task automatic scan_modes(input int shift_cycles, input int capture_cycles);
    @(negedge clk);
    scrambled = 1'b1;
    ring_scrambled = 1'b1;
    $assertoff;
    fork
      assertions_after_scan();
    join_none
    set_mode_ports(1'b1, 1'b1);
    repeat (shift_cycles) @(negedge clk);
    set_mode_ports(1'b1, 1'b0);
    repeat (capture_cycles) @(negedge clk);
    set_mode_ports(1'b0, 1'b0);
    repeat (4) @(negedge clk);
    last_progress = cycle;
  endtask

  // The design's assertions, too, hold off from the start of a scan run until both resets that
  // follow it have acted and been released: until then a netlist's registers hold the chains'
  // data, on which a tile's input FIFO can see a feed word arrive into a full stage.
  task automatic assertions_after_scan();
    wait (!scrambled && !ring_scrambled);
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    $asserton;
  endtask

  // FIGURES
  task automatic report_figure(input int kind);
    longint span;
    if (!window_started || !window_ended) begin
      fail($sformatf("measurement window not %s: %0d measured slices in flight now",
                     window_started ? "closed" : "opened", measured_opened - measured_completed));
      return;
    end
    span = window_end - window_start;
    if (span <= 0) begin
      fail("measurement window is empty");
      return;
    end
    $display("BENCH window from cycle %0d to %0d, %0d blocks", window_start, window_end, window_blocks);
    if (kind == 1)
      $display("FIGURE all_delta_blocks_per_kcycle %0d", window_blocks * 1000 / span);
    else
      $display("FIGURE blocks_per_kcycle %0d", window_blocks * 1000 / span);
    $display("FIGURE window_start_ns %0d", longint'(real'(window_start) * clk_period_ns));
    $display("FIGURE window_end_ns %0d", longint'(real'(window_end) * clk_period_ns));
  endtask

  // SEQUENCER
  task automatic send_word(input logic [255:0] word, input bit honour);
    sequencer_word = word;
    sequencer_honour = honour;
    sequencer_request = 1'b1;
    while (sequencer_request)
      @(posedge clk);
  endtask

  function automatic bit pool_empty();
    return pending_open.size() == 0 && active_slices.size() == 0;
  endfunction

  function automatic bit group_in_pool(input int group);
    foreach (pending_open[i])
      if (pool_group[pending_open[i]] == group)
        return 1'b1;
    foreach (active_slices[i])
      if (pool_group[active_slices[i]] == group)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit all_required_seen();
    for (int l = 0; l < MAX_LABELS; l++)
      if (label_seen[l] < label_required[l])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int i = 0; i < line_count; i++)
      if (!line_seen[i] && !lines[i][633]) begin
        if (shown < 8)
          $display("BENCH ERROR line 0x%08h of slice %0d (label %0d) never written", line_address(i),
                   line_slice(i), line_label(i));
        shown++;
      end
    if (shown > 0)
      fail($sformatf("%0d expected lines never written", shown));
  endfunction

  function automatic void report_state();
    $display("BENCH state: %0d words accepted, %0d lines written, presenter %0d, sequencer request %0d",
             words_accepted, lines_written, presenter, sequencer_request);
    $display("BENCH state: %0d slices waiting to open, %0d open", pending_open.size(), active_slices.size());
    if (pending_open.size() > 0)
      $display("BENCH next open: slice %0d tag %0d group %0d needs %0d completed, has %0d",
               pool_slice[pending_open[0]], pool_tag[pending_open[0]], pool_group[pending_open[0]],
               pool_gate[pending_open[0]], group_completed[pool_group[pending_open[0]]]);
    foreach (active_slices[i])
      if (i < 8)
        $display("BENCH open slice %0d tag %0d: %0d of %0d words sent, space %b", pool_slice[active_slices[i]],
                 pool_tag[active_slices[i]], pool_sent[active_slices[i]], pool_words[active_slices[i]],
                 stream_in_space[pool_tag[active_slices[i]]]);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (!outputs_checked)
      fail("the outputs were never checked out of reset");
    $display("BENCH %0d cycles, %0d words, %0d lines, %0d blocks", cycle, words_accepted,
             lines_written, total_blocks);
    $display("FIGURE cycles %0d", cycle);
    if (conflicts_read)
      $display("FIGURE bank_conflicts %0d", conflict_total);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH %0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin : watchdog
    #1;
    forever begin
      @(posedge clk);
      if (cycle >= cycle_limit || cycle - last_progress > HANG_CYCLES) begin
        fail(cycle >= cycle_limit ? $sformatf("watchdog: run exceeds %0d cycles", cycle_limit)
                                  : $sformatf("watchdog: no progress for %0d cycles", HANG_CYCLES));
        report_state();
        report_missing();
        finish_run();
      end
    end
  end

  initial begin : sequencer
    int index;
    #1;

    // STARTUP RESET
    // Both resets are held long enough for every synchronizer stage to be flushed by its clock.
    repeat (6) @(posedge ring_clk);
    #(ring_period_ns * 0.3) ring_rst_n = 1'b1;
    #(clk_period_ns * 0.4) rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    last_progress = cycle;

    index = 0;
    while (index < command_count) begin
      logic [5:0] op;
      logic [31:0] a;
      logic [31:0] b;
      logic [1:0] condition;
      op = command_op(index);
      a = command_a(index);
      b = command_b(index);
      condition = command_condition(index);
      if (trace && op != OP_DATA)
        $display("BENCH command %0d code %02h at cycle %0d", index, op, cycle);
      if ((condition == 2'd1 && fault_run) || (condition == 2'd2 && !fault_run)) begin
        index += op == OP_SLICE ? 1 + int'(a[15:0]) : 1;
        continue;
      end

      case (op)
        OP_SEND: begin
          send_word(command_data(index), a[0]);
          index++;
        end

        OP_SLICE: begin
          int entry;
          entry = pool_count;
          pool_count++;
          pool_command[entry] = index;
          pool_words[entry] = int'(a[15:0]);
          pool_sent[entry] = 0;
          pool_slice[entry] = int'(a[31:16]);
          pool_tag[entry] = int'(commands[index][252:248]);
          pool_gate[entry] = int'(b[15:0]);
          pool_group[entry] = int'(b[23:16]);
          pool_flags[entry] = b[31:24];
          slice_pool[pool_slice[entry]] = entry;
          pending_open.push_back(entry);
          index += 1 + pool_words[entry];
        end

        OP_WAIT_SENT: begin
          while (a == 0 ? (!pool_empty() || presenter != -2) : group_in_pool(int'(a) - 1))
            @(posedge clk);
          index++;
        end

        OP_WAIT_DONE: begin
          while (label_seen[a[7:0]] < label_required[a[7:0]])
            @(posedge clk);
          index++;
        end

        OP_IDLE: begin
          repeat (a) @(posedge clk);
          last_progress = cycle;
          index++;
        end

        OP_RING_WRITE: begin
          ring_write(a, int'(b[1:0]));
          index++;
        end

        OP_RING_READ: begin
          ring_check(a, b);
          index++;
        end

        OP_RING_PAIR: begin
          ring_write_pair(a, b, int'(commands[index][1:0]), int'(commands[index][3:2]));
          index++;
        end

        OP_CORE_RESET: begin
          core_reset(int'(a), int'(b[15:0]), b[16]);
          index++;
        end

        OP_RING_RESET: begin
          ring_reset(int'(a), int'(b[15:0]));
          index++;
        end

        OP_MBIST: begin
          mbist_run(a[0], b[0]);
          index++;
        end

        OP_MODE: begin
          l2_low_percent = int'(a);
          gap_percent = int'(b[15:0]);
          l2_period = int'(b[31:16]);
          index++;
        end

        OP_LANE_ERR: begin
          lane_error_check(int'(a[10:8]), int'(a[2:0]), int'(b));
          index++;
        end

        OP_FIGURE: begin
          while (!pool_empty() || presenter != -2 || !all_required_seen())
            @(posedge clk);
          report_figure(int'(a));
          index++;
        end

        OP_WATCHDOG: begin
          cycle_limit = longint'(a);
          index++;
        end

        OP_RING_FIRST: begin
          ring_first_access(a, b);
          index++;
        end

        OP_SCAN: begin
          scan_modes(int'(a), int'(b));
          index++;
        end

        OP_FULL_LANES: begin
          space_strict = a[0];
          if (a[1])
            wait_full_lanes(int'(a[15:8]));
          index++;
        end

        OP_CAPTURE_RING: begin
          ring_capture_read(a, b[7:0]);
          index++;
        end

        OP_RING_READ_PAIR: begin
          ring_read_pair(a, b, command_data(index)[15:0]);
          index++;
        end

        OP_TILE_ORDER: begin
          if (a == 0) begin
            while (order_lines_left > 0)
              @(posedge clk);
          end else begin
            order_lines_left = int'(a);
            order_first_label = int'(b[7:0]);
            order_lanes = b[8];
            order_seen = 0;
            for (int t = 0; t < TILES; t++)
              order_tile_seen[t] = 0;
          end
          index++;
        end

        OP_MEASURE: begin
          measured_total = int'(a);
          index++;
        end

        OP_RING_RAW: begin
          ring_raw(command_data(index), int'(a));
          index++;
        end

        OP_EXPECT_BUSY: begin
          if (label_seen[a[7:0]] >= label_required[a[7:0]])
            fail($sformatf("lines of label %0d all written already", a[7:0]));
          index++;
        end

        OP_NOTE: begin
          $display("BENCH step %0d at cycle %0d", a, cycle);
          index++;
        end

        default: begin
          fail($sformatf("command %0d has unknown code %02h", index, op));
          index++;
        end
      endcase
    end

    // DRAIN AND FINAL CHECKS
    while (!pool_empty() || presenter != -2 || sequencer_request)
      @(posedge clk);
    while (!all_required_seen())
      @(posedge clk);
    gap_percent = 0;
    l2_low_percent = 0;
    l2_period = 0;
    repeat (400) @(posedge clk);
    report_missing();
    finish_run();
  end

endmodule
