// Canonical Huffman decoder for the endpoint and selector codebook tables.
module txc_builder_huffman_decoder (
  input  logic             clk,
  input  logic             rst,
  input  logic             cancel,

  input  logic             request_valid,
  input  logic [1:0]       request_slot,      // 0..2 color delta slots, 3 the code builder's table
  input  logic [1:0]       next_slot,         // slot of the request in the next cycle
  input  logic             request_raw,       // eight raw bits instead of a code
  output logic             request_ready,
  input  logic             hold,

  input  logic [15:0]      window,
  input  logic             window_valid,
  output logic             consume_take,      // the window moves by the one-hot consume_select
  output logic [16:0]      consume_select,

  input  logic [719:0]     slot_rows,
  input  logic [151:0]     builder_limits,
  input  logic [127:0]     builder_offsets,   // low 8 bits of the place offsets

  input  logic             map_wide,          // 32 map rows (selector table) instead of 16
  output logic [31:0]      map_select,        // one-hot store row of the map entry, from 16
  output logic [2:0]       map_entry_index,
  input  logic [7:0]       map_read,

  output logic             symbol_valid,
  output logic [7:0]       symbol,
  output logic             error
);

  // SLOT SELECT
  // A color slot image is 152 bits of limits and sixteen 5-bit offsets; slot k sits in store
  // rows 8 - 3k - j for its image rows j = 0..2.
  logic [239:0] slot_image [4];          // entry 3 is unused
  logic [151:0] limits;
  logic [151:0] next_limits;

  for (genvar k = 0; k < 3; k++) begin : g_slot
    for (genvar j = 0; j < 3; j++) begin : g_row
      assign slot_image[k][80 * j +: 80] = slot_rows[80 * (8 - 3 * k - j) +: 80];
    end
  end

  // The limits of the next request are registered a cycle ahead, so that the table choice
  // stays out of the compare, length and bit consumption path.
  assign slot_image[3] = '0;
  assign next_limits = next_slot == 2'd3 ? builder_limits : slot_image[next_slot][151:0];

  always_ff @(posedge clk) begin
    limits <= next_limits;
  end

  // CODE LENGTH
  logic [15:0] msb_window;
  logic [16:1] below;
  logic [4:0]  code_length;
  logic        code_found;
  logic        accept;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      msb_window[15 - i] = window[i];
    end
  end

  for (genvar l = 1; l <= 16; l++) begin : g_below
    localparam int POSITION = (l - 1) * (l + 2) / 2;
    assign below[l] = {1'b0, msb_window[15 -: l]} < limits[POSITION +: l + 1];
  end

  always_comb begin
    code_length = '0;
    for (int l = 16; l >= 1; l--) begin
      if (below[l]) begin
        code_length = 5'(l);
      end
    end
  end

  assign code_found = below != 16'd0;
  assign request_ready = window_valid && !hold;
  assign accept = request_valid && request_ready;

  // BIT CONSUMPTION
  // The bit reader selects its next window by a one-hot length taken straight from the
  // compares, because encoding the length and shifting by it did not fit the cycle.
  logic [16:1] first_below;

  always_comb begin
    for (int l = 1; l <= 16; l++) begin
      first_below[l] = below[l];
      for (int k = 1; k < l; k++) begin
        first_below[l] = first_below[l] & !below[k];
      end
    end
  end

  assign consume_take = accept;

  always_comb begin
    consume_select = '0;
    if (request_raw) begin
      consume_select[8] = 1'b1;
    end else begin
      consume_select[0] = !code_found;
      consume_select[16:1] = first_below;
    end
  end

  // PLACE STAGE
  // The place is registered before the map read, because offset add and map read together
  // do not fit one cycle.
  logic        stage_valid;
  logic [1:0]  stage_slot;
  logic        stage_raw;
  logic [3:0]  stage_length;
  logic [15:0] stage_window;
  logic [15:0] stage_msb;
  logic [7:0]  stage_code;
  logic [7:0]  stage_offset;
  logic [4:0]  slot_offset;
  logic [7:0]  place;
  logic [4:0]  place_row;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      stage_msb[15 - i] = stage_window[i];
    end
  end

  assign stage_code = 8'(stage_msb >> (4'd15 - stage_length));
  assign slot_offset = slot_image[stage_slot][152 + 5 * stage_length +: 5];
  assign stage_offset = builder_offsets[8 * stage_length +: 8];

  always_comb begin
    if (stage_slot == 2'd3) begin
      place = stage_offset + stage_code;
    end else begin
      place = {1'b0, stage_slot, slot_offset + stage_code[4:0]};
    end
  end

  // Map row m was pushed m-th, so it sits at store row 16 + (rows - 1 - m), rows being 16 or 32.
  assign place_row = map_wide ? ~place[7:3] : {1'b0, ~place[6:3]};

  // LOOKUP STAGE
  logic        lookup_valid;
  logic        lookup_raw;
  logic [7:0]  raw_byte;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      stage_valid <= 1'b0;
      stage_slot <= '0;
      stage_raw <= 1'b0;
      stage_length <= '0;
      stage_window <= '0;
      lookup_valid <= 1'b0;
      lookup_raw <= 1'b0;
      raw_byte <= '0;
      map_select <= '0;
      map_entry_index <= '0;
      symbol_valid <= 1'b0;
      symbol <= '0;
      error <= 1'b0;
    end else begin
      error <= accept && !request_raw && !code_found;
      if (!hold) begin
        stage_valid <= accept && (request_raw || code_found);
        stage_slot <= request_slot;
        stage_raw <= request_raw;
        stage_length <= 4'(code_length - 5'd1);
        stage_window <= window;
        lookup_valid <= stage_valid;
        lookup_raw <= stage_raw;
        raw_byte <= stage_window[7:0];
        map_select <= 32'd1 << place_row;
        map_entry_index <= place[2:0];
        symbol_valid <= lookup_valid;
        symbol <= lookup_raw ? raw_byte : map_read;
      end
    end
  end

endmodule
