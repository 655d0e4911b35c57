// Spacing of the register bus selects in scan capture

module bus_check #(
  parameter bit SCAN_MODE = 1'b1
) (
  input logic             clk_ref,
  input logic             clk_div2,
  input logic             clk_div4,
  input logic             rst_n,
  input logic [31:0]      cfg_in_data,
  input logic             cfg_in_valid,
  input logic             cfg_out_ready,
  input logic [3:0][31:0] bus_rdata,
  input logic [1:0]       align_state,
  input logic             recovered,
  input logic [3:0]       live,
  input logic [3:0]       pending,
  input logic [3:0]       sample_valid,
  input logic [31:0]      drops,
  input logic [47:0]      frame_time
);

  logic             rst_ref_n;
  logic             rst_div2_n;
  logic             rst_div4_n;
  logic             cfg_in_ready;
  logic [31:0]      cfg_out_data;
  logic             cfg_out_valid;
  logic [3:0]       bus_sel;
  logic             bus_write;
  logic [3:0]       bus_addr;
  logic [31:0]      bus_wdata;
  logic             enable;
  logic [3:0]       carrier_enable;
  logic [10:0]      read_delay;
  logic [3:0][10:0] offset;
  logic             recovered_clear;
  logic             drops_clear;
  logic [2:0]       since = 3'd7;

  legal_reset u_reset (.clk_ref(clk_ref), .rst_n(rst_n));

  reset_gen u_reset_gen (
    .clk_ref(clk_ref), .clk_div2(clk_div2), .clk_div4(clk_div4), .rst_n(rst_n), .scan_mode(SCAN_MODE),
    .rst_ref_n(rst_ref_n), .rst_div2_n(rst_div2_n), .rst_div4_n(rst_div4_n)
  );

  cfg_port u_cfg_port (
    .clk(clk_div4), .rst_n(rst_div4_n), .scan_en(1'b0), .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid), .cfg_in_ready(cfg_in_ready), .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid), .cfg_out_ready(cfg_out_ready), .bus_sel(bus_sel), .bus_write(bus_write),
    .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_rdata(bus_rdata), .enable(enable),
    .carrier_enable(carrier_enable), .read_delay(read_delay), .offset(offset),
    .recovered_clear(recovered_clear), .drops_clear(drops_clear), .align_state(align_state),
    .recovered(recovered), .live(live), .pending(pending), .sample_valid(sample_valid), .drops(drops),
    .frame_time(frame_time)
  );

  // Count the clk_ref cycles since the last select, up to 7. Every clock is clk_ref in scan
  // capture, so the count is in cycles of the port's own clock.
  always @(posedge clk_ref) begin
    since <= (bus_sel != 4'd0) ? 3'd0 : (since == 3'd7 ? 3'd7 : since + 3'd1);
  end

  // Select no carrier in the four cycles after a select
  always @* begin
    if (bus_sel != 4'd0) begin
      assert (since >= 3'd4);
    end
  end

  // Show two selects at that spacing
  always @* begin
    cover (bus_sel != 4'd0 && since == 3'd4);
  end

endmodule
