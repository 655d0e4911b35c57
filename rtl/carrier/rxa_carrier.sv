// Carrier partition

module rxa_carrier #(
  parameter int TAPS = 5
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

  // Output k aims at reference time T_k - DELAY, in clk_ref periods
  localparam int DELAY         = 304;
  localparam int AFTER         = TAPS - 1 - (TAPS - 1) / 2;
  localparam int OUTPUT_DELAY  = TAPS % 2 == 1 ? TAPS + 2 : TAPS + 3;
  localparam int TARGET_OFFSET = DELAY - 2 * OUTPUT_DELAY - 2 - 4 * AFTER;

  logic        rx_clock;
  logic        rx_reset_n;
  logic        word_valid;
  logic [31:0] word;
  logic        frame_seen;
  logic        write_flush;
  logic        write_resetting;
  logic        overflow_request;
  logic        overflow_ack;
  logic        read_flush;
  logic        read_request;
  logic [1:0]  read_pending;
  logic        read_valid;
  logic [31:0] read_data;
  logic [8:0]  fill;
  logic        take_toggle;
  logic        head_valid;
  logic        head_frame;
  logic [13:0] head_tag;
  logic [15:0] head_i;
  logic [15:0] head_q;
  logic        feeder_flush;
  logic        feeder_full;
  logic        feeder_flushing;
  logic        div2_rising;
  logic        div4_rising;
  logic [1:0]  advance;
  logic [13:0] mu;
  logic        locked;
  logic        active;
  logic        measure_valid;
  logic [13:0] measure_tag;
  logic        underflow;
  logic        overflow;
  logic        enable;
  logic [31:0] rate_nom;
  logic [15:0] kp;
  logic [15:0] ki;
  logic [15:0] lock_threshold;
  logic [15:0] lock_count;
  logic [31:0] rate;
  logic [23:0] error;

  // Receive clock and reset, both on clk_ref in scan mode
  rxa_clock_mux u_rx_clk_mux (
    .clk_func   (rx_clk),
    .clk_test   (clk_ref),
    .select_test(scan_mode),
    .clk_out    (rx_clock)
  );

  rxa_reset_sync u_rx_reset_sync (
    .clk      (rx_clock),
    .rst_in_n (rx_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rx_reset_n)
  );

  rx_capture u_rx_capture (
    .clk          (rx_clock),
    .rst_n        (rx_reset_n),
    .ref_time_gray(ref_time_gray),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_frame     (rx_frame),
    .flush        (write_flush),
    .word_valid   (word_valid),
    .word         (word),
    .frame_seen   (frame_seen)
  );

  capture_buffer u_capture_buffer (
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .write_clk       (rx_clock),
    .write_rst_n     (rx_reset_n),
    .word_valid      (word_valid),
    .word            (word),
    .write_flush     (write_flush),
    .write_resetting (write_resetting),
    .overflow_request(overflow_request),
    .overflow_ack    (overflow_ack),
    .read_clk        (clk_ref),
    .read_rst_n      (rst_ref_n),
    .read_request    (read_request),
    .div4_rising     (div4_rising),
    .read_flush      (read_flush),
    .read_pending    (read_pending),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .fill            (fill)
  );

  // Discard every word that reaches the read side of a disabled carrier, which also holds its
  // window and loop in reset. The enable is a clk_div4 register read on clk_ref, a timed ratio path.
  assign feeder_flush = read_flush | ~enable;

  sample_feeder u_sample_feeder (
    .clk           (clk_ref),
    .rst_n         (rst_ref_n),
    .scan_en       (scan_en),
    .flush         (feeder_flush),
    .div2_rising   (div2_rising),
    .read_request  (read_request),
    .read_pending  (read_pending),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .take_toggle   (take_toggle),
    .head_valid    (head_valid),
    .head_frame    (head_frame),
    .head_tag      (head_tag),
    .head_i        (head_i),
    .head_q        (head_q),
    .full          (feeder_full),
    .flushing      (feeder_flushing)
  );

  farrow_interp #(
    .TAPS(TAPS)
  ) u_farrow_interp (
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

  rate_loop #(
    .TARGET_OFFSET(TARGET_OFFSET)
  ) u_rate_loop (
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
    .rx_resetting    (write_resetting),
    .rx_frame_seen   (frame_seen),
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

  // Chains are stitched in the layout
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // Check that the write pointer crosses as a Gray word. The check also stops while rx_rst_n is low,
  // because a simulation that starts with rx_rst_n low clears rx_reset_n only at the first rx_clock edge.
  assert property (@(posedge rx_clock) disable iff (!rx_rst_n || !rx_reset_n)
    !$past(write_flush) |-> $countones(u_capture_buffer.write_gray ^ $past(u_capture_buffer.write_gray)) <= 1)
    else $error("rxa_carrier: capture buffer write pointer Gray word changed in more than one bit");

  // Check that the window never takes from an empty queue. The take toggle is a clk_div2 register, so the
  // check waits for rst_div2_n too.
  assert property (@(posedge clk_ref) disable iff (!rst_ref_n || !rst_div2_n)
    u_sample_feeder.pop |-> u_sample_feeder.count != '0 || feeder_flushing)
    else $error("rxa_carrier: window took a sample that was not there");

  // Check that the capture buffer never overflows under a locked loop
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n) !(overflow && locked))
    else $error("rxa_carrier: capture buffer overflow while the loop is locked");

  // Check that clk_ref registers read on a divided clock hold across its rising edges. A change of the
  // clk_div2 toggle seen on clk_ref marks a clk_div2 edge one cycle back, and a rise of it a clk_div4 edge.
  property div2_edge_flagged;
    @(posedge clk_ref) disable iff (!rst_ref_n || !rst_div2_n)
    u_farrow_interp.phase_toggle != $past(u_farrow_interp.phase_toggle) |-> $past(div2_rising);
  endproperty

  property div4_edge_flagged;
    @(posedge clk_ref) disable iff (!rst_ref_n || !rst_div2_n || !rst_div4_n)
    u_farrow_interp.phase_toggle && !$past(u_farrow_interp.phase_toggle) |-> $past(div4_rising);
  endproperty

  property held_at_div2(logic [15:0] value);
    @(posedge clk_ref) disable iff (!rst_ref_n || !rst_div2_n)
    u_farrow_interp.phase_toggle != $past(u_farrow_interp.phase_toggle) |-> $stable(value);
  endproperty

  property held_at_div4(logic [15:0] value);
    @(posedge clk_ref) disable iff (!rst_ref_n || !rst_div2_n || !rst_div4_n)
    u_farrow_interp.phase_toggle && !$past(u_farrow_interp.phase_toggle) |-> $stable(value);
  endproperty

  assert property (div2_edge_flagged)
    else $error("rxa_carrier: clk_div2 rose at a clk_ref edge not flagged as one");

  assert property (div4_edge_flagged)
    else $error("rxa_carrier: clk_div4 rose at a clk_ref edge not flagged as one");

  assert property (held_at_div2(16'(u_sample_feeder.count)))
    else $error("rxa_carrier: feeder count changed at a clk_div2 edge");

  assert property (held_at_div2(16'(u_sample_feeder.flushing)))
    else $error("rxa_carrier: feeder flush changed at a clk_div2 edge");

  assert property (held_at_div2(16'(u_sample_feeder.entry_frame[0])))
    else $error("rxa_carrier: head frame flag changed at a clk_div2 edge");

  assert property (held_at_div2(16'(u_sample_feeder.entry_tag[0])))
    else $error("rxa_carrier: head tag changed at a clk_div2 edge");

  assert property (held_at_div2(u_sample_feeder.entry_i[0]))
    else $error("rxa_carrier: head I sample changed at a clk_div2 edge");

  assert property (held_at_div2(u_sample_feeder.entry_q[0]))
    else $error("rxa_carrier: head Q sample changed at a clk_div2 edge");

  assert property (held_at_div4(16'(u_rate_loop.expected)))
    else $error("rxa_carrier: expected time changed at a clk_div4 edge");

  assert property (held_at_div4(16'(fill)))
    else $error("rxa_carrier: fill level changed at a clk_div4 edge");

  // Check the loop latency of each tag that the phase detector uses first-hand. A tag taken at a
  // boundary (advance 2) reaches the window as a phase 6 clk_div2 edges later, and one taken as the
  // spare at the clk_div4 edge before the boundary 7 edges later. The bound is 12 edges, or 6 clk_div4
  // cycles. Each check also needs the detector, filter and NCO to have loaded in turn.
  localparam int LATENCY_LIMIT = 12;
  localparam int LATENCY_TAKEN = 6;
  localparam int LATENCY_SPARE = 7;

  assert property (@(posedge clk_div2) disable iff (!rst_div2_n || !rst_div4_n)
    $past(u_farrow_interp.output_now && u_farrow_interp.boundary_taken, LATENCY_TAKEN)
    && $past(active, 5) && $past(active, 3) && $past(active, 1) && active
    |-> u_farrow_interp.boundary && $past(u_rate_loop.error_valid, 3) && LATENCY_TAKEN <= LATENCY_LIMIT)
    else $error("rxa_carrier: loop latency over the bound for a tag taken at a boundary");

  assert property (@(posedge clk_div2) disable iff (!rst_div2_n || !rst_div4_n)
    $past(u_farrow_interp.spare_taken, LATENCY_SPARE)
    && $past(u_farrow_interp.output_now && u_farrow_interp.step != 2'd2, LATENCY_SPARE - 1)
    && $past(active, 5) && $past(active, 3) && $past(active, 1) && active
    |-> u_farrow_interp.boundary && $past(u_rate_loop.error_valid, 3) && LATENCY_SPARE <= LATENCY_LIMIT)
    else $error("rxa_carrier: loop latency over the bound for a tag taken as the spare");

endmodule
