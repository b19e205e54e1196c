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

  // ASSEMBLERS
  logic [TILES-1:0] ready_q;
  logic [TILES-1:0] full;
  logic [1:0] beat [TILES];
  logic [511:0] line_buffer [TILES];
  logic [31:0] addr_buffer [TILES];
  logic [7:0] strb_buffer [TILES];
  logic [TILES-1:0] take_beat;
  logic [TILES-1:0] completes;

  assign line_ready = ready_q;
  assign take_beat = line_valid & ready_q;
  assign completes = take_beat & line_last;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      // Each beat is written through a constant slice. Synthesis turns a write at a variable
      // offset into a shift by a negative amount, which a simulator misreads in the netlist.
      for (int k = 0; k < 4; k++) begin
        if (take_beat[t] && beat[t] == 2'(k)) begin
          line_buffer[t][128 * k +: 128] <= line_data[t];
        end
      end
      if (take_beat[t]) begin
        addr_buffer[t] <= line_addr[t];
        strb_buffer[t] <= line_strb[t];
      end
    end
  end

  // ARBITER
  // The next grant is prepared for both outcomes of the port handshake, so l2_wr_ready only
  // selects between two registered choices. A line completed in this cycle takes part from the
  // next cycle on, which keeps the tile's line_valid off the arbiter path.
  logic out_valid;
  logic out_load;
  logic [TILES-1:0] grant;      // one-hot, a full assembler
  logic grant_valid;
  logic [TILES-1:0] last_grant;
  logic [TILES-1:0] full_if_taken;
  logic [TILES-1:0] full_if_held;
  logic [TILES-1:0] pick_if_taken;
  logic [TILES-1:0] pick_if_held;

  assign out_load = ~out_valid | l2_wr_ready;

  // Tiles above the previous grant come first, then the others from tile 0.
  function automatic logic [TILES-1:0] first_one(input logic [TILES-1:0] request);
    logic [TILES-1:0] lower;
    lower[0] = 1'b0;
    for (int t = 1; t < TILES; t++) begin
      lower[t] = lower[t-1] | request[t-1];
    end
    return request & ~lower;
  endfunction

  function automatic logic [TILES-1:0] round_robin(input logic [TILES-1:0] request, input logic [TILES-1:0] previous);
    logic [TILES-1:0] above;
    logic [TILES-1:0] upper;
    above[0] = 1'b0;
    for (int t = 1; t < TILES; t++) begin
      above[t] = above[t-1] | previous[t-1];
    end
    upper = request & above;
    return first_one((upper != '0) ? upper : request);
  endfunction

  assign full_if_taken = (full & ~(grant & {TILES{grant_valid}})) | completes;
  assign full_if_held = full | completes;
  assign pick_if_taken = round_robin(full & ~(grant & {TILES{grant_valid}}), grant_valid ? grant : last_grant);
  assign pick_if_held = round_robin(full, last_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      ready_q <= '0;
      grant <= '0;
      grant_valid <= 1'b0;
      last_grant <= TILES'(1) << (TILES - 1);
      for (int t = 0; t < TILES; t++) begin
        beat[t] <= 2'd0;
      end
    end else begin
      if (out_load) begin
        full <= full_if_taken;
        ready_q <= ~full_if_taken & {TILES{~rst_early}};
        grant <= pick_if_taken;
        grant_valid <= |pick_if_taken;
        if (grant_valid) begin
          last_grant <= grant;
        end
      end else begin
        full <= full_if_held;
        ready_q <= ~full_if_held & {TILES{~rst_early}};
        grant <= pick_if_held;
        grant_valid <= |pick_if_held;
      end
      for (int t = 0; t < TILES; t++) begin
        if (take_beat[t]) begin
          beat[t] <= line_last[t] ? 2'd0 : beat[t] + 2'd1;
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
      selected_line = selected_line | (line_buffer[t] & {512{grant[t]}});
      selected_addr = selected_addr | (addr_buffer[t] & {32{grant[t]}});
      selected_strb = selected_strb | (strb_buffer[t] & {8{grant[t]}});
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
