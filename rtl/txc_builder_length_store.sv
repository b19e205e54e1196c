// Shift-ring store of code lengths, with the codebook symbol maps and decode slots above it.
module txc_builder_length_store (
  input  logic         clk,
  input  logic         rst,

  input  logic         codebook_mode,      // rows 0..15 ring, 16..47 maps, 48..56 slots
  input  logic [1:0]   ring_size,          // 0: 16 rows, 1: 32 rows, 2: 69 rows

  input  logic         table_start,
  input  logic         write_valid,
  input  logic [4:0]   write_value,
  input  logic [7:0]   write_count,
  output logic         write_ready,
  input  logic         flush,

  input  logic         rotate,
  output logic [79:0]  bottom_row,

  input  logic         map_start,
  input  logic         map_push,
  input  logic [7:0]   map_symbol,
  input  logic         map_pad,
  output logic [5:0]   map_rows,
  input  logic [31:0]  map_select,         // one-hot map row
  input  logic [2:0]   map_entry_index,
  output logic [7:0]   map_read,

  input  logic         slot_push,
  input  logic [79:0]  slot_row,
  output logic [719:0] slot_rows
);

  localparam int ROWS = 69;

  logic [79:0] ring [ROWS];

  // STAGING ROW
  // Lengths fill sixteen 5-bit fields; a run writes every field it covers in the row in one
  // cycle and carries the rest over to the next rows.
  logic [79:0] staging;
  logic [3:0]  field;
  logic [7:0]  run_left;
  logic [4:0]  run_value;
  logic        writing;
  logic [4:0]  value_now;
  logic [7:0]  count_now;
  logic [4:0]  field_end;
  logic [15:0] field_mask;
  logic [79:0] staging_next;
  logic        row_full;
  logic        push;

  assign write_ready = run_left == 8'd0;
  assign writing = run_left != 8'd0 || write_valid;
  assign value_now = run_left != 8'd0 ? run_value : write_value;
  assign count_now = run_left != 8'd0 ? run_left : write_count;

  always_comb begin
    if ({1'b0, count_now} + {5'd0, field} >= 9'd16) begin
      field_end = 5'd16;
    end else begin
      field_end = 5'({1'b0, field} + count_now[4:0]);
    end
    for (int f = 0; f < 16; f++) begin
      field_mask[f] = writing && 5'(f) >= {1'b0, field} && 5'(f) < field_end;
      staging_next[5 * f +: 5] = field_mask[f] ? value_now : staging[5 * f +: 5];
    end
  end

  assign row_full = writing && field_end == 5'd16;
  assign push = row_full || (flush && field != 4'd0);

  always_ff @(posedge clk) begin
    if (rst || table_start) begin
      field <= '0;
      run_left <= '0;
      run_value <= '0;
    end else if (flush) begin
      field <= '0;
    end else if (writing) begin
      field <= 4'(field_end);
      run_left <= count_now - 8'(field_end - {1'b0, field});
      run_value <= value_now;
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      staging <= staging_next;
    end
  end

  // MAP STAGING
  // Map entries arrive in rank order, eight to a row; rows shift into the map region, so the
  // first row pushed ends at the far end once the region is full.
  logic [55:0] map_staging;
  logic [2:0]  map_entries;
  logic        map_shift;
  logic [63:0] map_row;
  logic [7:0]  map_entry;

  assign map_entry = map_push ? map_symbol : 8'd0;
  assign map_row = map_push || map_entries != 3'd0 ? {map_entry, map_staging} : 64'd0;
  assign map_shift = (map_push || map_pad) && (map_entries == 3'd7 || (map_pad && map_entries == 3'd0));

  always_ff @(posedge clk) begin
    if (rst || map_start) begin
      map_entries <= '0;
      map_rows <= '0;
    end else if (map_push || map_pad) begin
      if (map_push || map_entries != 3'd0) begin
        map_entries <= map_entries + 3'd1;
      end
      if (map_shift) begin
        map_rows <= map_rows + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_push || (map_pad && map_entries != 3'd0)) begin
      map_staging <= {map_entry, map_staging[55:8]};
    end
  end

  // RING
  logic [6:0]  ring_rows;
  logic [79:0] recirculated;
  logic        shift;

  always_comb begin
    case (ring_size)
      2'd0:    ring_rows = 7'd16;
      2'd1:    ring_rows = 7'd32;
      default: ring_rows = 7'd69;
    endcase
    case (ring_size)
      2'd0:    recirculated = ring[15];
      2'd1:    recirculated = ring[31];
      default: recirculated = ring[68];
    endcase
  end

  assign shift = push || rotate;

  for (genvar k = 0; k < ROWS; k++) begin : g_row
    logic        enable;
    logic [79:0] source;

    if (k == 0) begin : g_first
      assign source = push ? staging_next : recirculated;
      assign enable = shift;
    end else if (k == 16) begin : g_map
      assign source = codebook_mode ? {16'd0, map_row} : ring[k - 1];
      assign enable = codebook_mode ? map_shift : shift && 7'(k) < ring_rows;
    end else if (k == 48) begin : g_slot
      assign source = codebook_mode ? slot_row : ring[k - 1];
      assign enable = codebook_mode ? slot_push : shift && 7'(k) < ring_rows;
    end else begin : g_other
      assign source = ring[k - 1];
      if (k < 16) begin : g_ring
        assign enable = shift && 7'(k) < ring_rows;
      end else if (k < 48) begin : g_maps
        assign enable = codebook_mode ? map_shift : shift && 7'(k) < ring_rows;
      end else if (k < 57) begin : g_slots
        assign enable = codebook_mode ? slot_push : shift && 7'(k) < ring_rows;
      end else begin : g_upper
        assign enable = !codebook_mode && shift && 7'(k) < ring_rows;
      end
    end

    // The rows hold data only, so they have no reset: every field is written before it is
    // read, and stale fields past a table's end are masked by its symbol count.
    always_ff @(posedge clk) begin
      if (enable) begin
        ring[k] <= source;
      end
    end
  end

  assign bottom_row = recirculated;

  // MAP READ
  logic [63:0] map_word;

  always_comb begin
    map_word = '0;
    for (int r = 0; r < 32; r++) begin
      map_word = map_word | (map_select[r] ? ring[16 + r][63:0] : 64'd0);
    end
  end

  assign map_read = map_word[8 * map_entry_index +: 8];

  // SLOT ROWS
  for (genvar i = 0; i < 9; i++) begin : g_slot_out
    assign slot_rows[80 * i +: 80] = ring[48 + i];
  end

endmodule
