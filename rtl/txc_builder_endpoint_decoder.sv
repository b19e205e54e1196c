// Endpoint codebook decoder: delta symbols to ETC1S entries with their BC1 extremes.
module txc_builder_endpoint_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        cancel,

  input  logic        start,
  input  logic [10:0] endpoint_count,
  input  logic        grey,
  output logic        done,

  output logic        request_valid,
  output logic [1:0]  request_slot,
  output logic [1:0]  next_slot,
  input  logic        request_ready,
  input  logic        symbol_valid,
  input  logic [4:0]  symbol,
  output logic        hold,

  input  logic        fill_ready,
  output logic        entry_write,
  output logic [1:0]  entry_slot,
  output logic [49:0] entry,
  output logic        row_send,
  output logic [7:0]  row
);

  // ISSUE SIDE
  // Component 0 is the intensity, 1..3 red, green and blue. A color symbol is requested only
  // once the same component of the previous endpoint has returned, because its value picks
  // the delta table. The table of each component is registered when its value returns, to
  // keep the compare out of the decoder's length path.
  logic        active;
  logic        grey_held;
  logic [10:0] issue_index;
  logic [1:0]  issue_component;
  logic [3:0]  pending;                  // by component, bit 0 unused
  logic [1:0]  last_component;
  logic [4:0]  previous_color [4];       // by component, entry 0 unused
  logic [2:0]  previous_intensity;
  logic [1:0]  component_slot [4];
  logic        issue_blocked;
  logic        issue;

  assign last_component = grey_held ? 2'd1 : 2'd3;
  assign issue_blocked = issue_component != 2'd0 && pending[issue_component];
  assign request_valid = active && issue_index != endpoint_count && !issue_blocked;
  assign issue = request_valid && request_ready;

  assign request_slot = issue_component == 2'd0 ? 2'd3 : component_slot[issue_component];

  // RETURN SIDE
  logic [10:0] return_index;
  logic [1:0]  return_component;
  logic        take;
  logic [4:0]  color_sum;
  logic [1:0]  sum_slot;
  logic [2:0]  intensity_sum;
  logic [4:0]  current_color [4];
  logic [2:0]  current_intensity;
  logic        complete;
  logic [4:0]  red;
  logic [4:0]  green;
  logic [4:0]  blue;

  assign take = symbol_valid && !hold;
  assign color_sum = previous_color[return_component] + symbol;

  always_comb begin
    if (color_sum <= 5'd9) begin
      sum_slot = 2'd0;
    end else if (color_sum <= 5'd21) begin
      sum_slot = 2'd1;
    end else begin
      sum_slot = 2'd2;
    end
  end
  assign intensity_sum = previous_intensity + symbol[2:0];
  assign complete = take && return_component == last_component;

  always_comb begin
    red = current_color[1];
    green = current_color[2];
    blue = current_color[3];
    case (return_component)
      2'd1:    red = color_sum;
      2'd2:    green = color_sum;
      2'd3:    blue = color_sum;
      default: red = current_color[1];
    endcase
    if (grey_held) begin
      green = red;
      blue = red;
    end
  end

  // NEXT REQUEST
  // The slot that will be requested in the next cycle, with a value returning now forwarded.
  logic [1:0] next_component;
  logic [1:0] forwarded_slot;

  assign next_component = !issue ? issue_component : issue_component == last_component ? 2'd0 :
                          issue_component + 2'd1;
  assign forwarded_slot = take && return_component == next_component ? sum_slot :
                          component_slot[next_component];
  assign next_slot = next_component == 2'd0 ? 2'd3 : forwarded_slot;

  // ENTRY REGISTER
  logic        entry_valid;
  logic        entry_last;
  logic [4:0]  entry_red;
  logic [4:0]  entry_green;
  logic [4:0]  entry_blue;
  logic [2:0]  entry_intensity;
  logic [15:0] color_high;
  logic [15:0] color_low;

  assign hold = entry_valid && !fill_ready;
  assign entry_write = entry_valid && fill_ready;
  assign row_send = entry_write && (entry_slot == 2'd3 || entry_last);

  txc_builder_bc1_extremes u_extremes (
    .red       (entry_red),
    .green     (entry_green),
    .blue      (entry_blue),
    .intensity (entry_intensity),
    .color_high(color_high),
    .color_low (color_low)
  );

  assign entry = {color_low, color_high, entry_intensity, entry_blue, entry_green, entry_red};

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      active <= 1'b0;
      grey_held <= 1'b0;
      done <= 1'b0;
      issue_index <= '0;
      issue_component <= '0;
      pending <= '0;
      return_index <= '0;
      return_component <= '0;
      previous_intensity <= '0;
      current_intensity <= '0;
      for (int c = 0; c < 4; c++) begin
        previous_color[c] <= 5'd16;
        component_slot[c] <= 2'd1;
        current_color[c] <= '0;
      end
      entry_valid <= 1'b0;
      entry_last <= 1'b0;
      entry_slot <= '0;
      entry_red <= '0;
      entry_green <= '0;
      entry_blue <= '0;
      entry_intensity <= '0;
      row <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        grey_held <= grey;
        issue_index <= '0;
        issue_component <= '0;
        pending <= '0;
        return_index <= '0;
        return_component <= '0;
        previous_intensity <= '0;
        for (int c = 0; c < 4; c++) begin
          previous_color[c] <= 5'd16;
          component_slot[c] <= 2'd1;
        end
      end

      // ISSUE
      if (issue) begin
        if (issue_component != 2'd0) begin
          pending[issue_component] <= 1'b1;
        end
        if (issue_component == last_component) begin
          issue_component <= 2'd0;
          issue_index <= issue_index + 11'd1;
        end else begin
          issue_component <= issue_component + 2'd1;
        end
      end

      // RETURN
      if (take) begin
        if (return_component == 2'd0) begin
          previous_intensity <= intensity_sum;
          current_intensity <= intensity_sum;
        end else begin
          previous_color[return_component] <= color_sum;
          component_slot[return_component] <= sum_slot;
          current_color[return_component] <= color_sum;
          pending[return_component] <= 1'b0;
        end
        if (return_component == last_component) begin
          return_component <= 2'd0;
          return_index <= return_index + 11'd1;
        end else begin
          return_component <= return_component + 2'd1;
        end
      end

      // ENTRY
      if (entry_write) begin
        entry_valid <= 1'b0;
        if (entry_last) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
      if (complete) begin
        entry_valid <= 1'b1;
        entry_last <= return_index + 11'd1 == endpoint_count;
        entry_slot <= return_index[1:0];
        row <= return_index[9:2];
        entry_red <= red;
        entry_green <= green;
        entry_blue <= blue;
        entry_intensity <= current_intensity;
      end
    end
  end

endmodule
