// Single-port 256x64 SRAM with its input registers

module rxa_sram_1p_256x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        launch_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        launch_gated;
  logic        launch_inverted;
  logic        launch_clk;
  logic        clk_inverted;
  logic        macro_clk;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  // Gate the launch clock ahead of its inverter. The latch takes launch_enable at the
  // rising edge, so an open gate passes the falling edge of the same cycle.
  rxa_clock_gate u_launch_gate (
    .clk        (clk),
    .enable     (launch_enable),
    .test_enable(scan_en),
    .clk_out    (launch_gated)
  );

  // Launch the macro inputs on the falling edge for hold margin at the macro pins.
  // In scan mode they take the rising edge, so that shifting has no half-period paths.
  assign launch_inverted = ~launch_gated;

  rxa_clock_mux u_launch_clk_mux (
    .clk_func   (launch_inverted),
    .clk_test   (launch_gated),
    .select_test(scan_mode),
    .clk_out    (launch_clk)
  );

  // Clock the macro on the opposite edge in scan mode as well. Its inputs then keep
  // half a shift period of hold, where the same edge would need delay cells on every pin.
  // The macro side takes the free clock through an inverter of its own.
  assign clk_inverted = ~clk;

  rxa_clock_mux u_macro_clk_mux (
    .clk_func   (clk),
    .clk_test   (clk_inverted),
    .select_test(scan_mode),
    .clk_out    (macro_clk)
  );

  // These registers take no reset: the gate opens in reset and the logic in front
  // holds the enables low, and a reset here would leave half a period for recovery.
  always_ff @(posedge launch_clk) begin
    men_q   <= enable;
    wen_q   <= enable & write;
    ren_q   <= enable & ~write;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (men_q),
    .A_WEN      (wen_q),
    .A_REN      (ren_q),
    .A_ADDR     (addr_q),
    .A_DIN      (wdata_q),
    .A_DLY      (1'b1),
    .A_DOUT     (rdata),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // Check that a closed gate loses no request in function mode. The registers then
  // hold none for the macro's edge, and none comes in the cycle that the edge starts.
  assert property (@(posedge clk) disable iff (scan_mode)
    !(launch_enable || scan_en) |-> !(men_q || wen_q || ren_q))
    else $error("sram wrapper: launch gate closed on a request in the input registers");

  assert property (@(posedge clk) disable iff (scan_mode) !(launch_enable || scan_en) |=> !enable)
    else $error("sram wrapper: request in a cycle whose falling edge the launch gate held");

  // Check that the gate stays open in scan mode. The registers take the rising edge there,
  // one edge after the request, so the current request no longer covers the edge that clears it.
  assert property (@(posedge clk) scan_mode |-> (launch_enable || scan_en))
    else $error("sram wrapper: launch gate closed in scan mode");

endmodule
