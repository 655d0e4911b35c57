// Port records of the top and its partitions

module port_trace_top (
  input logic         clk_ref,
  input logic         clk_div4_out,
  input logic [127:0] out_data,
  input logic         out_valid,
  input logic         out_frame,
  input logic [47:0]  out_timestamp,
  input logic [31:0]  cfg_in_data,
  input logic         cfg_in_valid,
  input logic         cfg_in_ready,
  input logic [31:0]  cfg_out_data,
  input logic         cfg_out_valid,
  input logic         cfg_out_ready,
  input logic         scan_mode,
  input logic [23:0]  scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  int     file;
  longint cycle = 0;

  // Open the record named after the bound instance
  initial begin
    string folder;
    string scope;
    if (!$value$plusargs("port_trace_dir=%s", folder)) folder = ".";
    scope = $sformatf("%m");
    file = $fopen({folder, "/", scope.substr(0, scope.len() - 14), ".trace"}, "w");
    if (file == 0) $fatal(1, "port trace: cannot open a record in %s", folder);
    $fdisplay(file, "# cycle time_ps clk_div4_out out_data out_valid out_frame out_timestamp cfg_in_data",
              " cfg_in_valid cfg_in_ready cfg_out_data cfg_out_valid cfg_out_ready scan_mode scan_out");
  end

  // Write the settled values of each clk_ref rising edge
  always @(posedge clk_ref) begin
    cycle = cycle + 1;
    $fstrobe(file, "%0d %0d %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle, longint'($realtime * 1000.0),
             clk_div4_out, out_data, out_valid, out_frame, out_timestamp, cfg_in_data, cfg_in_valid, cfg_in_ready,
             cfg_out_data, cfg_out_valid, cfg_out_ready, scan_mode, scan_out);
  end

  final $fclose(file);

endmodule

module port_trace_carrier (
  input logic        clk_ref,
  input logic        clk_div2,
  input logic        clk_div4,
  input logic        rst_ref_n,
  input logic        rst_div2_n,
  input logic        rst_div4_n,
  input logic [15:0] ref_time_gray,
  input logic [31:0] smp_data,
  input logic        smp_valid,
  input logic        smp_frame,
  input logic        cfg_sel,
  input logic        cfg_write,
  input logic [3:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic [31:0] cfg_rdata,
  input logic        scan_mode,
  input logic        scan_en,
  input logic [3:0]  scan_in,
  input logic [3:0]  scan_out,
  input logic        rx_clk,
  input logic        rx_rst_n,
  input logic [15:0] rx_data,
  input logic        rx_valid,
  input logic        rx_frame
);

  timeunit 1ns;
  timeprecision 1ps;

  int     file;
  longint cycle = 0;

  initial begin
    string folder;
    string scope;
    if (!$value$plusargs("port_trace_dir=%s", folder)) folder = ".";
    scope = $sformatf("%m");
    file = $fopen({folder, "/", scope.substr(0, scope.len() - 14), ".trace"}, "w");
    if (file == 0) $fatal(1, "port trace: cannot open a record in %s", folder);
    $fdisplay(file, "# cycle time_ps clk_div2 clk_div4 rst_ref_n rst_div2_n rst_div4_n ref_time_gray",
              " smp_data smp_valid smp_frame cfg_sel cfg_write cfg_addr cfg_wdata cfg_rdata",
              " scan_mode scan_en scan_in scan_out rx_clk rx_rst_n rx_data rx_valid rx_frame");
  end

  always @(posedge clk_ref) begin
    cycle = cycle + 1;
    $fstrobe(file, "%0d %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle,
             longint'($realtime * 1000.0), clk_div2, clk_div4, rst_ref_n, rst_div2_n, rst_div4_n, ref_time_gray,
             smp_data, smp_valid, smp_frame, cfg_sel, cfg_write, cfg_addr, cfg_wdata, cfg_rdata,
             scan_mode, scan_en, scan_in, scan_out, rx_clk, rx_rst_n, rx_data, rx_valid, rx_frame);
  end

  final $fclose(file);

endmodule

bind rxa_top port_trace_top u_port_trace (
  .clk_ref      (clk_ref),
  .clk_div4_out (clk_div4_out),
  .out_data     (out_data),
  .out_valid    (out_valid),
  .out_frame    (out_frame),
  .out_timestamp(out_timestamp),
  .cfg_in_data  (cfg_in_data),
  .cfg_in_valid (cfg_in_valid),
  .cfg_in_ready (cfg_in_ready),
  .cfg_out_data (cfg_out_data),
  .cfg_out_valid(cfg_out_valid),
  .cfg_out_ready(cfg_out_ready),
  .scan_mode    (scan_mode),
  .scan_out     (scan_out)
);

bind rxa_carrier port_trace_carrier u_port_trace (
  .clk_ref      (clk_ref),
  .clk_div2     (clk_div2),
  .clk_div4     (clk_div4),
  .rst_ref_n    (rst_ref_n),
  .rst_div2_n   (rst_div2_n),
  .rst_div4_n   (rst_div4_n),
  .ref_time_gray(ref_time_gray),
  .smp_data     (smp_data),
  .smp_valid    (smp_valid),
  .smp_frame    (smp_frame),
  .cfg_sel      (cfg_sel),
  .cfg_write    (cfg_write),
  .cfg_addr     (cfg_addr),
  .cfg_wdata    (cfg_wdata),
  .cfg_rdata    (cfg_rdata),
  .scan_mode    (scan_mode),
  .scan_en      (scan_en),
  .scan_in      (scan_in),
  .scan_out     (scan_out),
  .rx_clk       (rx_clk),
  .rx_rst_n     (rx_rst_n),
  .rx_data      (rx_data),
  .rx_valid     (rx_valid),
  .rx_frame     (rx_frame)
);
