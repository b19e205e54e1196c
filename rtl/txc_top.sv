// Transcoder top: stream front end, table builder, output merger, ring and six decode tiles.
module txc_top
  import txc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // STREAM INPUT
  input  logic stream_in_valid,
  output logic stream_in_ready,
  input  logic [255:0] stream_in_data,
  output logic [31:0] stream_in_space,

  // L2 WRITE
  output logic l2_wr_valid,
  input  logic l2_wr_ready,
  output logic [31:0] l2_wr_addr,
  output logic [511:0] l2_wr_data,
  output logic [63:0] l2_wr_strb,

  // RING
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  // TEST
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS_TOP_PORTS-1:0] scan_in,
  output logic [SCAN_CHAINS_TOP_PORTS-1:0] scan_out,
  input  logic mbist_en,
  output logic mbist_done,
  output logic mbist_fail
);

  // CLOCKS AND RESET
  logic top_clk;
  logic [TILES-1:0] tile_clk;
  logic rst_early;
  logic rst;
  logic mbist_request;
  logic mbist_run;
  logic [TILES-1:0] tile_mbist_done;
  logic [TILES-1:0] tile_mbist_fail;

  txc_test_control u_test_control (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .tile_clk(tile_clk),
    .top_clk(top_clk),
    .rst(rst),
    .mbist_en(mbist_en),
    .mbist_request(mbist_request),
    .mbist_run(mbist_run),
    .tile_mbist_done(tile_mbist_done),
    .tile_mbist_fail(tile_mbist_fail),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  txc_reset_sync u_reset_sync (
    .clk(top_clk),
    .rst_n(rst_n),
    .rst_early(rst_early),
    .rst(rst)
  );

  // STREAM INPUT
  logic word_valid;
  logic word_ready;
  logic [1:0] word_kind;
  logic word_last;
  logic [4:0] word_tag;
  logic [31:0] word_tag_select;
  logic [PAYLOAD_BITS-1:0] word_payload;

  txc_stream_input u_stream_input (
    .clk(top_clk),
    .rst(rst),
    .rst_early(rst_early),
    .mbist_request(mbist_request),
    .stream_in_valid(stream_in_valid),
    .stream_in_ready(stream_in_ready),
    .stream_in_data(stream_in_data),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_kind(word_kind),
    .word_last(word_last),
    .word_tag(word_tag),
    .word_tag_select(word_tag_select),
    .word_payload(word_payload)
  );

  // DISPATCHER
  logic [TILES-1:0] tile_enable;
  logic builder_start;
  logic [PAYLOAD_BITS-1:0] builder_data;
  logic builder_global_valid;
  logic builder_global_ready;
  logic builder_feed_valid;
  logic builder_feed_ready;
  logic [2:0] builder_feed_op;
  logic [11:0] builder_feed_addr;
  logic [255:0] builder_feed_data;
  logic builder_done;
  logic builder_error;
  logic builder_busy;
  logic [TILES-1:0] tile_feed_ready;
  logic [TILES-1:0][LANES-1:0] tile_lane_credit;
  logic [TILES-1:0][LANES-1:0] tile_lane_done;
  logic [TILES-1:0] feed_valid;
  logic [TILES-1:0][2:0] feed_op;
  logic [TILES-1:0][2:0] feed_lane;
  logic [TILES-1:0][11:0] feed_addr;
  logic [TILES-1:0] feed_last;
  logic [TILES-1:0][255:0] feed_data;
  logic [7:0] stream_error;
  logic [TILES-1:0] tiles_loaded;
  logic dispatcher_stalled;

  txc_dispatcher u_dispatcher (
    .clk(top_clk),
    .rst(rst),
    .rst_early(rst_early),
    .mbist_active(mbist_run),
    .tile_enable(tile_enable),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_kind(word_kind),
    .word_last(word_last),
    .word_tag(word_tag),
    .word_tag_select(word_tag_select),
    .word_payload(word_payload),
    .stream_space(stream_in_space),
    .builder_start(builder_start),
    .builder_data(builder_data),
    .builder_global_valid(builder_global_valid),
    .builder_global_ready(builder_global_ready),
    .builder_feed_valid(builder_feed_valid),
    .builder_feed_ready(builder_feed_ready),
    .builder_feed_op(builder_feed_op),
    .builder_feed_addr(builder_feed_addr),
    .builder_feed_data(builder_feed_data),
    .builder_done(builder_done),
    .builder_error(builder_error),
    .builder_busy(builder_busy),
    .tile_feed_ready(tile_feed_ready),
    .tile_lane_credit(tile_lane_credit),
    .tile_lane_done(tile_lane_done),
    .feed_valid(feed_valid),
    .feed_op(feed_op),
    .feed_lane(feed_lane),
    .feed_addr(feed_addr),
    .feed_last(feed_last),
    .feed_data(feed_data),
    .error_pulse(stream_error),
    .tiles_loaded(tiles_loaded),
    .stalled(dispatcher_stalled)
  );

  // TABLE BUILDER
  txc_table_builder u_table_builder (
    .clk(top_clk),
    .rst(rst),
    .start(builder_start),
    .header_payload(builder_data),
    .global_valid(builder_global_valid),
    .global_ready(builder_global_ready),
    .global_data(builder_data),
    .feed_req_valid(builder_feed_valid),
    .feed_req_ready(builder_feed_ready),
    .feed_req_op(builder_feed_op),
    .feed_req_addr(builder_feed_addr),
    .feed_req_data(builder_feed_data),
    .done(builder_done),
    .error(builder_error),
    .busy(builder_busy)
  );

  // OUTPUT MERGER
  logic [TILES-1:0] line_valid;
  logic [TILES-1:0] line_ready;
  logic [TILES-1:0][127:0] line_data;
  logic [TILES-1:0][31:0] line_addr;
  logic [TILES-1:0][7:0] line_strb;
  logic [TILES-1:0] line_last;

  txc_output_merger u_output_merger (
    .clk(top_clk),
    .rst(rst),
    .rst_early(rst_early),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(line_data),
    .line_addr(line_addr),
    .line_strb(line_strb),
    .line_last(line_last),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_ready(l2_wr_ready),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_data(l2_wr_data),
    .l2_wr_strb(l2_wr_strb)
  );

  // RING
  logic [TILES-1:0] tile_ring_in_valid;
  logic [TILES-1:0][7:0] tile_ring_in_data;
  logic [TILES-1:0] tile_ring_out_valid;
  logic [TILES-1:0][7:0] tile_ring_out_data;

  txc_ring_master u_ring_master (
    .clk(top_clk),
    .rst(rst),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tile_ring_in_valid(tile_ring_in_valid),
    .tile_ring_in_data(tile_ring_in_data),
    .tile_ring_out_valid(tile_ring_out_valid),
    .tile_ring_out_data(tile_ring_out_data),
    .stream_error(stream_error),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .builder_busy(builder_busy),
    .dispatcher_stalled(dispatcher_stalled),
    .tiles_loaded(tiles_loaded),
    .tile_enable(tile_enable)
  );

  // SCAN
  // The top's own chains are stitched after synthesis, and their outputs are tied low until then.
  assign scan_out[TILES*TILE_CHAINS +: TOP_CHAINS] = '0;

  // TILES
  txc_tile u_tile0 (
    .clk(tile_clk[0]),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tile_id(3'd0),
    .feed_valid(feed_valid[0]),
    .feed_op(feed_op[0]),
    .feed_lane(feed_lane[0]),
    .feed_addr(feed_addr[0]),
    .feed_last(feed_last[0]),
    .feed_data(feed_data[0]),
    .feed_ready(tile_feed_ready[0]),
    .lane_credit(tile_lane_credit[0]),
    .lane_done(tile_lane_done[0]),
    .line_valid(line_valid[0]),
    .line_ready(line_ready[0]),
    .line_data(line_data[0]),
    .line_addr(line_addr[0]),
    .line_strb(line_strb[0]),
    .line_last(line_last[0]),
    .ring_in_valid(tile_ring_in_valid[0]),
    .ring_in_data(tile_ring_in_data[0]),
    .ring_out_valid(tile_ring_out_valid[0]),
    .ring_out_data(tile_ring_out_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[0*TILE_CHAINS +: TILE_CHAINS]),
    .mbist_en(mbist_run),
    .mbist_done(tile_mbist_done[0]),
    .mbist_fail(tile_mbist_fail[0])
  );

  txc_tile u_tile1 (
    .clk(tile_clk[1]),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tile_id(3'd1),
    .feed_valid(feed_valid[1]),
    .feed_op(feed_op[1]),
    .feed_lane(feed_lane[1]),
    .feed_addr(feed_addr[1]),
    .feed_last(feed_last[1]),
    .feed_data(feed_data[1]),
    .feed_ready(tile_feed_ready[1]),
    .lane_credit(tile_lane_credit[1]),
    .lane_done(tile_lane_done[1]),
    .line_valid(line_valid[1]),
    .line_ready(line_ready[1]),
    .line_data(line_data[1]),
    .line_addr(line_addr[1]),
    .line_strb(line_strb[1]),
    .line_last(line_last[1]),
    .ring_in_valid(tile_ring_in_valid[1]),
    .ring_in_data(tile_ring_in_data[1]),
    .ring_out_valid(tile_ring_out_valid[1]),
    .ring_out_data(tile_ring_out_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[1*TILE_CHAINS +: TILE_CHAINS]),
    .mbist_en(mbist_run),
    .mbist_done(tile_mbist_done[1]),
    .mbist_fail(tile_mbist_fail[1])
  );

  txc_tile u_tile2 (
    .clk(tile_clk[2]),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tile_id(3'd2),
    .feed_valid(feed_valid[2]),
    .feed_op(feed_op[2]),
    .feed_lane(feed_lane[2]),
    .feed_addr(feed_addr[2]),
    .feed_last(feed_last[2]),
    .feed_data(feed_data[2]),
    .feed_ready(tile_feed_ready[2]),
    .lane_credit(tile_lane_credit[2]),
    .lane_done(tile_lane_done[2]),
    .line_valid(line_valid[2]),
    .line_ready(line_ready[2]),
    .line_data(line_data[2]),
    .line_addr(line_addr[2]),
    .line_strb(line_strb[2]),
    .line_last(line_last[2]),
    .ring_in_valid(tile_ring_in_valid[2]),
    .ring_in_data(tile_ring_in_data[2]),
    .ring_out_valid(tile_ring_out_valid[2]),
    .ring_out_data(tile_ring_out_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[2*TILE_CHAINS +: TILE_CHAINS]),
    .mbist_en(mbist_run),
    .mbist_done(tile_mbist_done[2]),
    .mbist_fail(tile_mbist_fail[2])
  );

  txc_tile u_tile3 (
    .clk(tile_clk[3]),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tile_id(3'd3),
    .feed_valid(feed_valid[3]),
    .feed_op(feed_op[3]),
    .feed_lane(feed_lane[3]),
    .feed_addr(feed_addr[3]),
    .feed_last(feed_last[3]),
    .feed_data(feed_data[3]),
    .feed_ready(tile_feed_ready[3]),
    .lane_credit(tile_lane_credit[3]),
    .lane_done(tile_lane_done[3]),
    .line_valid(line_valid[3]),
    .line_ready(line_ready[3]),
    .line_data(line_data[3]),
    .line_addr(line_addr[3]),
    .line_strb(line_strb[3]),
    .line_last(line_last[3]),
    .ring_in_valid(tile_ring_in_valid[3]),
    .ring_in_data(tile_ring_in_data[3]),
    .ring_out_valid(tile_ring_out_valid[3]),
    .ring_out_data(tile_ring_out_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[3*TILE_CHAINS +: TILE_CHAINS]),
    .mbist_en(mbist_run),
    .mbist_done(tile_mbist_done[3]),
    .mbist_fail(tile_mbist_fail[3])
  );

  txc_tile u_tile4 (
    .clk(tile_clk[4]),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tile_id(3'd4),
    .feed_valid(feed_valid[4]),
    .feed_op(feed_op[4]),
    .feed_lane(feed_lane[4]),
    .feed_addr(feed_addr[4]),
    .feed_last(feed_last[4]),
    .feed_data(feed_data[4]),
    .feed_ready(tile_feed_ready[4]),
    .lane_credit(tile_lane_credit[4]),
    .lane_done(tile_lane_done[4]),
    .line_valid(line_valid[4]),
    .line_ready(line_ready[4]),
    .line_data(line_data[4]),
    .line_addr(line_addr[4]),
    .line_strb(line_strb[4]),
    .line_last(line_last[4]),
    .ring_in_valid(tile_ring_in_valid[4]),
    .ring_in_data(tile_ring_in_data[4]),
    .ring_out_valid(tile_ring_out_valid[4]),
    .ring_out_data(tile_ring_out_data[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[4*TILE_CHAINS +: TILE_CHAINS]),
    .mbist_en(mbist_run),
    .mbist_done(tile_mbist_done[4]),
    .mbist_fail(tile_mbist_fail[4])
  );

  txc_tile u_tile5 (
    .clk(tile_clk[5]),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tile_id(3'd5),
    .feed_valid(feed_valid[5]),
    .feed_op(feed_op[5]),
    .feed_lane(feed_lane[5]),
    .feed_addr(feed_addr[5]),
    .feed_last(feed_last[5]),
    .feed_data(feed_data[5]),
    .feed_ready(tile_feed_ready[5]),
    .lane_credit(tile_lane_credit[5]),
    .lane_done(tile_lane_done[5]),
    .line_valid(line_valid[5]),
    .line_ready(line_ready[5]),
    .line_data(line_data[5]),
    .line_addr(line_addr[5]),
    .line_strb(line_strb[5]),
    .line_last(line_last[5]),
    .ring_in_valid(tile_ring_in_valid[5]),
    .ring_in_data(tile_ring_in_data[5]),
    .ring_out_valid(tile_ring_out_valid[5]),
    .ring_out_data(tile_ring_out_data[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[5*TILE_CHAINS +: TILE_CHAINS]),
    .mbist_en(mbist_run),
    .mbist_done(tile_mbist_done[5]),
    .mbist_fail(tile_mbist_fail[5])
  );

endmodule
