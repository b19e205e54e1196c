// ETC1S endpoint and selector entries re-packed into one BC1 or BC4 block.
module txc_repacker (
  input  logic        format,        // 0 BC1, 1 BC4 from green
  input  logic [15:0] color0,
  input  logic [15:0] color1,
  input  logic [4:0]  green5,
  input  logic [2:0]  intensity,
  input  logic [31:0] selector,
  output logic [63:0] block
);

  // INTENSITY MODIFIERS
  // Largest modifier of each table; the smallest is its negative.
  logic [7:0] modifier;

  always_comb begin
    case (intensity)
      3'd0: modifier = 8'd8;
      3'd1: modifier = 8'd17;
      3'd2: modifier = 8'd29;
      3'd3: modifier = 8'd42;
      3'd4: modifier = 8'd60;
      3'd5: modifier = 8'd80;
      3'd6: modifier = 8'd106;
      default: modifier = 8'd183;
    endcase
  end

  // BC1
  logic [31:0] bc1_indexes;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (color0 == color1) begin
        bc1_indexes[2 * i +: 2] = 2'd0;
      end else begin
        bc1_indexes[2 * i +: 2] = {selector[2 * i + 1] ^ selector[2 * i], !selector[2 * i + 1]};
      end
    end
  end

  // BC4
  logic [7:0] green;
  logic [8:0] high_sum;
  logic [8:0] low_difference;
  logic [7:0] alpha_high;
  logic [7:0] alpha_low;
  logic [47:0] bc4_indexes;

  assign green = {green5, green5[4:2]};
  assign high_sum = {1'b0, green} + {1'b0, modifier};
  assign low_difference = {1'b0, green} - {1'b0, modifier};
  assign alpha_high = high_sum[8] ? 8'd255 : high_sum[7:0];
  assign alpha_low = low_difference[8] ? 8'd0 : low_difference[7:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (alpha_high == alpha_low) begin
        bc4_indexes[3 * i +: 3] = 3'd0;
      end else begin
        case (selector[2 * i +: 2])
          2'd0: bc4_indexes[3 * i +: 3] = 3'd1;
          2'd1: bc4_indexes[3 * i +: 3] = 3'd5;
          2'd2: bc4_indexes[3 * i +: 3] = 3'd4;
          default: bc4_indexes[3 * i +: 3] = 3'd0;
        endcase
      end
    end
  end

  assign block = format ? {bc4_indexes, alpha_low, alpha_high} : {bc1_indexes, color1, color0};

endmodule
