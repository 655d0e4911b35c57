// Kit clock cells for the proofs

// The latch of the gate holds its enable through the high phase of CLK. In a model with one step
// per rising edge the enable is the value before the edge, so the gate reduces to an AND.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK & (GATE | SCE);

endmodule

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
