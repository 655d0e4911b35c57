// Reference timer against its mutant

module timer_check #(
  parameter bit SCAN_MODE = 1'b0
) (
  input logic clk_ref,
  input logic rst_n,
  input logic frame_sync
);

  logic         rst_ref_n;
  logic [160:0] gold_out;
  logic [160:0] mutant_out;

  legal_reset u_reset (.clk_ref(clk_ref), .rst_n(rst_n));

  rxa_reset_sync u_ref_sync (.clk(clk_ref), .rst_in_n(rst_n), .scan_mode(SCAN_MODE), .rst_out_n(rst_ref_n));

  ref_timer_gold gold (
    .clk(clk_ref), .rst_n(rst_ref_n), .scan_en(1'b0), .frame_sync(frame_sync),
    .ref_time(gold_out[47:0]), .ref_time_gray(gold_out[111:48]), .frame_time(gold_out[159:112]),
    .frame_seen(gold_out[160])
  );

  ref_timer_mutant mutant (
    .clk(clk_ref), .rst_n(rst_ref_n), .scan_en(1'b0), .frame_sync(frame_sync),
    .ref_time(mutant_out[47:0]), .ref_time_gray(mutant_out[111:48]), .frame_time(mutant_out[159:112]),
    .frame_seen(mutant_out[160])
  );

  // Compare every output of the timer in every cycle
  always @* begin
    assert (gold_out == mutant_out);
  end

endmodule
