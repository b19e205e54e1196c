// Huffman table header reader: symbol count, code length code and the run-coded lengths.
module txc_builder_length_decoder (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic             cancel,
  input  logic [10:0]      max_count,
  input  logic             exact_257,         // the table must have exactly 257 symbols
  output logic             done,              // pulse: every length of the table is written
  output logic             error,             // pulse: malformed table
  output logic [10:0]      symbol_count,

  input  logic [15:0]      window,
  input  logic             window_valid,
  output logic [4:0]       consume_count,

  output logic             count_clear,
  output logic             count_add,
  output logic [4:0]       count_length,
  output logic [10:0]      count_amount,
  output logic             build,
  input  logic             build_ready,
  input  logic             oversubscribed,
  input  logic [34:0]      limits,            // code builder limits of lengths 1..7
  input  logic [48:0]      offsets,           // low 7 bits of the place offsets of lengths 1..7

  output logic             write_valid,
  output logic [4:0]       write_value,
  output logic [7:0]       write_count,
  input  logic             write_ready
);

  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    CODES,
    SIZES,
    BUILD,
    RANKS,
    LENGTHS
  } state_t;

  state_t state;

  // CODE LENGTH CODE ORDER
  // Positions 21..31 cannot occur and point at an unused size.
  localparam logic [4:0] ORDER [32] = '{
    5'd17, 5'd18, 5'd19, 5'd20, 5'd0, 5'd8, 5'd7, 5'd9, 5'd6, 5'd10, 5'd5,
    5'd11, 5'd4, 5'd12, 5'd3, 5'd13, 5'd2, 5'd14, 5'd1, 5'd15, 5'd16,
    5'd31, 5'd31, 5'd31, 5'd31, 5'd31, 5'd31, 5'd31, 5'd31, 5'd31, 5'd31, 5'd31
  };

  logic [2:0]  sizes [32];               // code length code size per symbol
  logic [4:0]  code_total;
  logic [4:0]  code_index;
  logic [4:0]  rank_map [32];            // code length symbol by rank
  logic [6:0]  length_offset [8];        // place offset by code length, 0 unused
  logic [4:0]  rank;
  logic [2:0]  rank_length;
  logic [31:0] ranked;
  logic [6:0]  run_code [4];             // codes of symbols 17..20, left aligned
  logic [2:0]  run_length [4];
  logic [4:0]  run_consume [4];          // code and extra bits of symbols 17..20
  logic        build_started;

  // RANK MAP
  // Symbols of each code length leave in symbol order, so ranks come out ascending and the code
  // of a symbol is its rank minus the place offset of its length.
  logic [20:0] candidates;
  logic [4:0]  candidate;
  logic [6:0]  rank_offset;
  logic [6:0]  rank_code;
  logic [1:0]  run_index;
  logic [4:0]  run_extra;

  assign run_index = 2'(candidate - 5'd17);

  always_comb begin
    case (run_index)
      2'd0:    run_extra = 5'd3;
      2'd2:    run_extra = 5'd2;
      default: run_extra = 5'd7;
    endcase
  end

  always_comb begin
    length_offset[0] = '0;
    for (int l = 1; l < 8; l++) begin
      length_offset[l] = offsets[7 * (l - 1) +: 7];
    end
  end

  always_comb begin
    for (int s = 0; s < 21; s++) begin
      candidates[s] = sizes[s] == rank_length && !ranked[s];
    end
    candidate = '0;
    for (int s = 20; s >= 0; s--) begin
      if (candidates[s]) begin
        candidate = 5'(s);
      end
    end
    rank_offset = length_offset[rank_length];
    rank_code = {2'b00, rank} - rank_offset;
  end

  // CODE DECODE
  // A run code is recognised by its own stored code, so its extra bits are taken in the same
  // cycle and the map is read only for plain lengths, one cycle later.
  logic [6:0]  msb_window;                // first seven bits, first bit at the top
  logic [7:1]  below;
  logic [2:0]  code_length;
  logic        code_found;
  logic [3:0]  run_hit;
  logic [7:0]  run_count [4];
  logic [4:0]  hit_consume;
  logic [7:0]  hit_count;
  logic        hit_repeat;
  logic [4:0]  plain_rank;
  logic [4:0]  plain_offset;
  logic [4:0]  plain_code;

  for (genvar l = 1; l <= 7; l++) begin : g_below
    localparam int POSITION = (l - 1) * (l + 2) / 2;
    assign below[l] = {1'b0, msb_window[6 -: l]} < limits[POSITION +: l + 1];
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      msb_window[6 - i] = window[i];
    end
  end

  always_comb begin
    code_length = '0;
    for (int l = 7; l >= 1; l--) begin
      if (below[l]) begin
        code_length = 3'(l);
      end
    end
    code_found = |below;

    for (int j = 0; j < 4; j++) begin
      logic [6:0] mask;
      mask = 7'h7F << (3'd7 - run_length[j]);
      run_hit[j] = run_length[j] != 3'd0 && ((msb_window ^ run_code[j]) & mask) == 7'd0;
    end

    // The extra bits of every run symbol are taken in parallel with the compares, and the one
    // that hits is selected; codes are prefix-free, so at most one hits.
    for (int j = 0; j < 4; j++) begin
      logic [6:0] extra;
      extra = 7'(window >> run_length[j]);
      case (j)
        0:       run_count[j] = {5'd0, extra[2:0]} + 8'd3;
        1:       run_count[j] = {1'b0, extra[6:0]} + 8'd11;
        2:       run_count[j] = {6'd0, extra[1:0]} + 8'd3;
        default: run_count[j] = {1'b0, extra[6:0]} + 8'd7;
      endcase
    end
    hit_consume = '0;
    hit_count = '0;
    for (int j = 0; j < 4; j++) begin
      hit_consume = hit_consume | (run_hit[j] ? run_consume[j] : 5'd0);
      hit_count = hit_count | (run_hit[j] ? run_count[j] : 8'd0);
    end
    hit_repeat = run_hit[2] || run_hit[3];

    plain_offset = length_offset[code_length][4:0];
    plain_code = 5'(msb_window >> (3'd7 - code_length));
    plain_rank = plain_offset + plain_code;
  end

  // PENDING COMMAND
  typedef enum logic [1:0] {
    PLAIN,
    ZEROS,
    REPEAT
  } kind_t;

  logic        pending;
  kind_t       pending_kind;
  logic [7:0]  pending_count;
  logic [4:0]  pending_rank;
  logic [4:0]  previous;
  logic [10:0] remaining;
  logic        issue;
  logic        issue_bad;
  logic [4:0]  issue_value;
  logic        decode;
  logic        decode_bad;
  logic        final_issue;

  always_comb begin
    issue_value = '0;
    case (pending_kind)
      PLAIN:   issue_value = rank_map[pending_rank];
      REPEAT:  issue_value = previous;
      default: issue_value = '0;
    endcase
  end

  assign issue = state == LENGTHS && pending && write_ready;
  assign issue_bad = ({3'd0, pending_count} > remaining) || (pending_kind == REPEAT && previous == 5'd0);
  assign final_issue = issue && {3'd0, pending_count} == remaining;
  assign decode = state == LENGTHS && window_valid && remaining != 11'd0 && (!pending || (issue && !final_issue));
  assign decode_bad = !(code_found || |run_hit);

  assign write_valid = issue && !issue_bad;
  assign write_value = issue_value;
  assign write_count = pending_count;

  // COUNTING
  always_comb begin
    count_clear = 1'b0;
    count_add = 1'b0;
    count_length = '0;
    count_amount = '0;
    if (state == IDLE && start) begin
      count_clear = 1'b1;
    end else if (state == SIZES && window_valid) begin
      count_add = 1'b1;
      count_length = {2'b00, window[2:0]};
      count_amount = 11'd1;
    end else if (state == RANKS && rank_length == 3'd7 && candidates == '0) begin
      count_clear = 1'b1;
    end else if (write_valid) begin
      count_add = 1'b1;
      count_length = issue_value;
      count_amount = {3'd0, pending_count};
    end
  end

  assign build = state == BUILD && !build_started;

  // BIT CONSUMPTION
  always_comb begin
    consume_count = '0;
    case (state)
      COUNT:   consume_count = window_valid ? 5'd14 : 5'd0;
      CODES:   consume_count = window_valid ? 5'd5 : 5'd0;
      SIZES:   consume_count = window_valid ? 5'd3 : 5'd0;
      LENGTHS: begin
        if (decode && !decode_bad) begin
          if (|run_hit) begin
            consume_count = hit_consume;
          end else begin
            consume_count = {2'b00, code_length};
          end
        end
      end
      default: consume_count = '0;
    endcase
  end

  // SEQUENCE
  logic [13:0] count_field;

  assign count_field = window[13:0];

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      state <= IDLE;
      done <= 1'b0;
      error <= 1'b0;
      symbol_count <= '0;
      code_total <= '0;
      code_index <= '0;
      rank <= '0;
      rank_length <= '0;
      ranked <= '0;
      build_started <= 1'b0;
      pending <= 1'b0;
      pending_kind <= PLAIN;
      pending_count <= '0;
      pending_rank <= '0;
      previous <= '0;
      remaining <= '0;
      for (int s = 0; s < 32; s++) begin
        sizes[s] <= '0;
        rank_map[s] <= '0;
      end
      for (int j = 0; j < 4; j++) begin
        run_code[j] <= '0;
        run_length[j] <= '0;
        run_consume[j] <= '0;
      end
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= COUNT;
            for (int s = 0; s < 32; s++) begin
              sizes[s] <= '0;
            end
            for (int j = 0; j < 4; j++) begin
              run_length[j] <= '0;
            end
          end
        end

        COUNT: begin
          if (window_valid) begin
            symbol_count <= count_field[10:0];
            remaining <= count_field[10:0];
            if (count_field > {3'd0, max_count} || (exact_257 && count_field != 14'd257)) begin
              state <= IDLE;
              error <= 1'b1;
            end else if (count_field == 14'd0) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= CODES;
            end
          end
        end

        CODES: begin
          if (window_valid) begin
            code_total <= window[4:0];
            code_index <= '0;
            if (window[4:0] == 5'd0 || window[4:0] > 5'd21) begin
              state <= IDLE;
              error <= 1'b1;
            end else begin
              state <= SIZES;
            end
          end
        end

        SIZES: begin
          if (window_valid) begin
            sizes[ORDER[code_index]] <= window[2:0];
            code_index <= code_index + 5'd1;
            if (code_index + 5'd1 == code_total) begin
              state <= BUILD;
              build_started <= 1'b0;
            end
          end
        end

        BUILD: begin
          build_started <= 1'b1;
          if (build_started && build_ready) begin
            if (oversubscribed) begin
              state <= IDLE;
              error <= 1'b1;
            end else begin
              state <= RANKS;
              rank <= '0;
              rank_length <= 3'd1;
              ranked <= '0;
            end
          end
        end

        RANKS: begin
          if (candidates != '0) begin
            rank_map[rank] <= candidate;
            ranked[candidate] <= 1'b1;
            rank <= rank + 5'd1;
            if (candidate >= 5'd17) begin
              run_code[run_index] <= rank_code << (3'd7 - rank_length);
              run_length[run_index] <= rank_length;
              run_consume[run_index] <= {2'd0, rank_length} + run_extra;
            end
          end else if (rank_length == 3'd7) begin
            state <= LENGTHS;
            pending <= 1'b0;
            previous <= '0;
          end else begin
            rank_length <= rank_length + 3'd1;
          end
        end

        LENGTHS: begin
          if (issue) begin
            if (issue_bad) begin
              state <= IDLE;
              error <= 1'b1;
            end else begin
              previous <= issue_value;
              remaining <= remaining - {3'd0, pending_count};
              pending <= 1'b0;
              if (final_issue) begin
                state <= IDLE;
                done <= 1'b1;
              end
            end
          end
          if (decode && !(issue && issue_bad)) begin
            if (decode_bad) begin
              state <= IDLE;
              error <= 1'b1;
            end else begin
              pending <= 1'b1;
              if (|run_hit) begin
                pending_kind <= hit_repeat ? REPEAT : ZEROS;
                pending_count <= hit_count;
              end else begin
                pending_kind <= PLAIN;
                pending_count <= 8'd1;
                pending_rank <= plain_rank;
              end
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
