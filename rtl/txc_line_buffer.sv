// Line buffer of eight blocks sent to the tile as four 128-bit beats.
module txc_line_buffer (
  input  logic          clk,
  input  logic          rst,
  input  logic          slice_start,
  input  logic [31:0]   line_base,

  output logic [7:0]    slot_busy,
  input  logic          slot_reserve,
  input  logic [2:0]    slot_reserve_index,

  input  logic          write_valid,
  input  logic [2:0]    write_slot,
  input  logic [63:0]   write_data,
  input  logic          write_last,
  input  logic          write_flush,

  output logic          line_valid,
  input  logic          line_ready,
  output logic [127:0]  line_data,
  output logic [31:0]   line_addr,
  output logic [7:0]    line_strb,
  output logic          line_last,

  output logic          finished       // every line of the slice has left
);

  logic [7:0][63:0] slot_data;
  logic [7:0]       written;          // blocks of the line being filled
  logic [31:0]      fill_address;
  logic [1:0]       beat;
  logic             launch_pending;   // a short line waits for the line ahead of it
  logic             final_line;       // the line being sent or waiting is the slice's last
  logic             ending;           // the slice has ended and waits for its last line
  logic             block_write;
  logic             complete_line;
  logic             end_now;
  logic             launch;
  logic             beat_done;
  logic [7:0]       written_now;

  assign block_write = write_valid && !write_flush;
  assign written_now = written | (block_write ? 8'(1) << write_slot : 8'd0);
  assign end_now = write_valid && (write_last || write_flush);
  assign complete_line = block_write && write_slot == 3'd7;
  assign beat_done = line_valid && line_ready;
  assign launch = (complete_line || (end_now && written_now != 8'd0) || launch_pending)
                  && (!line_valid || (beat_done && line_last));

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      slot_busy <= 8'd0;
      written <= 8'd0;
      fill_address <= line_base;
      line_valid <= 1'b0;
      beat <= 2'd0;
      launch_pending <= 1'b0;
      ending <= 1'b0;
      final_line <= 1'b0;
      finished <= 1'b0;
    end else begin
      // reservations and returned slots
      if (slot_reserve) begin
        slot_busy[slot_reserve_index] <= 1'b1;
      end
      if (beat_done) begin
        slot_busy[2 * beat] <= 1'b0;
        slot_busy[2 * beat + 1] <= 1'b0;
        beat <= beat + 2'd1;
        if (line_last) begin
          line_valid <= 1'b0;
        end
      end

      // fill
      if (block_write) begin
        slot_data[write_slot] <= write_data;
      end
      if (launch) begin
        written <= 8'd0;
        line_valid <= 1'b1;
        beat <= 2'd0;
        line_strb <= launch_pending ? written : written_now;
        line_addr <= fill_address;
        fill_address <= fill_address + 32'd1;
        launch_pending <= 1'b0;
        final_line <= ending || end_now;
      end else begin
        written <= written_now;
        if (complete_line || (end_now && written_now != 8'd0)) begin
          launch_pending <= 1'b1;
        end
      end
      if (end_now) begin
        ending <= 1'b1;
      end

      // The slice is over once its last line has gone, or at once when it holds no block.
      if (end_now && written_now == 8'd0) begin
        if (!line_valid || (beat_done && line_last)) begin
          finished <= 1'b1;
        end else begin
          final_line <= 1'b1;
        end
      end
      if (beat_done && line_last && final_line && !launch) begin
        finished <= 1'b1;
      end
    end
  end

  assign line_data = {slot_data[2 * beat + 1], slot_data[2 * beat]};
  assign line_last = beat == 2'd3;

endmodule
