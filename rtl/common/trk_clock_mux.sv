// Static clock select between the functional and the scan clock.
module trk_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // A fixed cell keeps synthesis from merging the mux into clock logic.
  sg13g2_mux2_2 u_cell (
    .X  (clk_out),
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select_test)
  );

endmodule
