// Lane copy of the slice tables loaded by REG_WRITE, with the codes of the special symbols.
module txc_lane_tables
  import txc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       reg_write_valid,
  input  logic [7:0]                 reg_row,
  input  logic [255:0]               reg_data,

  output logic [3:0][15:0][16:0]     limit,          // [table][length - 1]
  output logic [3:0][15:0][11:0]     offset,         // [table][length - 1]
  output logic [256:0][1:0]          steering,       // {odd column, even column} of the even row
  output logic [10:0]                endpoint_count,
  output logic [10:0]                selector_count,
  output logic [6:0]                 history_size,
  output logic [2:0]                 special_valid,  // repeat, run, run escape
  output logic [2:0][15:0]           special_code,   // code aligned to the top of the window
  output logic [2:0][15:0]           special_mask,
  output logic                       ready
);

  // LIMITS
  // limit[L] is a multiple of 2^(16 - L), so only its top L + 1 bits are held.
  for (genvar t = 0; t < 4; t++) begin : g_table
    for (genvar l = 0; l < 16; l++) begin : g_length
      logic [l+1:0] limit_top;

      always_ff @(posedge clk) begin
        if (reg_write_valid && reg_row == ROW_LIMITS + 8'(2 * t + l / 8)) begin
          limit_top <= reg_data[24 * (l % 8) + 16 -: l + 2];
        end
      end

      assign limit[t][l] = 17'(limit_top) << (15 - l);
    end
  end

  // REGISTER ROWS
  logic [8:0]  repeat_rank;
  logic [10:0] run_rank;
  logic [6:0]  escape_rank;

  always_ff @(posedge clk) begin
    if (reg_write_valid) begin
      for (int t = 0; t < 4; t++) begin
        if (reg_row == ROW_OFFSETS + 8'(t)) begin
          for (int l = 0; l < 16; l++) begin
            offset[t][l] <= reg_data[12 * l +: 12];
          end
        end
      end
      if (reg_row == ROW_SCALARS) begin
        endpoint_count <= reg_data[10:0];
        selector_count <= reg_data[21:11];
        history_size <= reg_data[28:22];
        repeat_rank <= reg_data[37:29];
        run_rank <= reg_data[48:38];
        escape_rank <= reg_data[55:49];
      end
      for (int j = 0; j < 5; j++) begin
        if (reg_row == ROW_STEERING + 8'(j)) begin
          for (int i = 0; i < 60; i++) begin
            if (60 * j + i <= 256) begin
              steering[60 * j + i] <= reg_data[4 * i +: 2];
            end
          end
        end
      end
    end
  end

  // SPECIAL SYMBOL SEARCH
  // The repeat, run and escape symbols are recognised in the loop by their code. After
  // each load every length of each of them is tried in turn: place - offset[L] is the
  // symbol's code modulo 4,096 when, aligned to the top of the window, the code lies in
  // [limit[L-1], limit[L]). A length holds at most 1,089 codes, so the whole code of up
  // to 16 bits is first + ((place - offset[L] - first) mod 4,096), where first =
  // limit[L-1] >> (16 - L) is the first code of the length.
  logic [1:0]  search_special;    // 0 repeat, 1 run, 2 escape
  logic [3:0]  search_length;     // length - 1
  logic        search_active;
  logic [11:0] search_place;
  logic [11:0] search_offset;
  logic [16:0] search_limit;
  logic [1:0]  check_special;
  logic [4:0]  check_length;
  logic        check_active;
  logic [11:0] check_code;        // the code modulo 4,096
  logic [16:0] check_first;       // first code of the length, right aligned
  logic [16:0] check_low;
  logic [16:0] check_high;
  logic [1:0]  align_special;
  logic [4:0]  align_length;
  logic        align_active;
  logic [16:0] align_low;
  logic [16:0] align_high;
  logic [16:0] aligned;
  logic        narrow;            // the code has no bits beyond its length
  logic        fits;
  logic [2:0][4:0] special_length;

  // Only tables 0, 2 and 3 are searched, so table 1 stays out of the entry mux.
  always_comb begin
    case (search_special)
      2'd0: begin
        search_place = 12'(MAP_BASE_PREDICTION) + {3'd0, repeat_rank};
        search_offset = offset[0][search_length];
        search_limit = limit[0][search_length];
      end
      2'd1: begin
        search_place = 12'(MAP_BASE_SELECTOR) + {1'b0, run_rank};
        search_offset = offset[2][search_length];
        search_limit = limit[2][search_length];
      end
      default: begin
        search_place = 12'(MAP_BASE_RUN) + {5'd0, escape_rank};
        search_offset = offset[3][search_length];
        search_limit = limit[3][search_length];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || reg_write_valid) begin
      search_special <= 2'd0;
      search_length <= 4'd0;
      search_active <= 1'b1;
    end else if (search_active) begin
      search_length <= search_length + 4'd1;
      if (search_length == 4'd15) begin
        search_special <= search_special + 2'd1;
        search_active <= search_special != 2'd2;
      end
    end
  end

  // Stage one selects the table entries for the length under test. The lengths of a symbol
  // are tried in consecutive cycles, so the lower bound is the previous upper bound.
  always_ff @(posedge clk) begin
    check_active <= search_active && !reg_write_valid && !rst;
    check_special <= search_special;
    check_length <= {1'b0, search_length} + 5'd1;
    check_code <= search_place - search_offset;
    check_high <= search_limit;
    if (search_length == 4'd0) begin
      check_low <= 17'd0;
      check_first <= 17'd0;
    end else begin
      check_low <= check_high;
      check_first <= check_high >> (4'd15 - search_length);
    end
  end

  // Stage two restores the code's bits above bit 11 and aligns the code to the top of the
  // window, and stage three tests it against the interval of that length.
  logic [16:0] whole_code;

  assign whole_code = check_first + {5'd0, check_code - check_first[11:0]};

  always_ff @(posedge clk) begin
    align_active <= check_active && !reg_write_valid && !rst;
    align_special <= check_special;
    align_length <= check_length;
    align_low <= check_low;
    align_high <= check_high;
    aligned <= whole_code << (5'd16 - check_length);
    narrow <= (whole_code >> check_length) == 17'd0;
  end

  assign fits = narrow && aligned >= align_low && aligned < align_high;

  always_ff @(posedge clk) begin
    if (rst || reg_write_valid) begin
      special_valid <= '0;
    end else if (align_active && fits) begin
      special_valid[align_special] <= 1'b1;
      special_code[align_special] <= aligned[15:0];
      special_length[align_special] <= align_length;
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      special_mask[k] = ~(16'hFFFF >> special_length[k]);
    end
  end

  assign ready = !search_active && !check_active && !align_active;

endmodule
