// Shift-phase clock gates and memory test control.
module txc_test_control
  import txc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic test_mode,
  output logic [TILES-1:0] tile_clk,
  output logic top_clk,

  // MEMORY TEST (top clock)
  input  logic rst,
  input  logic mbist_en,
  output logic mbist_request,     // mbist_en registered, one cycle ahead of mbist_run
  output logic mbist_run,
  input  logic [TILES-1:0] tile_mbist_done,
  input  logic [TILES-1:0] tile_mbist_fail,
  output logic mbist_done,
  output logic mbist_fail
);

  // SHIFT PHASE
  // Every clock gate has its own copy of the phase counter beside it, so that no enable crosses the spine. The copies
  // run on the ungated clock and are held at zero outside shift, so they count in step and every shift starts with
  // the west tiles without a reset.
  logic shift;
  logic [1:0] phase_tile [TILES];
  logic [1:0] phase_top;
  logic [TILES-1:0] tile_clock_enable;
  logic top_clock_enable;

  assign shift = scan_en & test_mode;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (shift) begin
        phase_tile[t] <= phase_tile[t] + 2'd1;
      end else begin
        phase_tile[t] <= 2'd0;
      end
    end
    if (shift) begin
      phase_top <= phase_top + 2'd1;
    end else begin
      phase_top <= 2'd0;
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_clock_enable[t] = ~shift | (phase_tile[t] == 2'(t % 3));
    end
    top_clock_enable = ~shift | (phase_top == 2'd3);
  end

  // CLOCK GATES
  txc_clock_gate u_tile_gate0 (
    .clk(clk),
    .enable(tile_clock_enable[0]),
    .test_enable(1'b0),
    .gclk(tile_clk[0])
  );

  txc_clock_gate u_tile_gate1 (
    .clk(clk),
    .enable(tile_clock_enable[1]),
    .test_enable(1'b0),
    .gclk(tile_clk[1])
  );

  txc_clock_gate u_tile_gate2 (
    .clk(clk),
    .enable(tile_clock_enable[2]),
    .test_enable(1'b0),
    .gclk(tile_clk[2])
  );

  txc_clock_gate u_tile_gate3 (
    .clk(clk),
    .enable(tile_clock_enable[3]),
    .test_enable(1'b0),
    .gclk(tile_clk[3])
  );

  txc_clock_gate u_tile_gate4 (
    .clk(clk),
    .enable(tile_clock_enable[4]),
    .test_enable(1'b0),
    .gclk(tile_clk[4])
  );

  txc_clock_gate u_tile_gate5 (
    .clk(clk),
    .enable(tile_clock_enable[5]),
    .test_enable(1'b0),
    .gclk(tile_clk[5])
  );

  txc_clock_gate u_top_gate (
    .clk(clk),
    .enable(top_clock_enable),
    .test_enable(1'b0),
    .gclk(top_clk)
  );

  // MEMORY TEST
  logic [TILES-1:0] done_q;
  logic [TILES-1:0] fail_q;

  // mbist_en comes from the south edge, far from the stream input and the tiles, so it is registered beside its pin
  // before anything uses it.
  always_ff @(posedge top_clk) begin
    if (rst) begin
      mbist_request <= 1'b0;
    end else begin
      mbist_request <= mbist_en;
    end
  end

  always_ff @(posedge top_clk) begin
    if (rst) begin
      mbist_run <= 1'b0;
      done_q <= '0;
      fail_q <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_run <= mbist_request;
      done_q <= tile_mbist_done;
      fail_q <= tile_mbist_fail;
      mbist_done <= mbist_run & (&done_q);
      mbist_fail <= mbist_run & (|fail_q);
    end
  end

endmodule
