// Unit testbench of the codebook crossbar with its four banks.
module txc_crossbar_tb;
  import txc_pkg::*;

  localparam int WIDTH = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // DESIGN UNDER TEST
  logic [LANES-1:0]            req_valid;
  logic [LANES-1:0][9:0]       req_index;
  logic [LANES-1:0]            req_grant;
  logic [LANES-1:0]            rsp_valid;
  logic [LANES-1:0][WIDTH-1:0] rsp_data;
  logic                        write_valid;
  logic [7:0]                  write_row;
  logic [3:0][WIDTH-1:0]       write_data;
  logic [3:0]                  bank_ce;
  logic [3:0]                  bank_we;
  logic [3:0][7:0]             bank_addr;
  logic [3:0][WIDTH-1:0]       bank_wdata;
  logic [3:0][WIDTH-1:0]       bank_rdata;
  logic                        conflict;

  txc_crossbar #(
    .WIDTH (WIDTH)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .req_valid   (req_valid),
    .req_index   (req_index),
    .req_grant   (req_grant),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (write_data),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata),
    .conflict    (conflict)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    txc_sram_256x64 u_bank (
      .clk            (clk),
      .ce             (bank_ce[bank]),
      .we             (bank_we[bank]),
      .addr           (bank_addr[bank]),
      .wdata          (bank_wdata[bank]),
      .rdata          (bank_rdata[bank]),
      .bist_mode      (1'b0),
      .bist_ce        (1'b0),
      .bist_we        (1'b0),
      .bist_addr      (8'd0),
      .bist_wdata_bit (1'b0),
      .bist_rdata     ()
    );
  end

  // REFERENCE CONTENTS
  logic [WIDTH-1:0] entry [1024];

  function automatic logic [WIDTH-1:0] entry_value(int index, int generation);
    return {16'(index * 40503 + generation), 16'(~index), 22'(index * 977 + generation * 5), 10'(index)};
  endfunction

  // REQUEST DRIVER
  // mode 0: no requests, 1: every lane always asks bank 0, 2: random indices and gaps
  int               mode = 0;
  int               density = 50;
  logic [LANES-1:0] granted_last = '0;

  always @(negedge clk) begin
    if (rst) begin
      req_valid <= '0;
      req_index <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!req_valid[lane] || granted_last[lane]) begin
          if (mode == 1) begin
            req_valid[lane] <= 1'b1;
            req_index[lane] <= {8'($urandom), 2'b00};
          end else if (mode == 2) begin
            req_valid[lane] <= int'($urandom_range(99)) < density;
            req_index[lane] <= 10'($urandom);
          end else begin
            req_valid[lane] <= 1'b0;
          end
        end
      end
    end
  end

  // CHECKS
  typedef struct {
    longint    due;
    int        index;
  } pending_t;

  pending_t pending [LANES][$];
  longint   cycle = 0;
  int       errors = 0;
  int       responses = 0;
  int       longest_wait = 0;
  int       streak [LANES];
  int       grants [LANES];
  logic     lost_last = 1'b0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      streak[lane] = 0;
      grants[lane] = 0;
    end
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      logic lost_now;
      lost_now = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        granted_last[lane] <= req_valid[lane] && req_grant[lane];

        if (req_grant[lane] && !req_valid[lane]) begin
          fail($sformatf("lane %0d granted without a request", lane));
        end

        // latency and data
        if (req_valid[lane] && req_grant[lane]) begin
          pending[lane].push_back('{due: cycle + 3, index: int'(req_index[lane])});
          grants[lane]++;
        end
        if (rsp_valid[lane]) begin
          if (pending[lane].size() == 0 || pending[lane][0].due != cycle) begin
            fail($sformatf("lane %0d response without a grant three cycles before", lane));
          end else begin
            if (rsp_data[lane] !== entry[pending[lane][0].index]) begin
              fail($sformatf("lane %0d index %0d data %h expected %h", lane, pending[lane][0].index,
                             rsp_data[lane], entry[pending[lane][0].index]));
            end
            void'(pending[lane].pop_front());
            responses++;
          end
        end
        if (pending[lane].size() != 0 && pending[lane][0].due < cycle) begin
          fail($sformatf("lane %0d response missing", lane));
          void'(pending[lane].pop_front());
        end

        // fairness
        if (req_valid[lane] && !req_grant[lane] && !write_valid) begin
          streak[lane]++;
          lost_now = 1'b1;
          if (streak[lane] > longest_wait) begin
            longest_wait = streak[lane];
          end
          if (streak[lane] > LANES - 1) begin
            fail($sformatf("lane %0d lost %0d times in a row", lane, streak[lane]));
          end
        end else begin
          streak[lane] = 0;
        end
      end

      // conflict pulse follows a lost arbitration by one cycle
      if (conflict !== lost_last) begin
        fail($sformatf("conflict %b after a cycle with loss %b", conflict, lost_last));
      end
      lost_last <= lost_now;
    end
  end

  // TABLE WRITES
  task automatic write_table(int generation);
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      write_valid <= 1'b1;
      write_row <= 8'(row);
      for (int bank = 0; bank < 4; bank++) begin
        write_data[bank] <= entry_value(4 * row + bank, generation);
        entry[4 * row + bank] = entry_value(4 * row + bank, generation);
      end
    end
    @(negedge clk);
    write_valid <= 1'b0;
  endtask

  task automatic run(int run_mode, int cycles);
    @(negedge clk);
    mode = run_mode;
    repeat (cycles) @(negedge clk);
    mode = 0;
    repeat (8) @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    write_valid = 1'b0;
    write_row = '0;
    write_data = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    write_table(0);

    // every lane on bank 0
    for (int lane = 0; lane < LANES; lane++) begin
      grants[lane] = 0;
    end
    run(1, 400);
    for (int lane = 1; lane < LANES; lane++) begin
      if (grants[lane] - grants[0] > 1 || grants[0] - grants[lane] > 1) begin
        fail($sformatf("unequal shares on one bank: lane 0 %0d, lane %0d %0d", grants[0], lane, grants[lane]));
      end
    end
    if (longest_wait != LANES - 1) begin
      fail($sformatf("longest wait %0d on one bank, expected %0d", longest_wait, LANES - 1));
    end

    // random traffic, then new contents and again
    density = 50;
    run(2, 3000);
    write_table(1);
    density = 90;
    run(2, 3000);

    if (responses < 5000) begin
      fail($sformatf("only %0d responses checked", responses));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL crossbar: %0d errors", errors);
    end
    $display("PASS crossbar: %0d responses, longest wait %0d cycles", responses, longest_wait);
    $finish;
  end

  // WATCHDOG
  initial begin
    #100000;
    $fatal(1, "FAIL crossbar: watchdog");
  end

endmodule
