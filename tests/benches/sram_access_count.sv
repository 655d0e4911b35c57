// SRAM access counts of the workload run

`timescale 1ns/1ps

module sram_access_count (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  longint edges          = 0;
  longint writes         = 0;
  longint reads          = 0;
  longint window_edges   = 0;
  longint window_writes  = 0;
  longint window_reads   = 0;

  // Count at each rising clock edge, the whole run and the bench's measuring window apart.
  // The enables come from falling-edge registers, so they are steady at the edge.
  always @(posedge clk) begin
    edges++;
    if (men === 1'b1 && wen === 1'b1) writes++;
    if (men === 1'b1 && ren === 1'b1) reads++;
    if (rxa_tb.measuring) begin
      window_edges++;
      if (men === 1'b1 && wen === 1'b1) window_writes++;
      if (men === 1'b1 && ren === 1'b1) window_reads++;
    end
  end

  // Report one line per port for the power derivation
  final begin
    $display("ACCESS %m at %0.3f ns: edges %0d writes %0d reads %0d window_edges %0d window_writes %0d window_reads %0d",
             $realtime, edges, writes, reads, window_edges, window_writes, window_reads);
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_access_count u_access_count_a (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_access_count u_access_count_b (
  .clk(B_CLK),
  .men(B_MEN),
  .wen(B_WEN),
  .ren(B_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_access_count u_access_count_a (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN)
);

bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_access_count u_access_count_a (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN)
);
