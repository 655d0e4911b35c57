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

`ifndef SYNTHESIS
  // Arm the checks at the eighth edge of a reset with scan_en low, and disarm them at an edge
  // with scan_en high. Before the first, as from a random start, and from the second until the
  // next reset, the registers hold any value: scan_en opens every gate, and in the top's netlist
  // it shifts every flop, the dividers and reset synchronizers among them, so that a shift can
  // pulse the partition's resets. A reset of rst_n lasts at least 16 clk_ref edges.
  localparam int ARM_EDGES = 8;

  logic checks_armed = 1'b0;
  logic rx_checks_armed = 1'b0;
  int   reset_edges = 0;

  always_ff @(posedge clk_ref) begin
    if (scan_en || rst_ref_n) begin
      reset_edges <= 0;
    end else if (reset_edges < ARM_EDGES) begin
      reset_edges <= reset_edges + 1;
    end

    if (scan_en) begin
      checks_armed <= 1'b0;
    end else if (!rst_ref_n && reset_edges == ARM_EDGES - 1) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge rx_clock) begin
    if (!rx_rst_n) begin
      rx_checks_armed <= 1'b1;
    end
  end

  // Check that the write pointer crosses as a Gray word. The check also stops while rx_rst_n is low,
  // because a simulation that starts with rx_rst_n low clears rx_reset_n only at the first rx_clock edge.
  assert property (@(posedge rx_clock) disable iff (!rx_rst_n || !rx_reset_n || !rx_checks_armed)
    !$past(write_flush) |-> $countones(u_capture_buffer.write_gray ^ $past(u_capture_buffer.write_gray)) <= 1)
    else $error("rxa_carrier: capture buffer write pointer Gray word changed in more than one bit");

  // Check that the window never takes from an empty queue. The take toggle is a clk_div2 register, so the
  // check waits for rst_div2_n too. In scan mode the window reads the queue at every edge, where it moves.
  assert property (@(posedge clk_ref) disable iff (!rst_ref_n || !rst_div2_n || !checks_armed || scan_mode)
    u_sample_feeder.pop |-> u_sample_feeder.count != '0 || feeder_flushing)
    else $error("rxa_carrier: window took a sample that was not there");

  // Check that an overflow unlocks the loop
  assert property (@(posedge clk_div4) disable iff (!rst_div4_n || !checks_armed) overflow |=> !locked)
    else $error("rxa_carrier: loop still locked after a capture buffer overflow");

  // Check that clk_ref registers read on a divided clock hold across its rising edges. A change of the
  // clk_div2 toggle seen on clk_ref marks a clk_div2 edge one cycle back, and a rise of it a clk_div4 edge.
  // In scan mode every clk_ref edge is an edge of both divided clocks, so the checks are left out there.
  property div2_edge_flagged;
    @(posedge clk_ref) disable iff (!rst_ref_n || !rst_div2_n || !checks_armed || scan_mode)
    u_farrow_interp.phase_toggle != $past(u_farrow_interp.phase_toggle) |-> $past(div2_rising);
  endproperty

  property div4_edge_flagged;
    @(posedge clk_ref) disable iff (!rst_ref_n || !rst_div2_n || !rst_div4_n || !checks_armed || scan_mode)
    u_farrow_interp.phase_toggle && !$past(u_farrow_interp.phase_toggle) |-> $past(div4_rising);
  endproperty

  property held_at_div2(logic [15:0] value);
    @(posedge clk_ref) disable iff (!rst_ref_n || !rst_div2_n || !checks_armed || scan_mode || scan_en)
    u_farrow_interp.phase_toggle != $past(u_farrow_interp.phase_toggle) |-> $stable(value);
  endproperty

  property held_at_div4(logic [15:0] value);
    @(posedge clk_ref)
    disable iff (!rst_ref_n || !rst_div2_n || !rst_div4_n || !checks_armed || scan_mode || scan_en)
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

  // Follow each tag through the loop by its value. The check copies the tag from the feeder head at
  // the window's take, forms the error, the filter's update and the NCO step from it, and compares each
  // with the register that must hold it: the error where the filter updates, the rate and integrator
  // after the update, the NCO phase at the next clk_div4 edge and the mu and advance that the window
  // takes at the boundary after that. Only the filter's update is found by its valid flag, so a late
  // flag shows as latency and late data as a mismatch. A tag's latency counts at its first use in the
  // phase detector, and only while the window runs, since the fill waits for the feeder. The bound is
  // 12 clk_div2 edges, or 6 clk_div4 cycles. The loop's state is not defined in scan mode.
  localparam int     LATENCY_LIMIT   = 12;
  localparam int     IN_FLIGHT       = 8;
  localparam int     COARSE_ERROR    = 4096;
  localparam longint INTEGRATOR_MOST = (64'sd1 <<< 39) - 1;
  localparam longint RATE_MOST       = (64'sd1 <<< 31) - 1;

  // Integrator and rate after one update, in wide integers
  function automatic longint integrator_update(longint integrator, longint error, longint gain, logic held);
    longint sum;
    sum = integrator + gain * error * 16;
    if (held) begin
      return integrator;
    end else if (sum > INTEGRATOR_MOST) begin
      return INTEGRATOR_MOST;
    end else if (sum < -INTEGRATOR_MOST - 1) begin
      return -INTEGRATOR_MOST - 1;
    end
    return sum;
  endfunction

  function automatic longint rate_update(longint nominal, longint error, longint gain, longint integrator);
    longint sum;
    sum = nominal - gain * error * 16 - ((integrator + 128) >>> 8);
    if (sum < 0) begin
      return 0;
    end else if (sum > RATE_MOST) begin
      return RATE_MOST;
    end
    return sum;
  endfunction

  int                 edge_count = 0;
  logic [13:0]        spare_copy;
  int                 spare_time;
  logic               spare_fresh;
  logic               spare_known;
  logic               measured;
  logic [13:0]        measured_tag;
  logic [13:0]        measured_mu;
  int                 measured_time;
  logic               measured_counted;
  logic               measured_known;
  logic signed [21:0] flight_error   [IN_FLIGHT];
  int                 flight_time    [IN_FLIGHT];
  logic               flight_counted [IN_FLIGHT];
  logic               flight_known   [IN_FLIGHT];
  int                 flight_in = 0;
  int                 flight_out = 0;
  logic signed [21:0] head_error;
  logic signed [21:0] filter_input;
  logic               filter_coarse;
  longint             integrator_expected;
  logic               filter_done;
  logic [31:0]        filter_rate;
  logic signed [39:0] filter_integrator;
  logic               filter_forced;
  logic [1:0]         filter_forced_step;
  int                 filter_time;
  logic               filter_counted;
  logic [32:0]        phase_sum_expected;
  logic               phase_ready;
  logic [29:0]        phase_expected;
  logic [1:0]         advance_expected;
  logic               window_ready;
  logic [13:0]        mu_expected;
  int                 phase_time;
  logic               phase_counted;
  int                 latency;
  int                 latency_tags = 0;
  int                 latency_least = 0;
  int                 latency_most = 0;
  int                 data_compared = 0;
  logic               latency_tracked;

  assign latency_tracked = rst_div2_n && rst_div4_n && checks_armed && !scan_mode && !scan_en;

  // Take the RTL's error where the tag was taken before the check could copy it
  assign head_error    = flight_error[flight_out % IN_FLIGHT];
  assign filter_input  = flight_known[flight_out % IN_FLIGHT] ? head_error : $signed(error[21:0]);
  assign filter_coarse = !locked && (filter_input >= COARSE_ERROR || filter_input <= -COARSE_ERROR);

  assign integrator_expected = integrator_update(longint'(u_rate_loop.integrator), longint'(filter_input),
                                                 longint'(ki), filter_coarse);

  assign phase_sum_expected = {3'd0, u_rate_loop.phase} + {1'b0, filter_rate};
  assign latency            = edge_count - phase_time;

  // Sample the window and the loop before their registers move, at each clk_div2 edge
  always_ff @(posedge clk_div2) begin
    edge_count <= edge_count + 1;

    if (!latency_tracked) begin
      spare_fresh  <= 1'b0;
      spare_known  <= 1'b0;
      measured     <= 1'b0;
      flight_out   <= flight_in;
      filter_done  <= 1'b0;
      phase_ready  <= 1'b0;
      window_ready <= 1'b0;
    end else begin
      // Compare the mu that the interpolator took at the boundary before
      if (window_ready) begin
        assert (u_farrow_interp.mu_taken == mu_expected)
          else $error("rxa_carrier: loop window took mu %0d, the NCO step gives %0d", u_farrow_interp.mu_taken,
                      mu_expected);
      end
      window_ready <= 1'b0;

      // Copy each tag that the spare entry takes
      if (u_farrow_interp.spare_taken) begin
        spare_copy  <= head_tag;
        spare_time  <= edge_count;
        spare_fresh <= active;
        spare_known <= 1'b1;
      end

      if (u_farrow_interp.boundary) begin
        // Compare the NCO step and the window's advance with the update, and measure the latency
        if (phase_ready && active) begin
          assert (u_rate_loop.phase == phase_expected)
            else $error("rxa_carrier: loop NCO phase 0x%h, the rate of the update gives 0x%h", u_rate_loop.phase,
                        phase_expected);
          assert (u_farrow_interp.step == advance_expected)
            else $error("rxa_carrier: loop window advanced by %0d, the NCO step gives %0d", u_farrow_interp.step,
                        advance_expected);
          window_ready <= 1'b1;
          mu_expected  <= phase_expected[29:16];
          if (phase_counted) begin
            assert (latency <= LATENCY_LIMIT)
              else $error("rxa_carrier: loop latency of %0d clk_div2 edges from a tag to its phase, over %0d",
                          latency, LATENCY_LIMIT);
            latency_tags  <= latency_tags + 1;
            latency_least <= latency_tags == 0 || latency < latency_least ? latency : latency_least;
            latency_most  <= latency > latency_most ? latency : latency_most;
          end
        end
        phase_ready <= 1'b0;

        // Note the tag of each measured output, corrected back to sample n
        measured <= 1'b0;
        if (u_farrow_interp.output_now && !u_farrow_interp.starved && !u_farrow_interp.flush) begin
          measured    <= 1'b1;
          measured_mu <= mu;
          if (u_farrow_interp.step == 2'd2) begin
            measured_tag     <= head_tag;
            measured_time    <= edge_count;
            measured_counted <= 1'b1;
            measured_known   <= 1'b1;
          end else begin
            measured_tag     <= u_farrow_interp.step == 2'd1 ? spare_copy : spare_copy - 14'd4;
            measured_time    <= spare_time;
            measured_counted <= spare_fresh;
            measured_known   <= spare_known;
            spare_fresh      <= 1'b0;
          end
        end
      end else if (!active || !enable) begin
        // Drop the tags of a loop that restarts
        measured    <= 1'b0;
        flight_out  <= flight_in;
        filter_done <= 1'b0;
      end else begin
        // Form the error of the output measured at the boundary before, against T_k - D
        if (measured) begin
          assert (flight_in - flight_out < IN_FLIGHT)
            else $error("rxa_carrier: loop holds more than %0d measured tags", IN_FLIGHT);
          flight_error[flight_in % IN_FLIGHT]   <= $signed({measured_tag - u_rate_loop.expected, 8'd0})
                                                   + $signed({12'd0, measured_mu[13:4]});
          flight_time[flight_in % IN_FLIGHT]    <= measured_time;
          flight_counted[flight_in % IN_FLIGHT] <= measured_counted;
          flight_known[flight_in % IN_FLIGHT]   <= measured_known;
          flight_in                             <= flight_in + 1;
        end
        measured <= 1'b0;

        // Check the last update's result, then step the NCO by its rate
        filter_done <= 1'b0;
        if (filter_done) begin
          assert (rate == filter_rate && u_rate_loop.integrator == filter_integrator)
            else $error("rxa_carrier: loop filter loaded rate 0x%h and integrator 0x%h, the error gives 0x%h and 0x%h",
                        rate, u_rate_loop.integrator, filter_rate, filter_integrator);
          phase_ready      <= 1'b1;
          phase_expected   <= phase_sum_expected[29:0];
          advance_expected <= filter_forced ? filter_forced_step : phase_sum_expected[31:30];
          phase_time       <= filter_time;
          phase_counted    <= filter_counted;
          data_compared    <= data_compared + 1;
        end

        // Update the filter with the oldest error at each valid flag
        if (u_rate_loop.error_valid) begin
          assert (flight_in != flight_out)
            else $error("rxa_carrier: loop filter updated without a measured tag");
          assert (!flight_known[flight_out % IN_FLIGHT] || error == 24'(head_error))
            else $error("rxa_carrier: loop filter took error %0d, the tag taken at edge %0d gave %0d",
                        $signed(error), flight_time[flight_out % IN_FLIGHT], head_error);
          filter_done        <= 1'b1;
          filter_integrator  <= 40'(integrator_expected);
          filter_rate        <= 32'(rate_update(longint'(rate_nom), longint'(filter_input), longint'(kp),
                                                integrator_expected));
          filter_forced      <= filter_coarse;
          filter_forced_step <= filter_input < 0 ? 2'd2 : 2'd0;
          filter_time        <= flight_time[flight_out % IN_FLIGHT];
          filter_counted     <= flight_counted[flight_out % IN_FLIGHT];
          flight_out         <= flight_out + 1;
        end
      end
    end
  end

  // Report the latencies seen
  final begin
    $display("%m: loop latency of %0d tags from %0d to %0d clk_div2 edges, %0d updates followed to the window",
             latency_tags, latency_least, latency_most, data_compared);
  end
`endif

endmodule
