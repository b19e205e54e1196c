// Block record queue whose Huffman places are resolved through the lane's symbol map.
module txc_symbol_lookup
  import txc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    slice_start,
  input  logic                    halt,

  // records from the decoder
  input  logic                    push,
  input  logic                    push_pred_new,
  input  logic                    push_pred_repeat,
  input  logic [8:0]              push_pred_rank,
  input  logic                    push_delta,
  input  logic [11:0]             push_delta_offset,
  input  logic [11:0]             push_delta_code,
  input  logic [1:0]              push_sel_kind,
  input  logic [11:0]             push_sel_offset,
  input  logic [11:0]             push_sel_code,
  input  logic [30:0]             push_info,           // fields passed through unchanged
  output logic [1:0]              free,

  // resolved record at the head
  output logic                    head_valid,
  output logic                    head_pred_new,
  output logic                    head_pred_repeat,
  output logic [7:0]              head_pred_symbol,
  output logic [10:0]             head_delta_symbol,
  output logic [1:0]              head_sel_kind,
  output logic [10:0]             head_sel_symbol,
  output logic [30:0]             head_info,
  input  logic                    head_pop,

  output logic                    run_value_valid,
  output logic [5:0]              run_value,
  output logic                    loading,             // map writes still in progress

  // map loading
  input  logic                    map_write_valid,
  input  logic [11:0]             map_place,
  input  logic [10:0]             map_symbol,

  output logic                    map_ce,
  output logic                    map_we,
  output logic [7:0]              map_addr,
  output logic [127:0]            map_wdata,
  input  logic [127:0]            map_rdata
);

  localparam int DEPTH = 3;
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_RUN = 2'd2;

  localparam int FIELD_PRED = 0;
  localparam int FIELD_DELTA = 1;
  localparam int FIELD_SEL = 2;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    next_entry = (entry == 2'(DEPTH - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  function automatic logic [10:0] map_field(input logic [127:0] word, input logic [3:0] field);
    map_field = 11'd0;
    for (int f = 0; f < 11; f++) begin
      if (field == 4'(f)) begin
        map_field = word[11 * f +: 11];
      end
    end
  endfunction

  // RECORD ENTRIES
  // Each lookup field holds the code of its symbol until the map returns the symbol. The place
  // offset of the code's length comes with the record, so the issue needs one add and no table
  // lookup. Prediction symbols come as ranks.
  logic [DEPTH-1:0]           entry_pred_new;
  logic [DEPTH-1:0]           entry_pred_repeat;
  logic [DEPTH-1:0][1:0]      entry_sel_kind;
  logic [DEPTH-1:0][11:0]     entry_delta_offset;
  logic [DEPTH-1:0][11:0]     entry_sel_offset;
  logic [DEPTH-1:0][2:0][11:0] entry_word;
  logic [DEPTH-1:0][2:0]      entry_need;
  logic [DEPTH-1:0][2:0]      entry_done;
  logic [DEPTH-1:0][30:0]     entry_info;

  logic [1:0] write_entry;
  logic [1:0] read_entry;
  logic [1:0] issue_entry;
  logic [1:0] count;
  logic [1:0] issued_count;      // entries whose lookups have all been issued

  // LOOKUP PIPELINE
  logic        place_valid;
  logic [11:0] place;
  logic [1:0]  place_entry;
  logic [1:0]  place_field;
  logic        place_run;
  logic        read_valid;
  logic [3:0]  read_field;
  logic [1:0]  read_entry_tag;
  logic [1:0]  read_field_tag;
  logic        read_run;
  logic [10:0] returned;

  logic [2:0]  pending;          // lookups of the issue entry not yet issued
  logic [2:0]  issued;
  logic        issue_now;
  logic [1:0]  issue_field;
  logic [11:0] delta_place;
  logic [11:0] selector_place;
  logic [11:0] issue_place;

  // ISSUE AND HEAD ENTRIES
  // An entry is picked by comparing its number with the index, because a two-bit index
  // into three entries would read past the end where it is 3.
  logic [2:0]       issue_need;
  logic [1:0]       issue_sel_kind;
  logic [11:0]      issue_delta_offset;
  logic [11:0]      issue_sel_offset;
  logic [2:0][11:0] issue_word;
  logic [2:0][11:0] head_word;
  logic [2:0]       head_need;
  logic [2:0]       head_done;

  always_comb begin
    issue_need = '0;
    issue_sel_kind = '0;
    issue_delta_offset = '0;
    issue_sel_offset = '0;
    issue_word = '0;
    head_pred_new = 1'b0;
    head_pred_repeat = 1'b0;
    head_sel_kind = '0;
    head_word = '0;
    head_need = '0;
    head_done = '0;
    head_info = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (issue_entry == 2'(e)) begin
        issue_need = entry_need[e];
        issue_sel_kind = entry_sel_kind[e];
        issue_delta_offset = entry_delta_offset[e];
        issue_sel_offset = entry_sel_offset[e];
        issue_word = entry_word[e];
      end
      if (read_entry == 2'(e)) begin
        head_pred_new = entry_pred_new[e];
        head_pred_repeat = entry_pred_repeat[e];
        head_sel_kind = entry_sel_kind[e];
        head_word = entry_word[e];
        head_need = entry_need[e];
        head_done = entry_done[e];
        head_info = entry_info[e];
      end
    end
  end

  always_comb begin
    pending = issue_need & ~issued;
    issue_now = issued_count != count && pending != 3'd0 && !halt;
    if (pending[FIELD_PRED]) begin
      issue_field = 2'(FIELD_PRED);
    end else if (pending[FIELD_DELTA]) begin
      issue_field = 2'(FIELD_DELTA);
    end else begin
      issue_field = 2'(FIELD_SEL);
    end

    // Both sums are formed while the field is chosen.
    delta_place = issue_delta_offset + issue_word[FIELD_DELTA];
    selector_place = issue_sel_offset + issue_word[FIELD_SEL];
    if (issue_field == 2'(FIELD_PRED)) begin
      issue_place = issue_word[FIELD_PRED];
    end else if (issue_field == 2'(FIELD_DELTA)) begin
      issue_place = delta_place;
    end else begin
      issue_place = selector_place;
    end
  end

  assign returned = map_field(map_rdata, read_field);

  always_ff @(posedge clk) begin
    if (rst || slice_start || halt) begin
      write_entry <= 2'd0;
      read_entry <= 2'd0;
      issue_entry <= 2'd0;
      count <= 2'd0;
      issued_count <= 2'd0;
      issued <= 3'd0;
      place_valid <= 1'b0;
      read_valid <= 1'b0;
      run_value_valid <= 1'b0;
    end else begin
      // push
      // The free entry at the write index takes the record's fields in every cycle, so only
      // the counts wait for the decoder's push.
      if (count != 2'(DEPTH)) begin
        entry_pred_new[write_entry] <= push_pred_new;
        entry_pred_repeat[write_entry] <= push_pred_repeat;
        entry_sel_kind[write_entry] <= push_sel_kind;
        entry_delta_offset[write_entry] <= push_delta_offset;
        entry_sel_offset[write_entry] <= push_sel_offset;
        entry_word[write_entry][FIELD_PRED] <= {3'd0, push_pred_rank};
        entry_word[write_entry][FIELD_DELTA] <= push_delta_code;
        entry_word[write_entry][FIELD_SEL] <= push_sel_code;
        entry_need[write_entry] <= {push_sel_kind != KIND_NONE, push_delta, push_pred_new};
        entry_done[write_entry] <= 3'd0;
        entry_info[write_entry] <= push_info;
      end
      if (push) begin
        write_entry <= next_entry(write_entry);
      end

      // issue: place of the symbol
      place_valid <= issue_now;
      if (issue_now) begin
        place <= issue_place;
        place_entry <= issue_entry;
        place_field <= issue_field;
        place_run <= issue_field == 2'(FIELD_SEL) && issue_sel_kind == KIND_RUN;
      end
      if (issue_now && (pending & ~(3'd1 << issue_field)) == 3'd0) begin
        issued <= 3'd0;
        issue_entry <= next_entry(issue_entry);
      end else if (issue_now) begin
        issued <= issued | (3'd1 << issue_field);
      end
      if (issued_count != count && issue_need == 3'd0) begin
        issue_entry <= next_entry(issue_entry);
      end

      // map read
      read_valid <= place_valid;
      read_field <= place[11:8];
      read_entry_tag <= place_entry;
      read_field_tag <= place_field;
      read_run <= place_run;

      // returned symbol
      run_value_valid <= 1'b0;
      if (read_valid) begin
        entry_word[read_entry_tag][read_field_tag] <= {1'b0, returned};
        entry_done[read_entry_tag][read_field_tag] <= 1'b1;
        if (read_run) begin
          run_value_valid <= 1'b1;
          run_value <= returned[5:0];
        end
      end

      // pop
      if (head_pop) begin
        read_entry <= next_entry(read_entry);
      end
      count <= count + 2'(push) - 2'(head_pop);
      issued_count <= issued_count
                      + 2'((issue_now && (pending & ~(3'd1 << issue_field)) == 3'd0)
                           || (issued_count != count && issue_need == 3'd0))
                      - 2'(head_pop);
    end
  end

  assign free = 2'(DEPTH) - count;

  // HEAD
  assign head_valid = count != 2'd0 && issued_count != 2'd0 && (head_done & head_need) == head_need;
  assign head_pred_symbol = head_word[FIELD_PRED][7:0];
  assign head_delta_symbol = head_word[FIELD_DELTA][10:0];
  assign head_sel_symbol = head_word[FIELD_SEL][10:0];

  // MAP LOADING
  // Read-modify-write of one 11-bit field. Writes take the port first; a read that
  // passed a write to the same word takes the merged word of that write instead.
  logic [1:0][22:0] load_queue;
  logic [1:0]       load_count;
  logic             load_read;
  logic             load_read_valid;
  logic [11:0]      load_read_place;
  logic [10:0]      load_read_symbol;
  logic             merge_valid;
  logic [11:0]      merge_place;
  logic [10:0]      merge_symbol;
  logic [127:0]     merge_data;
  logic [127:0]     merged;

  always_comb begin
    merged = merge_data;
    for (int f = 0; f < 11; f++) begin
      if (merge_place[11:8] == 4'(f)) begin
        merged[11 * f +: 11] = merge_symbol;
      end
    end
  end

  assign load_read = load_count != 2'd0 && !merge_valid;
  assign loading = load_count != 2'd0 || load_read_valid || merge_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_count <= 2'd0;
      load_read_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      if (load_read) begin
        load_queue[0] <= load_queue[1];
      end
      if (map_write_valid) begin
        if (load_count == 2'd0 || (load_count == 2'd1 && load_read)) begin
          load_queue[0] <= {map_place, map_symbol};
        end else begin
          load_queue[1] <= {map_place, map_symbol};
        end
      end
      load_count <= load_count + 2'(map_write_valid) - 2'(load_read);

      load_read_valid <= load_read;
      load_read_place <= load_queue[0][22:11];
      load_read_symbol <= load_queue[0][10:0];

      merge_valid <= load_read_valid;
      if (load_read_valid) begin
        merge_place <= load_read_place;
        merge_symbol <= load_read_symbol;
        if (merge_valid && merge_place[7:0] == load_read_place[7:0]) begin
          merge_data <= merged;
        end else begin
          merge_data <= map_rdata;
        end
      end
    end
  end

  // MAP PORT
  always_comb begin
    if (merge_valid) begin
      map_ce = 1'b1;
      map_we = 1'b1;
      map_addr = merge_place[7:0];
    end else if (load_read) begin
      map_ce = 1'b1;
      map_we = 1'b0;
      map_addr = load_queue[0][18:11];
    end else begin
      map_ce = place_valid;
      map_we = 1'b0;
      map_addr = place[7:0];
    end
  end

  assign map_wdata = merged;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      load_overflow: assert (!(map_write_valid && load_count == 2'd2 && !load_read));
      record_overflow: assert (!(push && count == 2'(DEPTH) && !head_pop));
    end
  end

endmodule
