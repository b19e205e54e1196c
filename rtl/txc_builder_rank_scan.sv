// Rank order walk over the code lengths held in the store ring.
module txc_builder_rank_scan (
  input  logic        clk,
  input  logic        rst,
  input  logic        cancel,

  input  logic        start,
  input  logic [10:0] symbol_count,
  input  logic [1:0]  ring_size,
  input  logic [15:0] used_lengths,
  input  logic [10:0] used_count,
  output logic        done,

  input  logic [79:0] bottom_row,
  output logic        rotate,

  output logic        emit_valid,
  input  logic        emit_ready,
  output logic [10:0] emit_symbol,
  output logic [10:0] emit_rank
);

  // STATE
  // The ring turns once per used length. Row i of the table is at the bottom when phase is i,
  // and the phases from the row count up to the ring size pass over stale rows.
  logic        busy;
  logic        seeking;
  logic [6:0]  phase;
  logic [6:0]  rows;
  logic [6:0]  ring_rows;
  logic [3:0]  tail_fields;
  logic [4:0]  length;
  logic [10:0] rank;

  logic [6:0]  start_rows;
  logic [6:0]  start_ring_rows;
  logic [4:0]  first_length;
  logic [4:0]  next_length;
  logic [15:0] higher;

  assign start_rows = 7'((symbol_count + 11'd15) >> 4);

  always_comb begin
    case (ring_size)
      2'd0:    start_ring_rows = 7'd16;
      2'd1:    start_ring_rows = 7'd32;
      default: start_ring_rows = 7'd69;
    endcase
    first_length = 5'd0;
    for (int l = 16; l >= 1; l--) begin
      if (used_lengths[l - 1]) begin
        first_length = 5'(l);
      end
    end
    higher = used_lengths & (16'hFFFF << length);
    next_length = 5'd0;
    for (int l = 16; l >= 1; l--) begin
      if (higher[l - 1]) begin
        next_length = 5'(l);
      end
    end
  end

  // ROW MATCH
  // The matches of the bottom row are registered as the ring turns, and ranks leave from that
  // register, so the turn decision never waits for the compare.
  logic        in_table;
  logic [15:0] valid_fields;
  logic [15:0] match;
  logic [15:0] row_mask;
  logic [6:0]  row_phase;
  logic [15:0] lowest;
  logic [3:0]  lowest_index;
  logic        emit;
  logic        advance;
  logic        wrap;

  always_comb begin
    in_table = busy && !seeking && phase < rows;
    if (phase == rows - 7'd1 && tail_fields != 4'd0) begin
      valid_fields = (16'd1 << tail_fields) - 16'd1;
    end else begin
      valid_fields = 16'hFFFF;
    end
    for (int f = 0; f < 16; f++) begin
      match[f] = in_table && bottom_row[5 * f +: 5] == length && valid_fields[f];
    end
    lowest_index = '0;
    for (int f = 15; f >= 0; f--) begin
      if (row_mask[f]) begin
        lowest_index = 4'(f);
      end
    end
    lowest = 16'd1 << lowest_index;
  end

  assign emit_valid = busy && row_mask != 16'd0;
  assign emit_symbol = {row_phase, lowest_index};
  assign emit_rank = rank;
  assign emit = emit_valid && emit_ready;
  assign advance = busy && (!emit_valid || (emit && (row_mask & ~lowest) == 16'd0));
  assign wrap = phase == ring_rows - 7'd1;
  assign rotate = advance;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      busy <= 1'b0;
      seeking <= 1'b0;
      phase <= '0;
      rows <= '0;
      ring_rows <= 7'd16;
      tail_fields <= '0;
      length <= '0;
      row_mask <= '0;
      row_phase <= '0;
      rank <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        rows <= start_rows;
        ring_rows <= start_ring_rows;
        tail_fields <= symbol_count[3:0];
        phase <= start_rows == start_ring_rows ? 7'd0 : start_rows;
        seeking <= start_rows != start_ring_rows && start_rows != 7'd0;
        length <= first_length;
        row_mask <= '0;
        rank <= '0;
        busy <= used_count != 11'd0;
        done <= used_count == 11'd0;
      end else if (busy) begin
        if (emit) begin
          rank <= rank + 11'd1;
          row_mask <= row_mask & ~lowest;
          if (rank + 11'd1 == used_count) begin
            busy <= 1'b0;
            done <= 1'b1;
            row_mask <= '0;
          end
        end
        if (advance && !(emit && rank + 11'd1 == used_count)) begin
          row_mask <= match;
          row_phase <= phase;
          phase <= wrap ? 7'd0 : phase + 7'd1;
          if (wrap) begin
            if (seeking) begin
              seeking <= 1'b0;
            end else begin
              length <= next_length;
            end
          end
        end
      end
    end
  end

endmodule
