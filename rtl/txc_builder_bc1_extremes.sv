// BC1 color0 and color1 of an ETC1S endpoint from its base color and intensity table.
module txc_builder_bc1_extremes (
  input  logic [4:0]  red,
  input  logic [4:0]  green,
  input  logic [4:0]  blue,
  input  logic [2:0]  intensity,
  output logic [15:0] color_high,
  output logic [15:0] color_low
);

  // MODIFIER
  logic [7:0] modifier;

  always_comb begin
    case (intensity)
      3'd0:    modifier = 8'd8;
      3'd1:    modifier = 8'd17;
      3'd2:    modifier = 8'd29;
      3'd3:    modifier = 8'd42;
      3'd4:    modifier = 8'd60;
      3'd5:    modifier = 8'd80;
      3'd6:    modifier = 8'd106;
      default: modifier = 8'd183;
    endcase
  end

  // EXPAND AND CLAMP
  logic [7:0] base [3];
  logic [7:0] high [3];
  logic [7:0] low [3];

  assign base[0] = {red, red[4:2]};
  assign base[1] = {green, green[4:2]};
  assign base[2] = {blue, blue[4:2]};

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [8:0] sum;
      sum = {1'b0, base[c]} + {1'b0, modifier};
      high[c] = sum[8] ? 8'd255 : sum[7:0];
      low[c] = base[c] > modifier ? base[c] - modifier : 8'd0;
    end
  end

  // PACK 565
  assign color_high = {high[0][7:3], high[1][7:2], high[2][7:3]};
  assign color_low = {low[0][7:3], low[1][7:2], low[2][7:3]};

endmodule
