// Reference clock roots and dividers

module clock_gen (
  input  logic clk_ref,
  input  logic scan_mode,
  input  logic rst_ref_n,
  output logic clk_ref_root,
  output logic clk_div2,
  output logic clk_div4,
  output logic clk_div4_out
);

  logic       stop_meta;
  logic       stop;
  logic [2:0] stop_history;
  logic       stop_held;
  logic       div2_q;
  logic       div4_q;
  logic       div2_next;
  logic       div4_next;

  // clk_ref root, delayed like the divider outputs
  rxa_clock_gate u_ref_root (
    .clk        (clk_ref),
    .enable     (1'b1),
    .test_enable(1'b0),
    .clk_out    (clk_ref_root)
  );

  // Retime the stop request without a reset, so that it never moves near a divider edge
  always_ff @(posedge clk_ref) begin
    stop_meta    <= ~rst_ref_n;
    stop         <= stop_meta;
    stop_history <= {stop_history[1:0], stop};
  end

  assign stop_held = stop & (&stop_history);

  // Count 11, 10, 01, 00 as {div4, div2}
  assign div2_next = ~div2_q;
  assign div4_next = div4_q ^ ~div2_q;

  // Run on to 00 and hold there while stopped, so no pulse is cut short.
  // A request held four cycles also loads 00, which clears an unknown power-up state.
  always_ff @(posedge clk_ref) begin
    if (stop_held) begin
      div2_q <= 1'b0;
      div4_q <= 1'b0;
    end else if (stop && !div2_q && !div4_q) begin
      div2_q <= 1'b0;
      div4_q <= 1'b0;
    end else begin
      div2_q <= div2_next;
      div4_q <= div4_next;
    end
  end

  // Divided roots, bypassed in scan
  rxa_clock_mux u_div2_mux (
    .clk_func   (div2_q),
    .clk_test   (clk_ref),
    .select_test(scan_mode),
    .clk_out    (clk_div2)
  );

  rxa_clock_mux u_div4_mux (
    .clk_func   (div4_q),
    .clk_test   (clk_ref),
    .select_test(scan_mode),
    .clk_out    (clk_div4)
  );

  rxa_clock_mux u_div4_out_mux (
    .clk_func   (div4_q),
    .clk_test   (clk_ref),
    .select_test(scan_mode),
    .clk_out    (clk_div4_out)
  );

endmodule
