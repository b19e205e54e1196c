// Settings and failure count shared by the top testbench and its tile model.
package top_tb_pkg;

  int unsigned failures = 0;
  int unsigned consume_interval = 6;    // cycles between lane FIFO reads
  int unsigned mbist_fail_tile = 99;    // tile whose memory test fails

  function automatic void fail(input string message);
    failures++;
    $display("FAIL %0t %s", $time, message);
  endfunction

  // Line contents follow from the line address, so the bench can check any line it sees.
  function automatic logic [511:0] line_pattern(input logic [31:0] address);
    logic [511:0] line;
    for (int j = 0; j < 16; j++) begin
      line[32*j +: 32] = address ^ (32'h9E3779B9 * (j + 1));
    end
    return line;
  endfunction

  function automatic logic [7:0] strobe_pattern(input logic [31:0] address);
    return address[7:0] | 8'h01;
  endfunction

endpackage
