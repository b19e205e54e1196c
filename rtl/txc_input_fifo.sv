// Lane input FIFO of stream words kept in the spare rows of the row buffer.
module txc_input_fifo
  import txc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         slice_start,
  input  logic         drain,          // decoding is over: drop words instead of reading them

  input  logic         word_valid,
  input  logic [239:0] word_data,
  input  logic         word_last,

  output logic         write_request,
  output logic [7:0]   write_address,
  output logic [63:0]  write_data,
  input  logic         write_grant,

  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic [63:0]  read_data,

  output logic         chunk_valid,
  output logic [15:0]  chunk_data,
  input  logic         chunk_take,

  output logic         credit,
  output logic         drained
);

  localparam int FIRST_ROW = 205;

  function automatic logic [7:0] row_address(input logic [3:0] slot, input logic [1:0] row);
    row_address = 8'(FIRST_ROW) + {2'd0, slot, row};
  endfunction

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    next_slot = (slot == 4'(FIFO_WORDS - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  // STAGING WORD
  // The staging register is written out one row per cycle with the highest port
  // priority, so it is always empty again when the next word can arrive.
  logic [239:0] stage;
  logic         stage_valid;
  logic [1:0]   stage_row;
  logic [3:0]   tail_slot;
  logic         last_seen;

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      stage_valid <= 1'b0;
      stage_row <= 2'd0;
      tail_slot <= 4'd0;
      write_address <= row_address(4'd0, 2'd0);
      last_seen <= 1'b0;
    end else begin
      if (write_grant) begin
        stage <= stage >> 64;
        stage_row <= stage_row + 2'd1;
        if (stage_row == 2'd3) begin
          stage_valid <= 1'b0;
          tail_slot <= next_slot(tail_slot);
          write_address <= row_address(next_slot(tail_slot), 2'd0);
        end else begin
          write_address <= row_address(tail_slot, stage_row + 2'd1);
        end
      end
      if (word_valid) begin
        stage <= word_data;
        stage_valid <= 1'b1;
        stage_row <= 2'd0;
        last_seen <= last_seen || word_last;
      end
    end
  end

  assign write_request = stage_valid;
  assign write_data = stage[63:0];

  // WORD COUNT AND READ POINTER
  logic [3:0] words;               // whole words in the row buffer
  logic [3:0] head_slot;
  logic [1:0] head_row;
  logic       word_written;
  logic       word_read;
  logic       word_dropped;
  logic [1:0] rows_held;           // queued rows plus the read in flight
  logic       in_flight;
  logic       in_flight_last;      // the row in flight is the fourth of its word

  assign word_written = write_grant && stage_row == 2'd3;
  assign word_read = read_grant && head_row == 2'd3;
  assign word_dropped = drain && words != 4'd0;

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      words <= 4'd0;
      head_slot <= 4'd0;
      head_row <= 2'd0;
      read_address <= row_address(4'd0, 2'd0);
      credit <= 1'b0;
    end else begin
      words <= words + 4'(word_written) - 4'(word_read || word_dropped);
      credit <= word_read || word_dropped;
      if (word_dropped || word_read) begin
        head_slot <= next_slot(head_slot);
        head_row <= 2'd0;
        read_address <= row_address(next_slot(head_slot), 2'd0);
      end else if (read_grant) begin
        head_row <= head_row + 2'd1;
        read_address <= row_address(head_slot, head_row + 2'd1);
      end
    end
  end

  // ROW QUEUE
  logic [1:0][63:0] queue_data;
  logic [1:0][2:0]  queue_chunks;
  logic [1:0]       queue_count;
  logic             queue_pop;
  logic             past_end;

  logic             chunk_load;
  logic             queue_take;

  assign rows_held = queue_count + 2'(in_flight);
  assign read_request = !drain && words != 4'd0 && rows_held < 2'd2;
  assign past_end = last_seen && !stage_valid && words == 4'd0 && !in_flight && queue_count == 2'd0;
  assign chunk_load = (!chunk_valid || chunk_take) && (queue_count != 2'd0 || past_end);
  assign queue_take = chunk_load && queue_count != 2'd0;
  assign queue_pop = queue_take && queue_chunks[0] == 3'd1;

  always_ff @(posedge clk) begin
    if (rst || slice_start || drain) begin
      in_flight <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      in_flight <= read_grant;
      in_flight_last <= head_row == 2'd3;

      // Consume the head row chunk by chunk, then move the second row up.
      if (queue_take) begin
        queue_data[0] <= queue_data[0] >> 16;
        queue_chunks[0] <= queue_chunks[0] - 3'd1;
      end
      if (queue_pop) begin
        queue_data[0] <= queue_data[1];
        queue_chunks[0] <= queue_chunks[1];
      end

      // Returned rows join behind the rows that stay.
      if (in_flight) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
          queue_data[0] <= read_data;
          queue_chunks[0] <= in_flight_last ? 3'd3 : 3'd4;
        end else begin
          queue_data[1] <= read_data;
          queue_chunks[1] <= in_flight_last ? 3'd3 : 3'd4;
        end
      end
      queue_count <= queue_count + 2'(in_flight) - 2'(queue_pop);
    end
  end

  // CHUNK REGISTER
  // The next 16 stream bits wait in a register, so the window refill starts from a flop.
  always_ff @(posedge clk) begin
    if (rst || slice_start || drain) begin
      chunk_valid <= 1'b0;
    end else if (chunk_load) begin
      chunk_valid <= 1'b1;
      chunk_data <= (queue_count != 2'd0) ? queue_data[0][15:0] : 16'd0;
    end else if (chunk_take) begin
      chunk_valid <= 1'b0;
    end
  end

  assign drained = last_seen && !stage_valid && words == 4'd0;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      stage_overrun: assert (!(word_valid && stage_valid && !(write_grant && stage_row == 2'd3)));
      fifo_overflow: assert (!(word_written && words == 4'(FIFO_WORDS)));
    end
  end

endmodule
