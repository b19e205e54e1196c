// Feed request register of the table builder, with in-place row assembly.
module txc_builder_feed_sequencer
  import txc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  output logic         feed_req_valid,
  input  logic         feed_req_ready,
  output logic [2:0]   feed_req_op,
  output logic [11:0]  feed_req_addr,
  output logic [255:0] feed_req_data,

  input  logic         request_valid,
  input  logic [2:0]   request_op,
  input  logic [11:0]  request_addr,
  input  logic         request_load,      // replace the assembled row with request_data
  input  logic [241:0] request_data,
  input  logic [10:0]  request_symbol,
  output logic         request_ready,
  output logic         fill_ready,

  input  logic         entry_write,
  input  logic [1:0]   entry_slot,
  input  logic [49:0]  entry,
  input  logic         byte_write,
  input  logic [3:0]   byte_index,
  input  logic [7:0]   byte_value,
  input  logic         nibble_write,
  input  logic [5:0]   nibble_index,
  input  logic [3:0]   nibble
);

  // REQUEST REGISTER
  // A request is taken only while the register is empty, so requests leave at most every
  // second cycle; that also keeps MAP_WRITE requests two cycles apart.
  logic [241:0] row_data;                 // bits 255:242 of every row are zero
  logic [10:0]  map_symbol;
  logic         map_pending;               // the request is a MAP_WRITE
  logic         row_pending;

  assign request_ready = !feed_req_valid;
  assign row_pending = feed_req_valid && !map_pending;
  assign fill_ready = !row_pending;
  assign feed_req_data = map_pending ? {245'd0, map_symbol} : {14'd0, row_data};

  // ROW ASSEMBLY
  logic [241:0] row_filled;

  always_comb begin
    row_filled = row_data;
    for (int b = 0; b < 4; b++) begin
      if (entry_write && entry_slot == 2'(b)) begin
        row_filled[64 * b +: 50] = entry;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (byte_write && byte_index == 4'(i)) begin
        row_filled[8 * i +: 8] = byte_value;
      end
    end
    for (int i = 0; i < 60; i++) begin
      if (nibble_write && nibble_index == 6'(i)) begin
        row_filled[4 * i +: 4] = nibble;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_req_valid <= 1'b0;
      feed_req_op <= '0;
      feed_req_addr <= '0;
      row_data <= '0;
      map_symbol <= '0;
      map_pending <= 1'b0;
    end else begin
      if (feed_req_valid && feed_req_ready) begin
        feed_req_valid <= 1'b0;
      end
      if (row_pending && feed_req_ready) begin
        row_data <= '0;
      end else if (request_valid && request_ready && request_load) begin
        row_data <= request_data;
      end else begin
        row_data <= row_filled;
      end
      if (request_valid && request_ready) begin
        feed_req_valid <= 1'b1;
        feed_req_op <= request_op;
        feed_req_addr <= request_addr;
        map_pending <= request_op == FEED_MAP_WRITE;
        if (request_op == FEED_MAP_WRITE) begin
          map_symbol <= request_symbol;
        end
      end
    end
  end

endmodule
