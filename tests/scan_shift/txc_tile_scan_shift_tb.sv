// Shift testbench that pushes a pattern through every scan chain of the stitched tile alone.
`timescale 1ps/1ps

module txc_tile_scan_shift_tb;
  import txc_pkg::*;

  localparam int CHAINS = TILE_CHAINS;
  localparam int PHASES = 1;                // the tile's clock comes straight from the testbench
  localparam int MAX_LENGTH = 1024;
  localparam int TAIL = 64;                 // pattern bits checked beyond the longest chain
  localparam int REPORT_LIMIT = 20;

  // TESTER CLOCK
  logic clk;

  initial begin
    clk = 1'b0;
    forever #833 clk = ~clk;
  end

  // DESIGN
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  txc_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .tile_id(3'd0),
    .feed_valid(1'b0),
    .feed_op('0),
    .feed_lane('0),
    .feed_addr('0),
    .feed_last(1'b0),
    .feed_data('0),
    .feed_ready(),
    .lane_credit(),
    .lane_done(),
    .line_valid(),
    .line_ready(1'b1),
    .line_data(),
    .line_addr(),
    .line_strb(),
    .line_last(),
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
  // Each tester cycle shifts the tile once. Inputs change and outputs are read at the falling edge.
  int mismatches = 0;
  int checked = 0;
  int first_bad [CHAINS];
  int bad_chains = 0;
  int reported = 0;

  initial begin
    #1;
    repeat (PHASES) @(negedge clk);
    scan_en = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      first_bad[k] = -1;
    end
    for (int step = 0; step < longest + TAIL; step++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern(k, step);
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
