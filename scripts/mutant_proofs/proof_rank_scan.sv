// Rank scan whose ring size is decoded from its symbol count as the table builder decodes it.
module proof_rank_scan (
  input  logic        clk,
  input  logic        rst,
  input  logic        cancel,
  input  logic        start,
  input  logic [10:0] symbol_count,
  input  logic [15:0] used_lengths,
  input  logic [10:0] used_count,
  output logic        done,
  input  logic [79:0] bottom_row,
  output logic        rotate,
  output logic        emit_valid,
  input  logic        emit_ready,
  output logic [10:0] emit_symbol,
  output logic [10:0] emit_rank
);

  logic [1:0] ring_size;

  always_comb begin
    if (symbol_count <= 11'd256) begin
      ring_size = 2'd0;
    end else if (symbol_count <= 11'd512) begin
      ring_size = 2'd1;
    end else begin
      ring_size = 2'd2;
    end
  end

  txc_builder_rank_scan u_rank_scan (
    .clk          (clk),
    .rst          (rst),
    .cancel       (cancel),
    .start        (start),
    .symbol_count (symbol_count),
    .ring_size    (ring_size),
    .used_lengths (used_lengths),
    .used_count   (used_count),
    .done         (done),
    .bottom_row   (bottom_row),
    .rotate       (rotate),
    .emit_valid   (emit_valid),
    .emit_ready   (emit_ready),
    .emit_symbol  (emit_symbol),
    .emit_rank    (emit_rank)
  );

endmodule
