// Configuration port against its mutant

module config_check #(
  parameter bit SCAN_MODE = 1'b0
) (
  input logic             clk_ref,
  input logic             clk_div2,
  input logic             clk_div4,
  input logic             rst_n,
  input logic             div2_free,
  input logic             div4_free,
  input logic [31:0]      cfg_in_data,
  input logic             cfg_in_valid,
  input logic             cfg_out_ready,
  input logic [3:0][31:0] bus_rdata,
  input logic [1:0]       align_state,
  input logic             recovered,
  input logic [3:0]       live,
  input logic [3:0]       pending,
  input logic [3:0]       sample_valid,
  input logic [31:0]      drops
);

  localparam int WIDTH = 1 + 32 + 1 + 4 + 1 + 4 + 32 + 1 + 4 + 11 + 44 + 1 + 1;

  logic             rst_ref_n;
  logic             rst_div2_n;
  logic             rst_div4_n;
  logic [47:0]      ref_time;
  logic [3:0][15:0] ref_time_gray;
  logic [47:0]      frame_time;
  logic             frame_seen;
  logic [WIDTH-1:0] gold_out;
  logic [WIDTH-1:0] mutant_out;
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

  cfg_port_gold gold (
    .clk(clk_div4), .rst_n(rst_div4_n), .scan_en(1'b0), .cfg_in_data(cfg_in_data), .cfg_in_valid(cfg_in_valid),
    .cfg_out_ready(cfg_out_ready), .bus_rdata(bus_rdata), .align_state(align_state), .recovered(recovered),
    .live(live), .pending(pending), .sample_valid(sample_valid), .drops(drops), .frame_time(frame_time),
    .cfg_in_ready(gold_out[0]), .cfg_out_data(gold_out[32:1]), .cfg_out_valid(gold_out[33]),
    .bus_sel(gold_out[37:34]), .bus_write(gold_out[38]), .bus_addr(gold_out[42:39]),
    .bus_wdata(gold_out[74:43]), .enable(gold_out[75]), .carrier_enable(gold_out[79:76]),
    .read_delay(gold_out[90:80]), .offset(gold_out[134:91]), .recovered_clear(gold_out[135]),
    .drops_clear(gold_out[136])
  );

  cfg_port_mutant mutant (
    .clk(clk_div4), .rst_n(rst_div4_n), .scan_en(1'b0), .cfg_in_data(cfg_in_data), .cfg_in_valid(cfg_in_valid),
    .cfg_out_ready(cfg_out_ready), .bus_rdata(bus_rdata), .align_state(align_state), .recovered(recovered),
    .live(live), .pending(pending), .sample_valid(sample_valid), .drops(drops), .frame_time(frame_time),
    .cfg_in_ready(mutant_out[0]), .cfg_out_data(mutant_out[32:1]), .cfg_out_valid(mutant_out[33]),
    .bus_sel(mutant_out[37:34]), .bus_write(mutant_out[38]), .bus_addr(mutant_out[42:39]),
    .bus_wdata(mutant_out[74:43]), .enable(mutant_out[75]), .carrier_enable(mutant_out[79:76]),
    .read_delay(mutant_out[90:80]), .offset(mutant_out[134:91]), .recovered_clear(mutant_out[135]),
    .drops_clear(mutant_out[136])
  );

  // Compare every output of the port in every cycle
  always @* begin
    assert (gold_out == mutant_out);
  end

endmodule
