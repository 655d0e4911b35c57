// Carrier partition

module rxa_carrier #(
  parameter int TAPS = 4
) (
  // reference clocks and timed resets, north edge
  input  logic        clk_ref,
  input  logic        clk_div2,
  input  logic        clk_div4,
  input  logic        rst_ref_n,
  input  logic        rst_div2_n,
  input  logic        rst_div4_n,
  input  logic [15:0] ref_time_gray,

  // resampled stream to the bank writer, clk_div2
  output logic [31:0] smp_data,
  output logic        smp_valid,
  output logic        smp_frame,

  // register bus, clk_div4
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // receive path, south edge
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_frame
);

endmodule
