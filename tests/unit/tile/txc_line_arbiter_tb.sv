// Unit testbench of the tile's line arbiter.
module txc_line_arbiter_tb;
  import txc_pkg::*;

  localparam int LINES = 150;   // per lane and phase

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // DESIGN UNDER TEST
  logic                    hold = 1'b0;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0][127:0] lane_data;
  logic [LANES-1:0][31:0]  lane_addr;
  logic [LANES-1:0][7:0]   lane_strb;
  logic [LANES-1:0]        lane_last;
  logic                    line_valid;
  logic                    line_ready;
  logic [127:0]            line_data;
  logic [31:0]             line_addr;
  logic [7:0]              line_strb;
  logic                    line_last;

  txc_line_arbiter dut (
    .clk        (clk),
    .rst        (rst),
    .hold       (hold),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .lane_data  (lane_data),
    .lane_addr  (lane_addr),
    .lane_strb  (lane_strb),
    .lane_last  (lane_last),
    .line_valid (line_valid),
    .line_ready (line_ready),
    .line_data  (line_data),
    .line_addr  (line_addr),
    .line_strb  (line_strb),
    .line_last  (line_last)
  );

  // LANE MODELS
  // A beat carries {lane, line number, beat number}. The line number also sets address and strobes.
  int lines_to_send [LANES];
  int next_line [LANES];
  int next_beat [LANES];
  int gap_percent = 30;
  int ready_percent = 70;

  logic [LANES-1:0] accepted = '0;

  always @(posedge clk) begin
    accepted <= lane_valid & lane_ready;
  end

  function automatic logic [7:0] strobe_of(int lane, int line);
    return 8'(line * 37 + lane * 11) | 8'h01;
  endfunction

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        lane_valid[lane] <= 1'b0;
      end else if (!lane_valid[lane] || accepted[lane]) begin
        lane_valid[lane] <= 1'b0;
        if (next_line[lane] < lines_to_send[lane] && int'($urandom_range(99)) >= gap_percent) begin
          lane_valid[lane] <= 1'b1;
          lane_data[lane] <= {32'(lane), 32'(next_line[lane]), 32'(next_beat[lane]), 32'hA5A5_0000};
          lane_addr[lane] <= {8'(lane), 24'(next_line[lane])};
          lane_strb[lane] <= strobe_of(lane, next_line[lane]);
          lane_last[lane] <= next_beat[lane] == 3;
          if (next_beat[lane] == 3) begin
            next_beat[lane] = 0;
            next_line[lane]++;
          end else begin
            next_beat[lane]++;
          end
        end
      end
    end
    line_ready <= int'($urandom_range(99)) < ready_percent;
  end

  // CHECKS
  longint cycle = 0;
  int     errors = 0;
  int     beats = 0;
  int     received [LANES];
  int     owner = -1;
  int     expected_beat = 0;
  int     starts_while_waiting [LANES];
  logic   stalled = 1'b0;
  logic [168:0] stalled_beat;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // port holds a refused beat
      if (stalled && (!line_valid || {line_data, line_addr, line_strb, line_last} != stalled_beat)) begin
        fail("beat changed while refused");
      end
      stalled <= line_valid && !line_ready;
      stalled_beat <= {line_data, line_addr, line_strb, line_last};

      // beat order at the port
      if (line_valid && line_ready) begin
        int lane;
        int line;
        int beat;
        lane = int'(line_data[127:96]);
        line = int'(line_data[95:64]);
        beat = int'(line_data[63:32]);
        beats++;
        if (owner >= 0 && lane != owner) begin
          fail($sformatf("lane %0d beat inside a line of lane %0d", lane, owner));
        end
        if (lane >= LANES || line != received[lane] || beat != expected_beat) begin
          fail($sformatf("lane %0d line %0d beat %0d, expected line %0d beat %0d", lane, line, beat,
                         received[lane], expected_beat));
        end else if (line_addr != {8'(lane), 24'(line)} || line_strb != strobe_of(lane, line)
                     || line_last != (beat == 3)) begin
          fail($sformatf("lane %0d line %0d: address, strobes or last wrong", lane, line));
        end
        if (beat == 3) begin
          owner = -1;
          expected_beat = 0;
          received[lane]++;
        end else begin
          owner = lane;
          expected_beat = beat + 1;
        end
      end

      // round robin: a waiting lane sees at most LANES - 1 other lines start
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          if (other != lane && lane_valid[other] && lane_ready[other] && next_beat_is_first(other)
              && lane_valid[lane] && next_beat_is_first(lane)) begin
            starts_while_waiting[lane]++;
            if (starts_while_waiting[lane] > LANES - 1) begin
              fail($sformatf("lane %0d passed over %0d times", lane, starts_while_waiting[lane]));
            end
          end
        end
        if (lane_valid[lane] && lane_ready[lane]) begin
          starts_while_waiting[lane] = 0;
        end
        if (hold && lane_valid[lane] && lane_ready[lane] && next_beat_is_first(lane) && !dut.locked_q) begin
          fail($sformatf("lane %0d started a line while held", lane));
        end
      end
    end
  end

  function automatic logic next_beat_is_first(int lane);
    return lane_data[lane][63:32] == 32'd0;
  endfunction

  // SEQUENCE
  task automatic send_phase(int gap, int ready, int hold_cycles);
    gap_percent = gap;
    ready_percent = ready;
    for (int lane = 0; lane < LANES; lane++) begin
      lines_to_send[lane] += LINES;
    end
    if (hold_cycles > 0) begin
      @(negedge clk);
      hold = 1'b1;
      repeat (hold_cycles) @(negedge clk);
      hold = 1'b0;
    end
    for (int wait_cycles = 0; wait_cycles < 40000; wait_cycles++) begin
      int sent;
      sent = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        sent += int'(received[lane] == lines_to_send[lane]);
      end
      if (sent == LANES) begin
        break;
      end
      @(negedge clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (received[lane] != lines_to_send[lane]) begin
        fail($sformatf("lane %0d delivered %0d of %0d lines", lane, received[lane], lines_to_send[lane]));
      end
    end
  endtask

  initial begin
    int seed;
    longint start;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lines_to_send[lane] = 0;
      next_line[lane] = 0;
      next_beat[lane] = 0;
      received[lane] = 0;
      starts_while_waiting[lane] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    send_phase(30, 70, 0);
    send_phase(60, 30, 50);

    // full rate: one beat every cycle
    start = cycle;
    send_phase(0, 100, 0);
    if (cycle - start > LANES * LINES * 4 + 20) begin
      fail($sformatf("%0d beats took %0d cycles at full rate", LANES * LINES * 4, cycle - start));
    end

    if (beats != 3 * LANES * LINES * 4) begin
      fail($sformatf("%0d beats seen", beats));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL line arbiter: %0d errors", errors);
    end
    $display("PASS line arbiter: %0d beats", beats);
    $finish;
  end

  // WATCHDOG
  initial begin
    #400000;
    $fatal(1, "FAIL line arbiter: watchdog");
  end

endmodule
