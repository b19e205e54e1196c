// Global word intake and 16-bit look-ahead window of the table builder.
module txc_builder_bit_reader (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [35:0]  section_words,     // table, selector, endpoint section lengths in words
  input  logic         cancel,             // drop everything left of the file

  input  logic         global_valid,
  output logic         global_ready,
  input  logic [239:0] global_data,

  output logic [15:0]  window,            // window[0] is the next bit of the section
  output logic [15:0]  window_length,     // equal copies of window for the two decoders
  output logic [15:0]  window_huffman,
  output logic         window_valid,
  input  logic [4:0]   consume_count,
  input  logic         consume_take,      // consume by consume_select instead of consume_count
  input  logic [16:0]  consume_select,    // one-hot bit count

  input  logic         next_section,
  output logic [1:0]   section,
  output logic         section_open,
  output logic         all_consumed
);

  // STATE
  logic [47:0] bits;
  logic [47:0] bits_next;
  logic [15:0] window_main;
  logic [5:0]  fill;
  logic [3:0]  chunk_index;
  logic [11:0] words_left;
  logic [11:0] selector_words;
  logic [11:0] table_words;
  logic        draining;
  logic        drain_all;
  logic        active;

  // CHUNK SOURCE
  // The current global word stays on global_data until its last chunk is loaded, so no word
  // register is kept here; the sender must hold data stable while valid is high and ready low.
  // One chunk is loaded ahead into a register, which keeps the word select and the wires from
  // the dispatcher out of the window loop. Past the last word of a section the chunks are zero.
  logic        exhausted;
  logic        take;
  logic        load;
  logic        load_ready;
  logic        last_chunk;
  logic        ahead_valid;
  logic [15:0] ahead_chunk;
  logic [15:0] chunk;
  logic [255:0] padded;
  logic [47:0] merged;
  logic [5:0]  fill_taken;

  assign exhausted = words_left == 12'd0;
  assign last_chunk = chunk_index == 4'd14;
  assign take = active && !draining && fill <= 6'd32 && (ahead_valid || exhausted);
  assign load_ready = !ahead_valid || take;
  assign load = active && !draining && !exhausted && global_valid && load_ready;
  assign padded = {16'd0, global_data};
  assign chunk = ahead_valid ? ahead_chunk : 16'd0;
  assign global_ready = active && !exhausted && (draining || (load_ready && last_chunk));

  always_ff @(posedge clk) begin
    if (rst || start || cancel || next_section) begin
      ahead_valid <= 1'b0;
    end else if (load) begin
      ahead_valid <= 1'b1;
    end else if (take) begin
      ahead_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ahead_chunk <= padded[16 * chunk_index +: 16];
    end
  end

  assign merged = take ? (bits | ({32'd0, chunk} << fill)) : bits;
  assign fill_taken = take ? fill + 6'd16 : fill;

  // SHIFT
  logic [47:0] shifted;
  logic [5:0]  fill_left;

  always_comb begin
    if (consume_take) begin
      shifted = '0;
      fill_left = '0;
      for (int k = 0; k <= 16; k++) begin
        shifted = shifted | ((merged >> k) & {48{consume_select[k]}});
        fill_left = fill_left | ((fill_taken - 6'(k)) & {6{consume_select[k]}});
      end
    end else begin
      shifted = merged >> consume_count;
      fill_left = fill_taken - {1'b0, consume_count};
    end
  end

  // OUTPUTS
  assign window = window_main;
  assign window_valid = section_open && fill >= 6'd16;
  assign section_open = active && !draining;
  assign all_consumed = !active;

  // SECTION ADVANCE
  logic [11:0] next_words;

  always_comb begin
    next_words = selector_words;
    if (section == 2'd1) begin
      next_words = table_words;
    end
  end

  // WINDOW COPIES
  // The window feeds the code compares of both decoders and the builder's own fields. Each
  // of them gets its own register copy, because the load on one set of flops made the
  // consume and shift loop too slow; bits[15:0] then drives only the shifter.
  always_comb begin
    bits_next = bits;
    if (rst || start) begin
      bits_next = '0;
    end else if (active) begin
      if (cancel || next_section) begin
        bits_next = '0;
      end else if (!draining) begin
        bits_next = shifted;
      end
    end
  end

  always_ff @(posedge clk) begin
    window_main <= bits_next[15:0];
    window_length <= bits_next[15:0];
    window_huffman <= bits_next[15:0];
  end

  always_ff @(posedge clk) begin
    bits <= bits_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      chunk_index <= '0;
      words_left <= '0;
      selector_words <= '0;
      table_words <= '0;
      draining <= 1'b0;
      drain_all <= 1'b0;
      active <= 1'b0;
      section <= 2'd3;
    end else if (start) begin
      fill <= '0;
      chunk_index <= '0;
      words_left <= section_words[11:0];
      selector_words <= section_words[23:12];
      table_words <= section_words[35:24];
      draining <= cancel;
      drain_all <= cancel;
      active <= 1'b1;
      section <= 2'd0;
    end else if (active) begin
      if (global_valid && global_ready) begin
        words_left <= words_left - 12'd1;
      end

      if (cancel || next_section) begin
        fill <= '0;
        chunk_index <= '0;
        draining <= 1'b1;
        drain_all <= drain_all || cancel;
      end else if (draining) begin
        if (exhausted) begin
          if (section == 2'd2) begin
            active <= 1'b0;
            section <= 2'd3;
          end else begin
            section <= section + 2'd1;
            words_left <= next_words;
            draining <= drain_all;
          end
        end
      end else begin
        fill <= fill_left;
        if (load) begin
          chunk_index <= last_chunk ? 4'd0 : chunk_index + 4'd1;
        end
      end
    end
  end

endmodule
