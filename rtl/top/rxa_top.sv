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

  logic                  clk_ref_root;
  logic                  clk_div2;
  logic                  clk_div4;
  logic                  rst_ref_n;
  logic                  rst_div2_n;
  logic                  rst_div4_n;

  logic [47:0]           ref_time;
  logic [3:0][15:0]      ref_time_gray;
  logic [47:0]           frame_time;
  logic                  frame_seen;

  logic [3:0][31:0]      smp_data;
  logic [3:0]            smp_valid;
  logic [3:0]            smp_frame;
  logic [3:0]            sample_valid;

`ifndef FRAME_BANK_1K
  // Bank requests by carrier, pair and bank within the pair
  logic [3:0][1:0][1:0]  write_next;
  logic [3:0][1:0][1:0]  write_enable;
  logic [3:0][1:0][7:0]  write_addr;
  logic [3:0][1:0][63:0] write_data;
  logic [3:0][1:0][1:0]  read_next;
  logic [3:0][1:0][1:0]  read_enable;
  logic [3:0][1:0][7:0]  read_addr;
  logic [3:0][3:0][63:0] bank_data;
  logic [3:0][31:0]      lower_sample;
`endif
  logic [3:0][31:0]      lane_sample;
  logic [3:0][10:0]      lane_delay;
  logic [45:0]           set_index;

  logic [1:0]            align_state;
  logic                  active;
  logic                  running;
  logic [3:0]            write_allow;
  logic [3:0]            live;
  logic [3:0]            pending;
  logic                  recovered;
  logic [3:0]            lost;

  logic                  enable;
  logic [3:0]            carrier_enable;
  logic [10:0]           read_delay;
  logic [3:0][10:0]      offset;
  logic                  recovered_clear;
  logic [3:0]            lost_clear;
  logic                  drops_clear;
  logic [31:0]           drops;
  logic [3:0]            bus_sel;
  logic                  bus_write;
  logic [3:0]            bus_addr;
  logic [31:0]           bus_wdata;
  logic [3:0][31:0]      bus_rdata;

  // Clocks and resets
  clock_gen u_clock_gen (
    .clk_ref     (clk_ref),
    .scan_mode   (scan_mode),
    .rst_ref_n   (rst_ref_n),
    .clk_ref_root(clk_ref_root),
    .clk_div2    (clk_div2),
    .clk_div4    (clk_div4),
    .clk_div4_out(clk_div4_out)
  );

  reset_gen u_reset_gen (
    .clk_ref   (clk_ref_root),
    .clk_div2  (clk_div2),
    .clk_div4  (clk_div4),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_ref_n (rst_ref_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n)
  );

  // Reference time
  ref_timer u_ref_timer (
    .clk          (clk_ref_root),
    .rst_n        (rst_ref_n),
    .scan_en      (scan_en),
    .frame_sync   (frame_sync),
    .ref_time     (ref_time),
    .ref_time_gray(ref_time_gray),
    .frame_time   (frame_time),
    .frame_seen   (frame_seen)
  );

  // Carrier partitions
  rxa_carrier u_carrier0 (
    .clk_ref      (clk_ref_root),
    .clk_div2     (clk_div2),
    .clk_div4     (clk_div4),
    .rst_ref_n    (rst_ref_n),
    .rst_div2_n   (rst_div2_n),
    .rst_div4_n   (rst_div4_n),
    .ref_time_gray(ref_time_gray[0]),
    .smp_data     (smp_data[0]),
    .smp_valid    (smp_valid[0]),
    .smp_frame    (smp_frame[0]),
    .cfg_sel      (bus_sel[0]),
    .cfg_write    (bus_write),
    .cfg_addr     (bus_addr),
    .cfg_wdata    (bus_wdata),
    .cfg_rdata    (bus_rdata[0]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .rx_clk       (rx0_clk),
    .rx_rst_n     (rx0_rst_n),
    .rx_data      (rx0_data),
    .rx_valid     (rx0_valid),
    .rx_frame     (rx0_frame)
  );

  rxa_carrier u_carrier1 (
    .clk_ref      (clk_ref_root),
    .clk_div2     (clk_div2),
    .clk_div4     (clk_div4),
    .rst_ref_n    (rst_ref_n),
    .rst_div2_n   (rst_div2_n),
    .rst_div4_n   (rst_div4_n),
    .ref_time_gray(ref_time_gray[1]),
    .smp_data     (smp_data[1]),
    .smp_valid    (smp_valid[1]),
    .smp_frame    (smp_frame[1]),
    .cfg_sel      (bus_sel[1]),
    .cfg_write    (bus_write),
    .cfg_addr     (bus_addr),
    .cfg_wdata    (bus_wdata),
    .cfg_rdata    (bus_rdata[1]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .rx_clk       (rx1_clk),
    .rx_rst_n     (rx1_rst_n),
    .rx_data      (rx1_data),
    .rx_valid     (rx1_valid),
    .rx_frame     (rx1_frame)
  );

  rxa_carrier u_carrier2 (
    .clk_ref      (clk_ref_root),
    .clk_div2     (clk_div2),
    .clk_div4     (clk_div4),
    .rst_ref_n    (rst_ref_n),
    .rst_div2_n   (rst_div2_n),
    .rst_div4_n   (rst_div4_n),
    .ref_time_gray(ref_time_gray[2]),
    .smp_data     (smp_data[2]),
    .smp_valid    (smp_valid[2]),
    .smp_frame    (smp_frame[2]),
    .cfg_sel      (bus_sel[2]),
    .cfg_write    (bus_write),
    .cfg_addr     (bus_addr),
    .cfg_wdata    (bus_wdata),
    .cfg_rdata    (bus_rdata[2]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .rx_clk       (rx2_clk),
    .rx_rst_n     (rx2_rst_n),
    .rx_data      (rx2_data),
    .rx_valid     (rx2_valid),
    .rx_frame     (rx2_frame)
  );

  rxa_carrier u_carrier3 (
    .clk_ref      (clk_ref_root),
    .clk_div2     (clk_div2),
    .clk_div4     (clk_div4),
    .rst_ref_n    (rst_ref_n),
    .rst_div2_n   (rst_div2_n),
    .rst_div4_n   (rst_div4_n),
    .ref_time_gray(ref_time_gray[3]),
    .smp_data     (smp_data[3]),
    .smp_valid    (smp_valid[3]),
    .smp_frame    (smp_frame[3]),
    .cfg_sel      (bus_sel[3]),
    .cfg_write    (bus_write),
    .cfg_addr     (bus_addr),
    .cfg_wdata    (bus_wdata),
    .cfg_rdata    (bus_rdata[3]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .rx_clk       (rx3_clk),
    .rx_rst_n     (rx3_rst_n),
    .rx_data      (rx3_data),
    .rx_valid     (rx3_valid),
    .rx_frame     (rx3_frame)
  );

  // Top chains are stitched after placement
  assign scan_out[7:0] = 8'd0;

`ifdef FRAME_BANK_1K
  // Frame stores, one 1024x64 bank per carrier
  frame_store u_store_c0 (
    .clk       (clk_ref_root),
    .rst_n     (rst_ref_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ref_time  (ref_time[12:0]),
    .enable    (write_allow[0]),
    .smp_data  (smp_data[0]),
    .smp_valid (smp_valid[0]),
    .active    (active),
    .lane_delay(lane_delay[0]),
    .lane_on   (live[0]),
    .sample    (lane_sample[0])
  );

  frame_store u_store_c1 (
    .clk       (clk_ref_root),
    .rst_n     (rst_ref_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ref_time  (ref_time[12:0]),
    .enable    (write_allow[1]),
    .smp_data  (smp_data[1]),
    .smp_valid (smp_valid[1]),
    .active    (active),
    .lane_delay(lane_delay[1]),
    .lane_on   (live[1]),
    .sample    (lane_sample[1])
  );

  frame_store u_store_c2 (
    .clk       (clk_ref_root),
    .rst_n     (rst_ref_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ref_time  (ref_time[12:0]),
    .enable    (write_allow[2]),
    .smp_data  (smp_data[2]),
    .smp_valid (smp_valid[2]),
    .active    (active),
    .lane_delay(lane_delay[2]),
    .lane_on   (live[2]),
    .sample    (lane_sample[2])
  );

  frame_store u_store_c3 (
    .clk       (clk_ref_root),
    .rst_n     (rst_ref_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ref_time  (ref_time[12:0]),
    .enable    (write_allow[3]),
    .smp_data  (smp_data[3]),
    .smp_valid (smp_valid[3]),
    .active    (active),
    .lane_delay(lane_delay[3]),
    .lane_on   (live[3]),
    .sample    (lane_sample[3])
  );

`else
  // Bank writers, one per bank pair in the pair's channel
  bank_writer #(.PAIR(0)) u_bank_writer_c0_0 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .enable      (write_allow[0]),
    .smp_data    (smp_data[0]),
    .smp_valid   (smp_valid[0]),
    .write_next  (write_next[0][0]),
    .write_enable(write_enable[0][0]),
    .write_addr  (write_addr[0][0]),
    .write_data  (write_data[0][0])
  );

  bank_writer #(.PAIR(1)) u_bank_writer_c0_1 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .enable      (write_allow[0]),
    .smp_data    (smp_data[0]),
    .smp_valid   (smp_valid[0]),
    .write_next  (write_next[0][1]),
    .write_enable(write_enable[0][1]),
    .write_addr  (write_addr[0][1]),
    .write_data  (write_data[0][1])
  );

  bank_writer #(.PAIR(0)) u_bank_writer_c1_0 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .enable      (write_allow[1]),
    .smp_data    (smp_data[1]),
    .smp_valid   (smp_valid[1]),
    .write_next  (write_next[1][0]),
    .write_enable(write_enable[1][0]),
    .write_addr  (write_addr[1][0]),
    .write_data  (write_data[1][0])
  );

  bank_writer #(.PAIR(1)) u_bank_writer_c1_1 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .enable      (write_allow[1]),
    .smp_data    (smp_data[1]),
    .smp_valid   (smp_valid[1]),
    .write_next  (write_next[1][1]),
    .write_enable(write_enable[1][1]),
    .write_addr  (write_addr[1][1]),
    .write_data  (write_data[1][1])
  );

  bank_writer #(.PAIR(0)) u_bank_writer_c2_0 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .enable      (write_allow[2]),
    .smp_data    (smp_data[2]),
    .smp_valid   (smp_valid[2]),
    .write_next  (write_next[2][0]),
    .write_enable(write_enable[2][0]),
    .write_addr  (write_addr[2][0]),
    .write_data  (write_data[2][0])
  );

  bank_writer #(.PAIR(1)) u_bank_writer_c2_1 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .enable      (write_allow[2]),
    .smp_data    (smp_data[2]),
    .smp_valid   (smp_valid[2]),
    .write_next  (write_next[2][1]),
    .write_enable(write_enable[2][1]),
    .write_addr  (write_addr[2][1]),
    .write_data  (write_data[2][1])
  );

  bank_writer #(.PAIR(0)) u_bank_writer_c3_0 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .enable      (write_allow[3]),
    .smp_data    (smp_data[3]),
    .smp_valid   (smp_valid[3]),
    .write_next  (write_next[3][0]),
    .write_enable(write_enable[3][0]),
    .write_addr  (write_addr[3][0]),
    .write_data  (write_data[3][0])
  );

  bank_writer #(.PAIR(1)) u_bank_writer_c3_1 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .enable      (write_allow[3]),
    .smp_data    (smp_data[3]),
    .smp_valid   (smp_valid[3]),
    .write_next  (write_next[3][1]),
    .write_enable(write_enable[3][1]),
    .write_addr  (write_addr[3][1]),
    .write_data  (write_data[3][1])
  );

  // Frame banks, four per carrier
  frame_bank u_bank_c0_0 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[0][0][0]),
    .write_enable(write_enable[0][0][0]),
    .write_addr  (write_addr[0][0]),
    .write_data  (write_data[0][0]),
    .read_next   (read_next[0][0][0]),
    .read_enable (read_enable[0][0][0]),
    .read_addr   (read_addr[0][0]),
    .read_data   (bank_data[0][0])
  );

  frame_bank u_bank_c0_1 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[0][0][1]),
    .write_enable(write_enable[0][0][1]),
    .write_addr  (write_addr[0][0]),
    .write_data  (write_data[0][0]),
    .read_next   (read_next[0][0][1]),
    .read_enable (read_enable[0][0][1]),
    .read_addr   (read_addr[0][0]),
    .read_data   (bank_data[0][1])
  );

  frame_bank u_bank_c0_2 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[0][1][0]),
    .write_enable(write_enable[0][1][0]),
    .write_addr  (write_addr[0][1]),
    .write_data  (write_data[0][1]),
    .read_next   (read_next[0][1][0]),
    .read_enable (read_enable[0][1][0]),
    .read_addr   (read_addr[0][1]),
    .read_data   (bank_data[0][2])
  );

  frame_bank u_bank_c0_3 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[0][1][1]),
    .write_enable(write_enable[0][1][1]),
    .write_addr  (write_addr[0][1]),
    .write_data  (write_data[0][1]),
    .read_next   (read_next[0][1][1]),
    .read_enable (read_enable[0][1][1]),
    .read_addr   (read_addr[0][1]),
    .read_data   (bank_data[0][3])
  );

  frame_bank u_bank_c1_0 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[1][0][0]),
    .write_enable(write_enable[1][0][0]),
    .write_addr  (write_addr[1][0]),
    .write_data  (write_data[1][0]),
    .read_next   (read_next[1][0][0]),
    .read_enable (read_enable[1][0][0]),
    .read_addr   (read_addr[1][0]),
    .read_data   (bank_data[1][0])
  );

  frame_bank u_bank_c1_1 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[1][0][1]),
    .write_enable(write_enable[1][0][1]),
    .write_addr  (write_addr[1][0]),
    .write_data  (write_data[1][0]),
    .read_next   (read_next[1][0][1]),
    .read_enable (read_enable[1][0][1]),
    .read_addr   (read_addr[1][0]),
    .read_data   (bank_data[1][1])
  );

  frame_bank u_bank_c1_2 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[1][1][0]),
    .write_enable(write_enable[1][1][0]),
    .write_addr  (write_addr[1][1]),
    .write_data  (write_data[1][1]),
    .read_next   (read_next[1][1][0]),
    .read_enable (read_enable[1][1][0]),
    .read_addr   (read_addr[1][1]),
    .read_data   (bank_data[1][2])
  );

  frame_bank u_bank_c1_3 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[1][1][1]),
    .write_enable(write_enable[1][1][1]),
    .write_addr  (write_addr[1][1]),
    .write_data  (write_data[1][1]),
    .read_next   (read_next[1][1][1]),
    .read_enable (read_enable[1][1][1]),
    .read_addr   (read_addr[1][1]),
    .read_data   (bank_data[1][3])
  );

  frame_bank u_bank_c2_0 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[2][0][0]),
    .write_enable(write_enable[2][0][0]),
    .write_addr  (write_addr[2][0]),
    .write_data  (write_data[2][0]),
    .read_next   (read_next[2][0][0]),
    .read_enable (read_enable[2][0][0]),
    .read_addr   (read_addr[2][0]),
    .read_data   (bank_data[2][0])
  );

  frame_bank u_bank_c2_1 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[2][0][1]),
    .write_enable(write_enable[2][0][1]),
    .write_addr  (write_addr[2][0]),
    .write_data  (write_data[2][0]),
    .read_next   (read_next[2][0][1]),
    .read_enable (read_enable[2][0][1]),
    .read_addr   (read_addr[2][0]),
    .read_data   (bank_data[2][1])
  );

  frame_bank u_bank_c2_2 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[2][1][0]),
    .write_enable(write_enable[2][1][0]),
    .write_addr  (write_addr[2][1]),
    .write_data  (write_data[2][1]),
    .read_next   (read_next[2][1][0]),
    .read_enable (read_enable[2][1][0]),
    .read_addr   (read_addr[2][1]),
    .read_data   (bank_data[2][2])
  );

  frame_bank u_bank_c2_3 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[2][1][1]),
    .write_enable(write_enable[2][1][1]),
    .write_addr  (write_addr[2][1]),
    .write_data  (write_data[2][1]),
    .read_next   (read_next[2][1][1]),
    .read_enable (read_enable[2][1][1]),
    .read_addr   (read_addr[2][1]),
    .read_data   (bank_data[2][3])
  );

  frame_bank u_bank_c3_0 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[3][0][0]),
    .write_enable(write_enable[3][0][0]),
    .write_addr  (write_addr[3][0]),
    .write_data  (write_data[3][0]),
    .read_next   (read_next[3][0][0]),
    .read_enable (read_enable[3][0][0]),
    .read_addr   (read_addr[3][0]),
    .read_data   (bank_data[3][0])
  );

  frame_bank u_bank_c3_1 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[3][0][1]),
    .write_enable(write_enable[3][0][1]),
    .write_addr  (write_addr[3][0]),
    .write_data  (write_data[3][0]),
    .read_next   (read_next[3][0][1]),
    .read_enable (read_enable[3][0][1]),
    .read_addr   (read_addr[3][0]),
    .read_data   (bank_data[3][1])
  );

  frame_bank u_bank_c3_2 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[3][1][0]),
    .write_enable(write_enable[3][1][0]),
    .write_addr  (write_addr[3][1]),
    .write_data  (write_data[3][1]),
    .read_next   (read_next[3][1][0]),
    .read_enable (read_enable[3][1][0]),
    .read_addr   (read_addr[3][1]),
    .read_data   (bank_data[3][2])
  );

  frame_bank u_bank_c3_3 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .write_next  (write_next[3][1][1]),
    .write_enable(write_enable[3][1][1]),
    .write_addr  (write_addr[3][1]),
    .write_data  (write_data[3][1]),
    .read_next   (read_next[3][1][1]),
    .read_enable (read_enable[3][1][1]),
    .read_addr   (read_addr[3][1]),
    .read_data   (bank_data[3][3])
  );

  // Bank readers, one per bank pair in the pair's channel. The lower pair's
  // sample goes to the upper pair, which sends the lane's sample north.
  bank_reader #(.PAIR(0)) u_bank_reader_c0_0 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .active      (active),
    .lane_delay  (lane_delay[0]),
    .lane_on     (1'b0),
    .bank_data   (bank_data[0][1:0]),
    .lower_sample(32'd0),
    .read_next   (read_next[0][0]),
    .read_enable (read_enable[0][0]),
    .read_addr   (read_addr[0][0]),
    .sample      (lower_sample[0])
  );

  bank_reader #(.PAIR(1)) u_bank_reader_c0_1 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .active      (active),
    .lane_delay  (lane_delay[0]),
    .lane_on     (live[0]),
    .bank_data   (bank_data[0][3:2]),
    .lower_sample(lower_sample[0]),
    .read_next   (read_next[0][1]),
    .read_enable (read_enable[0][1]),
    .read_addr   (read_addr[0][1]),
    .sample      (lane_sample[0])
  );

  bank_reader #(.PAIR(0)) u_bank_reader_c1_0 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .active      (active),
    .lane_delay  (lane_delay[1]),
    .lane_on     (1'b0),
    .bank_data   (bank_data[1][1:0]),
    .lower_sample(32'd0),
    .read_next   (read_next[1][0]),
    .read_enable (read_enable[1][0]),
    .read_addr   (read_addr[1][0]),
    .sample      (lower_sample[1])
  );

  bank_reader #(.PAIR(1)) u_bank_reader_c1_1 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .active      (active),
    .lane_delay  (lane_delay[1]),
    .lane_on     (live[1]),
    .bank_data   (bank_data[1][3:2]),
    .lower_sample(lower_sample[1]),
    .read_next   (read_next[1][1]),
    .read_enable (read_enable[1][1]),
    .read_addr   (read_addr[1][1]),
    .sample      (lane_sample[1])
  );

  bank_reader #(.PAIR(0)) u_bank_reader_c2_0 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .active      (active),
    .lane_delay  (lane_delay[2]),
    .lane_on     (1'b0),
    .bank_data   (bank_data[2][1:0]),
    .lower_sample(32'd0),
    .read_next   (read_next[2][0]),
    .read_enable (read_enable[2][0]),
    .read_addr   (read_addr[2][0]),
    .sample      (lower_sample[2])
  );

  bank_reader #(.PAIR(1)) u_bank_reader_c2_1 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .active      (active),
    .lane_delay  (lane_delay[2]),
    .lane_on     (live[2]),
    .bank_data   (bank_data[2][3:2]),
    .lower_sample(lower_sample[2]),
    .read_next   (read_next[2][1]),
    .read_enable (read_enable[2][1]),
    .read_addr   (read_addr[2][1]),
    .sample      (lane_sample[2])
  );

  bank_reader #(.PAIR(0)) u_bank_reader_c3_0 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .active      (active),
    .lane_delay  (lane_delay[3]),
    .lane_on     (1'b0),
    .bank_data   (bank_data[3][1:0]),
    .lower_sample(32'd0),
    .read_next   (read_next[3][0]),
    .read_enable (read_enable[3][0]),
    .read_addr   (read_addr[3][0]),
    .sample      (lower_sample[3])
  );

  bank_reader #(.PAIR(1)) u_bank_reader_c3_1 (
    .clk         (clk_ref_root),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .active      (active),
    .lane_delay  (lane_delay[3]),
    .lane_on     (live[3]),
    .bank_data   (bank_data[3][3:2]),
    .lower_sample(lower_sample[3]),
    .read_next   (read_next[3][1]),
    .read_enable (read_enable[3][1]),
    .read_addr   (read_addr[3][1]),
    .sample      (lane_sample[3])
  );
