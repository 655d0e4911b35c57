// Single-port 1024x64 SRAM with its input registers

module rxa_sram_1p_1024x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  output logic        reading
);

  logic        clk_inverted;
  logic        launch_clk;
  logic        macro_clk;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [9:0]  addr_q;
  logic [63:0] wdata_q;

  // Launch the macro inputs on the falling edge for hold margin at the macro pins.
  // In scan mode they take the rising edge, so that shifting has no half-period paths.
  assign clk_inverted = ~clk;

  rxa_clock_mux u_launch_clk_mux (
    .clk_func   (clk_inverted),
    .clk_test   (clk),
    .select_test(scan_mode),
    .clk_out    (launch_clk)
  );

  // Clock the macro on the opposite edge in scan mode as well. Its inputs then keep
  // half a shift period of hold, where the same edge would need delay cells on every pin.
  rxa_clock_mux u_macro_clk_mux (
    .clk_func   (clk),
    .clk_test   (clk_inverted),
    .select_test(scan_mode),
    .clk_out    (macro_clk)
  );

  // These registers take no reset: the clock runs during reset and the logic in front
  // holds the enables low, and a reset here would leave half a period for recovery.
  always_ff @(posedge launch_clk) begin
    men_q   <= enable;
    wen_q   <= enable & write;
    ren_q   <= enable & ~write;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // The macro reads at the coming rising edge, also where the request was launched
  // just before a reset
  assign reading = men_q & ren_q;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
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
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

endmodule
