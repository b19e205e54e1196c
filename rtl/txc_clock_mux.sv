// Static clock select between two clocks, built from kit cells.
module txc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Instantiated cells keep the AND-OR shape. A behavioural mux can be mapped with a
  // consensus term (clk0 & clk1) that lets the unselected clock through under case analysis.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (select),
    .A2 (clk1),
    .B1 (select_n),
    .B2 (clk0),
    .Y  (clk_out)
  );

endmodule
