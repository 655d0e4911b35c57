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

  logic div2_synced;
  logic div4_synced;

  rxa_reset_sync u_ref_sync (
    .clk      (clk_ref),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_ref_n)
  );

  // Clear the divided-clock synchronizers from rst_n and shift rst_ref_n into
  // them, so that they still release behind the clk_ref one. A simulation
  // applies an asynchronous clear only at its falling edge, and rst_ref_n can
  // start low with no edge while the divided clocks are stopped. A clear taken
  // from rst_ref_n could then leave a stage set from power-up and release
  // clk_div2 one edge early. The divided clocks restart together after
  // rst_ref_n is high, so the clk_div2 release lands on a clk_div4 rising edge.
  rxa_sync u_div2_sync (
    .clk     (clk_div2),
    .rst_n   (rst_n),
    .data_in (rst_ref_n),
    .data_out(div2_synced)
  );

  rxa_sync u_div4_sync (
    .clk     (clk_div4),
    .rst_n   (rst_n),
    .data_in (rst_ref_n),
    .data_out(div4_synced)
  );

  // Hand the tester direct control of the resets in scan mode
  assign rst_div2_n = scan_mode ? rst_n : div2_synced;
  assign rst_div4_n = scan_mode ? rst_n : div4_synced;

endmodule
