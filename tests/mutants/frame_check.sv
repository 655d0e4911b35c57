// Reference timer and its readers against their mutant

module frame_check (
  input logic             clk_ref,
  input logic             clk_div2,
  input logic             clk_div4,
  input logic             rst_n,
  input logic             div2_free,
  input logic             div4_free,
  input logic             frame_sync,
  input logic [3:0]       smp_valid,
  input logic [3:0]       smp_frame,
  input logic [127:0]     lane_sample,
  input logic             out_ready,
  input logic [31:0]      cfg_in_data,
  input logic             cfg_in_valid,
  input logic             cfg_out_ready,
  input logic [3:0][31:0] bus_rdata
);

  localparam int WIDTH = 48 + 64 + 1 + 4 + 44 + 4 + 1 + 128 + 1 + 48 + 1 + 32 + 1 + 4 + 1 + 4 + 32;

  logic             rst_ref_n;
  logic             rst_div2_n;
  logic             rst_div4_n;
  logic [47:0]      ref_time;
  logic [WIDTH-1:0] gold_out;
  logic [WIDTH-1:0] mutant_out;
  logic             started;

  (* keep *) logic div2_enable;
  (* keep *) logic div4_enable;

  legal_reset u_reset (.clk_ref(clk_ref), .rst_n(rst_n));

  reset_gen u_reset_gen (
    .clk_ref(clk_ref), .clk_div2(clk_div2), .clk_div4(clk_div4), .rst_n(rst_n), .scan_mode(1'b0),
    .rst_ref_n(rst_ref_n), .rst_div2_n(rst_div2_n), .rst_div4_n(rst_div4_n)
  );

  // Place the divided clock edges on the reference time: clk_div4 where it is 2 modulo 4,
  // clk_div2 where it is even, both first at the same edge, and any edges in reset
  always @(posedge clk_ref) begin
    started <= rst_ref_n & (started | ref_time[1:0] == 2'd2);
  end

  assign div4_enable = rst_ref_n ? ref_time[1:0] == 2'd2 : div4_free & div2_free;
  assign div2_enable = rst_ref_n ? ~ref_time[0] & (started | ref_time[1:0] == 2'd2) : div2_free;

  assign ref_time = gold_out[47:0];

  frame_group_gold gold (
    .clk_ref(clk_ref), .clk_div4(clk_div4), .rst_ref_n(rst_ref_n), .rst_div4_n(rst_div4_n),
    .frame_sync(frame_sync), .smp_valid(smp_valid), .smp_frame(smp_frame), .lane_sample(lane_sample),
    .out_ready(out_ready), .cfg_in_data(cfg_in_data), .cfg_in_valid(cfg_in_valid),
    .cfg_out_ready(cfg_out_ready), .bus_rdata(bus_rdata),
    .ref_time(gold_out[47:0]), .ref_time_gray(gold_out[111:48]), .active(gold_out[112]),
    .write_allow(gold_out[116:113]), .lane_delay(gold_out[160:117]), .live(gold_out[164:161]),
    .out_valid(gold_out[165]), .out_data(gold_out[293:166]), .out_frame(gold_out[294]),
    .out_timestamp(gold_out[342:295]), .cfg_in_ready(gold_out[343]), .cfg_out_data(gold_out[375:344]),
    .cfg_out_valid(gold_out[376]), .bus_sel(gold_out[380:377]), .bus_write(gold_out[381]),
    .bus_addr(gold_out[385:382]), .bus_wdata(gold_out[417:386])
  );

  frame_group_mutant mutant (
    .clk_ref(clk_ref), .clk_div4(clk_div4), .rst_ref_n(rst_ref_n), .rst_div4_n(rst_div4_n),
    .frame_sync(frame_sync), .smp_valid(smp_valid), .smp_frame(smp_frame), .lane_sample(lane_sample),
    .out_ready(out_ready), .cfg_in_data(cfg_in_data), .cfg_in_valid(cfg_in_valid),
    .cfg_out_ready(cfg_out_ready), .bus_rdata(bus_rdata),
    .ref_time(mutant_out[47:0]), .ref_time_gray(mutant_out[111:48]), .active(mutant_out[112]),
    .write_allow(mutant_out[116:113]), .lane_delay(mutant_out[160:117]), .live(mutant_out[164:161]),
    .out_valid(mutant_out[165]), .out_data(mutant_out[293:166]), .out_frame(mutant_out[294]),
    .out_timestamp(mutant_out[342:295]), .cfg_in_ready(mutant_out[343]), .cfg_out_data(mutant_out[375:344]),
    .cfg_out_valid(mutant_out[376]), .bus_sel(mutant_out[380:377]), .bus_write(mutant_out[381]),
    .bus_addr(mutant_out[385:382]), .bus_wdata(mutant_out[417:386])
  );

  // Compare every output that leaves the group in every cycle, but a set and a response word only
  // while they are offered: a transfer needs valid high, and the ports carry no value without it
  always @* begin
    assert (gold_out[165:0] == mutant_out[165:0]);
    assert (gold_out[343] == mutant_out[343]);
    assert (gold_out[417:376] == mutant_out[417:376]);
    if (gold_out[165]) begin
      assert (gold_out[342:166] == mutant_out[342:166]);
    end
    if (gold_out[376]) begin
      assert (gold_out[375:344] == mutant_out[375:344]);
    end
  end

endmodule
