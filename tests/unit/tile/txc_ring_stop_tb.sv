// Unit testbench of two chained ring stops on their own core clocks.
module txc_ring_stop_tb;

  localparam int STOPS = 2;
  localparam real RING_PERIOD = 10.0;
  localparam int MAX_AGE = 8;            // ring cycles

  // CLOCKS
  logic ring_clk = 1'b0;
  logic [STOPS-1:0] clk = '0;

  always #5 ring_clk = !ring_clk;
  always #0.417 clk[0] = !clk[0];
  always #0.683 clk[1] = !clk[1];

  // RESETS
  logic [STOPS-1:0] ring_rst = '1;
  logic [STOPS-1:0] rst = '1;

  // RING
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic [STOPS:0] link_valid;
  logic [STOPS:0][7:0] link_data;

  assign link_valid[0] = ring_in_valid;
  assign link_data[0] = ring_in_data;

  // REFERENCE STATE
  real        history_time [STOPS][16][$];
  logic [7:0] history_value [STOPS][16][$];
  logic [11:0] performed [STOPS][$];
  logic [11:0] accepted [STOPS][$];
  logic       accepted_optional [STOPS][$];  // cut by a ring reset
  real        accepted_time [STOPS][$];
  real        reset_start [STOPS][$];  // either domain, ring cycles bounds in ns
  real        reset_end [STOPS][$];
  real        ring_reset_end [STOPS];
  int         errors = 0;
  int         reads_checked = 0;
  int         writes_accepted = 0;
  int         busy_refusals = 0;

  // CORE SIDES
  logic [STOPS-1:0][16*8-1:0] read_values;
  logic [STOPS-1:0] write_valid;
  logic [STOPS-1:0][3:0] write_addr;
  logic [STOPS-1:0][7:0] write_data;

  for (genvar stop = 0; stop < STOPS; stop++) begin : g_stop
    txc_ring_stop u_stop (
      .ring_clk       (ring_clk),
      .ring_rst       (ring_rst[stop]),
      .stop_id        (3'(stop + 1)),
      .ring_in_valid  (link_valid[stop]),
      .ring_in_data   (link_data[stop]),
      .ring_out_valid (link_valid[stop + 1]),
      .ring_out_data  (link_data[stop + 1]),
      .clk            (clk[stop]),
      .rst            (rst[stop]),
      .read_values    (read_values[stop]),
      .write_valid    (write_valid[stop]),
      .write_addr     (write_addr[stop]),
      .write_data     (write_data[stop])
    );

    // Register a changes every 3 (a + 2) core cycles and counts from 0 after a core reset.
    int divider [16];
    always @(posedge clk[stop]) begin
      for (int address = 0; address < 16; address++) begin
        logic [7:0] value;
        value = read_values[stop][8 * address +: 8];
        if (rst[stop]) begin
          divider[address] = 0;
          value = 8'(address * 16);
        end else if (divider[address] == 3 * (address + 2) - 1) begin
          divider[address] = 0;
          value = value + 8'd1;
        end else begin
          divider[address]++;
        end
        if (value != read_values[stop][8 * address +: 8]) begin
          history_time[stop][address].push_back($realtime);
          history_value[stop][address].push_back(value);
        end
        read_values[stop][8 * address +: 8] <= value;
      end

      if (write_valid[stop]) begin
        performed[stop].push_back({write_addr[stop], write_data[stop]});
        if (rst[stop]) begin
          fail($sformatf("stop %0d wrote during its core reset", stop + 1));
        end
      end
    end
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // A value is fresh if the core held it at some time in the last MAX_AGE ring cycles.
  function automatic logic fresh(int stop, int address, logic [7:0] value, real at);
    real oldest;
    logic held;
    oldest = at - MAX_AGE * RING_PERIOD;
    held = 1'b0;
    for (int change = 0; change < history_time[stop][address].size(); change++) begin
      logic after_oldest;
      logic next_after_oldest;
      after_oldest = history_time[stop][address][change] <= at;
      next_after_oldest = change + 1 >= history_time[stop][address].size()
                          || history_time[stop][address][change + 1] > oldest;
      if (after_oldest && next_after_oldest && history_value[stop][address][change] == value) begin
        held = 1'b1;
      end
    end
    return held;
  endfunction

  function automatic logic near_reset(int stop, real at);
    logic near;
    near = 1'b0;
    for (int index = 0; index < reset_start[stop].size(); index++) begin
      if (at >= reset_start[stop][index] - 3 * RING_PERIOD && at <= reset_end[stop][index] + RING_PERIOD) begin
        near = 1'b1;
      end
    end
    return near;
  endfunction

  // RING DRIVER
  typedef struct {
    logic       valid;
    logic [7:0] data;
    int         position;   // 0 command, 1 address, 2 data, -1 idle
    logic       write;
    int         stop;
    logic [7:0] address;
  } sent_t;

  sent_t to_send [$];
  sent_t sent [$];

  // One byte or an idle cycle at every falling edge.
  always @(negedge ring_clk) begin
    sent_t next;
    next = to_send.size() != 0 ? to_send.pop_front()
                               : '{valid: 1'b0, data: 8'h00, position: -1, write: 1'b0, stop: 0, address: 8'h00};
    ring_in_valid <= next.valid;
    ring_in_data <= next.data;
    sent.push_back(next);
  end

  function automatic void send_byte(logic [7:0] data, int position, logic write, int stop, logic [7:0] address);
    to_send.push_back('{valid: 1'b1, data: data, position: position, write: write, stop: stop, address: address});
  endfunction

  function automatic void idle(int cycles);
    repeat (cycles) to_send.push_back('{valid: 1'b0, data: 8'h00, position: -1, write: 1'b0, stop: 0, address: 8'h00});
  endfunction

  // Returns at a rising edge, so bytes queued next leave from the following falling edge.
  task automatic flush();
    do begin
      @(posedge ring_clk);
    end while (to_send.size() != 0);
  endtask

  int write_number = 0;

  function automatic void packet(logic write, int stop, logic [7:0] address, int length);
    logic [7:0] data;
    data = write ? 8'(write_number) : 8'h5A;
    write_number += write ? 1 : 0;
    send_byte({write, 3'(stop), 4'd0}, 0, write, stop, address);
    if (length > 1) begin
      send_byte(address, 1, write, stop, address);
    end
    if (length > 2) begin
      send_byte(data, 2, write, stop, address);
    end
  endfunction

  // RING CHECKER
  // The stops add two cycles, so the byte leaving now entered two edges earlier.
  sent_t in_flight [$];
  logic  last_write_accepted [STOPS];
  real   last_write_time [STOPS];
  sent_t command_of_packet;
  logic  packet_accepted;
  logic  disturbed = 1'b0;                  // a ring reset cut a packet
  logic [STOPS-1:0] ring_rst_q1 = '1;
  logic [STOPS-1:0] ring_rst_q2 = '1;

  always @(posedge ring_clk) begin
    sent_t entered;
    entered = sent.size() != 0 ? sent.pop_front()
                               : '{valid: 1'b0, data: 8'h00, position: -1, write: 1'b0, stop: 0, address: 8'h00};
    in_flight.push_back(entered);
    if (in_flight.size() > 2) begin
      sent_t expected;
      logic addressed;
      int stop;
      real at_stop;
      expected = in_flight.pop_front();
      stop = expected.stop - 1;
      if (expected.valid && (ring_rst_q2[0] || ring_rst_q1[1])) begin
        disturbed = 1'b1;
      end else if (!expected.valid && !ring_rst_q2[0] && !ring_rst_q1[1]) begin
        disturbed = 1'b0;
      end
      addressed = expected.valid && expected.stop >= 1 && expected.stop <= STOPS;
      at_stop = $realtime - (STOPS - expected.stop + 1) * RING_PERIOD;
      if (disturbed) begin
        if (expected.valid && expected.position == 2 && expected.write && expected.address < 16
            && expected.stop >= 1 && expected.stop <= STOPS) begin
          accepted[stop].push_back({expected.address[3:0], expected.data});
          accepted_optional[stop].push_back(1'b1);
          accepted_time[stop].push_back(at_stop);
        end
      end else if (link_valid[STOPS] !== expected.valid) begin
        fail($sformatf("ring valid %b expected %b", link_valid[STOPS], expected.valid));
      end else if (expected.valid && !addressed && link_data[STOPS] !== expected.data) begin
        fail($sformatf("foreign byte %h changed to %h", expected.data, link_data[STOPS]));
      end else if (addressed && expected.position == 0) begin
        command_of_packet = expected;
        packet_accepted = link_data[STOPS][3];
        if ((link_data[STOPS] & 8'hF7) !== expected.data) begin
          fail($sformatf("command %h returned as %h", expected.data, link_data[STOPS]));
        end
        if (!expected.write && !packet_accepted && at_stop > ring_reset_end[stop] + 10 * RING_PERIOD) begin
          fail($sformatf("read of stop %0d refused", expected.stop));
        end
        if (expected.write && !packet_accepted && at_stop > last_write_time[stop] + 12 * RING_PERIOD) begin
          fail($sformatf("write to stop %0d refused while idle", expected.stop));
        end
        if (expected.write && packet_accepted && last_write_accepted[stop]
            && at_stop == last_write_time[stop] + RING_PERIOD) begin
          fail($sformatf("write to stop %0d accepted while the last one is in progress", expected.stop));
        end
        if (expected.write && !packet_accepted) begin
          busy_refusals++;
        end
      end else if (addressed && expected.position == 1) begin
        if (link_data[STOPS] !== expected.data) begin
          fail($sformatf("address byte %h changed to %h", expected.data, link_data[STOPS]));
        end
      end else if (addressed && expected.position == 2) begin
        if (expected.write || !packet_accepted) begin
          if (link_data[STOPS] !== expected.data) begin
            fail($sformatf("data byte %h changed to %h", expected.data, link_data[STOPS]));
          end
          if (expected.write && expected.address < 16) begin
            last_write_accepted[stop] = packet_accepted;
            last_write_time[stop] = at_stop;
          end
          if (expected.write && packet_accepted && expected.address < 16) begin
            accepted[stop].push_back({expected.address[3:0], expected.data});
            accepted_optional[stop].push_back(1'b0);
            accepted_time[stop].push_back(at_stop);
            writes_accepted++;
          end
        end else if (expected.address >= 16) begin
          if (link_data[STOPS] !== 8'h00) begin
            fail($sformatf("read of missing register %h gave %h", expected.address, link_data[STOPS]));
          end
        end else begin
          reads_checked++;
          if (!fresh(stop, int'(expected.address), link_data[STOPS], at_stop)) begin
            fail($sformatf("stop %0d register %0d read %h is not a value of the last %0d cycles",
                           expected.stop, expected.address, link_data[STOPS], MAX_AGE));
          end
        end
      end
    end
    ring_rst_q2 <= ring_rst_q1;
    ring_rst_q1 <= ring_rst;
  end

  function automatic logic may_be_lost(int stop, int index);
    return accepted_optional[stop][index] || near_reset(stop, accepted_time[stop][index]);
  endfunction

  // WRITE LOG CHECK
  // Performed writes are the accepted ones in order, each once; only writes accepted near a
  // reset may be missing.
  task automatic check_writes();
    for (int stop = 0; stop < STOPS; stop++) begin
      int next;
      next = 0;
      foreach (performed[stop][index]) begin
        logic found;
        found = 1'b0;
        while (next < accepted[stop].size() && !found) begin
          if (accepted[stop][next] == performed[stop][index]) begin
            found = 1'b1;
          end else if (!may_be_lost(stop, next)) begin
            fail($sformatf("stop %0d write %h missing", stop + 1, accepted[stop][next]));
          end
          next++;
        end
        if (!found) begin
          fail($sformatf("stop %0d performed write %h that was not accepted", stop + 1, performed[stop][index]));
        end
      end
      while (next < accepted[stop].size()) begin
        if (!may_be_lost(stop, next)) begin
          fail($sformatf("stop %0d write %h never performed", stop + 1, accepted[stop][next]));
        end
        next++;
      end
    end
  endtask

  // TRAFFIC
  function automatic void random_traffic(int packets);
    for (int count = 0; count < packets; count++) begin
      int pick;
      int stop;
      int length;
      logic [7:0] address;
      pick = int'($urandom_range(9));
      stop = pick < 4 ? 1 : pick < 8 ? 2 : pick == 8 ? 0 : 5;
      address = $urandom_range(9) == 0 ? 8'($urandom_range(16, 255)) : 8'($urandom_range(15));
      length = $urandom_range(19) == 0 ? int'($urandom_range(1, 2)) : 3;
      packet($urandom_range(2) == 0, stop, address, length);
      if (length < 3 || $urandom_range(3) == 0) begin
        idle(int'($urandom_range(1, 12)));
      end
    end
  endfunction

  task automatic reset_ring(int stop, int cycles);
    @(negedge ring_clk);
    ring_rst[stop] = 1'b1;
    reset_start[stop].push_back($realtime);
    repeat (cycles) @(negedge ring_clk);
    ring_rst[stop] = 1'b0;
    reset_end[stop].push_back($realtime);
    ring_reset_end[stop] = $realtime;
  endtask

  task automatic reset_core(int stop, int cycles);
    @(negedge clk[stop]);
    rst[stop] = 1'b1;
    reset_start[stop].push_back($realtime);
    repeat (cycles) @(negedge clk[stop]);
    rst[stop] = 1'b0;
    reset_end[stop].push_back($realtime);
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int stop = 0; stop < STOPS; stop++) begin
      last_write_accepted[stop] = 1'b0;
      last_write_time[stop] = 0.0;
      reset_start[stop].push_back(0.0);
      reset_end[stop].push_back(40.0);
      ring_reset_end[stop] = 40.0;
      for (int address = 0; address < 16; address++) begin
        read_values[stop][8 * address +: 8] = 8'(address * 16);
        history_time[stop][address].push_back(0.0);
        history_value[stop][address].push_back(8'(address * 16));
      end
    end
    #40;
    ring_rst = '0;
    rst = '0;
    idle(12);

    // plain traffic
    random_traffic(300);
    flush();

    // back-to-back writes: the second finds the handshake busy
    for (int repeat_count = 0; repeat_count < 20; repeat_count++) begin
      packet(1'b1, 1, 8'h09, 3);
      packet(1'b1, 1, 8'h09, 3);
      packet(1'b1, 2, 8'h03, 3);
      packet(1'b1, 2, 8'h03, 3);
      idle(14);
    end
    flush();

    // ring reset of one stop in mid-traffic
    random_traffic(60);
    repeat (37) @(negedge ring_clk);
    reset_ring(0, 3);
    flush();
    idle(16);
    random_traffic(60);
    repeat (55) @(negedge ring_clk);
    reset_ring(1, 2);
    flush();
    idle(16);
    flush();

    // ring resets of the other stop, with accesses from its first cycle after the reset on: the
    // byte sent at the twelfth falling edge reaches the second stop then
    for (int offset = 0; offset < 3; offset++) begin
      idle(11 + offset);
      if (offset == 0) begin
        packet(1'b1, 2, 8'h05, 3);
      end
      packet(1'b0, 2, 8'h02, 3);
      packet(1'b0, 2, 8'h02, 3);
      packet(1'b0, 2, 8'h02, 3);
      idle(16);
      packet(1'b0, 2, 8'h02, 3);
      reset_ring(1, 12);
      flush();
      idle(4);
      flush();
    end

    // core resets in mid-traffic
    random_traffic(80);
    repeat (50) @(negedge ring_clk);
    reset_core(0, 20);
    repeat (30) @(negedge ring_clk);
    reset_core(1, 7);
    flush();

    // a core reset just after a write was performed, with another write arriving during it
    idle(4);
    packet(1'b1, 1, 8'h09, 3);
    flush();
    @(negedge ring_clk);
    fork
      reset_core(0, 200);
      begin
        idle(6);
        packet(1'b1, 1, 8'h09, 3);
        flush();
      end
    join

    // a write that reaches the core in the first cycles after its reset, then another
    idle(2);
    packet(1'b1, 1, 8'h0A, 3);
    @(negedge clk[0]);
    rst[0] = 1'b1;
    reset_start[0].push_back($realtime);
    @(posedge ring_clk iff g_stop[0].u_stop.launch);
    repeat (2) @(negedge clk[0]);
    rst[0] = 1'b0;
    reset_end[0].push_back($realtime);
    idle(14);
    packet(1'b1, 1, 8'h0A, 3);
    flush();
    random_traffic(200);
    idle(20);
    flush();

    check_writes();
    if (reads_checked < 200 || writes_accepted < 100 || busy_refusals < 20) begin
      fail($sformatf("too little checked: %0d reads, %0d writes, %0d refusals", reads_checked,
                     writes_accepted, busy_refusals));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL ring stop: %0d errors", errors);
    end
    $display("PASS ring stop: %0d reads, %0d writes, %0d busy refusals", reads_checked, writes_accepted,
             busy_refusals);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $fatal(1, "FAIL ring stop: watchdog");
  end

endmodule
