// Small tile netlist with 50 chains of four scan flops, where chain 7 carries one inverter too many.
module txc_tile (
  input clk,
  input rst_n,
  input ring_clk,
  input ring_rst_n,
  input [2:0] tile_id,
  input feed_valid,
  input [2:0] feed_op,
  input [2:0] feed_lane,
  input [11:0] feed_addr,
  input feed_last,
  input [255:0] feed_data,
  output feed_ready,
  output [3:0] lane_credit,
  output [3:0] lane_done,
  output line_valid,
  input line_ready,
  output [127:0] line_data,
  output [31:0] line_addr,
  output [7:0] line_strb,
  output line_last,
  input ring_in_valid,
  input [7:0] ring_in_data,
  output ring_out_valid,
  output [7:0] ring_out_data,
  input scan_en,
  input test_mode,
  input [49:0] scan_in,
  output [49:0] scan_out,
  input mbist_en,
  output mbist_done,
  output mbist_fail
);

  genvar chain;
  for (chain = 0; chain < 50; chain = chain + 1) begin : g_chain
    wire [4:0] link;
    wire last;
    assign link[0] = scan_in[chain];
    SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[0]), .QN(link[1]));
    SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[1]), .QN(link[2]));
    SDFHx1_ASAP7_75t_R u_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[2]), .QN(link[3]));
    SDFHx1_ASAP7_75t_R u_flop3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[3]), .QN(link[4]));
    if (chain == 7) begin : g_fault
      INVx1_ASAP7_75t_R u_extra (.A(link[4]), .Y(last));
    end else begin : g_plain
      BUFx2_ASAP7_75t_R u_out (.A(link[4]), .Y(last));
    end
    assign scan_out[chain] = last;
  end

endmodule
