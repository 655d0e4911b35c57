// Reset sequences that the specification allows

module legal_reset (
  input logic clk_ref,
  input logic rst_n
);

  logic [4:0] low_cycles  = 5'd0;
  logic [3:0] high_cycles = 4'd0;
  logic       started     = 1'b0;

  // Count the cycles for which rst_n has been low, up to 16
  always @(posedge clk_ref) begin
    started    <= 1'b1;
    low_cycles  <= rst_n ? 5'd0 : (low_cycles == 5'd16 ? 5'd16 : low_cycles + 5'd1);
    high_cycles <= !rst_n ? 4'd0 : (high_cycles == 4'd8 ? 4'd8 : high_cycles + 4'd1);
  end

  // Begin in reset, and release only after 16 clk_ref cycles low
  always @* begin
    assume (!rst_n || (started && (low_cycles == 5'd0 || low_cycles == 5'd16)));
  end

  // Show that the assumptions leave room for eight cycles out of reset
  always @* begin
    cover (high_cycles == 4'd8);
  end

endmodule
