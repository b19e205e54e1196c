// Shift testbench that pushes a pattern through every scan chain of the stitched top and its tiles.
`timescale 1ps/1ps

module txc_scan_shift_tb;
  import txc_pkg::*;

  localparam int CHAINS = SCAN_CHAINS_TOP_PORTS;
  localparam int PHASES = 4;                // tester cycles in one shift of every partition
  localparam int MAX_LENGTH = 1024;
  localparam int TAIL = 64;                 // pattern bits checked beyond the longest chain
  localparam int REPORT_LIMIT = 20;

  // TESTER CLOCK
  localparam int SHIFT_PERIOD = 1667;
  logic clk;
  logic clk_stopped = 1'b0;

  initial begin
    clk = 1'b0;
    forever begin
      #833;
      if (clk) begin
        clk = 1'b0;
      end else begin
        wait (!clk_stopped);
        clk = 1'b1;
      end
    end
  end

  // DESIGN
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  txc_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .stream_in_valid(1'b0),
    .stream_in_ready(),
    .stream_in_data('0),
    .stream_in_space(),
    .l2_wr_valid(),
    .l2_wr_ready(1'b1),
    .l2_wr_addr(),
    .l2_wr_data(),
    .l2_wr_strb(),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_done(),
    .mbist_fail()
  );

  // MODE PORTS
  // scan_en changes only while clk is stopped, at least one shift period after its last rising edge and at least
  // two before its next.
  longint last_clk_rise = -1000000;
  longint last_mode_change = -1000000;

  always @(posedge clk) begin
    if ($time - last_mode_change < 2 * SHIFT_PERIOD) begin
      $fatal(1, "SCAN SHIFT clk rose %0d ps after scan_en changed", $time - last_mode_change);
    end
    last_clk_rise = $time;
  end

  always @(scan_en) begin
    if ($time - last_clk_rise < SHIFT_PERIOD) begin
      $fatal(1, "SCAN SHIFT scan_en changed %0d ps after clk rose", $time - last_clk_rise);
    end
    last_mode_change = $time;
  end

  // CHAIN TABLE
  // One word a port: the chain's flop count times two, plus one when the chain inverts.
  logic [15:0] chain_word [CHAINS];
  int length [CHAINS];
  logic inverts [CHAINS];
  int longest = 0;

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT no +chains=FILE given");
    end
    for (int k = 0; k < CHAINS; k++) begin
      chain_word[k] = '1;
    end
    $readmemh(path, chain_word);
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = int'(chain_word[k][15:1]);
      inverts[k] = chain_word[k][0];
      if (length[k] == 0 || length[k] > MAX_LENGTH) begin
        $fatal(1, "SCAN SHIFT no length for scan port %0d in %s", k, path);
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
  end

  function automatic logic pattern(input int chain, input int step);
    logic [31:0] mixed;
    mixed = (32'(step) * 32'h9E3779B1) ^ (32'(chain) * 32'h85EBCA6B);
    mixed = mixed ^ (mixed >> 15);
    return mixed[11];
  endfunction

  // SHIFT
  // The sequencer counts from phase 0 from the first edge after scan_en rises, so each group of four tester cycles
  // clocks the west, centre and east tiles and then the top once each. Inputs change and outputs are read between
  // groups.
  int mismatches = 0;
  int checked = 0;
  int first_bad [CHAINS];
  int bad_chains = 0;
  int reported = 0;

  initial begin
    #1;
    repeat (PHASES) @(negedge clk);
    clk_stopped = 1'b1;
    #(SHIFT_PERIOD);
    scan_en = 1'b1;
    #(2 * SHIFT_PERIOD);
    for (int k = 0; k < CHAINS; k++) begin
      first_bad[k] = -1;
    end
    for (int step = 0; step < longest + TAIL; step++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern(k, step);
      end
      if (step == 0) begin
        #100;
        clk_stopped = 1'b0;
      end
      repeat (PHASES) @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (step + 1 >= length[k]) begin
          checked++;
          if (scan_out[k] !== (pattern(k, step + 1 - length[k]) ^ inverts[k])) begin
            mismatches++;
            if (first_bad[k] < 0) begin
              first_bad[k] = step;
              bad_chains++;
            end
          end
        end
      end
      if (bad_chains == CHAINS) begin
        break;
      end
    end

    // RESULT
    for (int k = 0; k < CHAINS; k++) begin
      if (first_bad[k] >= 0) begin
        if (reported < REPORT_LIMIT) begin
          $display("SCAN SHIFT scan_out[%0d] (%0d flops) wrong from shift %0d", k, length[k], first_bad[k] + 1);
          reported++;
        end
      end
    end
    if (mismatches == 0 && checked > 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d bits checked, longest %0d flops", CHAINS, checked, longest);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains, %0d of %0d bits wrong", bad_chains, CHAINS, mismatches, checked);
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
