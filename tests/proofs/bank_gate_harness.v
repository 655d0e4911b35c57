// Clock, reset and checks of the bank gate proof

module bank_gate_harness (
  input        rst_n,
  input        scan_en_free,
  input [12:0] ref_time,
  input        enable,
  input [31:0] smp_data,
  input        smp_valid,
  input        active,
  input [10:0] lane_delay,
  input        lane_on,
  input [31:0] lower_sample
);

  // Step through each clk_ref cycle in four steps: low, rising, high, falling
  reg [1:0] phase = 2'd0;
  reg [2:0] age = 3'd0;
  reg       first = 1'b1;
  wire      clk = phase == 2'd1 || phase == 2'd2;
  wire      scan_mode = `SCAN_MODE;
  wire      scan_en = scan_mode & scan_en_free;
  wire      pins_equal;
  wire      state_equal;

  always @($global_clock) begin
    phase <= phase + 2'd1;
    first <= 1'b0;
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  `MITER u_miter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .ref_time    (ref_time),
    .enable      (enable),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .active      (active),
    .lane_delay  (lane_delay),
    .lane_on     (lane_on),
    .lower_sample(lower_sample),
    .pins_equal  (pins_equal),
    .state_equal (state_equal)
  );

  // Start both copies from one power-up state, in reset through the first falling edge
  always @(*) begin
    if (first) begin
      assume (state_equal);
    end
    if (age < 3'd4) begin
      assume (!rst_n);
    end
  end

  // Assert the reset at any step, and release it in the high phase, behind the rising
  // edge, as the reset synchronizer does
  always @($global_clock) begin
    if (!first && rst_n && !$past(rst_n)) begin
      assume (phase == 2'd2);
    end
  end

  // Check the macro pins from the first falling edge, where both copies load their input
  // registers, and the paired registers, which keep the proof inductive, at every step
  always @(*) begin
    if (age >= 3'd3) begin
      macro_pins: assert (pins_equal);
    end
    paired_registers: assert (state_equal);
  end

endmodule
