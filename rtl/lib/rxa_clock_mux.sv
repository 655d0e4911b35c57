// Clock select cell

module rxa_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // Keep the mux a single kit cell so that the tree builder sees one clock pin
  sg13g2_mux2_2 u_cell (
    .A0(clk_func),
    .A1(clk_test),
    .S (select_test),
    .X (clk_out)
  );

endmodule
