// Selector codebook decoder: raw or byte-delta coded selector entries.
module txc_builder_selector_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        cancel,

  input  logic        start,
  input  logic [10:0] selector_count,
  input  logic        raw,
  output logic        done,

  output logic        request_valid,
  output logic        request_raw,
  input  logic        request_ready,
  input  logic        symbol_valid,
  input  logic [7:0]  symbol,
  output logic        hold,

  input  logic        fill_ready,
  output logic        byte_write,
  output logic [3:0]  byte_index,        // entry slot and row of the block
  output logic [7:0]  byte_value,
  output logic        row_send,
  output logic [7:0]  row
);

  // ISSUE SIDE
  // The first selector is four raw bytes in both codings.
  logic        active;
  logic        raw_held;
  logic [10:0] issue_index;
  logic [1:0]  issue_byte;
  logic        issue;

  assign request_valid = active && issue_index != selector_count;
  assign request_raw = raw_held || issue_index == 11'd0;
  assign issue = request_valid && request_ready;

  // RETURN SIDE
  logic [10:0] return_index;
  logic [1:0]  return_byte;
  logic [7:0]  previous [4];
  logic        take;
  logic        last_byte;

  assign hold = !fill_ready;
  assign take = symbol_valid && fill_ready;
  assign last_byte = return_byte == 2'd3;
  assign byte_value = raw_held || return_index == 11'd0 ? symbol : symbol ^ previous[return_byte];
  assign byte_write = take;
  assign byte_index = {return_index[1:0], return_byte};
  assign row = return_index[9:2];
  assign row_send = take && last_byte && (return_index[1:0] == 2'd3 || return_index + 11'd1 == selector_count);

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      active <= 1'b0;
      raw_held <= 1'b0;
      done <= 1'b0;
      issue_index <= '0;
      issue_byte <= '0;
      return_index <= '0;
      return_byte <= '0;
      for (int j = 0; j < 4; j++) begin
        previous[j] <= '0;
      end
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        raw_held <= raw;
        issue_index <= '0;
        issue_byte <= '0;
        return_index <= '0;
        return_byte <= '0;
      end

      if (issue) begin
        issue_byte <= issue_byte + 2'd1;
        if (issue_byte == 2'd3) begin
          issue_index <= issue_index + 11'd1;
        end
      end

      if (take) begin
        previous[return_byte] <= byte_value;
        return_byte <= return_byte + 2'd1;
        if (last_byte) begin
          return_index <= return_index + 11'd1;
          if (return_index + 11'd1 == selector_count) begin
            active <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

endmodule
