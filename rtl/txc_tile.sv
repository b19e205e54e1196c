// Decode tile: lanes, codebook crossbars, memories and the tile's own services.
module txc_tile
  import txc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [2:0]             tile_id,

  // FEED
  input  logic                   feed_valid,
  input  logic [2:0]             feed_op,
  input  logic [2:0]             feed_lane,
  input  logic [11:0]            feed_addr,
  input  logic                   feed_last,
  input  logic [255:0]           feed_data,
  output logic                   feed_ready,
  output logic [LANES-1:0]       lane_credit,
  output logic [LANES-1:0]       lane_done,

  // LINES
  output logic                   line_valid,
  input  logic                   line_ready,
  output logic [127:0]           line_data,
  output logic [31:0]            line_addr,
  output logic [7:0]             line_strb,
  output logic                   line_last,

  // RING
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,
  input  logic                   mbist_en,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  // CLOCKS AND RESETS
  logic ring_clock;
  logic rst_early;
  logic rst;
  logic ring_rst_early;
  logic ring_rst_late_unused;

  txc_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  txc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  // The ring stop is the whole ring domain of the tile, so it resets from stage 2 and its
  // output valid drops with it.
  txc_reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n     (ring_rst_n),
    .rst_early (ring_rst_early),
    .rst       (ring_rst_late_unused)
  );

  // Low from stage 2, high once stage 3 has released.
  assign feed_ready = !rst_early && !rst;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // LANE SIGNALS
  logic [LANES-1:0]        open_valid;
  logic [56:0]             open_data;
  logic [LANES-1:0]        word_valid;
  logic [239:0]            word_data;
  logic                    word_last;
  logic                    map_write_valid;
  logic [11:0]             map_place;
  logic [10:0]             map_symbol;
  logic                    reg_write_valid;
  logic [7:0]              reg_row;
  logic [255:0]            reg_data;

  logic [LANES-1:0]        credit;
  logic [LANES-1:0]        slice_done;
  logic [LANES-1:0]        busy;
  logic [LANES-1:0]        error_valid;
  logic [LANES-1:0][2:0]   error_class;

  logic [LANES-1:0]        beat_valid;
  logic [LANES-1:0]        beat_ready;
  logic [LANES-1:0][127:0] beat_data;
  logic [LANES-1:0][31:0]  beat_addr;
  logic [LANES-1:0][7:0]   beat_strb;
  logic [LANES-1:0]        beat_last;

  logic [LANES-1:0]        rowbuf_ce;
  logic [LANES-1:0]        rowbuf_we;
  logic [LANES-1:0][7:0]   rowbuf_addr;
  logic [LANES-1:0][63:0]  rowbuf_wdata;
  logic [LANES-1:0][63:0]  rowbuf_rdata;
  logic [LANES-1:0]        map_ce;
  logic [LANES-1:0]        map_we;
  logic [LANES-1:0][7:0]   map_addr;
  logic [LANES-1:0][127:0] map_wdata;
  logic [LANES-1:0][127:0] map_rdata;

  logic [LANES-1:0]        ep_req_valid;
  logic [LANES-1:0][9:0]   ep_req_index;
  logic [LANES-1:0]        ep_req_grant;
  logic [LANES-1:0]        ep_rsp_valid;
  logic [LANES-1:0][63:0]  ep_rsp_data;
  logic [LANES-1:0]        sel_req_valid;
  logic [LANES-1:0][9:0]   sel_req_index;
  logic [LANES-1:0]        sel_req_grant;
  logic [LANES-1:0]        sel_rsp_valid;
  logic [LANES-1:0][31:0]  sel_rsp_data;

  // MEMORY TEST SIGNALS
  logic                    bist_mode;
  logic [3:0]              bist_ep_ce;
  logic [3:0]              bist_sel_ce;
  logic [LANES-1:0]        bist_rowbuf_ce;
  logic [LANES-1:0]        bist_map_ce;
  logic                    bist_we;
  logic [7:0]              bist_addr;
  logic                    bist_pattern;
  logic [3:0][63:0]        bist_ep_rdata;
  logic [3:0][31:0]        bist_sel_rdata;
  logic [LANES-1:0][63:0]  bist_rowbuf_rdata;
  logic [LANES-1:0][127:0] bist_map_rdata;
  logic [3:0]              mbist_fail_index;
  logic                    mbist_en_q;

  // FEED DECODE
  logic                    ep_write_valid;
  logic [7:0]              ep_write_row;
  logic [3:0][63:0]        ep_write_data;
  logic                    sel_write_valid;
  logic [7:0]              sel_write_row;
  logic [3:0][31:0]        sel_write_data;
  logic [3:0]              file_number;
  logic                    file_valid;

  txc_feed_decoder u_feed_decoder (
    .clk             (clk),
    .rst             (rst),
    .mbist_active    (bist_mode),
    .feed_valid      (feed_valid),
    .feed_op         (feed_op),
    .feed_lane       (feed_lane),
    .feed_addr       (feed_addr),
    .feed_last       (feed_last),
    .feed_data       (feed_data),
    .open_valid      (open_valid),
    .open_data       (open_data),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .map_write_valid (map_write_valid),
    .map_place       (map_place),
    .map_symbol      (map_symbol),
    .reg_write_valid (reg_write_valid),
    .reg_row         (reg_row),
    .reg_data        (reg_data),
    .ep_write_valid  (ep_write_valid),
    .ep_write_row    (ep_write_row),
    .ep_write_data   (ep_write_data),
    .sel_write_valid (sel_write_valid),
    .sel_write_row   (sel_write_row),
    .sel_write_data  (sel_write_data),
    .file_number     (file_number),
    .file_valid      (file_valid)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    txc_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .open_valid      (open_valid[lane]),
      .open_data       (open_data),
      .word_valid      (word_valid[lane]),
      .word_data       (word_data),
      .word_last       (word_last),
      .map_write_valid (map_write_valid),
      .map_place       (map_place),
      .map_symbol      (map_symbol),
      .reg_write_valid (reg_write_valid),
      .reg_row         (reg_row),
      .reg_data        (reg_data),
      .credit          (credit[lane]),
      .done            (slice_done[lane]),
      .busy            (busy[lane]),
      .error_valid     (error_valid[lane]),
      .error_class     (error_class[lane]),
      .line_valid      (beat_valid[lane]),
      .line_ready      (beat_ready[lane]),
      .line_data       (beat_data[lane]),
      .line_addr       (beat_addr[lane]),
      .line_strb       (beat_strb[lane]),
      .line_last       (beat_last[lane]),
      .rowbuf_ce       (rowbuf_ce[lane]),
      .rowbuf_we       (rowbuf_we[lane]),
      .rowbuf_addr     (rowbuf_addr[lane]),
      .rowbuf_wdata    (rowbuf_wdata[lane]),
      .rowbuf_rdata    (rowbuf_rdata[lane]),
      .map_ce          (map_ce[lane]),
      .map_we          (map_we[lane]),
      .map_addr        (map_addr[lane]),
      .map_wdata       (map_wdata[lane]),
      .map_rdata       (map_rdata[lane]),
      .ep_req_valid    (ep_req_valid[lane]),
      .ep_req_index    (ep_req_index[lane]),
      .ep_req_grant    (ep_req_grant[lane]),
      .ep_rsp_valid    (ep_rsp_valid[lane]),
      .ep_rsp_data     (ep_rsp_data[lane]),
      .sel_req_valid   (sel_req_valid[lane]),
      .sel_req_index   (sel_req_index[lane]),
      .sel_req_grant   (sel_req_grant[lane]),
      .sel_rsp_valid   (sel_rsp_valid[lane]),
      .sel_rsp_data    (sel_rsp_data[lane])
    );
  end

  // ENDPOINT CODEBOOK
  logic [3:0]       ep_bank_ce;
  logic [3:0]       ep_bank_we;
  logic [3:0][7:0]  ep_bank_addr;
  logic [3:0][63:0] ep_bank_wdata;
  logic [3:0][63:0] ep_bank_rdata;
  logic             ep_conflict;

  txc_crossbar #(
    .WIDTH (64)
  ) u_ep_crossbar (
    .clk         (clk),
    .rst         (rst),
    .req_valid   (ep_req_valid),
    .req_index   (ep_req_index),
    .req_grant   (ep_req_grant),
    .rsp_valid   (ep_rsp_valid),
    .rsp_data    (ep_rsp_data),
    .write_valid (ep_write_valid),
    .write_row   (ep_write_row),
    .write_data  (ep_write_data),
    .bank_ce     (ep_bank_ce),
    .bank_we     (ep_bank_we),
    .bank_addr   (ep_bank_addr),
    .bank_wdata  (ep_bank_wdata),
    .bank_rdata  (ep_bank_rdata),
    .conflict    (ep_conflict)
  );

  txc_sram_256x64 u_ep_bank0 (
    .clk            (clk),
    .ce             (ep_bank_ce[0]),
    .we             (ep_bank_we[0]),
    .addr           (ep_bank_addr[0]),
    .wdata          (ep_bank_wdata[0]),
    .rdata          (ep_bank_rdata[0]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ep_ce[0]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_ep_rdata[0])
  );

  txc_sram_256x64 u_ep_bank1 (
    .clk            (clk),
    .ce             (ep_bank_ce[1]),
    .we             (ep_bank_we[1]),
    .addr           (ep_bank_addr[1]),
    .wdata          (ep_bank_wdata[1]),
    .rdata          (ep_bank_rdata[1]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ep_ce[1]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_ep_rdata[1])
  );

  txc_sram_256x64 u_ep_bank2 (
    .clk            (clk),
    .ce             (ep_bank_ce[2]),
    .we             (ep_bank_we[2]),
    .addr           (ep_bank_addr[2]),
    .wdata          (ep_bank_wdata[2]),
    .rdata          (ep_bank_rdata[2]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ep_ce[2]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_ep_rdata[2])
  );

  txc_sram_256x64 u_ep_bank3 (
    .clk            (clk),
    .ce             (ep_bank_ce[3]),
    .we             (ep_bank_we[3]),
    .addr           (ep_bank_addr[3]),
    .wdata          (ep_bank_wdata[3]),
    .rdata          (ep_bank_rdata[3]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ep_ce[3]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_ep_rdata[3])
  );

  // SELECTOR CODEBOOK
  logic [3:0]       sel_bank_ce;
  logic [3:0]       sel_bank_we;
  logic [3:0][7:0]  sel_bank_addr;
  logic [3:0][31:0] sel_bank_wdata;
  logic [3:0][31:0] sel_bank_rdata;
  logic             sel_conflict;

  txc_crossbar #(
    .WIDTH (32)
  ) u_sel_crossbar (
    .clk         (clk),
    .rst         (rst),
    .req_valid   (sel_req_valid),
    .req_index   (sel_req_index),
    .req_grant   (sel_req_grant),
    .rsp_valid   (sel_rsp_valid),
    .rsp_data    (sel_rsp_data),
    .write_valid (sel_write_valid),
    .write_row   (sel_write_row),
    .write_data  (sel_write_data),
    .bank_ce     (sel_bank_ce),
    .bank_we     (sel_bank_we),
    .bank_addr   (sel_bank_addr),
    .bank_wdata  (sel_bank_wdata),
    .bank_rdata  (sel_bank_rdata),
    .conflict    (sel_conflict)
  );

  txc_sram_256x32 u_sel_bank0 (
    .clk            (clk),
    .ce             (sel_bank_ce[0]),
    .we             (sel_bank_we[0]),
    .addr           (sel_bank_addr[0]),
    .wdata          (sel_bank_wdata[0]),
    .rdata          (sel_bank_rdata[0]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_sel_ce[0]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_sel_rdata[0])
  );

  txc_sram_256x32 u_sel_bank1 (
    .clk            (clk),
    .ce             (sel_bank_ce[1]),
    .we             (sel_bank_we[1]),
    .addr           (sel_bank_addr[1]),
    .wdata          (sel_bank_wdata[1]),
    .rdata          (sel_bank_rdata[1]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_sel_ce[1]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_sel_rdata[1])
  );

  txc_sram_256x32 u_sel_bank2 (
    .clk            (clk),
    .ce             (sel_bank_ce[2]),
    .we             (sel_bank_we[2]),
    .addr           (sel_bank_addr[2]),
    .wdata          (sel_bank_wdata[2]),
    .rdata          (sel_bank_rdata[2]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_sel_ce[2]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_sel_rdata[2])
  );

  txc_sram_256x32 u_sel_bank3 (
    .clk            (clk),
    .ce             (sel_bank_ce[3]),
    .we             (sel_bank_we[3]),
    .addr           (sel_bank_addr[3]),
    .wdata          (sel_bank_wdata[3]),
    .rdata          (sel_bank_rdata[3]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_sel_ce[3]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_sel_rdata[3])
  );

  // LANE MEMORIES
  // Instances are written out by lane for their fixed names, so they cover four lanes.
  txc_sram_256x64 u_rowbuf0 (
    .clk            (clk),
    .ce             (rowbuf_ce[0]),
    .we             (rowbuf_we[0]),
    .addr           (rowbuf_addr[0]),
    .wdata          (rowbuf_wdata[0]),
    .rdata          (rowbuf_rdata[0]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_rowbuf_ce[0]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_rowbuf_rdata[0])
  );

  txc_sram_256x64 u_rowbuf1 (
    .clk            (clk),
    .ce             (rowbuf_ce[1]),
    .we             (rowbuf_we[1]),
    .addr           (rowbuf_addr[1]),
    .wdata          (rowbuf_wdata[1]),
    .rdata          (rowbuf_rdata[1]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_rowbuf_ce[1]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_rowbuf_rdata[1])
  );

  txc_sram_256x64 u_rowbuf2 (
    .clk            (clk),
    .ce             (rowbuf_ce[2]),
    .we             (rowbuf_we[2]),
    .addr           (rowbuf_addr[2]),
    .wdata          (rowbuf_wdata[2]),
    .rdata          (rowbuf_rdata[2]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_rowbuf_ce[2]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_rowbuf_rdata[2])
  );

  txc_sram_256x64 u_rowbuf3 (
    .clk            (clk),
    .ce             (rowbuf_ce[3]),
    .we             (rowbuf_we[3]),
    .addr           (rowbuf_addr[3]),
    .wdata          (rowbuf_wdata[3]),
    .rdata          (rowbuf_rdata[3]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_rowbuf_ce[3]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_rowbuf_rdata[3])
  );

  txc_sram_256x128 u_map0 (
    .clk            (clk),
    .ce             (map_ce[0]),
    .we             (map_we[0]),
    .addr           (map_addr[0]),
    .wdata          (map_wdata[0]),
    .rdata          (map_rdata[0]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_map_ce[0]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_map_rdata[0])
  );

  txc_sram_256x128 u_map1 (
    .clk            (clk),
    .ce             (map_ce[1]),
    .we             (map_we[1]),
    .addr           (map_addr[1]),
    .wdata          (map_wdata[1]),
    .rdata          (map_rdata[1]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_map_ce[1]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_map_rdata[1])
  );

  txc_sram_256x128 u_map2 (
    .clk            (clk),
    .ce             (map_ce[2]),
    .we             (map_we[2]),
    .addr           (map_addr[2]),
    .wdata          (map_wdata[2]),
    .rdata          (map_rdata[2]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_map_ce[2]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_map_rdata[2])
  );

  txc_sram_256x128 u_map3 (
    .clk            (clk),
    .ce             (map_ce[3]),
    .we             (map_we[3]),
    .addr           (map_addr[3]),
    .wdata          (map_wdata[3]),
    .rdata          (map_rdata[3]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_map_ce[3]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_pattern),
    .bist_rdata     (bist_map_rdata[3])
  );

  // MEMORY TEST
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_en_q <= 1'b0;
    end else begin
      mbist_en_q <= mbist_en;
    end
  end

  txc_mbist_engine u_mbist_engine (
    .clk          (clk),
    .rst          (rst),
    .enable       (mbist_en_q),
    .bist_mode    (bist_mode),
    .ep_ce        (bist_ep_ce),
    .sel_ce       (bist_sel_ce),
    .rowbuf_ce    (bist_rowbuf_ce),
    .map_ce       (bist_map_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .ep_rdata     (bist_ep_rdata),
    .sel_rdata    (bist_sel_rdata),
    .rowbuf_rdata (bist_rowbuf_rdata),
    .map_rdata    (bist_map_rdata),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .fail_index   (mbist_fail_index)
  );

  // LINE PORT
  txc_line_arbiter u_line_arbiter (
    .clk        (clk),
    .rst        (rst_early),
    .hold       (bist_mode),
    .lane_valid (beat_valid),
    .lane_ready (beat_ready),
    .lane_data  (beat_data),
    .lane_addr  (beat_addr),
    .lane_strb  (beat_strb),
    .lane_last  (beat_last),
    .line_valid (line_valid),
    .line_ready (line_ready),
    .line_data  (line_data),
    .line_addr  (line_addr),
    .line_strb  (line_strb),
    .line_last  (line_last)
  );

  // CREDIT AND DONE PORTS
  always_ff @(posedge clk) begin
    if (rst_early) begin
      lane_credit <= '0;
      lane_done <= '0;
    end else begin
      lane_credit <= credit;
      lane_done <= slice_done;
    end
  end

  // STATUS REGISTERS
  logic                  ring_write_valid;
  logic [3:0]            ring_write_addr;
  logic [7:0]            ring_write_data;
  logic [LANES-1:0]      error_clear;
  logic [LANES-1:0][2:0] error_first_q;
  logic [LANES-1:0][4:0] error_count_q;
  logic [LANES-1:0]      error_summary;
  logic [16:0]           conflict_sum;
  logic [15:0]           conflict_count_q;

  assign error_clear = ring_write_valid && ring_write_addr == 4'h9 ? ring_write_data[LANES-1:0] : '0;

  // Scan ports are only read after stitching, and error clear bits past the lanes are ignored.
  logic unused;
  assign unused = ^{scan_en, scan_in, ring_write_data};

  // An error in the cycle of its lane's clear is kept, as the first since the clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_first_q <= '0;
      error_count_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (error_clear[lane]) begin
          error_first_q[lane] <= error_valid[lane] ? error_class[lane] : 3'd0;
          error_count_q[lane] <= error_valid[lane] ? 5'd1 : 5'd0;
        end else if (error_valid[lane]) begin
          if (error_count_q[lane] == 5'd0) begin
            error_first_q[lane] <= error_class[lane];
          end
          if (error_count_q[lane] != 5'd31) begin
            error_count_q[lane] <= error_count_q[lane] + 5'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      error_summary[lane] = error_count_q[lane] != 5'd0;
    end
  end

  assign conflict_sum = {1'b0, conflict_count_q} + 17'(ep_conflict) + 17'(sel_conflict);

  always_ff @(posedge clk) begin
    if (rst) begin
      conflict_count_q <= '0;
    end else begin
      conflict_count_q <= conflict_sum[16] ? 16'hFFFF : conflict_sum[15:0];
    end
  end

  // RING STOP
  logic [15:0][7:0] read_values;

  always_comb begin
    read_values = '0;
    read_values[0] = 8'(busy);
    read_values[1] = {3'd0, file_valid, file_number};
    read_values[2] = 8'(error_summary);
    for (int lane = 0; lane < LANES; lane++) begin
      read_values[3 + lane] = {error_count_q[lane], error_first_q[lane]};
    end
    read_values[8] = {2'd0, mbist_fail_index, mbist_fail, mbist_done};
    read_values[10] = conflict_count_q[7:0];
    read_values[11] = conflict_count_q[15:8];
  end

  txc_ring_stop u_ring_stop (
    .ring_clk       (ring_clock),
    .ring_rst       (ring_rst_early),
    .stop_id        (tile_id + 3'd1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst),
    .read_values    (read_values),
    .write_valid    (ring_write_valid),
    .write_addr     (ring_write_addr),
    .write_data     (ring_write_data)
  );

endmodule
