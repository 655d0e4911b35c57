// Aligner against its mutant

module align_check #(
  parameter bit SCAN_MODE = 1'b0
) (
  input logic             clk_ref,
  input logic             rst_n,
  input logic             frame_sync,
  input logic             enable,
  input logic [3:0]       carrier_enable,
  input logic [10:0]      read_delay,
  input logic [3:0][10:0] offset,
  input logic [3:0]       smp_valid,
  input logic [3:0]       smp_frame,
  input logic             recovered_clear
);

  logic             rst_ref_n;
  logic [47:0]      ref_time;
  logic [3:0][15:0] ref_time_gray;
  logic [47:0]      frame_time;
  logic             frame_seen;
  logic [110:0]     gold_out;
  logic [110:0]     mutant_out;

  legal_reset u_reset (.clk_ref(clk_ref), .rst_n(rst_n));

  rxa_reset_sync u_ref_sync (.clk(clk_ref), .rst_in_n(rst_n), .scan_mode(SCAN_MODE), .rst_out_n(rst_ref_n));

  ref_timer u_ref_timer (
    .clk(clk_ref), .rst_n(rst_ref_n), .scan_en(1'b0), .frame_sync(frame_sync), .ref_time(ref_time),
    .ref_time_gray(ref_time_gray), .frame_time(frame_time), .frame_seen(frame_seen)
  );

  align_ctrl_gold gold (
    .clk(clk_ref), .rst_n(rst_ref_n), .scan_en(1'b0), .ref_time(ref_time), .enable(enable),
    .carrier_enable(carrier_enable), .read_delay(read_delay), .offset(offset), .smp_valid(smp_valid),
    .smp_frame(smp_frame), .recovered_clear(recovered_clear),
    .state(gold_out[1:0]), .active(gold_out[2]), .running(gold_out[3]), .write_allow(gold_out[7:4]),
    .lane_delay(gold_out[51:8]), .set_index(gold_out[97:52]), .sample_valid(gold_out[101:98]),
    .live(gold_out[105:102]), .pending(gold_out[109:106]), .recovered(gold_out[110])
  );

  align_ctrl_mutant mutant (
    .clk(clk_ref), .rst_n(rst_ref_n), .scan_en(1'b0), .ref_time(ref_time), .enable(enable),
    .carrier_enable(carrier_enable), .read_delay(read_delay), .offset(offset), .smp_valid(smp_valid),
    .smp_frame(smp_frame), .recovered_clear(recovered_clear),
    .state(mutant_out[1:0]), .active(mutant_out[2]), .running(mutant_out[3]), .write_allow(mutant_out[7:4]),
    .lane_delay(mutant_out[51:8]), .set_index(mutant_out[97:52]), .sample_valid(mutant_out[101:98]),
    .live(mutant_out[105:102]), .pending(mutant_out[109:106]), .recovered(mutant_out[110])
  );

  // Compare every output of the aligner in every cycle
  always @* begin
    assert (gold_out == mutant_out);
  end

endmodule
