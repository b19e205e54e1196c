// Feed bus input register and operation decode for the lanes, banks and file register.
module txc_feed_decoder
  import txc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  mbist_active,

  // FEED PORT
  input  logic                  feed_valid,
  input  logic [2:0]            feed_op,
  input  logic [2:0]            feed_lane,
  input  logic [11:0]           feed_addr,
  input  logic                  feed_last,
  input  logic [255:0]          feed_data,

  // SLICES
  output logic [LANES-1:0]      open_valid,
  output logic [56:0]           open_data,
  output logic [LANES-1:0]      word_valid,
  output logic [239:0]          word_data,
  output logic                  word_last,

  // LANE TABLES
  output logic                  map_write_valid,
  output logic [11:0]           map_place,
  output logic [10:0]           map_symbol,
  output logic                  reg_write_valid,
  output logic [7:0]            reg_row,
  output logic [255:0]          reg_data,

  // CODEBOOKS
  output logic                  ep_write_valid,
  output logic [7:0]            ep_write_row,
  output logic [3:0][63:0]      ep_write_data,
  output logic                  sel_write_valid,
  output logic [7:0]            sel_write_row,
  output logic [3:0][31:0]      sel_write_data,

  // FILE REGISTER
  output logic [3:0]            file_number,
  output logic                  file_valid
);

  logic         valid_q;
  logic [2:0]   op_q;
  logic [2:0]   lane_q;
  logic [11:0]  addr_q;
  logic         last_q;
  logic [255:0] data_q;

  // INPUT REGISTER
  // Operations are dropped while the memories belong to the BIST engine.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= feed_valid && !mbist_active;
    end
  end

  // The fields load in every cycle and only valid_q qualifies them. Loaded on feed_valid, the enable reached
  // 276 registers within the part of the cycle that the tile keeps of the feed port.
  always_ff @(posedge clk) begin
    op_q <= feed_op;
    lane_q <= feed_lane;
    addr_q <= feed_addr;
    last_q <= feed_last;
    data_q <= feed_data;
  end

  // SLICE OPERATIONS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      open_valid[lane] = valid_q && op_q == FEED_SLICE_OPEN && lane_q == 3'(lane);
      word_valid[lane] = valid_q && op_q == FEED_SLICE_WORD && lane_q == 3'(lane);
    end
  end

  assign open_data = data_q[56:0];
  assign word_data = data_q[239:0];
  assign word_last = last_q;

  // TABLE WRITES
  assign map_write_valid = valid_q && op_q == FEED_MAP_WRITE;
  assign map_place = addr_q;
  assign map_symbol = data_q[10:0];

  assign reg_write_valid = valid_q && op_q == FEED_REG_WRITE;
  assign reg_row = addr_q[7:0];
  assign reg_data = data_q;

  assign ep_write_valid = valid_q && op_q == FEED_EP_WRITE;
  assign ep_write_row = addr_q[7:0];
  assign ep_write_data = data_q;

  assign sel_write_valid = valid_q && op_q == FEED_SEL_WRITE;
  assign sel_write_row = addr_q[7:0];
  assign sel_write_data = data_q[127:0];

  // FILE REGISTER
  // A memory test overwrites the tables, so the tile then holds no file.
  always_ff @(posedge clk) begin
    if (rst || mbist_active) begin
      file_number <= '0;
      file_valid <= 1'b0;
    end else if (valid_q && op_q == FEED_FILE_SET) begin
      file_number <= data_q[3:0];
      file_valid <= data_q[4];
    end
  end

endmodule
