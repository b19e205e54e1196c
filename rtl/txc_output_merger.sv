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

  localparam int SLOTS = 2;                 // whole lines an assembler holds
  localparam int CAPACITY = 4 * SLOTS;      // beats an assembler holds

  // PORT REGISTERS
  // The east tiles stand up to 700 um from the assemblers, so every beat passes two registers with no logic between
  // them: placement puts the port register beside its tile and the relay halfway. line_ready likewise comes from a
  // port register beside the tile, which also records the ready that went with each beat.
  logic [TILES-1:0] ready_q;                // ready decided a cycle ago
  logic [TILES-1:0] ready_port;             // drives line_ready
  logic [TILES-1:0] ready_seen;             // copy of ready_port beside the decision
  logic [TILES-1:0] ready_captured;         // copy of port_ready beside the decision
  logic [TILES-1:0] port_offered;           // line_valid as it came
  logic [TILES-1:0] port_ready;             // ready as it was offered with it
  logic [TILES-1:0] port_valid;
  logic [127:0] port_data [TILES];
  logic [31:0] port_addr [TILES];
  logic [7:0] port_strb [TILES];
  logic [TILES-1:0] port_last;
  logic [TILES-1:0] relay_valid;
  logic [127:0] relay_data [TILES];
  logic [31:0] relay_addr [TILES];
  logic [7:0] relay_strb [TILES];
  logic [TILES-1:0] relay_last;

  assign line_ready = ready_port;
  assign port_valid = port_offered & port_ready;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      port_data[t] <= line_data[t];
      port_addr[t] <= line_addr[t];
      port_strb[t] <= line_strb[t];
      relay_data[t] <= port_data[t];
      relay_addr[t] <= port_addr[t];
      relay_strb[t] <= port_strb[t];
    end
    port_last <= line_last;
    port_offered <= line_valid;
    relay_last <= port_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_port <= '0;
      ready_seen <= '0;
      ready_captured <= '0;
      port_ready <= '0;
      relay_valid <= '0;
    end else begin
      ready_port <= ready_q;
      ready_seen <= ready_q;
      ready_captured <= ready_seen;
      port_ready <= ready_port;
      relay_valid <= port_valid;
    end
  end

  // ASSEMBLERS
  // Each tile has two line slots, written and read in turn, so that a tile can send its next line while the last
  // one waits for the port.
  logic [SLOTS-1:0] full [TILES];
  logic [TILES-1:0] write_slot;
  logic [TILES-1:0] read_slot;
  logic [1:0] beat [TILES];
  logic [511:0] line_buffer [TILES][SLOTS];
  logic [31:0] addr_buffer [TILES][SLOTS];
  logic [7:0] strb_buffer [TILES][SLOTS];
  logic [TILES-1:0] completes;

  assign completes = relay_valid & relay_last;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        // Each beat is written through a constant slice. Synthesis turns a write at a variable offset into a shift
        // by a negative amount, which a simulator misreads in the netlist.
        for (int k = 0; k < 4; k++) begin
          if (relay_valid[t] && write_slot[t] == 1'(s) && beat[t] == 2'(k)) begin
            line_buffer[t][s][128 * k +: 128] <= relay_data[t];
          end
        end
        if (relay_valid[t] && write_slot[t] == 1'(s)) begin
          addr_buffer[t][s] <= relay_addr[t];
          strb_buffer[t][s] <= relay_strb[t];
        end
      end
    end
  end

  // ARBITER
  // The next grant is prepared for both outcomes of the port handshake, so l2_wr_ready only selects between two
  // registered choices. A line takes part from the cycle in which its last beat is written, and is granted once it
  // stands whole in its slot.
  logic out_valid;
  logic out_load;
  logic [TILES-1:0] oldest_whole;     // the read slot is full or completes now
  logic [TILES-1:0] second_whole;     // the other slot is full or completes now
  logic [TILES-1:0] request;
  logic [TILES-1:0] request_if_taken;
  logic [TILES-1:0] grant;            // one-hot
  logic [3:0][TILES-1:0] grant_copy;  // equal copies of grant, one per quarter of the line
  logic grant_valid;
  logic [TILES-1:0] granted;
  logic [TILES-1:0] taken;            // the granted line moves to the output register now
  logic [TILES-1:0] last_grant;
  logic [TILES-1:0] pick_if_taken;
  logic [TILES-1:0] pick_if_held;

  assign out_load = ~out_valid | l2_wr_ready;
  assign granted = grant & {TILES{grant_valid}};
  assign taken = granted & {TILES{out_load}};

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      oldest_whole[t] = full[t][read_slot[t]] | (completes[t] & (write_slot[t] == read_slot[t]));
      second_whole[t] = full[t][~read_slot[t]] | (completes[t] & (write_slot[t] != read_slot[t]));
    end
  end

  assign request = oldest_whole;
  assign request_if_taken = (request & ~granted) | (granted & second_whole);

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

  assign pick_if_taken = round_robin(request_if_taken, grant_valid ? grant : last_grant);
  assign pick_if_held = round_robin(request, last_grant);

  // READY
  // Ready is offered only where every beat that may still arrive finds a place: the beats of whole lines and of the
  // line so far, the beat in the relay, and one beat for each ready offered in the last three cycles, are fewer
  // than the assembler holds. It never looks at the far tile's valid or at l2_wr_ready.
  logic [TILES-1:0] ready_next;
  logic [3:0] held [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      held[t] = 4'(full[t][0]) * 4'd4 + 4'(full[t][1]) * 4'd4 + 4'(beat[t]) + 4'(relay_valid[t])
                + 4'(ready_captured[t]) + 4'(ready_seen[t]) + 4'(ready_q[t]);
      ready_next[t] = !rst_early && held[t] < 4'(CAPACITY);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
      write_slot <= '0;
      read_slot <= '0;
      grant <= '0;
      grant_copy <= '0;
      grant_valid <= 1'b0;
      last_grant <= TILES'(1) << (TILES - 1);
      for (int t = 0; t < TILES; t++) begin
        full[t] <= '0;
        beat[t] <= 2'd0;
      end
    end else begin
      ready_q <= ready_next;
      if (out_load) begin
        grant <= pick_if_taken;
        grant_copy <= {4{pick_if_taken}};
        grant_valid <= |pick_if_taken;
        if (grant_valid) begin
          last_grant <= grant;
        end
      end else begin
        grant <= pick_if_held;
        grant_copy <= {4{pick_if_held}};
        grant_valid <= |pick_if_held;
      end
      for (int t = 0; t < TILES; t++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (completes[t] && write_slot[t] == 1'(s)) begin
            full[t][s] <= 1'b1;
          end else if (taken[t] && read_slot[t] == 1'(s)) begin
            full[t][s] <= 1'b0;
          end
        end
        if (completes[t]) begin
          write_slot[t] <= ~write_slot[t];
        end
        if (taken[t]) begin
          read_slot[t] <= ~read_slot[t];
        end
        if (relay_valid[t]) begin
          beat[t] <= relay_last[t] ? 2'd0 : beat[t] + 2'd1;
        end
      end
    end
  end

  // OUTPUT REGISTER
  logic [511:0] oldest_line [TILES];
  logic [31:0] oldest_addr [TILES];
  logic [7:0] oldest_strb [TILES];
  logic [511:0] selected_line;
  logic [31:0] selected_addr;
  logic [7:0] selected_strb;
  logic [31:0] out_addr;
  logic [511:0] out_data;
  logic [7:0] out_strb;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      oldest_line[t] = line_buffer[t][read_slot[t]];
      oldest_addr[t] = addr_buffer[t][read_slot[t]];
      oldest_strb[t] = strb_buffer[t][read_slot[t]];
    end
    selected_line = '0;
    selected_addr = '0;
    selected_strb = '0;
    for (int t = 0; t < TILES; t++) begin
      for (int k = 0; k < 4; k++) begin
        selected_line[128 * k +: 128] = selected_line[128 * k +: 128]
                                        | (oldest_line[t][128 * k +: 128] & {128{grant_copy[k][t]}});
      end
      selected_addr = selected_addr | (oldest_addr[t] & {32{grant_copy[0][t]}});
      selected_strb = selected_strb | (oldest_strb[t] & {8{grant_copy[0][t]}});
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