`endif

  // Aligner and read position
  align_ctrl u_align_ctrl (
    .clk            (clk_ref_root),
    .rst_n          (rst_ref_n),
    .scan_en        (scan_en),
    .ref_time       (ref_time),
    .enable         (enable),
    .carrier_enable (carrier_enable),
    .read_delay     (read_delay),
    .offset         (offset),
    .smp_valid      (smp_valid),
    .smp_frame      (smp_frame),
    .recovered_clear(recovered_clear),
    .lost_clear     (lost_clear),
    .state          (align_state),
    .active         (active),
    .running        (running),
    .write_allow    (write_allow),
    .lane_delay     (lane_delay),
    .set_index      (set_index),
    .sample_valid   (sample_valid),
    .live           (live),
    .pending        (pending),
    .recovered      (recovered),
    .lost           (lost)
  );

  // Output bus
  out_stage u_out_stage (
    .clk          (clk_div4),
    .rst_n        (rst_div4_n),
    .scan_en      (scan_en),
    .set_valid    (running),
    .set_data     (lane_sample),
    .set_index    (set_index),
    .frame_index  (frame_time[47:2]),
    .frame_seen   (frame_seen),
    .drops_clear  (drops_clear),
    .out_ready    (out_ready),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_frame    (out_frame),
    .out_timestamp(out_timestamp),
    .drops        (drops)
  );

  // Configuration
  cfg_port u_cfg_port (
    .clk            (clk_div4),
    .rst_n          (rst_div4_n),
    .scan_en        (scan_en),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (cfg_out_ready),
    .bus_sel        (bus_sel),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (bus_rdata),
    .enable         (enable),
    .carrier_enable (carrier_enable),
    .read_delay     (read_delay),
    .offset         (offset),
    .recovered_clear(recovered_clear),
    .lost_clear     (lost_clear),
    .drops_clear    (drops_clear),
    .align_state    (align_state),
    .recovered      (recovered),
    .lost           (lost),
    .live           (live),
    .pending        (pending),
    .sample_valid   (sample_valid),
    .drops          (drops),
    .frame_time     (frame_time)
  );

`ifndef SYNTHESIS
  // Leave out the checks of gated registers from scan_en until the next reset. Every gate
  // passes the clock while scan_en is high, so those registers then hold any value.
  logic scan_seen = 1'b0;

  always_ff @(posedge clk_ref_root) begin
    if (scan_en) begin
      scan_seen <= 1'b1;
    end else if (!rst_ref_n) begin
      scan_seen <= 1'b0;
    end
  end

  // Check the divided clocks between clk_ref edges, where they are stable
  assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode)
    $rose(clk_div4) |-> $rose(clk_div2))
    else $error("clk_div4 rose without clk_div2");

  // The schedule takes its slots from ref_time, which must be 3 mod 4 after a clk_div4 rising edge
  assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode)
    $rose(clk_div4) |-> (ref_time[1:0] == 2'd3))
    else $error("clk_div4 out of phase with ref_time");

`ifndef FRAME_BANK_1K
  // Check that no word is read and written in one 8-cycle schedule. A request
  // on the bank inputs during the cycle before an edge is in slot ref_time - 3.
  logic [2:0] slot;

  assign slot = ref_time[2:0] - 3'd3;

  for (genvar c = 0; c < 4; c++) begin : g_schedule_check
    for (genvar b = 0; b < 4; b++) begin : g_bank
      for (genvar k = 1; k < 8; k++) begin : g_distance
        assert property (@(posedge clk_ref_root) disable iff (!rst_ref_n || scan_en || scan_seen)
          (read_enable[c][b / 2][b % 2] && slot >= k && $past(write_enable[c][b / 2][b % 2], k))
          |-> (read_addr[c][b / 2] != $past(write_addr[c][b / 2], k)))
          else $error("bank c%0d_%0d: read after write of one word in one schedule", c, b);
        assert property (@(posedge clk_ref_root) disable iff (!rst_ref_n || scan_en || scan_seen)
          (write_enable[c][b / 2][b % 2] && slot >= k && $past(read_enable[c][b / 2][b % 2], k))
          |-> (write_addr[c][b / 2] != $past(read_addr[c][b / 2], k)))
          else $error("bank c%0d_%0d: write after read of one word in one schedule", c, b);
      end
    end
  end
`endif

  // Check that every clk_ref register read on clk_div4 holds across each
  // clk_div4 rising edge. A zero-delay simulation gives such a reader the
  // value after the edge, while the silicon gives it the value before.
  assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode || scan_en || scan_seen)
    $rose(clk_div4) |-> $stable(lane_sample))
    else $error("lane samples changed at a clk_div4 edge");

  assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode || scan_en || scan_seen)
    $rose(clk_div4) |-> $stable(set_index))
    else $error("set index changed at a clk_div4 edge");

  assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode || scan_en || scan_seen)
    $rose(clk_div4) |-> $stable(align_state))
    else $error("aligner state changed at a clk_div4 edge");

  assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode || scan_en || scan_seen)
    $rose(clk_div4) |-> $stable(live))
    else $error("live carriers changed at a clk_div4 edge");

  assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode || scan_en || scan_seen)
    $rose(clk_div4) |-> $stable(pending))
    else $error("pending carriers changed at a clk_div4 edge");

  assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode || scan_en || scan_seen)
    $rose(clk_div4) |-> $stable(recovered))
    else $error("recovery flag changed at a clk_div4 edge");

  assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode || scan_en || scan_seen)
    $rose(clk_div4) |-> $stable(lost))
    else $error("carrier loss flags changed at a clk_div4 edge");

  assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode || scan_en || scan_seen)
    $rose(clk_div4) |-> $stable(sample_valid))
    else $error("slot status changed at a clk_div4 edge");

  assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode || scan_en || scan_seen)
    $rose(clk_div4) |-> $stable(frame_time))
    else $error("frame time changed at a clk_div4 edge");

  assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode || scan_en || scan_seen)
    $rose(clk_div4) |-> $stable(frame_seen))
    else $error("frame seen flag changed at a clk_div4 edge");
`endif

endmodule
