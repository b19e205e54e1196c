// Shared sizes, codes and field positions of the transcoder.
package txc_pkg;

  // SIZES
  localparam int LANES = 4;                 // lanes per tile
  localparam int TILES = 6;
  localparam int TILE_CHAINS = 50;          // scan chains per tile
  localparam int TOP_CHAINS = 42;           // scan chains of the top's own logic
  localparam int SCAN_CHAINS_TOP_PORTS = TILES * TILE_CHAINS + TOP_CHAINS;
  localparam int FIFO_WORDS = 12;           // lane input FIFO depth in stream words
  localparam int MAX_OPEN_SLICES = TILES * LANES;

  // STREAM WORD
  localparam int PAYLOAD_BITS = 240;
  localparam logic [1:0] KIND_SLICE_DATA = 2'd0;
  localparam logic [1:0] KIND_FILE_HEADER = 2'd1;
  localparam logic [1:0] KIND_GLOBAL_DATA = 2'd2;
  localparam logic [1:0] KIND_SLICE_OPEN = 2'd3;

  // FEED OPERATIONS
  localparam logic [2:0] FEED_SLICE_OPEN = 3'd0;
  localparam logic [2:0] FEED_SLICE_WORD = 3'd1;
  localparam logic [2:0] FEED_EP_WRITE = 3'd2;
  localparam logic [2:0] FEED_SEL_WRITE = 3'd3;
  localparam logic [2:0] FEED_MAP_WRITE = 3'd4;
  localparam logic [2:0] FEED_REG_WRITE = 3'd5;
  localparam logic [2:0] FEED_FILE_SET = 3'd6;

  // LANE ERROR CLASSES
  localparam logic [2:0] LANE_ERR_NONE = 3'd0;
  localparam logic [2:0] LANE_ERR_INVALID_CODE = 3'd1;
  localparam logic [2:0] LANE_ERR_INVALID_PREDICTION = 3'd2;
  localparam logic [2:0] LANE_ERR_INVALID_SYMBOL = 3'd3;
  localparam logic [2:0] LANE_ERR_COUNT_OVERRUN = 3'd4;

  // STREAM ERROR BITS
  localparam int STREAM_ERR_TOO_MANY_SLICES = 0;
  localparam int STREAM_ERR_UNKNOWN_TAG = 1;
  localparam int STREAM_ERR_BUSY_HEADER = 2;
  localparam int STREAM_ERR_NO_FILE = 3;
  localparam int STREAM_ERR_DUPLICATE_TAG = 4;
  localparam int STREAM_ERR_STRAY_GLOBAL = 5;
  localparam int STREAM_ERR_TABLE_ERROR = 6;
  localparam int STREAM_ERR_EMPTY_MASK = 7;

  // SYMBOL MAP BASES
  localparam int MAP_BASE_PREDICTION = 0;
  localparam int MAP_BASE_DELTA = 257;
  localparam int MAP_BASE_SELECTOR = 1281;
  localparam int MAP_BASE_RUN = 2370;

  // REG_WRITE ROWS
  localparam logic [7:0] ROW_LIMITS = 8'h00;     // 0x00 + 2t and 0x01 + 2t
  localparam logic [7:0] ROW_OFFSETS = 8'h08;    // 0x08 + t
  localparam logic [7:0] ROW_SCALARS = 8'h0C;
  localparam logic [7:0] ROW_STEERING = 8'h10;   // 0x10 .. 0x14

endpackage
