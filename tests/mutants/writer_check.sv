// Bank writer against its mutant, as the bank's macro sees it

module writer_check #(
  parameter bit SCAN_MODE = 1'b0
) (
  input logic        clk_ref,
  input logic        rst_n,
  input logic        enable,
  input logic [31:0] smp_data,
  input logic        smp_valid
);

  logic             rst_ref_n;
  logic [47:0]      ref_time;
  logic [3:0][15:0] ref_time_gray;
  logic [47:0]      frame_time;
  logic             frame_seen;
  logic [1:0]       gold_enable;
  logic [7:0]       gold_addr;
  logic [63:0]      gold_data;
  logic [1:0]       mutant_enable;
  logic [7:0]       mutant_addr;
  logic [63:0]      mutant_data;

  legal_reset u_reset (.clk_ref(clk_ref), .rst_n(rst_n));

  rxa_reset_sync u_ref_sync (.clk(clk_ref), .rst_in_n(rst_n), .scan_mode(SCAN_MODE), .rst_out_n(rst_ref_n));

  ref_timer u_ref_timer (
    .clk(clk_ref), .rst_n(rst_ref_n), .scan_en(1'b0), .frame_sync(1'b0), .ref_time(ref_time),
    .ref_time_gray(ref_time_gray), .frame_time(frame_time), .frame_seen(frame_seen)
  );

  writer_group_gold gold (
    .clk(clk_ref), .rst_n(rst_ref_n), .scan_en(1'b0), .ref_time(ref_time[12:0]), .enable(enable), .smp_data(smp_data),
    .smp_valid(smp_valid), .write_enable(gold_enable), .write_addr(gold_addr), .write_data(gold_data)
  );

  writer_group_mutant mutant (
    .clk(clk_ref), .rst_n(rst_ref_n), .scan_en(1'b0), .ref_time(ref_time[12:0]), .enable(enable), .smp_data(smp_data),
    .smp_valid(smp_valid), .write_enable(mutant_enable), .write_addr(mutant_addr), .write_data(mutant_data)
  );

  // Compare the requests in every cycle, and address and data where a bank writes. The wrapper's
  // input registers take them within the cycle, and the macro reads neither in another.
  always @* begin
    assert (gold_enable == mutant_enable);
    if (gold_enable != 2'b00) begin
      assert (gold_addr == mutant_addr);
      assert (gold_data == mutant_data);
    end
  end

endmodule
