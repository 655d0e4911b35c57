// Read side, window, rate loop and registers against their mutant

module loop_check #(
  parameter bit SCAN_MODE = 1'b0
) (
  input logic        clk_ref,
  input logic        clk_div2,
  input logic        clk_div4,
  input logic        rst_n,
  input logic        div2_free,
  input logic        div4_free,
  input logic        read_flush,
  input logic [1:0]  read_pending,
  input logic        read_valid,
  input logic [31:0] read_data,
  input logic [8:0]  fill,
  input logic        cfg_sel,
  input logic        cfg_write,
  input logic [3:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        rx_resetting,
  input logic        rx_frame_seen,
  input logic        overflow_request
);

  logic             rst_ref_n;
  logic             rst_div2_n;
  logic             rst_div4_n;
  logic [47:0]      ref_time;
  logic [3:0][15:0] ref_time_gray;
  logic [47:0]      frame_time;
  logic             frame_seen;
  logic [36:0]      gold_out;
  logic [36:0]      mutant_out;
  logic             started;

  (* keep *) logic div2_enable;
  (* keep *) logic div4_enable;

  legal_reset u_reset (.clk_ref(clk_ref), .rst_n(rst_n));

  reset_gen u_reset_gen (
    .clk_ref(clk_ref), .clk_div2(clk_div2), .clk_div4(clk_div4), .rst_n(rst_n), .scan_mode(SCAN_MODE),
    .rst_ref_n(rst_ref_n), .rst_div2_n(rst_div2_n), .rst_div4_n(rst_div4_n)
  );

  ref_timer u_ref_timer (
    .clk(clk_ref), .rst_n(rst_ref_n), .scan_en(1'b0), .frame_sync(1'b0), .ref_time(ref_time),
    .ref_time_gray(ref_time_gray), .frame_time(frame_time), .frame_seen(frame_seen)
  );

  // Place the divided clock edges on the reference time: clk_div4 where it is 2 modulo 4,
  // clk_div2 where it is even, both first at the same edge, and any edges in reset
  // in function mode. In scan capture every register is clocked at each clk_ref edge instead.
  always @(posedge clk_ref) begin
    started <= rst_ref_n & (started | ref_time[1:0] == 2'd2);
  end

  assign div4_enable = rst_ref_n ? ref_time[1:0] == 2'd2 : div4_free & div2_free;
  assign div2_enable = rst_ref_n ? ~ref_time[0] & (started | ref_time[1:0] == 2'd2) : div2_free;

  // Space the register bus selects in scan capture as the configuration port does, at least five
  // cycles apart, which bus_check.sv proves on the port. The count is in clk_ref cycles, the port's
  // clock in that mode.
  if (SCAN_MODE) begin : g_bus
    logic [2:0] since_select = 3'd7;

    always @(posedge clk_ref) begin
      since_select <= cfg_sel ? 3'd0 : (since_select == 3'd7 ? 3'd7 : since_select + 3'd1);
    end

    always @* begin
      if (cfg_sel) begin
        assume (since_select >= 3'd4);
      end
    end
  end

  loop_group_gold gold (
    .clk_ref(clk_ref), .clk_div2(clk_div2), .clk_div4(clk_div4), .rst_ref_n(rst_ref_n),
    .rst_div2_n(rst_div2_n), .rst_div4_n(rst_div4_n), .scan_en(1'b0), .ref_time_gray(ref_time_gray[3]),
    .read_flush(read_flush), .read_pending(read_pending), .read_valid(read_valid), .read_data(read_data),
    .fill(fill), .cfg_sel(cfg_sel), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .rx_resetting(rx_resetting), .rx_frame_seen(rx_frame_seen), .overflow_request(overflow_request),
    .read_request(gold_out[0]), .div4_rising(gold_out[1]), .smp_data(),
    .smp_valid(gold_out[2]), .smp_frame(gold_out[3]), .cfg_rdata(gold_out[35:4]), .overflow_ack(gold_out[36])
  );

  loop_group_mutant mutant (
    .clk_ref(clk_ref), .clk_div2(clk_div2), .clk_div4(clk_div4), .rst_ref_n(rst_ref_n),
    .rst_div2_n(rst_div2_n), .rst_div4_n(rst_div4_n), .scan_en(1'b0), .ref_time_gray(ref_time_gray[3]),
    .read_flush(read_flush), .read_pending(read_pending), .read_valid(read_valid), .read_data(read_data),
    .fill(fill), .cfg_sel(cfg_sel), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .rx_resetting(rx_resetting), .rx_frame_seen(rx_frame_seen), .overflow_request(overflow_request),
    .read_request(mutant_out[0]), .div4_rising(mutant_out[1]), .smp_data(),
    .smp_valid(mutant_out[2]), .smp_frame(mutant_out[3]), .cfg_rdata(mutant_out[35:4]),
    .overflow_ack(mutant_out[36])
  );

  // Compare every output that leaves the group in every cycle. smp_data is compared through the
  // registers that feed the interpolator's datapath, which the proof script names.
  always @* begin
    assert (gold_out == mutant_out);
  end

endmodule
