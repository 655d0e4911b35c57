// Reset synchronizers

module reset_gen (
  input  logic clk_ref,
  input  logic clk_div2,
  input  logic clk_div4,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_ref_n,
  output logic rst_div2_n,
  output logic rst_div4_n
);

  rxa_reset_sync u_ref_sync (
    .clk      (clk_ref),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_ref_n)
  );

  // Chain the divided-clock synchronizers behind the clk_ref one. They still
  // assert at once, and they also see a reset edge when rst_n is low from
  // power-up, while their clocks are stopped. The divided clocks restart
  // together after rst_ref_n is high, so the clk_div2 release always lands
  // on a clk_div4 rising edge.
  rxa_reset_sync u_div2_sync (
    .clk      (clk_div2),
    .rst_in_n (rst_ref_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_div2_n)
  );

  rxa_reset_sync u_div4_sync (
    .clk      (clk_div4),
    .rst_in_n (rst_ref_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_div4_n)
  );

endmodule
