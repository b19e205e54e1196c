// Line assembly per tile and round-robin merge onto the L2 write port.
module txc_output_merger
  import txc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_early,

  // TILE LINE PORTS
  input  logic [TILES-1:0] line_valid,
  output logic [TILES-1:0] line_ready,
  input  logic [TILES-1:0][127:0] line_data,
  input  logic [TILES-1:0][31:0] line_addr,
  input  logic [TILES-1:0][7:0] line_strb,
  input  logic [TILES-1:0] line_last,

  // L2 WRITE PORT
  output logic l2_wr_valid,
  input  logic l2_wr_ready,
  output logic [31:0] l2_wr_addr,
  output logic [511:0] l2_wr_data,
  output logic [63:0] l2_wr_strb
);

  // PORT REGISTERS
  // Every beat is registered as it comes from the tile, with no logic in front, so that
  // placement can put these registers beside their tile and give the spine a whole cycle.
  // line_ready comes from a copy of the ready register that drives nothing else, for the same
  // reason.
  logic [TILES-1:0] ready_out;
  logic [TILES-1:0] ready_q;
  logic [TILES-1:0] cap_offered;   // line_valid as it came
  logic [TILES-1:0] cap_ready;     // ready as it was offered with it
  logic [TILES-1:0] cap_valid;
  logic [127:0] cap_data [TILES];
  logic [31:0] cap_addr [TILES];
  logic [7:0] cap_strb [TILES];
  logic [TILES-1:0] cap_last;

  assign line_ready = ready_out;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      cap_data[t] <= line_data[t];
      cap_addr[t] <= line_addr[t];
      cap_strb[t] <= line_strb[t];
    end
    cap_last <= line_last;
    cap_offered <= line_valid;
    if (rst) begin
      cap_ready <= '0;
    end else begin
      cap_ready <= ready_q;
    end
  end

  assign cap_valid = cap_offered & cap_ready;

  // ASSEMBLERS
  logic [TILES-1:0] full;
  logic [1:0] beat [TILES];
  logic [511:0] line_buffer [TILES];
  logic [31:0] addr_buffer [TILES];
  logic [7:0] strb_buffer [TILES];
  logic [TILES-1:0] completes;

  assign completes = cap_valid & cap_last;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      // Each beat is written through a constant slice. Synthesis turns a write at a variable
      // offset into a shift by a negative amount, which a simulator misreads in the netlist.
      for (int k = 0; k < 4; k++) begin
        if (cap_valid[t] && beat[t] == 2'(k)) begin
          line_buffer[t][128 * k +: 128] <= cap_data[t];
        end
      end
      if (cap_valid[t]) begin
        addr_buffer[t] <= cap_addr[t];
        strb_buffer[t] <= cap_strb[t];
      end
    end
  end

  // ARBITER
  // The next grant is prepared for both outcomes of the port handshake, so l2_wr_ready only
  // selects between two registered choices. A line takes part from the cycle in which its last
  // beat is written, and is granted once it stands whole in its assembler.
  logic out_valid;
  logic out_load;
  logic [TILES-1:0] request;
  logic [TILES-1:0] grant;      // one-hot, a full assembler
  logic [3:0][TILES-1:0] grant_copy;   // equal copies of grant, one per quarter of the line
  logic grant_valid;
  logic [TILES-1:0] granted;
  logic [TILES-1:0] leaving;    // the granted line surely leaves now: the output register is free
  logic [TILES-1:0] last_grant;
  logic [TILES-1:0] pick_if_taken;
  logic [TILES-1:0] pick_if_held;

  assign out_load = ~out_valid | l2_wr_ready;
  assign request = full | completes;
  assign granted = grant & {TILES{grant_valid}};
  assign leaving = granted & {TILES{~out_valid}};

  // Tiles above the previous grant come first, then the others from tile 0.
  function automatic logic [TILES-1:0] first_one(input logic [TILES-1:0] candidates);
    logic [TILES-1:0] lower;
    lower[0] = 1'b0;
    for (int t = 1; t < TILES; t++) begin
      lower[t] = lower[t-1] | candidates[t-1];
    end
    return candidates & ~lower;
  endfunction

  function automatic logic [TILES-1:0] round_robin(input logic [TILES-1:0] candidates, input logic [TILES-1:0] previous);
    logic [TILES-1:0] above;
    logic [TILES-1:0] upper;
    above[0] = 1'b0;
    for (int t = 1; t < TILES; t++) begin
      above[t] = above[t-1] | previous[t-1];
    end
    upper = candidates & above;
    return first_one((upper != '0) ? upper : candidates);
  endfunction

  assign pick_if_taken = round_robin(request & ~granted, grant_valid ? grant : last_grant);
  assign pick_if_held = round_robin(request, last_grant);

  // READY
  // Ready is offered only where a beat taken now finds room when it is written a cycle later:
  // the assembler is empty or its line surely leaves, and the beats of the line so far, with
  // the one in the port register and one that may be taken now, are fewer than four. It never
  // looks at the far tile's valid or at l2_wr_ready.
  logic [TILES-1:0] ready_next;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      ready_next[t] = !rst_early && (!full[t] || leaving[t])
                      && 3'(beat[t]) + 3'(cap_valid[t]) + 3'(ready_q[t]) < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      ready_out <= '0;
      ready_q <= '0;
      grant <= '0;
      grant_copy <= '0;
      grant_valid <= 1'b0;
      last_grant <= TILES'(1) << (TILES - 1);
      for (int t = 0; t < TILES; t++) begin
        beat[t] <= 2'd0;
      end
    end else begin
      ready_out <= ready_next;
      ready_q <= ready_next;
      if (out_load) begin
        full <= (full & ~granted) | completes;
        grant <= pick_if_taken;
        grant_copy <= {4{pick_if_taken}};
        grant_valid <= |pick_if_taken;
        if (grant_valid) begin
          last_grant <= grant;
        end
      end else begin
        full <= full | completes;
        grant <= pick_if_held;
        grant_copy <= {4{pick_if_held}};
        grant_valid <= |pick_if_held;
      end
      for (int t = 0; t < TILES; t++) begin
        if (cap_valid[t]) begin
          beat[t] <= cap_last[t] ? 2'd0 : beat[t] + 2'd1;
        end
      end
    end
  end

  // OUTPUT REGISTER
  logic [511:0] selected_line;
  logic [31:0] selected_addr;
  logic [7:0] selected_strb;
  logic [31:0] out_addr;
  logic [511:0] out_data;
  logic [7:0] out_strb;

  always_comb begin
    selected_line = '0;
    selected_addr = '0;
    selected_strb = '0;
    for (int t = 0; t < TILES; t++) begin
      for (int k = 0; k < 4; k++) begin
        selected_line[128 * k +: 128] = selected_line[128 * k +: 128]
                                        | (line_buffer[t][128 * k +: 128] & {128{grant_copy[k][t]}});
      end
      selected_addr = selected_addr | (addr_buffer[t] & {32{grant_copy[0][t]}});
      selected_strb = selected_strb | (strb_buffer[t] & {8{grant_copy[0][t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && grant_valid) begin
      out_addr <= selected_addr;
      out_data <= selected_line;
      out_strb <= selected_strb;
    end
  end

  assign l2_wr_valid = out_valid & ~rst_early;
  assign l2_wr_addr = out_addr;
  assign l2_wr_data = out_data;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      l2_wr_strb[b] = out_strb[b / 8];
    end
  end

endmodule
