// Read side, window, rate loop and registers of one carrier

module loop_group (
  input  logic        clk_ref,
  input  logic        clk_div2,
  input  logic        clk_div4,
  input  logic        rst_ref_n,
  input  logic        rst_div2_n,
  input  logic        rst_div4_n,
  input  logic        scan_en,
  input  logic [15:0] ref_time_gray,
  input  logic        read_flush,
  input  logic [1:0]  read_pending,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic [8:0]  fill,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        rx_resetting,
  input  logic        rx_frame_seen,
  input  logic        overflow_request,
  output logic        read_request,
  output logic        div4_rising,
  output logic [31:0] smp_data,
  output logic        smp_valid,
  output logic        smp_frame,
  output logic [31:0] cfg_rdata,
  output logic        overflow_ack
);

  logic             enable;
  logic             feeder_flush;
  logic             take_toggle;
  logic             head_valid;
  logic             head_frame;
  logic [13:0]      head_tag;
  logic [15:0]      head_i;
  logic [15:0]      head_q;
  logic             feeder_full;
  logic             feeder_flushing;
  logic             div2_rising;
  logic [1:0]       advance;
  logic [13:0]      mu;
  logic             locked;
  logic             active;
  logic             measure_valid;
  logic [13:0]      measure_tag;
  logic             underflow;
  logic             overflow;
  logic [31:0]      rate_nom;
  logic [15:0]      kp;
  logic [15:0]      ki;
  logic [15:0]      lock_threshold;
  logic [15:0]      lock_count;
  logic [31:0]      rate;
  logic [23:0]      error;

  assign feeder_flush = read_flush | ~enable;

  sample_feeder u_sample_feeder (
    .clk         (clk_ref),
    .rst_n       (rst_ref_n),
    .scan_en     (scan_en),
    .flush       (feeder_flush),
    .div2_rising (div2_rising),
    .read_request(read_request),
    .read_pending(read_pending),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .take_toggle (take_toggle),
    .head_valid  (head_valid),
    .head_frame  (head_frame),
    .head_tag    (head_tag),
    .head_i      (head_i),
    .head_q      (head_q),
    .full        (feeder_full),
    .flushing    (feeder_flushing)
  );

  farrow_interp #(.TAPS(5)) u_farrow_interp (
    .clk          (clk_div2),
    .rst_n        (rst_div2_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_frame   (head_frame),
    .head_tag     (head_tag),
    .head_i       (head_i),
    .head_q       (head_q),
    .feeder_full  (feeder_full),
    .flush        (feeder_flushing),
    .take_toggle  (take_toggle),
    .advance      (advance),
    .mu           (mu),
    .locked       (locked),
    .active       (active),
    .measure_valid(measure_valid),
    .measure_tag  (measure_tag),
    .underflow    (underflow),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_frame    (smp_frame)
  );

  // Target offset of the partition's five taps
  rate_loop #(.TARGET_OFFSET(280)) u_rate_loop (
    .clk           (clk_div4),
    .rst_n         (rst_div4_n),
    .scan_en       (scan_en),
    .ref_clk       (clk_ref),
    .ref_time_gray (ref_time_gray),
    .active        (active),
    .measure_valid (measure_valid),
    .measure_tag   (measure_tag),
    .enable        (enable),
    .rate_nom      (rate_nom),
    .kp            (kp),
    .ki            (ki),
    .lock_threshold(lock_threshold),
    .lock_count    (lock_count),
    .overflow      (overflow),
    .underflow     (underflow),
    .div2_rising   (div2_rising),
    .div4_rising   (div4_rising),
    .advance       (advance),
    .mu            (mu),
    .locked        (locked),
    .rate          (rate),
    .error         (error)
  );

  carrier_regs u_carrier_regs (
    .clk             (clk_div4),
    .rst_n           (rst_div4_n),
    .scan_en         (scan_en),
    .cfg_sel         (cfg_sel),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .locked          (locked),
    .rate            (rate),
    .error           (error),
    .fill            (fill),
    .underflow       (underflow),
    .rx_resetting    (rx_resetting),
    .rx_frame_seen   (rx_frame_seen),
    .overflow_request(overflow_request),
    .overflow_ack    (overflow_ack),
    .enable          (enable),
    .rate_nom        (rate_nom),
    .kp              (kp),
    .ki              (ki),
    .lock_threshold  (lock_threshold),
    .lock_count      (lock_count),
    .overflow        (overflow)
  );

endmodule
