// Reference timer, aligner, output stage and configuration port

module frame_group (
  input  logic             clk_ref,
  input  logic             clk_div4,
  input  logic             rst_ref_n,
  input  logic             rst_div4_n,
  input  logic             frame_sync,
  input  logic [3:0]       smp_valid,
  input  logic [3:0]       smp_frame,
  input  logic [127:0]     lane_sample,
  input  logic             out_ready,
  input  logic [31:0]      cfg_in_data,
  input  logic             cfg_in_valid,
  input  logic             cfg_out_ready,
  input  logic [3:0][31:0] bus_rdata,
  output logic [47:0]      ref_time,
  output logic [3:0][15:0] ref_time_gray,
  output logic             active,
  output logic [3:0]       write_allow,
  output logic [3:0][10:0] lane_delay,
  output logic [3:0]       live,
  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic             out_frame,
  output logic [47:0]      out_timestamp,
  output logic             cfg_in_ready,
  output logic [31:0]      cfg_out_data,
  output logic             cfg_out_valid,
  output logic [3:0]       bus_sel,
  output logic             bus_write,
  output logic [3:0]       bus_addr,
  output logic [31:0]      bus_wdata
);

  logic [47:0]      frame_time;
  logic             frame_seen;
  logic [1:0]       align_state;
  logic             running;
  logic [45:0]      set_index;
  logic [3:0]       sample_valid;
  logic [3:0]       pending;
  logic             recovered;
  logic             enable;
  logic [3:0]       carrier_enable;
  logic [10:0]      read_delay;
  logic [3:0][10:0] offset;
  logic             recovered_clear;
  logic             drops_clear;
  logic [31:0]      drops;

  ref_timer u_ref_timer (
    .clk          (clk_ref),
    .rst_n        (rst_ref_n),
    .frame_sync   (frame_sync),
    .ref_time     (ref_time),
    .ref_time_gray(ref_time_gray),
    .frame_time   (frame_time),
    .frame_seen   (frame_seen)
  );

  align_ctrl u_align_ctrl (
    .clk            (clk_ref),
    .rst_n          (rst_ref_n),
    .ref_time       (ref_time),
    .enable         (enable),
    .carrier_enable (carrier_enable),
    .read_delay     (read_delay),
    .offset         (offset),
    .smp_valid      (smp_valid),
    .smp_frame      (smp_frame),
    .recovered_clear(recovered_clear),
    .state          (align_state),
    .active         (active),
    .running        (running),
    .write_allow    (write_allow),
    .lane_delay     (lane_delay),
    .set_index      (set_index),
    .sample_valid   (sample_valid),
    .live           (live),
    .pending        (pending),
    .recovered      (recovered)
  );

  out_stage u_out_stage (
    .clk          (clk_div4),
    .rst_n        (rst_div4_n),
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

  cfg_port u_cfg_port (
    .clk            (clk_div4),
    .rst_n          (rst_div4_n),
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
    .drops_clear    (drops_clear),
    .align_state    (align_state),
    .recovered      (recovered),
    .live           (live),
    .pending        (pending),
    .sample_valid   (sample_valid),
    .drops          (drops),
    .frame_time     (frame_time)
  );

endmodule
