// Canonical code limits and place offsets from the code length counts of one table.
module txc_builder_code_builder (
  input  logic             clk,
  input  logic             rst,
  input  logic             cancel,

  input  logic             clear,
  input  logic             add_valid,
  input  logic [4:0]       add_length,        // 0 is not counted
  input  logic [10:0]      add_amount,

  input  logic             build,
  input  logic [11:0]      base,
  output logic             ready,

  output logic [151:0]     limits,            // limit[L] >> (16 - L), L+1 bits from (L-1)(L+2)/2
  output logic [16*12-1:0] offsets,           // place offset[L] at bits 12(L-1)+11 : 12(L-1)
  output logic [15:0]      used_lengths,      // bit L-1: some symbol has length L
  output logic [10:0]      used_count,
  output logic             oversubscribed
);

  // COUNTS
  // Additions are registered and applied a cycle later, which the callers allow for before
  // they start a build.
  logic [10:0] counts [16];
  logic        add_held;
  logic [3:0]  add_index;
  logic [10:0] amount_held;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      add_held <= 1'b0;
      add_index <= '0;
      amount_held <= '0;
    end else begin
      add_held <= add_valid && add_length != 5'd0;
      add_index <= 4'(add_length - 5'd1);
      amount_held <= add_amount;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int i = 0; i < 16; i++) begin
        counts[i] <= '0;
      end
    end else if (add_held) begin
      counts[add_index] <= counts[add_index] + amount_held;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      used_lengths[i] = counts[i] != 11'd0;
    end
  end

  // STEP PER LENGTH
  // One length per cycle. Limits are kept without their trailing zero bits, and offsets shift
  // in from the top so that length 1 lands at the bottom after sixteen steps.
  logic        running;
  logic        last_check;              // the cycle after the last length
  logic [3:0]  step;                    // length minus one
  logic [17:0] code;
  logic [10:0] rank;
  logic [11:0] base_held;
  logic [10:0] count_now;
  logic [17:0] code_end;
  logic [11:0] offset_now;
  logic [4:0]  check_shift;
  logic        over_before;

  assign code_end = code + {7'd0, count_now};
  assign offset_now = base_held + {1'b0, rank} - code[11:0];
  assign ready = !running;

  // Oversubscription of a length is judged a cycle later on the registered first code of the next length,
  // which keeps the code add out of the compare. The last length is judged in a cycle of its own.
  assign check_shift = last_check ? 5'd16 : {1'b0, step};
  assign over_before = code > (18'd2 << check_shift);

  // The count of the next length is read a cycle ahead, to keep the count select out of the
  // code add and the oversubscription compare. A build may start while the last addition is
  // applied, so that addition is forwarded into the first count.
  always_ff @(posedge clk) begin
    if (build && !running) begin
      count_now <= counts[0];
      if (add_held && add_index == 4'd0) begin
        count_now <= counts[0] + amount_held;
      end
    end else begin
      count_now <= counts[4'(step + 4'd1)];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      running <= 1'b0;
      last_check <= 1'b0;
      step <= '0;
      code <= '0;
      rank <= '0;
      base_held <= '0;
      offsets <= '0;
      used_count <= '0;
      oversubscribed <= 1'b0;
    end else if (build && !running) begin
      running <= 1'b1;
      last_check <= 1'b0;
      step <= '0;
      code <= '0;
      rank <= '0;
      base_held <= base;
      oversubscribed <= 1'b0;
    end else if (running) begin
      if (over_before) begin
        oversubscribed <= 1'b1;
      end
      if (last_check) begin
        running <= 1'b0;
        last_check <= 1'b0;
      end else begin
        offsets <= {offset_now, offsets[16*12-1:12]};
        code <= code_end << 1;
        rank <= rank + count_now;
        step <= step + 4'd1;
        if (step == 4'd15) begin
          last_check <= 1'b1;
          used_count <= rank + count_now;
        end
      end
    end
  end

  // LIMIT REGISTERS
  for (genvar l = 1; l <= 16; l++) begin : g_limit
    localparam int POSITION = (l - 1) * (l + 2) / 2;
    logic [l:0] limit;

    always_ff @(posedge clk) begin
      if (rst) begin
        limit <= '0;
      end else if (running && !last_check && step == 4'(l - 1)) begin
        limit <= code_end[l:0];
      end
    end

    assign limits[POSITION +: l + 1] = limit;
  end

endmodule
