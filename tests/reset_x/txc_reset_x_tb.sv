// Four-state testbench that finds unknown control outputs of the top after both resets.
`timescale 1ps/1ps

module txc_reset_x_tb;
  import txc_pkg::*;

  localparam int SYNC_DEPTH = 3;            // reset synchronizer stages
  localparam int HOLD_CYCLES = SYNC_DEPTH + 1;
  localparam int CHECK_CYCLES = 600;        // core cycles checked after the core reset ends
  localparam int REPORT_LIMIT = 20;

  // CLOCKS
  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    forever #417 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #5000 ring_clk = ~ring_clk;
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic stream_in_ready;
  logic [31:0] stream_in_space;
  logic l2_wr_valid;
  logic [31:0] l2_wr_addr;
  logic [511:0] l2_wr_data;
  logic [63:0] l2_wr_strb;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [SCAN_CHAINS_TOP_PORTS-1:0] scan_out;
  logic mbist_done;
  logic mbist_fail;

  txc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .stream_in_valid(1'b0),
    .stream_in_ready(stream_in_ready),
    .stream_in_data('0),
    .stream_in_space(stream_in_space),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_ready(1'b1),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_data(l2_wr_data),
    .l2_wr_strb(l2_wr_strb),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // RESETS
  // Each reset is held for its own clock's synchronizer depth and one more edge, which resets the logic once.
  logic core_released = 1'b0;
  logic ring_released = 1'b0;

  initial begin
    repeat (HOLD_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (HOLD_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // CHECKS
  // Outputs are sampled mid-cycle, the core ones from the core release and ring_out_valid from the ring release.
  int unknown = 0;
  int cycle = 0;

  task automatic expect_known(input string name, input logic known);
    if (!known) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $error("RESET X %s unknown at core cycle %0d after release", name, cycle);
      end
    end
  endtask

  initial begin
    wait (core_released);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      expect_known("stream_in_ready", !$isunknown(stream_in_ready));
      expect_known("stream_in_space", !$isunknown(stream_in_space));
      expect_known("l2_wr_valid", !$isunknown(l2_wr_valid));
      expect_known("mbist_done", !$isunknown(mbist_done));
      expect_known("mbist_fail", !$isunknown(mbist_fail));
      expect_known("scan_out", !$isunknown(scan_out));
      if (ring_released) begin
        expect_known("ring_out_valid", !$isunknown(ring_out_valid));
      end
      cycle++;
    end
    if (!ring_released) begin
      $error("RESET X ring reset still asserted after %0d core cycles", CHECK_CYCLES);
      unknown++;
    end
    if (unknown == 0) begin
      $display("RESET X PASS %0d core cycles after release", CHECK_CYCLES);
    end else begin
      $display("RESET X FAIL %0d unknown samples", unknown);
    end
    $finish;
  end

endmodule
