// Prefetch of the row above from the row buffer, five blocks a word.
module txc_above_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        slice_start,
  input  logic [9:0]  width_m1,

  input  logic        word_written,    // the predictor stored one word of a row
  input  logic [59:0] written_data,

  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic [59:0] read_data,

  output logic        entry_valid,
  output logic [11:0] entry,           // {prediction for the row below, endpoint}
  input  logic        entry_pop
);

  // READ SIDE
  // Words are read in the order the predictor wrote them, one row later, so a count of
  // written but unread words is enough to keep a read behind its write. A word written
  // while nothing is waiting to be read goes straight into the queue, which saves the
  // round trip through the row buffer on slices of one word a row.
  logic [8:0]  unread;
  logic [9:0]  read_column;
  logic        in_flight;
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic        bypass;

  assign bypass = word_written && unread == 9'd0 && !in_flight && queue_count != 2'd2;

  assign read_request = unread != 9'd0 && queue_count + 2'(in_flight) < 2'd2;

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      unread <= 9'd0;
      read_column <= 10'd0;
      read_address <= 8'd0;
      in_flight <= 1'b0;
    end else begin
      unread <= unread + 9'(word_written && !bypass) - 9'(read_grant);
      in_flight <= read_grant;
      if (read_grant || bypass) begin
        if ({1'b0, read_column} + 11'd5 > {1'b0, width_m1}) begin
          read_column <= 10'd0;
          read_address <= 8'd0;
        end else begin
          read_column <= read_column + 10'd5;
          read_address <= read_address + 8'd1;
        end
      end
    end
  end

  // ENTRY QUEUE
  logic [1:0][59:0] queue_data;
  logic [2:0]       entry_index;
  logic [9:0]       entry_column;

  assign queue_pop = entry_pop && (entry_index == 3'd4 || entry_column == width_m1);

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      queue_count <= 2'd0;
      entry_index <= 3'd0;
      entry_column <= 10'd0;
    end else begin
      if (entry_pop) begin
        entry_index <= queue_pop ? 3'd0 : entry_index + 3'd1;
        entry_column <= (entry_column == width_m1) ? 10'd0 : entry_column + 10'd1;
      end
      if (queue_pop) begin
        queue_data[0] <= queue_data[1];
      end
      if (in_flight || bypass) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
          queue_data[0] <= in_flight ? read_data : written_data;
        end else begin
          queue_data[1] <= in_flight ? read_data : written_data;
        end
      end
      queue_count <= queue_count + 2'(in_flight || bypass) - 2'(queue_pop);
    end
  end

  assign entry_valid = queue_count != 2'd0;
  // The five entries of a word are padded to eight, so that no index reads past the end.
  logic [7:0][11:0] entry_slots;

  assign entry_slots = {36'd0, queue_data[0]};
  assign entry = entry_slots[entry_index];

endmodule
