// Unit testbench of the table builder against the reference model's table writes.
module tb_table_builder;
  import txc_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DUT
  logic         start;
  logic [239:0] header_payload;
  logic         global_valid;
  logic         global_ready;
  logic [239:0] global_data;
  logic         feed_req_valid;
  logic         feed_req_ready;
  logic [2:0]   feed_req_op;
  logic [11:0]  feed_req_addr;
  logic [255:0] feed_req_data;
  logic         done;
  logic         error;
  logic         busy;

  txc_table_builder u_dut (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .header_payload(header_payload),
    .global_valid  (global_valid),
    .global_ready  (global_ready),
    .global_data   (global_data),
    .feed_req_valid(feed_req_valid),
    .feed_req_ready(feed_req_ready),
    .feed_req_op   (feed_req_op),
    .feed_req_addr (feed_req_addr),
    .feed_req_data (feed_req_data),
    .done          (done),
    .error         (error),
    .busy          (busy)
  );

  // VECTORS
  localparam int LINES = 1 << 19;
  localparam logic [239:0] POISON = {15{16'hDEAD}};

  logic [255:0] vectors [LINES];
  string        path;
  int           failures = 0;
  int           checks = 0;

  // EXPECTED WRITES OF ONE CASE
  logic [255:0] ep_data [256];
  logic [11:0]  ep_addr [256];
  logic [255:0] sel_data [256];
  logic [11:0]  sel_addr [256];
  logic [255:0] map_data [4096];
  logic [11:0]  map_addr [4096];
  logic [255:0] reg_data [256];
  logic         reg_expected [256];
  logic         reg_seen [256];
  logic [255:0] file_data;
  int ep_count, sel_count, map_count, reg_count;
  int ep_seen, sel_seen, map_seen, reg_done;

  function automatic void fail(string what);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  task automatic check_op(input logic [2:0] op, input logic [11:0] addr, input logic [255:0] data,
                          input bit expect_error, inout bit file_set_seen, input int cycle,
                          inout int last_map_cycle);
    checks++;
    if (file_set_seen) begin
      fail($sformatf("operation %0d after FILE_SET", op));
      return;
    end
    if (op == FEED_MAP_WRITE) begin
      if (cycle - last_map_cycle < 2) begin
        fail($sformatf("MAP_WRITE requests %0d cycle apart", cycle - last_map_cycle));
      end
      last_map_cycle = cycle;
    end
    if (expect_error && op != FEED_FILE_SET) begin
      return;
    end
    case (op)
      FEED_EP_WRITE: begin
        if (ep_seen >= ep_count) begin
          fail($sformatf("extra EP_WRITE row %0d", addr));
        end else if (addr != ep_addr[ep_seen] || data != ep_data[ep_seen]) begin
          fail($sformatf("EP_WRITE row %0d data %h, expected row %0d data %h", addr, data,
                         ep_addr[ep_seen], ep_data[ep_seen]));
        end
        ep_seen++;
      end
      FEED_SEL_WRITE: begin
        if (sel_seen >= sel_count) begin
          fail($sformatf("extra SEL_WRITE row %0d", addr));
        end else if (addr != sel_addr[sel_seen] || data != sel_data[sel_seen]) begin
          fail($sformatf("SEL_WRITE row %0d data %h, expected row %0d data %h", addr, data,
                         sel_addr[sel_seen], sel_data[sel_seen]));
        end
        sel_seen++;
      end
      FEED_MAP_WRITE: begin
        if (map_seen >= map_count) begin
          fail($sformatf("extra MAP_WRITE place %0d", addr));
        end else if (addr != map_addr[map_seen] || data != map_data[map_seen]) begin
          fail($sformatf("MAP_WRITE place %0d symbol %0d, expected place %0d symbol %0d", addr,
                         data, map_addr[map_seen], map_data[map_seen]));
        end
        map_seen++;
      end
      FEED_REG_WRITE: begin
        if (!reg_expected[addr[7:0]] || addr[11:8] != 4'd0) begin
          fail($sformatf("REG_WRITE of row %h", addr));
        end else if (reg_seen[addr[7:0]]) begin
          fail($sformatf("REG_WRITE row %h written twice", addr));
        end else begin
          reg_seen[addr[7:0]] = 1'b1;
          reg_done++;
          if (data != reg_data[addr[7:0]]) begin
            fail($sformatf("REG_WRITE row %h data %h, expected %h", addr, data, reg_data[addr[7:0]]));
          end
        end
      end
      FEED_FILE_SET: begin
        file_set_seen = 1'b1;
        if (data != file_data) begin
          fail($sformatf("FILE_SET data %h, expected %h", data, file_data));
        end
        if (!expect_error && (ep_seen != ep_count || sel_seen != sel_count || map_seen != map_count ||
                              reg_done != reg_count)) begin
          fail($sformatf("FILE_SET after EP %0d/%0d SEL %0d/%0d MAP %0d/%0d REG %0d/%0d", ep_seen,
                         ep_count, sel_seen, sel_count, map_seen, map_count, reg_done, reg_count));
        end
      end
      default: fail($sformatf("operation %0d", op));
    endcase
  endtask

  // STIMULUS AND CHECKS
  initial begin
    int      position;
    int      case_index;
    int      valid_percent;
    int      ready_percent;
    int      corrupt;
    int      timeout;
    longint  total_cycles;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if (!$value$plusargs("valid_percent=%d", valid_percent)) begin
      valid_percent = 80;
    end
    if (!$value$plusargs("ready_percent=%d", ready_percent)) begin
      ready_percent = 70;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end
    if (!$value$plusargs("timeout=%d", timeout)) begin
      timeout = 400000;
    end
    for (int i = 0; i < LINES; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    if (vectors[0][255:248] != 8'hCA) begin
      $fatal(1, "vector file %s is missing or empty", path);
    end

    start = 1'b0;
    header_payload = '0;
    global_valid = 1'b0;
    global_data = '0;
    feed_req_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    position = 0;
    case_index = 0;
    total_cycles = 0;
    while (vectors[position][255:248] == 8'hCA) begin
      logic [255:0] case_line;
      logic [175:0] name;
      int           word_count;
      int           op_count;
      bit           expect_error;
      int           words_sent;
      int           cycle;
      int           last_map_cycle;
      int           last_word_cycle;
      bit           file_set_seen;
      bit           finished;
      bit           word_taken;
      int           base;

      // LOAD EXPECTED WRITES
      case_line = vectors[position];
      name = case_line[239:64];
      op_count = int'(case_line[47:32]);
      word_count = int'(case_line[31:16]);
      expect_error = case_line[0];
      base = position + 2 + word_count;
      ep_count = 0;
      sel_count = 0;
      map_count = 0;
      reg_count = 0;
      for (int r = 0; r < 256; r++) begin
        reg_expected[r] = 1'b0;
        reg_seen[r] = 1'b0;
      end
      for (int k = 0; k < op_count; k++) begin
        logic [255:0] head;
        logic [255:0] data;
        head = vectors[base + 2 * k];
        data = vectors[base + 2 * k + 1];
        if (case_index == corrupt && k == op_count / 2) begin
          data[0] = ~data[0];
        end
        case (head[14:12])
          FEED_EP_WRITE: begin
            ep_addr[ep_count] = head[11:0];
            ep_data[ep_count] = data;
            ep_count++;
          end
          FEED_SEL_WRITE: begin
            sel_addr[sel_count] = head[11:0];
            sel_data[sel_count] = data;
            sel_count++;
          end
          FEED_MAP_WRITE: begin
            map_addr[map_count] = head[11:0];
            map_data[map_count] = data;
            map_count++;
          end
          FEED_REG_WRITE: begin
            reg_expected[head[7:0]] = 1'b1;
            reg_data[head[7:0]] = data;
            reg_count++;
          end
          default: file_data = data;
        endcase
      end
      ep_seen = 0;
      sel_seen = 0;
      map_seen = 0;
      reg_done = 0;

      // START
      @(negedge clk);
      for (int wait_cycles = 0; busy; wait_cycles++) begin
        if (wait_cycles > 1000) begin
          $fatal(1, "builder still busy before case %0d", case_index);
        end
        @(negedge clk);
      end
      start = 1'b1;
      header_payload = vectors[position + 1][239:0];
      @(negedge clk);
      start = 1'b0;

      // RUN
      words_sent = 0;
      cycle = 0;
      last_map_cycle = -10;
      last_word_cycle = 0;
      file_set_seen = 1'b0;
      finished = 1'b0;
      word_taken = 1'b0;
      global_valid = 1'b0;
      while (!finished) begin
        // Inputs change after the falling edge; a held word stays until it is taken.
        if (words_sent < word_count) begin
          if (!global_valid || word_taken) begin
            global_valid = $urandom_range(99) < valid_percent;
          end
          global_data = vectors[position + 2 + words_sent][239:0];
        end else begin
          global_valid = 1'b1;
          global_data = POISON;
        end
        feed_req_ready = $urandom_range(99) < ready_percent;
        word_taken = 1'b0;
        #1;

        if (global_valid && global_ready) begin
          if (words_sent >= word_count) begin
            fail("global word taken beyond the file's section lengths");
          end else begin
            words_sent++;
            last_word_cycle = cycle;
          end
          word_taken = 1'b1;
        end
        if (feed_req_valid && feed_req_ready) begin
          check_op(feed_req_op, feed_req_addr, feed_req_data, expect_error, file_set_seen, cycle,
                   last_map_cycle);
        end
        if (done) begin
          finished = 1'b1;
          if (!file_set_seen) begin
            fail("done before FILE_SET");
          end
          if (error != expect_error) begin
            fail($sformatf("error %0d, expected %0d", error, expect_error));
          end
          if (words_sent != word_count) begin
            fail($sformatf("done after %0d of %0d global words", words_sent, word_count));
          end
        end else if (error) begin
          fail("error without done");
        end
        cycle++;
        if (cycle > timeout) begin
          fail("timeout");
          finished = 1'b1;
        end
        @(negedge clk);
      end
      global_valid = 1'b0;
      $display("case %0d %s: %0s, %0d words, %0d writes, last word at cycle %0d, done at %0d",
               case_index, name, expect_error ? "TABLE_ERROR" : "ok", word_count, op_count,
               last_word_cycle, cycle);
      total_cycles += cycle;
      position = base + 2 * op_count;
      case_index++;
    end

    if (vectors[position][255:248] != 8'hED) begin
      fail("vector file ends without its end line");
    end
    if (case_index == 0) begin
      fail("no cases");
    end
    if (failures != 0) begin
      $fatal(1, "FAILED: %0d failures in %0d cases, %0d writes checked", failures, case_index, checks);
    end
    $display("PASSED: %0d cases, %0d writes checked, %0d cycles", case_index, checks, total_cycles);
    $finish;
  end

endmodule
