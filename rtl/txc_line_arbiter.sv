// Round-robin arbiter that passes whole lines from the lanes to the tile's line port.
module txc_line_arbiter
  import txc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    hold,          // start no new line

  // LANES
  input  logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0]        lane_ready,
  input  logic [LANES-1:0][127:0] lane_data,
  input  logic [LANES-1:0][31:0]  lane_addr,
  input  logic [LANES-1:0][7:0]   lane_strb,
  input  logic [LANES-1:0]        lane_last,

  // LINE PORT
  output logic                    line_valid,
  input  logic                    line_ready,
  output logic [127:0]            line_data,
  output logic [31:0]             line_addr,
  output logic [7:0]              line_strb,
  output logic                    line_last
);

  localparam int BEAT_BITS = 128 + 32 + 8 + 1;

  logic                 locked_q;        // a line is part sent
  logic [LANES-1:0]     owner_q;
  logic [LANES-1:0]     eligible_q;      // lanes after the last owner
  logic [LANES-1:0]     starting;
  logic [LANES-1:0]     preferred;
  logic [LANES-1:0]     candidates;
  logic [LANES-1:0]     winner;
  logic [LANES-1:0]     select;
  logic [BEAT_BITS-1:0] beat_in;
  logic                 push;
  logic                 pop;
  logic [1:0]           count_q;         // beats held, up to two
  logic                 full;
  logic                 read_q;          // slot that drives the port
  logic                 write_q;         // slot that takes the next beat
  logic [BEAT_BITS-1:0] slot_q [2];

  // LINE START
  always_comb begin
    starting = hold ? '0 : lane_valid;
    preferred = starting & eligible_q;
    candidates = |preferred ? preferred : starting;
    winner = candidates & (~candidates + 1'b1);
    select = locked_q ? owner_q : winner;
  end

  // BEAT SELECT
  always_comb begin
    beat_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_in = beat_in | ({BEAT_BITS{select[lane]}} & {lane_data[lane], lane_addr[lane], lane_strb[lane], lane_last[lane]});
    end
  end

  // The upstream side sees only registered state, so line_ready reaches no lane.
  assign full = count_q[1];
  assign lane_ready = full ? '0 : select;
  assign push = !full && |(select & lane_valid);
  assign pop = line_valid && line_ready;

  // LINE OWNERSHIP
  always_ff @(posedge clk) begin
    if (rst) begin
      locked_q <= 1'b0;
      owner_q <= '0;
      eligible_q <= '0;
    end else if (push) begin
      locked_q <= !beat_in[0];
      owner_q <= select;
      if (!locked_q) begin
        eligible_q <= ~((select << 1) - 1'b1);
      end
    end
  end

  // OUTPUT BUFFER
  // Two slots with a read and a write pointer. line_ready moves only the pointers and the count, because it arrives
  // late from the spine and cannot reach the 169 bits of a slot within the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      count_q <= count_q + 2'(push) - 2'(pop);
      line_valid <= (count_q + 2'(push) - 2'(pop)) != 2'd0;
      if (push) begin
        write_q <= !write_q;
      end
      if (pop) begin
        read_q <= !read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_q[write_q] <= beat_in;
    end
  end

  assign {line_data, line_addr, line_strb, line_last} = slot_q[read_q];

endmodule
