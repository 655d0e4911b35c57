// Two-port 256x32 SRAM, write on port A and read on port B, with its input registers

module rxa_sram_2p_256x32 (
  input  logic        scan_mode,
  input  logic        a_clk,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_clk,
  input  logic        b_read,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic        a_clk_inverted;
  logic        b_clk_inverted;
  logic        a_launch_clk;
  logic        b_launch_clk;
  logic        a_macro_clk;
  logic        b_macro_clk;
  logic        a_write_q;
  logic [7:0]  a_addr_q;
  logic [31:0] a_wdata_q;
  logic        b_read_q;
  logic [7:0]  b_addr_q;

  // Launch the macro inputs on the falling edge for hold margin at the macro pins.
  // In scan mode they take the rising edge, so that shifting has no half-period paths.
  assign a_clk_inverted = ~a_clk;
  assign b_clk_inverted = ~b_clk;

  rxa_clock_mux u_a_launch_clk_mux (
    .clk_func   (a_clk_inverted),
    .clk_test   (a_clk),
    .select_test(scan_mode),
    .clk_out    (a_launch_clk)
  );

  rxa_clock_mux u_b_launch_clk_mux (
    .clk_func   (b_clk_inverted),
    .clk_test   (b_clk),
    .select_test(scan_mode),
    .clk_out    (b_launch_clk)
  );

  // Clock the macro on the opposite edge in scan mode as well. Its inputs then keep
  // half a shift period of hold, where the same edge would need delay cells on every pin.
  rxa_clock_mux u_a_macro_clk_mux (
    .clk_func   (a_clk),
    .clk_test   (a_clk_inverted),
    .select_test(scan_mode),
    .clk_out    (a_macro_clk)
  );

  rxa_clock_mux u_b_macro_clk_mux (
    .clk_func   (b_clk),
    .clk_test   (b_clk_inverted),
    .select_test(scan_mode),
    .clk_out    (b_macro_clk)
  );

  // These registers take no reset: the clocks run during reset and the logic in front
  // holds the enables low, and a reset here would leave half a period for recovery.
  always_ff @(posedge a_launch_clk) begin
    a_write_q <= a_write;
    a_addr_q  <= a_addr;
    a_wdata_q <= a_wdata;
  end

  always_ff @(posedge b_launch_clk) begin
    b_read_q <= b_read;
    b_addr_q <= b_addr;
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (a_macro_clk),
    .A_MEN      (a_write_q),
    .A_WEN      (a_write_q),
    .A_REN      (1'b0),
    .A_ADDR     (a_addr_q),
    .A_DIN      (a_wdata_q),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (b_macro_clk),
    .B_MEN      (b_read_q),
    .B_WEN      (1'b0),
    .B_REN      (b_read_q),
    .B_ADDR     (b_addr_q),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (b_rdata),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

endmodule
