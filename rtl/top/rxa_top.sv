// Four-carrier receive capture aligner

module rxa_top (
  // reference clock and reset, north middle
  input  logic         clk_ref,
  input  logic         rst_n,

  // frame sync, west
  input  logic         frame_sync,

  // receive paths, south
  input  logic         rx0_clk,
  input  logic         rx0_rst_n,
  input  logic [15:0]  rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_frame,
  input  logic         rx1_clk,
  input  logic         rx1_rst_n,
  input  logic [15:0]  rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_frame,
  input  logic         rx2_clk,
  input  logic         rx2_rst_n,
  input  logic [15:0]  rx2_data,
  input  logic         rx2_valid,
  input  logic         rx2_frame,
  input  logic         rx3_clk,
  input  logic         rx3_rst_n,
  input  logic [15:0]  rx3_data,
  input  logic         rx3_valid,
  input  logic         rx3_frame,

  // output bus, north
  output logic         clk_div4_out,
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_frame,
  output logic [47:0]  out_timestamp,

  // configuration port, north
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  // scan: chains 0 to 7 at the top, 8+4c to 11+4c in partition c
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

endmodule
