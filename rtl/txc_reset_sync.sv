// Local reset synchronizer with an early reset for port handshakes.
module txc_reset_sync (
  input  logic clk,
  input  logic rst_n,      // raw, asynchronous
  output logic rst_early,  // from stage 2
  output logic rst         // from stage 3
);

  logic released;
  logic released_late;

  // STAGES 1 AND 2
  txc_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  // STAGE 3
  always_ff @(posedge clk) begin
    released_late <= released;
  end

  assign rst_early = !released;
  assign rst = !released_late;

endmodule
