// Ring stop whose write port is read as the tile reads it, through the lane error clear at address 0x9.
module proof_ring_stop_write (
  input  logic            ring_clk,
  input  logic            ring_rst,
  input  logic [2:0]      stop_id,
  input  logic            ring_in_valid,
  input  logic [7:0]      ring_in_data,
  output logic            ring_out_valid,
  output logic [7:0]      ring_out_data,
  input  logic            clk,
  input  logic            rst,
  input  logic [16*8-1:0] read_values,
  output logic            write_valid,
  output logic [3:0]      write_addr,
  output logic [7:0]      clear_data
);

  logic [7:0] write_data;

  txc_ring_stop u_ring_stop (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .stop_id        (stop_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst),
    .read_values    (read_values),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data)
  );

  // The whole byte is kept, although the tile takes only its lane bits.
  assign clear_data = write_valid && write_addr == 4'h9 ? write_data : 8'h00;

endmodule
