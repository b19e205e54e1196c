// Top ring stop, its registers and the ring path through the tiles.
module txc_ring_master
  import txc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,

  // RING PORTS
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  // TILE RING PORTS
  output logic [TILES-1:0] tile_ring_in_valid,
  output logic [TILES-1:0][7:0] tile_ring_in_data,
  input  logic [TILES-1:0] tile_ring_out_valid,
  input  logic [TILES-1:0][7:0] tile_ring_out_data,

  // CORE REGISTERS
  input  logic [7:0] stream_error,
  input  logic mbist_done,
  input  logic mbist_fail,
  input  logic builder_busy,
  input  logic dispatcher_stalled,
  input  logic [TILES-1:0] tiles_loaded,
  output logic [TILES-1:0] tile_enable
);

  localparam logic [7:0] BLOCK_ID = 8'hC7;
  localparam logic [3:0] REG_STREAM_ERR_CLEAR = 4'h2;
  localparam logic [3:0] REG_TILE_ENABLE = 4'h3;

  // RING CLOCK AND RESET
  logic ring_clock;
  logic ring_rst_early;
  logic ring_rst;

  txc_clock_mux u_ring_clock_mux (
    .clk0(ring_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(ring_clock)
  );

  txc_reset_sync u_ring_reset_sync (
    .clk(ring_clock),
    .rst_n(ring_rst_n),
    .rst_early(ring_rst_early),
    .rst(ring_rst)
  );

  // TOP STOP
  logic stop_out_valid;
  logic [7:0] stop_out_data;
  logic [16*8-1:0] read_values;
  logic write_valid;
  logic [3:0] write_addr;
  logic [7:0] write_data;

  txc_ring_stop u_ring_stop (
    .ring_clk(ring_clock),
    .ring_rst(ring_rst),
    .stop_id(3'd0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(stop_out_valid),
    .ring_out_data(stop_out_data),
    .clk(clk),
    .rst(rst),
    .read_values(read_values),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  // TILE ORDER 3, 0, 1, 4, 5, 2
  assign tile_ring_in_valid[3] = stop_out_valid;
  assign tile_ring_in_data[3] = stop_out_data;
  assign tile_ring_in_valid[0] = tile_ring_out_valid[3];
  assign tile_ring_in_data[0] = tile_ring_out_data[3];
  assign tile_ring_in_valid[1] = tile_ring_out_valid[0];
  assign tile_ring_in_data[1] = tile_ring_out_data[0];
  assign tile_ring_in_valid[4] = tile_ring_out_valid[1];
  assign tile_ring_in_data[4] = tile_ring_out_data[1];
  assign tile_ring_in_valid[5] = tile_ring_out_valid[4];
  assign tile_ring_in_data[5] = tile_ring_out_data[4];
  assign tile_ring_in_valid[2] = tile_ring_out_valid[5];
  assign tile_ring_in_data[2] = tile_ring_out_data[5];

  // OUTPUT REGISTER
  logic out_valid;

  always_ff @(posedge ring_clock) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid <= tile_ring_out_valid[2];
      ring_out_data <= tile_ring_out_data[2];
    end
  end

  assign ring_out_valid = out_valid & ~ring_rst_early;

  // REGISTERS
  logic [7:0] stream_err;
  logic [7:0] status;
  logic [TILES-1:0] loaded;
  logic [7:0] err_clear;

  assign err_clear = (write_valid && write_addr == REG_STREAM_ERR_CLEAR) ? write_data : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_enable <= '1;
      stream_err <= '0;
      status <= '0;
      loaded <= '0;
    end else begin
      if (write_valid && write_addr == REG_TILE_ENABLE) begin
        tile_enable <= write_data[TILES-1:0];
      end
      stream_err <= (stream_err & ~err_clear) | stream_error;
      status <= {4'd0, dispatcher_stalled, builder_busy, mbist_fail, mbist_done};
      loaded <= tiles_loaded;
    end
  end

  always_comb begin
    read_values = '0;
    read_values[8*0 +: 8] = BLOCK_ID;
    read_values[8*1 +: 8] = stream_err;
    read_values[8*3 +: 8] = 8'(tile_enable);
    read_values[8*4 +: 8] = status;
    read_values[8*5 +: 8] = 8'(loaded);
  end

endmodule
