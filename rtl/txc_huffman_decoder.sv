// Bit window, two-cycle canonical Huffman loop and block sequencer of one lane.
module txc_huffman_decoder
  import txc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    slice_start,
  input  logic                    tables_ready,
  input  logic                    halt,
  input  logic [9:0]              width_m1,
  input  logic [9:0]              height_m1,

  // tables
  input  logic [3:0][15:0][16:0]  limit,
  input  logic [15:0][11:0]       prediction_offset,
  input  logic [15:0][11:0]       delta_offset,
  input  logic [15:0][11:0]       selector_offset,
  input  logic [15:0][11:0]       run_offset,
  input  logic [256:0][1:0]       steering,
  input  logic [2:0]              special_valid,
  input  logic [2:0][15:0]        special_code,
  input  logic [2:0][15:0]        special_mask,

  // stream chunks
  input  logic                    chunk_valid,
  input  logic [15:0]             chunk_data,
  output logic                    chunk_take,

  // row above
  input  logic                    above_valid,
  input  logic [11:0]             above_entry,
  output logic                    above_pop,

  // run length returned by the symbol lookup
  input  logic                    run_value_valid,
  input  logic [5:0]              run_value,

  // block records
  input  logic [1:0]              record_free,
  output logic                    record_valid,
  output logic                    record_pred_new,
  output logic                    record_pred_repeat,
  output logic [8:0]              record_pred_rank,
  output logic                    record_delta,
  output logic [11:0]             record_delta_offset,  // place offset of the code's length
  output logic [11:0]             record_delta_code,
  output logic [1:0]              record_sel_kind,      // 0 none, 1 selector symbol, 2 run length symbol
  output logic [11:0]             record_sel_offset,
  output logic [11:0]             record_sel_code,
  output logic                    record_run,           // selector is history entry 0
  output logic [11:0]             record_above,
  output logic [6:0]              record_blocks_left,   // blocks after this one, saturated
  output logic [2:0]              record_error,
  output logic [1:0]              record_error_stage,   // 0 prediction, 1 delta, 2 selector
  output logic                    record_last,
  output logic                    record_row_first,
  output logic                    record_col_first,
  output logic                    record_row_odd,
  output logic                    record_col_odd,
  output logic                    record_row_end,

  output logic                    finished
);

  // STATES AND OPERATIONS
  typedef enum logic [2:0] {
    S_IDLE,
    S_SETUP,
    S_BLOCK,
    S_A,
    S_B,
    S_C,
    S_D,
    S_STOP
  } state_t;

  typedef enum logic [2:0] {
    OP_PRED,
    OP_DELTA,
    OP_SEL,
    OP_RUNLEN,
    OP_VLC4,
    OP_VLC7
  } op_t;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_SELECTOR = 2'd1;
  localparam logic [1:0] KIND_RUN = 2'd2;

  localparam logic [1:0] STAGE_PRED = 2'd0;
  localparam logic [1:0] STAGE_DELTA = 2'd1;
  localparam logic [1:0] STAGE_SEL = 2'd2;

  state_t state;
  op_t    op;
  logic   pair;                 // a selector symbol follows the delta in the same turn
  // The table of the first compare is held as four equal one-hot copies, one for every four
  // lengths, so that each copy drives 68 multiplexer inputs instead of one index driving 272.
  logic [3:0][3:0] table_select;
  logic [3:0]      table_select_next;

  function automatic logic [15:0] reverse16(input logic [15:0] value);
    for (int i = 0; i < 16; i++) begin
      reverse16[i] = value[15 - i];
    end
  endfunction

  function automatic logic code_matches(input logic [15:0] window, input logic valid,
                                        input logic [15:0] code, input logic [15:0] mask);
    code_matches = valid && ((window ^ code) & mask) == 16'd0;
  endfunction

  // SLICE SIZE
  // Blocks and 2 x 2 groups of the slice come from a shift-and-add multiply at slice start.
  logic [20:0] blocks_left;     // blocks not yet planned
  logic [18:0] groups_left;     // groups not yet planned
  logic [20:0] multiplicand_blocks;
  logic [18:0] multiplicand_groups;
  logic [10:0] multiplier_blocks;
  logic [9:0]  multiplier_groups;
  logic [3:0]  setup_count;

  // WINDOW
  logic [63:0] window;          // window[0] is the next stream bit
  logic [6:0]  window_count;
  logic [63:0] window_filled;
  logic [6:0]  count_filled;
  logic        window_ready;

  assign chunk_take = chunk_valid && window_count <= 7'd48 && state != S_IDLE && state != S_STOP;
  assign window_filled = chunk_take ? (window | ({48'd0, chunk_data} << window_count)) : window;
  assign count_filled = window_count + (chunk_take ? 7'd16 : 7'd0);
  assign window_ready = window_count >= 7'd32;

  // FIRST COMPARE IN PHASE A
  // The repeat, run and escape symbols are recognised by matching the window against their
  // codes, so the loop never needs a symbol's place.
  logic [15:0] first_window;
  logic [15:0][16:0] first_limit;
  logic [15:0] first_below;
  logic [15:0] first_hit;
  logic [15:0] first_code;
  logic [15:0] second_window;
  logic        first_special;
  logic [4:0]  first_consumed;
  logic [6:0]  first_remaining;   // bits left after the first symbol, with this cycle's chunk

  always_comb begin
    first_window = reverse16(window[15:0]);
    for (int l = 0; l < 16; l++) begin
      first_limit[l] = 17'd0;
      for (int t = 0; t < 4; t++) begin
        if (table_select[l / 4][t]) begin
          first_limit[l] = first_limit[l] | limit[t][l];
        end
      end
    end
    for (int l = 0; l < 16; l++) begin
      first_below[l] = {1'b0, first_window} < first_limit[l];
    end
    first_hit = first_below & ~(first_below << 1);
    first_code = 16'd0;
    second_window = 16'd0;
    for (int l = 0; l < 16; l++) begin
      if (first_hit[l]) begin
        first_code = first_code | (first_window >> (15 - l));
        second_window = second_window | reverse16(window[l + 1 +: 16]);
      end
    end
    // A raw count consumes a fixed number of bits. The counts left are formed for every length
    // ahead of the compare, which only picks one.
    if (op == OP_VLC4) begin
      first_consumed = 5'd5;
      first_remaining = count_filled - 7'd5;
    end else if (op == OP_VLC7) begin
      first_consumed = 5'd8;
      first_remaining = count_filled - 7'd8;
    end else begin
      first_consumed = 5'd0;
      first_remaining = 7'd0;
      for (int l = 0; l < 16; l++) begin
        if (first_hit[l]) begin
          first_consumed = first_consumed | 5'(l + 1);
          first_remaining = first_remaining | (count_filled - 7'(l + 1));
        end
      end
    end

    case (op)
      OP_PRED: first_special = code_matches(first_window, special_valid[0], special_code[0], special_mask[0]);
      OP_SEL: first_special = code_matches(first_window, special_valid[1], special_code[1], special_mask[1]);
      OP_RUNLEN: first_special = code_matches(first_window, special_valid[2], special_code[2], special_mask[2]);
      default: first_special = 1'b0;
    endcase
  end

  logic [15:0] phase_a_hit;            // one-hot length of the first symbol
  logic [11:0] phase_a_code;
  logic [15:0] phase_a_second_window;
  logic        phase_a_invalid;
  logic        phase_a_special;
  logic [4:0]  phase_a_consumed;
  logic [6:0]  phase_a_remaining;

  always_ff @(posedge clk) begin
    if (state == S_A) begin
      phase_a_consumed <= first_consumed;
      phase_a_remaining <= first_remaining;
      phase_a_hit <= first_hit;
      phase_a_code <= first_code[11:0];
      phase_a_second_window <= second_window;
      phase_a_invalid <= !first_below[15];
      phase_a_special <= first_special;
    end
  end

  // SECOND COMPARE AND POINTER ADVANCE IN PHASE B
  // The second bank holds the selector table only: a delta symbol and the selector symbol
  // that always follows it resolve in one turn. The window drops the first symbol by a length
  // registered in phase A, and a chunk taken now joins at the bit count left after it, also
  // from phase A. Only the shift by the second length and its count wait for the compare, and
  // both are picked by its one-hot hit.
  logic [15:0] second_below;
  logic [15:0] second_hit;
  logic [15:0] second_code;
  logic        second_invalid;
  logic        second_special;
  logic [63:0] window_after_first;
  logic [63:0] window_after_second;
  logic [6:0]  count_after_first;
  logic [6:0]  count_after_second;
  logic [8:0]  prediction_rank;
  logic [11:0] first_prediction_offset;
  logic [11:0] first_delta_offset;
  logic [11:0] first_selector_offset;
  logic [11:0] first_run_offset;
  logic [11:0] second_selector_offset;
  logic [6:0]  vlc_value;
  logic        vlc_more;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      second_below[l] = {1'b0, phase_a_second_window} < limit[2][l];
    end
    second_hit = second_below & ~(second_below << 1);
    second_invalid = !second_below[15];
    second_code = 16'd0;
    for (int l = 0; l < 16; l++) begin
      if (second_hit[l]) begin
        second_code = second_code | (phase_a_second_window >> (15 - l));
      end
    end
    second_special = code_matches(phase_a_second_window, special_valid[1], special_code[1], special_mask[1]);

    window_after_first = window >> phase_a_consumed;
    count_after_first = phase_a_remaining;
    if (chunk_take) begin
      window_after_first = window_after_first | ({48'd0, chunk_data} << phase_a_remaining);
      count_after_first = phase_a_remaining + 7'd16;
    end
    window_after_second = 64'd0;
    count_after_second = 7'd0;
    for (int l = 0; l < 16; l++) begin
      if (second_hit[l]) begin
        window_after_second = window_after_second | (window_after_first >> (l + 1));
        count_after_second = count_after_second | (count_after_first - 7'(l + 1));
      end
    end

    // Offsets of the first symbol's length are picked by its one-hot hit.
    first_prediction_offset = 12'd0;
    first_delta_offset = 12'd0;
    first_selector_offset = 12'd0;
    first_run_offset = 12'd0;
    for (int l = 0; l < 16; l++) begin
      if (phase_a_hit[l]) begin
        first_prediction_offset = first_prediction_offset | prediction_offset[l];
        first_delta_offset = first_delta_offset | delta_offset[l];
        first_selector_offset = first_selector_offset | selector_offset[l];
        first_run_offset = first_run_offset | run_offset[l];
      end
    end
    prediction_rank = 9'(first_prediction_offset + phase_a_code);
    second_selector_offset = 12'd0;
    for (int l = 0; l < 16; l++) begin
      if (second_hit[l]) begin
        second_selector_offset = second_selector_offset | selector_offset[l];
      end
    end
    vlc_value = (op == OP_VLC4) ? {3'd0, window[3:0]} : window[6:0];
    vlc_more = (op == OP_VLC4) ? window[4] : window[7];
  end

  // BLOCK POSITION AND COUNTS
  logic [9:0]  x;               // next block to plan
  logic [9:0]  y;
  logic [18:0] repeat_count;
  logic [20:0] run_count;
  logic [20:0] run_added;       // with a returned run length
  logic [20:0] run_added_less;  // the same, less the block planned now
  logic        run_pending;     // run length symbol still in the symbol lookup
  logic        group_steer;     // odd column block of the group takes a delta
  logic [1:0]  previous_steer;
  logic        need_sel;
  logic [21:0] vlc_count;
  logic        vlc_overrun;     // the count passes the groups or blocks left
  logic [22:0] overrun_limit;   // groups or blocks left less two, negative below two
  logic [4:0]  vlc_shift;
  logic        vlc_overflow;
  logic [8:0]  rank_held;

  // Both run counts are formed from flops, and the plan only picks one.
  assign run_added = run_count + ((run_value_valid && run_pending) ? {15'd0, run_value} : 21'd0);
  assign run_added_less = run_added - 21'd1;

  // RECORD UNDER CONSTRUCTION
  logic        held_pred_new;
  logic        held_pred_repeat;
  logic [8:0]  held_pred_rank;
  logic        held_delta;
  logic [11:0] held_delta_offset;
  logic [11:0] held_delta_code;
  logic        held_run;
  logic [11:0] held_above;
  logic [6:0]  held_blocks_left;
  logic        held_last;
  logic        held_row_first;
  logic        held_col_first;
  logic        held_row_odd;
  logic        held_col_odd;
  logic        held_row_end;

  // PLAN OF THE NEXT BLOCK
  logic        plan_group_start;
  logic        plan_repeat;
  logic        plan_pred;
  logic        plan_delta;
  logic        plan_sel;
  logic        plan_none;
  logic        plan_possible;

  always_comb begin
    plan_group_start = !y[0] && !x[0];
    plan_repeat = plan_group_start && repeat_count != 19'd0;
    plan_pred = plan_group_start && repeat_count == 19'd0;
    if (y[0]) begin
      plan_delta = above_entry[11:10] == 2'd3;
    end else if (plan_group_start) begin
      plan_delta = plan_repeat && previous_steer[0];
    end else begin
      plan_delta = group_steer;
    end
    plan_sel = run_count == 21'd0;
    plan_none = !plan_pred && !plan_delta && !plan_sel;
    plan_possible = blocks_left != 21'd0
                    && !(run_pending && run_count == 21'd0)
                    && (y == 10'd0 || above_valid);
  end

  // SEQUENCER
  state_t state_next;
  op_t    op_next;
  logic   pair_next;
  logic   complete;             // the current block's record is pushed
  logic   plan_now;             // the next block is planned this cycle
  logic   stop_now;
  logic [2:0] error_now;
  logic [1:0] error_stage_now;
  logic   consume;
  logic   steer_now;            // prediction symbol steering applied in phase C
  logic [1:0] steer_value;
  logic   repeat_now;           // repeat count accepted in phase D
  logic   run_escape_now;       // escaped run count accepted in phase D
  logic   run_symbol_now;       // run length symbol decoded in phase B
  logic   vlc_step;
  logic [35:0] vlc_shifted;

  // fields of the pushed record that the current cycle decides
  logic        delta_now;
  logic [1:0]  sel_kind_now;
  logic [11:0] sel_offset_now;
  logic [11:0] sel_code_now;
  logic        run_now;

  always_comb begin
    state_next = state;
    op_next = op;
    pair_next = pair;
    complete = 1'b0;
    plan_now = 1'b0;
    stop_now = 1'b0;
    error_now = LANE_ERR_NONE;
    error_stage_now = STAGE_PRED;
    consume = 1'b0;
    steer_now = 1'b0;
    steer_value = (rank_held <= 9'd256) ? steering[rank_held] : 2'd0;
    repeat_now = 1'b0;
    run_escape_now = 1'b0;
    run_symbol_now = 1'b0;
    vlc_step = 1'b0;
    vlc_shifted = {29'd0, vlc_value} << vlc_shift;
    delta_now = 1'b0;
    sel_kind_now = KIND_NONE;
    sel_offset_now = 12'd0;
    sel_code_now = 12'd0;
    run_now = held_run;

    case (state)
      S_B: begin
        consume = 1'b1;
        case (op)
          OP_PRED: begin
            if (phase_a_invalid) begin
              stop_now = 1'b1;
              error_now = LANE_ERR_INVALID_CODE;
              error_stage_now = STAGE_PRED;
            end else if (phase_a_special) begin
              op_next = OP_VLC4;
              state_next = S_A;
            end else begin
              state_next = S_C;
            end
          end
          OP_DELTA: begin
            if (phase_a_invalid) begin
              stop_now = 1'b1;
              error_now = LANE_ERR_INVALID_CODE;
              error_stage_now = STAGE_DELTA;
            end else begin
              delta_now = 1'b1;
              if (!pair) begin
                complete = 1'b1;
              end else if (second_invalid) begin
                stop_now = 1'b1;
                error_now = LANE_ERR_INVALID_CODE;
                error_stage_now = STAGE_SEL;
              end else if (second_special) begin
                run_now = 1'b1;
                op_next = OP_RUNLEN;
                pair_next = 1'b0;
                state_next = S_A;
              end else begin
                sel_kind_now = KIND_SELECTOR;
                sel_offset_now = second_selector_offset;
                sel_code_now = second_code[11:0];
                complete = 1'b1;
              end
            end
          end
          OP_SEL: begin
            if (phase_a_invalid) begin
              stop_now = 1'b1;
              error_now = LANE_ERR_INVALID_CODE;
              error_stage_now = STAGE_SEL;
            end else if (phase_a_special) begin
              run_now = 1'b1;
              op_next = OP_RUNLEN;
              state_next = S_A;
            end else begin
              sel_kind_now = KIND_SELECTOR;
              sel_offset_now = first_selector_offset;
              sel_code_now = phase_a_code;
              complete = 1'b1;
            end
          end
          OP_RUNLEN: begin
            if (phase_a_invalid) begin
              stop_now = 1'b1;
              error_now = LANE_ERR_INVALID_CODE;
              error_stage_now = STAGE_SEL;
            end else if (phase_a_special) begin
              op_next = OP_VLC7;
              state_next = S_A;
            end else begin
              sel_kind_now = KIND_RUN;
              sel_offset_now = first_run_offset;
              sel_code_now = phase_a_code;
              run_symbol_now = 1'b1;
              complete = 1'b1;
            end
          end
          default: begin
            vlc_step = 1'b1;
            state_next = vlc_more ? S_A : S_C;
          end
        endcase
      end

      S_C: begin
        case (op)
          OP_PRED: begin
            steer_now = 1'b1;
          end
          default: begin
            state_next = S_D;
          end
        endcase
      end

      S_D: begin
        if (op == OP_VLC4) begin
          if (vlc_overrun) begin
            stop_now = 1'b1;
            error_now = LANE_ERR_COUNT_OVERRUN;
            error_stage_now = STAGE_PRED;
          end else begin
            repeat_now = 1'b1;
            steer_value = previous_steer;
            steer_now = 1'b1;
          end
        end else begin
          if (vlc_overrun) begin
            stop_now = 1'b1;
            error_now = LANE_ERR_COUNT_OVERRUN;
            error_stage_now = STAGE_SEL;
          end else begin
            run_escape_now = 1'b1;
            run_now = 1'b1;
            complete = 1'b1;
          end
        end
      end

      S_BLOCK: begin
        if (blocks_left == 21'd0) begin
          state_next = S_STOP;
        end else if (plan_possible && record_free != 2'd0) begin
          plan_now = 1'b1;
          complete = plan_none;
        end
      end

      default: begin
      end
    endcase

    // After the prediction symbol the block continues with its delta or selector.
    if (steer_now) begin
      if (steer_value[0]) begin
        op_next = OP_DELTA;
        pair_next = need_sel;
        state_next = S_A;
      end else if (need_sel) begin
        op_next = OP_SEL;
        pair_next = 1'b0;
        state_next = S_A;
      end else begin
        complete = 1'b1;
      end
    end

    // The next block is planned in the cycle that completes the current one when it can be.
    // A block that has just changed the steering or the run count plans its successor a
    // cycle later, from the updated registers.
    if (complete && state != S_BLOCK) begin
      if (plan_possible && !plan_none && record_free > 2'd1
          && !steer_now && !run_symbol_now && !run_escape_now) begin
        plan_now = 1'b1;
      end else begin
        state_next = S_BLOCK;
      end
    end
    if (plan_now && !plan_none) begin
      state_next = S_A;
      if (plan_pred) begin
        op_next = OP_PRED;
        pair_next = 1'b0;
      end else if (plan_delta) begin
        op_next = OP_DELTA;
        pair_next = plan_sel;
      end else begin
        op_next = OP_SEL;
        pair_next = 1'b0;
      end
    end
    if (stop_now) begin
      state_next = S_STOP;
    end
    if (state == S_A && !window_ready) begin
      state_next = S_A;
    end else if (state == S_A) begin
      state_next = S_B;
    end
  end

  always_comb begin
    case (op_next)
      OP_PRED: table_select_next = 4'b0001;
      OP_DELTA: table_select_next = 4'b0010;
      OP_SEL: table_select_next = 4'b0100;
      default: table_select_next = 4'b1000;
    endcase
  end

  // RECORD PUSH
  // A block without symbols is pushed in the cycle that plans it, from the plan itself.
  logic        from_plan;
  logic [6:0]  plan_blocks_left;

  assign from_plan = state == S_BLOCK;
  assign plan_blocks_left = (blocks_left > 21'd127) ? 7'd127 : 7'(blocks_left - 21'd1);

  assign record_valid = complete || stop_now;
  assign record_pred_new = from_plan ? 1'b0 : held_pred_new && !repeat_now;
  assign record_pred_repeat = from_plan ? plan_repeat : held_pred_repeat || repeat_now;
  assign record_pred_rank = steer_now ? rank_held : held_pred_rank;
  assign record_delta = from_plan ? 1'b0 : held_delta || delta_now;
  assign record_delta_offset = delta_now ? first_delta_offset : held_delta_offset;
  assign record_delta_code = delta_now ? phase_a_code : held_delta_code;
  assign record_sel_kind = from_plan ? KIND_NONE : sel_kind_now;
  assign record_sel_offset = sel_offset_now;
  assign record_sel_code = sel_code_now;
  assign record_run = from_plan ? 1'b1 : run_now;
  assign record_above = from_plan ? ((y == 10'd0) ? 12'd0 : above_entry) : held_above;
  assign record_blocks_left = from_plan ? plan_blocks_left : held_blocks_left;
  assign record_error = error_now;
  assign record_error_stage = error_stage_now;
  assign record_last = from_plan ? blocks_left == 21'd1 : held_last;
  assign record_row_first = from_plan ? y == 10'd0 : held_row_first;
  assign record_col_first = from_plan ? x == 10'd0 : held_col_first;
  assign record_row_odd = from_plan ? y[0] : held_row_odd;
  assign record_col_odd = from_plan ? x[0] : held_col_odd;
  assign record_row_end = from_plan ? x == width_m1 : held_row_end;

  assign above_pop = plan_now && y != 10'd0;
  assign finished = state == S_STOP;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      state <= slice_start ? S_SETUP : S_IDLE;
      window <= '0;
      window_count <= 7'd0;
      x <= 10'd0;
      y <= 10'd0;
      repeat_count <= 19'd0;
      run_count <= 21'd0;
      run_pending <= 1'b0;
      group_steer <= 1'b0;
      previous_steer <= 2'd0;
      setup_count <= 4'd0;
      blocks_left <= 21'd0;
      groups_left <= 19'd0;
      multiplicand_blocks <= {11'd0, width_m1} + 21'd1;
      multiplicand_groups <= {10'd0, width_m1[9:1]} + 19'd1;
      multiplier_blocks <= {1'b0, height_m1} + 11'd1;
      multiplier_groups <= {1'b0, height_m1[9:1]} + 10'd1;
      op <= OP_PRED;
      pair <= 1'b0;
      table_select <= {4{4'b0001}};
    end else if (halt) begin
      state <= S_STOP;
    end else begin
      state <= state_next;
      op <= op_next;
      pair <= pair_next;
      table_select <= {4{table_select_next}};

      // slice size
      if (state == S_SETUP) begin
        setup_count <= setup_count + 4'd1;
        if (multiplier_blocks[0]) begin
          blocks_left <= blocks_left + multiplicand_blocks;
        end
        if (multiplier_groups[0]) begin
          groups_left <= groups_left + multiplicand_groups;
        end
        multiplicand_blocks <= multiplicand_blocks << 1;
        multiplicand_groups <= multiplicand_groups << 1;
        multiplier_blocks <= multiplier_blocks >> 1;
        multiplier_groups <= multiplier_groups >> 1;
        if (setup_count == 4'd10 && tables_ready) begin
          state <= S_BLOCK;
        end else if (setup_count == 4'd10) begin
          setup_count <= setup_count;
          multiplier_blocks <= '0;
          multiplier_groups <= '0;
        end
      end

      // window
      if (consume) begin
        window <= pair ? window_after_second : window_after_first;
        window_count <= pair ? count_after_second : count_after_first;
      end else begin
        window <= window_filled;
        window_count <= count_filled;
      end

      // prediction rank for the steering lookup
      if (state == S_B) begin
        rank_held <= prediction_rank;
      end

      // raw counts
      if (state == S_B && op == OP_PRED && phase_a_special) begin
        vlc_count <= 22'd0;
        vlc_shift <= 5'd0;
        vlc_overflow <= 1'b0;
        overrun_limit <= {4'd0, groups_left} - 23'd2;
      end
      if (state == S_B && op == OP_RUNLEN && phase_a_special) begin
        vlc_count <= 22'd0;
        vlc_shift <= 5'd0;
        vlc_overflow <= 1'b0;
        overrun_limit <= {2'd0, blocks_left} - 23'd2;
      end

      // The groups and blocks left stand still while a count is read, so the limit is taken
      // when the count starts and the test is a plain compare.
      if (state == S_C && (op == OP_VLC4 || op == OP_VLC7)) begin
        vlc_overrun <= vlc_overflow || overrun_limit[22] || vlc_count > overrun_limit[21:0];
      end
      if (vlc_step) begin
        vlc_count <= vlc_count | vlc_shifted[21:0];
        vlc_overflow <= vlc_overflow || vlc_shifted[35:22] != 14'd0;
        vlc_shift <= (vlc_shift > 5'd24) ? vlc_shift : vlc_shift + ((op == OP_VLC4) ? 5'd4 : 5'd7);
      end

      // steering and counts of the group
      if (steer_now) begin
        group_steer <= steer_value[1];
        if (!repeat_now) begin
          previous_steer <= steer_value;
        end
      end
      if (repeat_now) begin
        repeat_count <= vlc_count[18:0] + 19'd2;
      end

      // run counts
      begin
        logic [20:0] run_count_next;
        run_count_next = (plan_now && !plan_sel) ? run_added_less : run_added;
        if (run_symbol_now) begin
          run_count_next = 21'd2;
        end
        if (run_escape_now) begin
          run_count_next = vlc_count[20:0] + 21'd2;
        end
        run_count <= run_count_next;
        if (run_symbol_now) begin
          run_pending <= 1'b1;
        end else if (run_value_valid) begin
          run_pending <= 1'b0;
        end
      end

      // planning of the next block
      if (plan_now) begin
        x <= (x == width_m1) ? 10'd0 : x + 10'd1;
        y <= (x == width_m1) ? y + 10'd1 : y;
        blocks_left <= blocks_left - 21'd1;
        if (plan_group_start) begin
          groups_left <= groups_left - 19'd1;
        end
        if (plan_repeat) begin
          repeat_count <= repeat_count - 19'd1;
          group_steer <= previous_steer[1];
        end
        need_sel <= plan_sel;
        held_pred_new <= plan_pred;
        held_pred_repeat <= plan_repeat;
        held_delta <= 1'b0;
        held_run <= !plan_sel;
        held_above <= (y == 10'd0) ? 12'd0 : above_entry;
        held_blocks_left <= plan_blocks_left;
        held_last <= blocks_left == 21'd1;
        held_row_first <= y == 10'd0;
        held_col_first <= x == 10'd0;
        held_row_odd <= y[0];
        held_col_odd <= x[0];
        held_row_end <= x == width_m1;
      end else begin
        if (steer_now && !repeat_now) begin
          held_pred_rank <= rank_held;
        end
        if (repeat_now) begin
          held_pred_new <= 1'b0;
          held_pred_repeat <= 1'b1;
        end
        if (delta_now) begin
          held_delta <= 1'b1;
          held_delta_offset <= first_delta_offset;
          held_delta_code <= phase_a_code;
        end
        held_run <= run_now;
      end
    end
  end

endmodule
