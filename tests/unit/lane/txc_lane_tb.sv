// Lane testbench: model vectors in, every line and block checked, cycles per block reported.

module txc_lane_tb;

  import txc_pkg::*;

  // SETTINGS
  string vector_path;
  int    line_stall_percent;    // chance that line_ready is low in a cycle
  int    grant_loss_percent;    // chance that a bank arbitration is lost
  int    word_gap_max;          // extra cycles between input words, random up to this
  int    max_cycles_per_block_x100;
  int    cpb_min_width;         // narrower slices are not held to the limit
  int    corrupt;               // flip one expected bit to see the line check fail
  int    seed;
  int    timeout_cycles;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // DUT
  logic          open_valid;
  logic [56:0]   open_data;
  logic          word_valid;
  logic [239:0]  word_data;
  logic          word_last;
  logic          map_write_valid;
  logic [11:0]   map_place;
  logic [10:0]   map_symbol;
  logic          reg_write_valid;
  logic [7:0]    reg_row;
  logic [255:0]  reg_data;
  logic          credit;
  logic          done;
  logic          busy;
  logic          error_valid;
  logic [2:0]    error_class;
  logic          line_valid;
  logic          line_ready;
  logic [127:0]  line_data;
  logic [31:0]   line_addr;
  logic [7:0]    line_strb;
  logic          line_last;
  logic          rowbuf_ce;
  logic          rowbuf_we;
  logic [7:0]    rowbuf_addr;
  logic [63:0]   rowbuf_wdata;
  logic [63:0]   rowbuf_rdata;
  logic          map_ce;
  logic          map_we;
  logic [7:0]    map_addr;
  logic [127:0]  map_wdata;
  logic [127:0]  map_rdata;
  logic          ep_req_valid;
  logic [9:0]    ep_req_index;
  logic          ep_req_grant;
  logic          ep_rsp_valid;
  logic [63:0]   ep_rsp_data;
  logic          sel_req_valid;
  logic [9:0]    sel_req_index;
  logic          sel_req_grant;
  logic          sel_rsp_valid;
  logic [31:0]   sel_rsp_data;

  txc_lane dut (.*);

  // MEMORIES
  logic [63:0]  rowbuf_memory [256];
  logic [127:0] map_memory [256];

  always_ff @(posedge clk) begin
    if (rowbuf_ce) begin
      if (rowbuf_we) begin
        rowbuf_memory[rowbuf_addr] <= rowbuf_wdata;
      end else begin
        rowbuf_rdata <= rowbuf_memory[rowbuf_addr];
      end
    end
    if (map_ce) begin
      if (map_we) begin
        map_memory[map_addr] <= map_wdata;
      end else begin
        map_rdata <= map_memory[map_addr];
      end
    end
  end

  // CROSSBAR
  // Grants may be withheld at random, at most three times in a row; a granted request
  // returns its entry in the third cycle after the grant.
  logic [63:0] endpoint_book [1024];
  logic [31:0] selector_book [1024];
  int          ep_losses;
  int          sel_losses;
  logic        ep_lose;
  logic        sel_lose;
  logic [2:0]  ep_pipe_valid;
  logic [2:0][9:0] ep_pipe_index;
  logic [2:0]  sel_pipe_valid;
  logic [2:0][9:0] sel_pipe_index;
  int          conflicts;

  always_ff @(posedge clk) begin
    ep_lose <= ($urandom_range(99) < grant_loss_percent) && ep_losses < LANES - 1;
    sel_lose <= ($urandom_range(99) < grant_loss_percent) && sel_losses < LANES - 1;
  end

  assign ep_req_grant = ep_req_valid && !ep_lose;
  assign sel_req_grant = sel_req_valid && !sel_lose;

  always_ff @(posedge clk) begin
    if (ep_req_valid) begin
      ep_losses <= ep_req_grant ? 0 : ep_losses + 1;
    end
    if (sel_req_valid) begin
      sel_losses <= sel_req_grant ? 0 : sel_losses + 1;
    end
    if ((ep_req_valid && !ep_req_grant) || (sel_req_valid && !sel_req_grant)) begin
      conflicts <= conflicts + 1;
    end
    ep_pipe_valid <= {ep_pipe_valid[1:0], ep_req_grant};
    ep_pipe_index <= {ep_pipe_index[1:0], ep_req_index};
    sel_pipe_valid <= {sel_pipe_valid[1:0], sel_req_grant};
    sel_pipe_index <= {sel_pipe_index[1:0], sel_req_index};
  end

  // With +late_response the endpoint crossbar answers one cycle late, which the lane's
  // latency assertion must catch.
  int   late_response;
  logic ep_late_valid;
  logic [9:0] ep_late_index;

  initial begin
    if (!$value$plusargs("late_response=%d", late_response)) late_response = 0;
  end

  always_ff @(posedge clk) begin
    ep_late_valid <= ep_pipe_valid[2];
    ep_late_index <= ep_pipe_index[2];
  end

  assign ep_rsp_valid = (late_response != 0) ? ep_late_valid : ep_pipe_valid[2];
  assign ep_rsp_data = (late_response != 0) ? endpoint_book[ep_late_index]
                       : ep_pipe_valid[2] ? endpoint_book[ep_pipe_index[2]] : 64'hDEAD_BEEF_DEAD_BEEF;
  assign sel_rsp_valid = sel_pipe_valid[2];
  assign sel_rsp_data = sel_pipe_valid[2] ? selector_book[sel_pipe_index[2]] : 32'hDEAD_BEEF;

  // VECTORS
  logic [239:0] word_payload [$];
  logic         word_marked [$];
  logic [31:0]  line_address [$];
  logic [7:0]   line_mask [$];
  logic [511:0] line_bytes [$];

  // The vector file is read as the test runs: table writes are applied at once, and a
  // slice is run once its words and expected lines have been read.
  int    handle;
  string next_kind;

  function automatic string read_kind();
    string kind;
    if ($fscanf(handle, "%s", kind) != 1) begin
      return "END";
    end
    return kind;
  endfunction

  task automatic read_slice_body();
    logic [255:0] first;
    logic [511:0] second;
    logic [511:0] third;
    int a;
    next_kind = read_kind();
    while (next_kind == "WORD" || next_kind == "LINE") begin
      if (next_kind == "WORD") begin
        void'($fscanf(handle, "%d %h", a, first));
        word_marked.push_back(a != 0);
        word_payload.push_back(first[239:0]);
      end else begin
        void'($fscanf(handle, "%h %h %h", first, second, third));
        line_address.push_back(first[31:0]);
        line_mask.push_back(second[7:0]);
        line_bytes.push_back(third);
      end
      next_kind = read_kind();
    end
  endtask

  // CHECK COUNTERS
  int failures = 0;
  int cycle = 0;
  int returned;                // credit pulses seen
  int sent;                    // words sent
  int lines_seen;
  int line_cycles [$];
  int line_expected_index;
  int beat;
  int errors_seen;
  logic [2:0] error_seen_class;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // LINE SINK
  always_ff @(posedge clk) begin
    line_ready <= $urandom_range(99) >= line_stall_percent;
  end

  logic [31:0]  expected_address;
  logic [7:0]   expected_mask;
  logic [511:0] expected_bytes;
  logic [127:0] beat_mask;

  always_ff @(posedge clk) begin
    if (!rst && line_valid && line_ready) begin
      if (line_expected_index >= line_address.size()) begin
        $display("ERROR: line beat beyond the expected lines (address %h)", line_addr);
        failures <= failures + 1;
      end else begin
        expected_address = line_address[line_expected_index];
        expected_mask = line_mask[line_expected_index];
        expected_bytes = line_bytes[line_expected_index];
        if (corrupt != 0 && line_expected_index == 0) begin
          expected_bytes[0] = !expected_bytes[0];
        end
        for (int b = 0; b < 2; b++) begin
          beat_mask[64 * b +: 64] = expected_mask[2 * beat + b] ? {64{1'b1}} : 64'd0;
        end
        if (line_addr != expected_address || line_strb != expected_mask
            || line_last != (beat == 3)
            || ((line_data ^ expected_bytes[128 * beat +: 128]) & beat_mask) != 128'd0) begin
          $display("ERROR: line %0d beat %0d: address %h strobes %h data %h, expected %h %h %h",
                 line_expected_index, beat, line_addr, line_strb, line_data, expected_address,
                 expected_mask, expected_bytes[128 * beat +: 128]);
          failures <= failures + 1;
        end
      end
      if (beat == 3) begin
        beat <= 0;
        line_expected_index <= line_expected_index + 1;
        lines_seen <= lines_seen + 1;
        line_cycles.push_back(cycle);
      end else begin
        beat <= beat + 1;
      end
    end
  end

  // CREDITS AND ERRORS
  always_ff @(posedge clk) begin
    if (credit) begin
      returned <= returned + 1;
    end
    if (error_valid) begin
      errors_seen <= errors_seen + 1;
      error_seen_class <= error_class;
    end
  end

  // FEED
  task automatic idle_inputs();
    open_valid <= 1'b0;
    word_valid <= 1'b0;
    word_last <= 1'b0;
    map_write_valid <= 1'b0;
    reg_write_valid <= 1'b0;
  endtask

  task automatic write_table_row(input logic [7:0] row, input logic [255:0] value);
    reg_write_valid <= 1'b1;
    reg_row <= row;
    reg_data <= value;
    @(posedge clk);
    reg_write_valid <= 1'b0;
  endtask

  // Map writes come at the fastest pace the feed allows, one every two cycles.
  task automatic write_map_place(input logic [11:0] place, input logic [10:0] symbol);
    map_write_valid <= 1'b1;
    map_place <= place;
    map_symbol <= symbol;
    @(posedge clk);
    map_write_valid <= 1'b0;
    @(posedge clk);
  endtask

  int word_index = 0;

  task automatic feed_words(input int count);
    int last_sent;
    int gap;
    last_sent = -100;
    for (int i = 0; i < count; i++) begin
      gap = (word_gap_max > 0) ? $urandom_range(word_gap_max) : 0;
      while (sent - returned >= FIFO_WORDS || cycle - last_sent < 4 + gap) begin
        @(posedge clk);
      end
      word_valid <= 1'b1;
      word_data <= word_payload[word_index];
      word_last <= word_marked[word_index];
      sent++;
      word_index++;
      last_sent = cycle;
      @(posedge clk);
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end
  endtask

  // SLICE RUN
  task automatic run_slice(input int index, input logic [56:0] open_payload, input int word_count,
                           input int expected_error, input int expected_lines, input int blocks);
    int line_start;
    int errors_before;
    int open_cycle;
    int done_cycle;
    int width;
    int height;
    real per_block;
    real steady;
    width = int'(open_payload[9:0]) + 1;
    height = int'(open_payload[19:10]) + 1;
    line_start = lines_seen;
    errors_before = errors_seen;
    open_valid <= 1'b1;
    open_data <= open_payload;
    @(posedge clk);
    open_valid <= 1'b0;
    open_cycle = cycle;
    if (!busy) begin
      $display("ERROR: slice %0d: busy not raised after the open", index);
      failures++;
    end
    fork
      feed_words(word_count);
      begin
        while (!done) @(posedge clk);
      end
    join
    done_cycle = cycle;
    @(posedge clk);
    if (busy) begin
      $display("ERROR: slice %0d: busy still high after done", index);
      failures++;
    end
    if (lines_seen - line_start != expected_lines) begin
      $display("ERROR: slice %0d: %0d lines, expected %0d", index, lines_seen - line_start, expected_lines);
      failures++;
    end
    if (sent != returned) begin
      $display("ERROR: slice %0d: %0d credits back for %0d words", index, returned, sent);
      failures++;
    end
    if (expected_error == 0 && errors_seen != errors_before) begin
      $display("ERROR: slice %0d: error class %0d reported on a good slice", index, error_seen_class);
      failures++;
    end
    if (expected_error != 0 && (errors_seen != errors_before + 1 || int'(error_seen_class) != expected_error)) begin
      $display("ERROR: slice %0d: %0d errors, class %0d, expected one of class %0d", index,
               errors_seen - errors_before, error_seen_class, expected_error);
      failures++;
    end
    per_block = (blocks > 0) ? real'(done_cycle - open_cycle) / blocks : 0.0;
    steady = 0.0;
    if (expected_lines > 2) begin
      steady = real'(line_cycles[line_start + expected_lines - 1] - line_cycles[line_start])
               / (8.0 * (expected_lines - 1));
    end
    $display("slice %0d: %0d x %0d, error %0d, %0d blocks, %0d cycles open to done, %.2f cycles per block, steady %.2f",
             index, width, height, expected_error, blocks, done_cycle - open_cycle, per_block, steady);
    if (max_cycles_per_block_x100 > 0 && expected_lines > 2 && width >= cpb_min_width
        && steady * 100.0 > real'(max_cycles_per_block_x100)) begin
      $display("ERROR: slice %0d: %.2f cycles per block, limit %.2f", index, steady,
               real'(max_cycles_per_block_x100) / 100.0);
      failures++;
    end
  endtask

  // SLICES
  initial begin
    int           slices;
    string        text;
    logic [255:0] first;
    logic [511:0] value;
    int           word_count;
    int           expected_error;
    int           expected_lines;
    int           blocks;
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      $fatal(1, "+vectors=FILE is required");
    end
    if (!$value$plusargs("line_stall=%d", line_stall_percent)) line_stall_percent = 0;
    if (!$value$plusargs("grant_loss=%d", grant_loss_percent)) grant_loss_percent = 0;
    if (!$value$plusargs("word_gap=%d", word_gap_max)) word_gap_max = 0;
    if (!$value$plusargs("max_cpb_x100=%d", max_cycles_per_block_x100)) max_cycles_per_block_x100 = 0;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    if (!$value$plusargs("cpb_min_width=%d", cpb_min_width)) cpb_min_width = 16;
    if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 2000000;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    handle = $fopen(vector_path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open vectors %s", vector_path);
    end
    idle_inputs();
    returned = 0;
    sent = 0;
    lines_seen = 0;
    line_expected_index = 0;
    beat = 0;
    errors_seen = 0;
    conflicts = 0;
    ep_losses = 0;
    sel_losses = 0;
    ep_pipe_valid = '0;
    sel_pipe_valid = '0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    slices = 0;
    next_kind = read_kind();
    while (next_kind != "END") begin
      if (next_kind == "#") begin
        void'($fgets(text, handle));
        next_kind = read_kind();
      end else if (next_kind == "REG") begin
        void'($fscanf(handle, "%h %h", first, value));
        write_table_row(first[7:0], value);
        next_kind = read_kind();
      end else if (next_kind == "MAP") begin
        void'($fscanf(handle, "%h %h", first, value));
        write_map_place(first[11:0], value[10:0]);
        next_kind = read_kind();
      end else if (next_kind == "EP") begin
        void'($fscanf(handle, "%h %h", first, value));
        endpoint_book[first[9:0]] = value[63:0];
        next_kind = read_kind();
      end else if (next_kind == "SEL") begin
        void'($fscanf(handle, "%h %h", first, value));
        selector_book[first[9:0]] = value[31:0];
        next_kind = read_kind();
      end else if (next_kind == "SLICE") begin
        void'($fscanf(handle, "%h %d %d %d %d", first, word_count, expected_error, expected_lines, blocks));
        read_slice_body();
        run_slice(slices, first[56:0], word_count, expected_error, expected_lines, blocks);
        slices++;
      end else begin
        $fatal(1, "unknown vector line %s", next_kind);
      end
    end
    $fclose(handle);
    if (slices == 0) begin
      $fatal(1, "FAIL %s: no slice in the vectors", vector_path);
    end

    repeat (10) @(posedge clk);
    if (line_expected_index != line_address.size()) begin
      $display("ERROR: %0d lines written, expected %0d", line_expected_index, line_address.size());
      failures++;
    end
    $display("bank conflicts %0d", conflicts);
    if (failures != 0) begin
      $fatal(1, "FAIL %s: %0d failures", vector_path, failures);
    end
    $display("PASS %s", vector_path);
    $finish;
  end

  // TRACE
  int trace;

  initial begin
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
  end

  always_ff @(posedge clk) begin
    if (trace > 1 && dut.record_valid) begin
      $display("%0d record pred %0d/%0d rank %0d delta %0d sel kind %0d code %h run %0d error %0d/%0d last %0d", cycle,
               dut.record_pred_new, dut.record_pred_repeat, dut.record_pred_rank, dut.record_delta,
               dut.record_sel_kind, dut.record_sel_code, dut.record_run, dut.record_error,
               dut.record_error_stage, dut.record_last);
    end
    if (trace > 1 && dut.head_pop) begin
      $display("%0d head pred %0d/%0d symbol %0d delta %0d sel %0d/%0d info %h", cycle, dut.head_pred_new,
               dut.head_pred_repeat, dut.head_pred_symbol, dut.head_delta_symbol, dut.head_sel_kind,
               dut.head_sel_symbol, dut.head_info);
    end
    if (trace > 2) begin
      $display("%0d fetch cur %0d ep %0d sel %0d pend %0d%0d leaves %0d pop %0d ep_grant %0d sel_grant %0d rsp %0d%0d write %0d slot %0d",
               cycle, dut.u_fetch.current_valid, dut.u_fetch.current_endpoint, dut.u_fetch.current_selector,
               dut.u_fetch.ep_pending, dut.u_fetch.sel_pending, dut.u_fetch.current_leaves, dut.u_fetch.queue_pop,
               ep_req_grant, sel_req_grant, ep_rsp_valid, sel_rsp_valid, dut.u_fetch.write_valid, dut.u_fetch.write_slot);
    end
    if (trace != 0 && dut.block_valid) begin
      $display("%0d block endpoint %0d selector %0d flush %0d last %0d", cycle, dut.block_endpoint,
               dut.block_selector, dut.block_flush, dut.block_last);
    end
  end

  // WATCHDOG
  always_ff @(posedge clk) begin
    if (cycle > timeout_cycles) begin
      $fatal(1, "FAIL %s: timeout after %0d cycles", vector_path, cycle);
    end
  end

endmodule
