// Top-level testbench of frascati-rxa

`timescale 1ns/1ps

module rxa_tb;
  import rxa_tb_pkg::*;

  // run options
  string test_name   = "workload";
  int    seed        = 1;
  real   ref_period  = 8.138;
  real   watchdog_ns = 2.0e6;

  // Ports

  logic         clk_ref       = 1'b0;
  logic         rst_n         = 1'b1;
  logic         frame_sync    = 1'b0;
  logic [3:0]   rx_clk        = '0;
  logic [3:0]   rx_rst_n      = '0;
  logic [15:0]  rx_data [4]   = '{default: '0};
  logic [3:0]   rx_valid      = '0;
  logic [3:0]   rx_frame      = '0;
  logic         out_ready     = 1'b0;
  logic [31:0]  cfg_in_data   = '0;
  logic         cfg_in_valid  = 1'b0;
  logic         cfg_out_ready = 1'b1;
  logic         scan_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [23:0]  scan_in       = '0;

  wire          clk_div4_out;
  wire  [127:0] out_data;
  wire          out_valid;
  wire          out_frame;
  wire  [47:0]  out_timestamp;
  wire          cfg_in_ready;
  wire  [31:0]  cfg_out_data;
  wire          cfg_out_valid;
  wire  [23:0]  scan_out;

  rxa_top dut (
    .clk_ref      (clk_ref),
    .rst_n        (rst_n),
    .frame_sync   (frame_sync),
    .rx0_clk      (rx_clk[0]),
    .rx0_rst_n    (rx_rst_n[0]),
    .rx0_data     (rx_data[0]),
    .rx0_valid    (rx_valid[0]),
    .rx0_frame    (rx_frame[0]),
    .rx1_clk      (rx_clk[1]),
    .rx1_rst_n    (rx_rst_n[1]),
    .rx1_data     (rx_data[1]),
    .rx1_valid    (rx_valid[1]),
    .rx1_frame    (rx_frame[1]),
    .rx2_clk      (rx_clk[2]),
    .rx2_rst_n    (rx_rst_n[2]),
    .rx2_data     (rx_data[2]),
    .rx2_valid    (rx_valid[2]),
    .rx2_frame    (rx_frame[2]),
    .rx3_clk      (rx_clk[3]),
    .rx3_rst_n    (rx_rst_n[3]),
    .rx3_data     (rx_data[3]),
    .rx3_valid    (rx_valid[3]),
    .rx3_frame    (rx_frame[3]),
    .clk_div4_out (clk_div4_out),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_frame    (out_frame),
    .out_timestamp(out_timestamp),
    .cfg_in_data  (cfg_in_data),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_ready (cfg_in_ready),
    .cfg_out_data (cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Error reporting

  int errors      = 0;
  int error_limit = 60;
  real worst_between = 0.0;   // largest window delay difference between carriers
  real worst_drift   = 0.0;   // largest window delay change of one carrier
  real worst_curve   = 0.0;   // largest residual of the tone's recurrence

  // After scan_en has been high in function mode or in scan capture, the state is not defined
  // until rst_n asserts. Bench checks that fire in that time are counted apart and not judged.
  bit state_undefined = 1'b0;
  int unjudged        = 0;

  function automatic void fail(input string message);
    if (state_undefined) begin
      unjudged++;
      return;
    end
    errors++;
    if (errors <= error_limit) $display("%t ERROR %s", $realtime, message);
    if (errors == error_limit) $display("%t further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(input string message);
    $display("%t run %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_bench();
    note($sformatf("window delays: %0.2f ns largest difference between carriers, %0.2f ns largest change of one carrier",
                   worst_between, worst_drift));
    note($sformatf("largest residual of the tone's recurrence %0.1f LSB, largest magnitude error %0.1f LSB",
                   worst_curve, worst_magnitude));
    note($sformatf("%0d errors", errors));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      // Exit non-zero too, for simulators that ignore the verdict line
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  // Wait until an absolute time in ns
  task automatic wait_until(input real t_ns);
    real now;
    now = $realtime;
    if (t_ns > now) #(t_ns - now);
  endtask

  // Reference clock

  longint ref_edges     = 0;     // clk_ref rising edges so far
  real    last_ref_rise = -1.0;
  event   ref_tick;              // every clk_ref falling edge, after sampling
  event   div4_tick;             // the clk_ref falling edge after a clk_div4_out rise
  bit     bench_started = 1'b0;

  function automatic real ref_edge_time(input longint index);
    return ref_period * (real'(index) + 0.5);
  endfunction

  initial begin
    wait (bench_started);
    forever begin
      wait_until(ref_edge_time(ref_edges));
      last_ref_rise = $realtime;
      ref_edges++;
      clk_ref = 1'b1;
      wait_until(ref_edge_time(ref_edges - 1) + ref_period / 2.0);
      clk_ref = 1'b0;
    end
  end

  // Reset bookkeeping

  bit     port_judge        = 1'b0;  // reset has acted, outputs may be judged
  bit     clock_judge       = 1'b0;
  int     rst_cycles        = 0;     // clk_ref falling edges seen with rst_n low
  longint release_edge      = 0;     // index of the first clk_ref rise after rst_n release
  real    release_time      = 0.0;
  bit     wait_first_div4   = 1'b0;
  bit     reset_in_high     = 1'b0;  // rst_n fell during the present clk_div4_out high pulse
  bit     reset_in_low      = 1'b0;
  int     reset_count       = 0;

  // reference time of the design: ref_time x is at clk_ref rise x + time_base
  longint time_base         = 0;
  longint time_offset       = 0;     // time_base - release_edge, a design constant
  bit     time_offset_known = 1'b0;

  function automatic real ref_time_ns(input longint ref_time);
    return ref_edge_time(ref_time + time_base);
  endfunction

  // Macro access checks

  // The checks in tb/rxa_tb_checks.sv are bound to the SRAM macros and read these.
  // They are compiled only into the second bench of the top's sign-off configuration.
  bit          macro_checks        = 1'b0;   // set by the bound checks
  bit          access_judge        = 1'b0;   // rst_n has held the wrappers' enables low
  bit          bank_reads_expected = 1'b0;   // the aligner was seen in fill or run and is still enabled
  bit          show_accesses       = 1'b0;
  int          bank_reads   [4][4] = '{default: '{default: 0}};
  int          capture_writes  [4] = '{default: 0};
  logic [31:0] capture_first   [4] = '{default: '0};
  int          tag_lag_low         = 1 << 20;
  int          tag_lag_high        = -(1 << 20);
  int          bank_read_epoch     = 0;      // counts the disables and resets of the aligner
  int          disable_pending     = 0;

  initial begin
    show_accesses = $test$plusargs("accesses");
    wait (bench_started);
    wait (rst_n === 1'b0 && rst_cycles >= 2);
    access_judge = 1'b1;
  end

  // Receive sources

  typedef struct {
    real t;
    int  kind;     // 0 captured, 1 ignored by the design, 2 uncertain (near rst_n)
  } strobe_t;

  localparam int STROBE_CAPTURED = 0;
  localparam int STROBE_IGNORED  = 1;
  localparam int STROBE_UNSURE   = 2;

  real     rx_ppm        [4] = '{default: 0.0};
  real     rx_phase_ns   [4] = '{default: 0.0};
  real     rx_stream_at  [4] = '{default: 0.0};
  bit      rx_run        [4] = '{default: 1'b0};
  bit      rx_running    [4] = '{default: 1'b0};
  bit      rx_stream     [4] = '{default: 1'b0};
  int      rx_gap        [4] = '{default: 0};
  bit      rx_next_q     [4] = '{default: 1'b0};
  longint  rx_samples    [4] = '{default: 0};
  int      frame_samples [4] = '{default: 512};
  int      frame_shift   [4] = '{default: 0};
  bit      force_frame   [4] = '{default: 1'b0};
  bit      frame_periodic[4] = '{default: 1'b1};   // frame words every frame_samples samples
  int      frame_solo    [4] = '{default: 0};      // after a receive reset, the one frame word on this I word
  int      frame_countdown[4] = '{default: 0};
  int      rx_edges_up   [4] = '{default: 0};    // rx rises since rx_rst_n release
  real     tone_mhz      [4] = '{default: 0.1};
  real     tone_phase    [4] = '{default: 0.0};
  strobe_t strobes       [4][$];
  bit      rx_retune     [4] = '{default: 1'b0};   // take a new rate from the next cycle on

  // constant levels in place of the tone
  bit          level_mode       = 1'b0;
  logic [15:0] level_i      [4] = '{default: '0};
  logic [15:0] level_q      [4] = '{default: '0};
  logic [15:0] level_prev_i [4] = '{default: '0};
  logic [15:0] level_prev_q [4] = '{default: '0};
  int          level_between[4] = '{default: 0};
  longint      level_grace  [4] = '{default: 0};      // sets still in flight from the tone
  longint      level_sets   [4] = '{default: 0};

  // receive reset requests, served by the source at its falling edges
  bit      rx_rst_cmd       [4] = '{default: 1'b0};
  int      rx_rst_len       [4] = '{default: 8};
  bit      rx_rst_release_q [4] = '{default: 1'b0};
  bit      rx_rst_inject    [4] = '{default: 1'b0};
  bit      rx_rst_active    [4] = '{default: 1'b0};
  int      rx_rst_count     [4] = '{default: 0};
  real     rx_rst_fell_at   [4] = '{default: 0.0};
  real     rx_rst_rose_at   [4] = '{default: 0.0};

  for (genvar c = 0; c < 4; c++) begin : g_rx
    initial begin
      real    period;
      real    start;
      real    rise;
      longint cycle;
      bit     word_frame;
      wait (bench_started);
      forever begin
        wait (rx_run[c]);
        period = 2.0 * ref_period / (1.0 + rx_ppm[c] * 1.0e-6);
        start  = ref_edge_time(ref_edges + 1) + rx_phase_ns[c];
        cycle  = 0;
        rx_running[c] = 1'b1;
        word_frame = 1'b0;
        while (rx_run[c]) begin
          rise = $rtoi((start + real'(cycle) * period) * 1000.0 + 0.5) / 1000.0;
          wait_until(rise);
          rx_clk[c] = 1'b1;
          rx_rise(c, word_frame);
          wait_until(rise + period / 2.0);
          rx_clk[c] = 1'b0;
          rx_fall(c);
          cycle++;
          if (rx_retune[c]) begin
            start  = rise;
            cycle  = 1;
            period = 2.0 * ref_period / (1.0 + rx_ppm[c] * 1.0e-6);
            rx_retune[c] = 1'b0;
          end
          rise = $rtoi((start + real'(cycle) * period) * 1000.0 + 0.5) / 1000.0;
          rx_prepare(c, rise, word_frame);
        end
        rx_running[c] = 1'b0;
      end
    end
  end

  // Log a frame word at the rise that captures it
  task automatic rx_rise(input int c, input bit word_frame);
    int kind;
    if (rx_rst_n[c] === 1'b1) rx_edges_up[c]++;
    if (rx_rst_active[c]) rx_rst_count[c]++;
    if (word_frame && rx_valid[c]) begin
      kind = STROBE_CAPTURED;
      if (rx_rst_n[c] !== 1'b1 || rx_edges_up[c] <= 2) kind = STROBE_IGNORED;
      else if (rst_n !== 1'b1 || $realtime < release_time + 1000.0) kind = STROBE_UNSURE;
      strobes[c].push_back('{t: $realtime, kind: kind});
      if (strobes[c].size() > 256) void'(strobes[c].pop_front());
    end
  endtask

  // Serve receive reset requests at a falling edge
  task automatic rx_fall(input int c);
    bit odd_length;
    if (rx_rst_cmd[c] && !rx_rst_active[c]) begin
      odd_length = rx_rst_len[c][0];
      if (rx_rst_n[c] === 1'b0 || !rx_stream[c] || ((rx_next_q[c] ^ odd_length) == rx_rst_release_q[c])) begin
        if (rx_rst_n[c] === 1'b1) begin
          rx_rst_n[c] = 1'b0;
          rx_rst_fell_at[c] = $realtime;
          rx_reset_asserted(c);
        end
        rx_rst_cmd[c]    = 1'b0;
        rx_rst_active[c] = 1'b1;
        rx_rst_count[c]  = 0;
      end
    end else if (rx_rst_active[c] && rx_rst_count[c] >= rx_rst_len[c]) begin
      if (!rx_stream[c] || rx_next_q[c] == rx_rst_release_q[c]) begin
        rx_rst_n[c]       = 1'b1;
        rx_rst_active[c]  = 1'b0;
        rx_edges_up[c]    = 0;
        rx_rst_rose_at[c] = $realtime;
        if (rx_rst_inject[c]) force_frame[c] = 1'b1;
        if (frame_solo[c] > 0) begin
          frame_periodic[c]  = 1'b0;
          frame_countdown[c] = frame_solo[c];
        end
        rx_reset_released(c);
      end
    end
  endtask

  // Drive the word for the next rise, sampled at that rise's own time
  task automatic rx_prepare(input int c, input real rise, output bit word_frame);
    bit q_word;
    word_frame = 1'b0;
    if (!rx_stream[c] || rise < rx_stream_at[c] || rx_gap[c] > 0) begin
      if (rx_gap[c] > 0 && rx_stream[c] && rise >= rx_stream_at[c]) rx_gap[c]--;
      rx_valid[c] = 1'b0;
      rx_frame[c] = 1'b0;
      rx_data[c]  = 16'($urandom);
      return;
    end
    q_word = rx_next_q[c];
    if (!q_word) begin
      if (frame_periodic[c] && (rx_samples[c] + frame_shift[c]) % frame_samples[c] == 0) word_frame = 1'b1;
      if (frame_countdown[c] > 0) begin
        frame_countdown[c]--;
        if (frame_countdown[c] == 0) word_frame = 1'b1;
      end
      if (force_frame[c]) begin
        word_frame = 1'b1;
        force_frame[c] = 1'b0;
      end
      rx_samples[c]++;
    end
    rx_valid[c]  = 1'b1;
    rx_frame[c]  = word_frame;
    if (level_mode) rx_data[c] = q_word ? level_q[c] : level_i[c];
    else rx_data[c] = tone_word(tone_mhz[c], tone_phase[c], rise, q_word);
    rx_next_q[c] = !q_word;
  endtask

  // Start a receive clock and its stream
  task automatic rx_start(input int c, input real ppm, input real phase_ns, input real stream_delay_ns);
    rx_ppm[c]       = ppm;
    rx_phase_ns[c]  = phase_ns;
    rx_stream_at[c] = $realtime + stream_delay_ns;
    rx_stream[c]    = 1'b1;
    rx_run[c]       = 1'b1;
  endtask

  // Change a receive clock's rate, keeping its stream
  task automatic rx_retime(input int c, input real ppm);
    rx_run[c] = 1'b0;
    wait (!rx_running[c]);
    rx_ppm[c] = ppm;
    rx_run[c] = 1'b1;
  endtask

  // Request a receive reset and wait until it is released
  task automatic rx_reset(input int c, input int cycles, input bit release_on_q, input bit inject);
    rx_rst_len[c]       = cycles;
    rx_rst_release_q[c] = release_on_q;
    rx_rst_inject[c]    = inject;
    rx_rst_cmd[c]       = 1'b1;
    wait (!rx_rst_cmd[c]);
    wait (!rx_rst_active[c]);
  endtask

  // Bench model of registers it has written

  int  read_delay     = 64;
  int  lane_offset[4] = '{default: 0};
  bit  aligner_on     = 1'b0;
  bit  sets_forbidden = 1'b0;     // from rst_n until the aligner is first enabled
  real aligner_on_at  = 0.0;
  real aligner_off_at = 0.0;

  // Lane tracking

  localparam int LANE_DROPPED = 0;
  localparam int LANE_LIVE    = 1;
  localparam int FIT_SETS     = 256;

  int     lane_state      [4] = '{default: LANE_DROPPED};
  longint lane_changed    [4] = '{default: 0};       // set count at the last change
  bit     may_drop        [4] = '{default: 1'b0};
  longint drop_due        [4] = '{default: -1};
  bit     admit_block     [4] = '{default: 1'b0};
  longint hold_until      [4] = '{default: 0};
  bit     magnitude_only  [4] = '{default: 1'b0};    // during hold_until, still check the I/Q magnitude
  bit     admit_unjudged  [4] = '{default: 1'b0};    // an admission at a delay that the loop settings move
  real    epoch_at        [4] = '{default: 0.0};     // strobes before this can't admit
  int     lock_phase      [4] = '{default: 0};       // 0 unknown, 1 unlocked seen, 2 locked seen
  real    lock_seen_at    [4] = '{default: 0.0};
  bit     unlock_allowed  [4] = '{default: 1'b0};
  int     admissions      [4] = '{default: 0};
  int     parity_seen     [4] = '{default: 0};       // bit 0 even s0, bit 1 odd s0
  bit     admit_pending   [4] = '{default: 1'b0};
  real    admit_t         [4] = '{default: 0.0};
  int     lane_errors     [4] = '{default: 0};

  // delay fits
  bit     dref_known      [4] = '{default: 1'b0};
  real    dref_i          [4] = '{default: 0.0};
  real    dref_q          [4] = '{default: 0.0};
  real    last_fit_i      [4] = '{default: 0.0};
  longint last_fit_set    [4] = '{default: -1};
  int     fit_n           [4] = '{default: 0};
  real    fit_cc [4], fit_ss [4], fit_cs [4], fit_ic [4], fit_is [4], fit_qc [4], fit_qs [4];

  longint set_count       = 0;      // accepted sets
  bit     have_last_ts    = 1'b0;
  longint last_ts         = 0;
  longint bench_missing   = 0;      // sets missing from the timestamps since DROPS was cleared
  longint ready_low_total = 0;      // edges with out_ready low
  longint ready_low_mark [4] = '{default: 0};   // ready_low_total at the last four accepted sets
  int     ready_high_run  = 0;      // consecutive edges with out_ready high
  bit     lag_known       = 1'b0;
  longint lag_cycles      = 0;
  bit     frame_expected  [longint];
  bit     frame_keep_all  = 1'b0;
  int     frame_cutoff    = 0;       // moves the last reference time that counts for a set, to show the check fail
  int     frames_seen     = 0;
  bit [7:0] frame_positions = '0;
  real    first_set_at    = -1.0;
  bit     same_signal     = 1'b1;

  // last two samples of each lane for the recurrence check
  int     curve_count [4] = '{default: 0};
  longint curve_ts    [4] = '{default: 0};
  int     curve_i     [4][2];
  int     curve_q     [4][2];

  function automatic real omega(input int c);
    return 2.0 * PI * tone_mhz[c] * 1.0e-3;
  endfunction

  function automatic real tone_period(input int c);
    return 1.0e3 / tone_mhz[c];
  endfunction

  function automatic void fit_clear(input int c);
    fit_n[c]  = 0;
    fit_cc[c] = 0.0;
    fit_ss[c] = 0.0;
    fit_cs[c] = 0.0;
    fit_ic[c] = 0.0;
    fit_is[c] = 0.0;
    fit_qc[c] = 0.0;
    fit_qs[c] = 0.0;
  endfunction

  function automatic void lane_fail(input int c, input string message);
    lane_errors[c]++;
    if (lane_errors[c] <= 5) fail($sformatf("lane %0d: %s", c, message));
  endfunction

  // Forget every lane on a reset of the top
  function automatic void lanes_reset_all();
    for (int c = 0; c < 4; c++) begin
      lane_state[c]   = LANE_DROPPED;
      lane_changed[c] = set_count;
      drop_due[c]     = -1;
      lock_phase[c]   = 0;
      admit_pending[c] = 1'b0;
      fit_clear(c);
    end
    have_last_ts = 1'b0;
    lag_known    = 1'b0;
    frame_expected.delete();
  endfunction

  // Mark a carrier disturbed: it may drop, unlock, and must be admitted again
  function automatic void lane_disturb(input int c, input bit must_drop, input int due_sets);
    may_drop[c]       = 1'b1;
    unlock_allowed[c] = 1'b1;
    lock_phase[c]     = 0;
    if (must_drop && lane_state[c] == LANE_LIVE) drop_due[c] = set_count + due_sets;
  endfunction

  // Fit the lane's delay over a window and compare with its reference
  function automatic void fit_finish(input int c);
    real det;
    real ai, bi, aq, bq;
    real di, dq, amp_i, amp_q, rel_i, rel_q, period, shift;
    period = tone_period(c);
    det = fit_cc[c] * fit_ss[c] - fit_cs[c] * fit_cs[c];
    if (det <= 0.0) begin
      fit_clear(c);
      return;
    end
    ai = (fit_ic[c] * fit_ss[c] - fit_is[c] * fit_cs[c]) / det;
    bi = (fit_is[c] * fit_cc[c] - fit_ic[c] * fit_cs[c]) / det;
    aq = (fit_qc[c] * fit_ss[c] - fit_qs[c] * fit_cs[c]) / det;
    bq = (fit_qs[c] * fit_cc[c] - fit_qc[c] * fit_cs[c]) / det;
    amp_i = $sqrt(ai * ai + bi * bi);
    amp_q = $sqrt(aq * aq + bq * bq);
    di = $atan2(bi, ai) / omega(c);
    dq = $atan2(-aq, bq) / omega(c);
    shift = 4.0 * real'(lane_offset[c]) * ref_period;
    rel_i = wrap_delay(di - shift, period);
    rel_q = wrap_delay(dq - shift, period);
    if ($test$plusargs("windows")) note($sformatf("carrier %0d window delay %0.2f ns", c, rel_i));
    fit_clear(c);

    // Allow 1% of gain error, far above the interpolator's droop at these tones
    if (amp_i < 0.99 * TONE_AMPLITUDE || amp_i > 1.01 * TONE_AMPLITUDE ||
        amp_q < 0.99 * TONE_AMPLITUDE || amp_q > 1.01 * TONE_AMPLITUDE)
      lane_fail(c, $sformatf("fitted amplitude I %0.1f Q %0.1f, expected %0.1f", amp_i, amp_q, TONE_AMPLITUDE));

    // Q may be tagged with its own time or its I word's, one rx period apart
    if (wrap_ns(rel_i - rel_q, period) > 2.0 * ref_period + ACCURACY_NS ||
        wrap_ns(rel_i - rel_q, period) < -(2.0 * ref_period + ACCURACY_NS))
      lane_fail(c, $sformatf("I delay %0.2f ns and Q delay %0.2f ns differ by more than an rx period", rel_i, rel_q));

    if (!dref_known[c]) begin
      dref_known[c] = 1'b1;
      dref_i[c] = rel_i;
      dref_q[c] = rel_q;
      note($sformatf("carrier %0d follows its input at %0.2f ns (I) and %0.2f ns (Q) before the timestamp", c, rel_i, rel_q));
      for (int other = 0; other < 4; other++) begin
        if (other != c && dref_known[other] && tone_mhz[other] == tone_mhz[c]) begin
          if (wrap_ns(dref_i[c] - dref_i[other], period) > ACCURACY_NS ||
              wrap_ns(dref_i[c] - dref_i[other], period) < -ACCURACY_NS)
            fail($sformatf("carriers %0d and %0d are %0.2f ns apart, more than %0.2f ns",
                           c, other, wrap_ns(dref_i[c] - dref_i[other], period), ACCURACY_NS));
        end
      end
    end else begin
      if (wrap_ns(rel_i - dref_i[c], period) > worst_drift) worst_drift = wrap_ns(rel_i - dref_i[c], period);
      if (-wrap_ns(rel_i - dref_i[c], period) > worst_drift) worst_drift = -wrap_ns(rel_i - dref_i[c], period);
      if (wrap_ns(rel_i - dref_i[c], period) > ACCURACY_NS || wrap_ns(rel_i - dref_i[c], period) < -ACCURACY_NS ||
          wrap_ns(rel_q - dref_q[c], period) > ACCURACY_NS || wrap_ns(rel_q - dref_q[c], period) < -ACCURACY_NS)
        lane_fail(c, $sformatf("delay moved from %0.2f to %0.2f ns (I), %0.2f to %0.2f ns (Q)",
                               dref_i[c], rel_i, dref_q[c], rel_q));
    end

    // compare with other carriers' windows that ended recently
    for (int other = 0; other < 4; other++) begin
      if (other != c && last_fit_set[other] >= 0 && set_count - last_fit_set[other] < FIT_SETS) begin
        if (rel_i - last_fit_i[other] > worst_between) worst_between = rel_i - last_fit_i[other];
        if (last_fit_i[other] - rel_i > worst_between) worst_between = last_fit_i[other] - rel_i;
        if (rel_i - last_fit_i[other] > ACCURACY_NS || rel_i - last_fit_i[other] < -ACCURACY_NS)
          fail($sformatf("carrier %0d window delay %0.2f ns against carrier %0d's %0.2f ns", c, rel_i, other, last_fit_i[other]));
      end
    end
    last_fit_i[c]   = rel_i;
    last_fit_set[c] = set_count;

    if (admit_pending[c]) check_admission(c);
  endfunction

  // Lane probe: the first sets after an admission, judged against a delay fitted afterwards

  // With both gains at 0 the sampling step is RATE_NOM in every output, so a live lane keeps one
  // delay that moves by (1 - RATE_NOM) x 4 clk_ref periods an output. For RATE_NOM 0x3FFF0000 that
  // is 0.53 ns over the probe's 272 sets, and 1 ns covers it and the fit's own error. Every set,
  // the first one included, must match the tone fitted over the last 256 within that time error
  // at the tone's slope, plus twice the interpolator's rounding.
  localparam int  PROBE_FIRST = 16;
  localparam int  PROBE_SETS  = PROBE_FIRST + FIT_SETS;
  localparam real PROBE_NS    = 1.0;

  typedef struct {
    real t;
    int  yi;
    int  yq;
  } probe_t;

  bit     probe_on   [4] = '{default: 1'b0};
  bit     probe_done [4] = '{default: 1'b0};
  real    probe_worst[4] = '{default: 0.0};
  probe_t probe_sets [4][$];

  function automatic void probe_take(input int c, input real t_set, input int yi, input int yq);
    if (lane_state[c] != LANE_LIVE) begin
      probe_sets[c].delete();
      return;
    end
    probe_sets[c].push_back('{t: t_set, yi: yi, yq: yq});
    if (probe_sets[c].size() < PROBE_SETS) return;
    probe_on[c]   = 1'b0;
    probe_done[c] = 1'b1;
    probe_judge(c);
  endfunction

  function automatic void probe_judge(input int c);
    real cc, ss, cs, ic, is, qc, qs, det, ai, bi, aq, bq, angle, expect_i, expect_q, tol, w, error;
    int  bad;
    w = omega(c);
    cc = 0.0; ss = 0.0; cs = 0.0; ic = 0.0; is = 0.0; qc = 0.0; qs = 0.0;
    for (int k = PROBE_FIRST; k < PROBE_SETS; k++) begin
      angle = w * probe_sets[c][k].t + tone_phase[c];
      cc += $cos(angle) * $cos(angle);
      ss += $sin(angle) * $sin(angle);
      cs += $cos(angle) * $sin(angle);
      ic += real'(probe_sets[c][k].yi) * $cos(angle);
      is += real'(probe_sets[c][k].yi) * $sin(angle);
      qc += real'(probe_sets[c][k].yq) * $cos(angle);
      qs += real'(probe_sets[c][k].yq) * $sin(angle);
    end
    det = cc * ss - cs * cs;
    ai = (ic * ss - is * cs) / det;
    bi = (is * cc - ic * cs) / det;
    aq = (qc * ss - qs * cs) / det;
    bq = (qs * cc - qc * cs) / det;
    bad = 0;
    for (int k = 0; k < PROBE_SETS; k++) begin
      angle = w * probe_sets[c][k].t + tone_phase[c];
      expect_i = ai * $cos(angle) + bi * $sin(angle);
      expect_q = aq * $cos(angle) + bq * $sin(angle);
      tol = TONE_AMPLITUDE * w * PROBE_NS + 2.0 * INTERP_LSB;
      error = real'(probe_sets[c][k].yi) - expect_i;
      if (error < 0.0) error = -error;
      if (real'(probe_sets[c][k].yq) - expect_q > error) error = real'(probe_sets[c][k].yq) - expect_q;
      if (expect_q - real'(probe_sets[c][k].yq) > error) error = expect_q - real'(probe_sets[c][k].yq);
      if (error > probe_worst[c]) probe_worst[c] = error;
      if (error > tol) begin
        bad++;
        if (bad <= 3)
          lane_fail(c, $sformatf("live set %0d after admission at %0.1f ns: I %0d Q %0d, the tone fitted over the next %0d sets gives %0.1f %0.1f, allowed %0.1f",
                                 k, probe_sets[c][k].t, probe_sets[c][k].yi, probe_sets[c][k].yq, FIT_SETS, expect_i, expect_q, tol));
      end
    end
    note($sformatf("carrier %0d: %0d live sets from its admission on, within %0.1f LSB of the tone fitted over the last %0d",
                   c, PROBE_SETS, probe_worst[c], FIT_SETS));
    probe_sets[c].delete();
  endfunction

  // The first live sample must follow a frame word captured after the carrier's last disturbance
  function automatic void check_admission(input int c);
    real represented;
    int  match;
    real match_t;
    admit_pending[c] = 1'b0;
    represented = admit_t[c] - (dref_i[c] + 4.0 * real'(lane_offset[c]) * ref_period);
    match = -1;
    match_t = 0.0;
    for (int k = 0; k < strobes[c].size(); k++) begin
      if (represented - strobes[c][k].t >= -ACCURACY_NS &&
          represented - strobes[c][k].t <= 8.0 * ref_period + ACCURACY_NS) begin
        match = k;
        match_t = strobes[c][k].t;
      end
    end
    if (match < 0) begin
      string nearby;
      nearby = "";
      for (int k = 0; k < strobes[c].size(); k++)
        if (strobes[c][k].t > represented - 40000.0 && strobes[c][k].t < represented + 40000.0)
          nearby = {nearby, $sformatf(" %0.1f", strobes[c][k].t)};
      lane_fail(c, $sformatf("first live sample represents %0.1f ns, which follows no frame word (frame words at%s)", represented, nearby));
      return;
    end
    if (strobes[c][match].kind == STROBE_IGNORED)
      lane_fail(c, $sformatf("admitted at the frame word of %0.1f ns, which must be ignored", match_t));
    if (match_t < epoch_at[c])
      lane_fail(c, $sformatf("admitted at the frame word of %0.1f ns, before its reset ended", match_t));
    for (int k = 0; k < strobes[c].size(); k++) begin
      if (strobes[c][k].kind == STROBE_CAPTURED && strobes[c][k].t > epoch_at[c] &&
          strobes[c][k].t < match_t && lock_phase[c] == 2 && strobes[c][k].t > lock_seen_at[c])
        lane_fail(c, $sformatf("frame word of %0.1f ns came after lock but admission waited for %0.1f ns",
                               strobes[c][k].t, match_t));
    end
    note($sformatf("carrier %0d admitted at the frame word of %0.1f ns", c, match_t));
  endfunction

  // Check one accepted set
  function automatic void process_set(input logic [127:0] data, input logic [47:0] ts, input logic frame);
    longint delta;
    longint missing;
    longint now_ref;
    longint lag;
    real    t_set;
    int     yi [4];
    int     yq [4];
    bit     checked [4];
    set_count++;

    if ($isunknown(data) || $isunknown(ts) || $isunknown(frame)) begin
      fail("accepted set has unknown bits");
      return;
    end

    // timestamps step by 4, gaps only after out_ready was low
    if (ts[1:0] != 2'b00) fail($sformatf("timestamp %0d is not a multiple of 4", ts));
    if (have_last_ts) begin
      delta = longint'(ts) - last_ts;
      if (delta <= 0 || delta % 4 != 0) fail($sformatf("timestamp %0d follows %0d", ts, last_ts));
      else begin
        missing = delta / 4 - 1;
        // A set dropped during a stall shows up to three accepted sets later, behind the two held ones
        if (missing > 0 && missing > ready_low_total - ready_low_mark[3])
          fail($sformatf("%0d sets missing before timestamp %0d, out_ready was low at %0d edges",
                         missing, ts, ready_low_total - ready_low_mark[3]));
        bench_missing += missing;
      end
    end
    if (!have_last_ts && first_set_at < 0.0) first_set_at = $realtime;
    have_last_ts = 1'b1;
    last_ts = longint'(ts);
    for (int k = 3; k > 0; k--) ready_low_mark[k] = ready_low_mark[k - 1];
    ready_low_mark[0] = ready_low_total;

    // distance of the read index behind the write index
    now_ref = ref_edges - 1 - time_base;
    lag = now_ref - longint'(ts);
    if (ready_high_run >= 8 && time_offset_known) begin
      if (!lag_known) begin
        lag_known = 1'b1;
        lag_cycles = lag;
        note($sformatf("sets leave %0d clk_ref cycles after their timestamp, READ_DELAY %0d", lag, read_delay));
      end
      // R trails the last sample accepted before the output stage takes the set by
      // READ_DELAY, and the set leaves at the next edge. Allow 4 for the sample
      // window, 4 for that edge and 8 more for the output stage's own registers.
      if (lag < 4 * read_delay || lag > 4 * read_delay + 16)
        fail($sformatf("set with timestamp %0d leaves %0d cycles late, READ_DELAY %0d", ts, lag, read_delay));
    end

    // frame strobe placement
    if (time_offset_known) begin
      if (frame !== (frame_expected.exists(longint'(ts) >> 2) ? 1'b1 : 1'b0))
        fail($sformatf("out_frame %0b on the set with timestamp %0d", frame, ts));
      if (frame) frames_seen++;
    end

    t_set = ref_time_ns(longint'(ts));
    for (int c = 0; c < 4; c++) begin
      yi[c] = int'($signed(data[32 * c + 16 +: 16]));
      yq[c] = int'($signed(data[32 * c +: 16]));
      checked[c] = 1'b0;

      if (drop_due[c] >= 0 && set_count > drop_due[c] && lane_state[c] == LANE_LIVE) begin
        lane_fail(c, "still carries samples after its carrier was dropped");
        drop_due[c] = -1;
      end

      if (lane_state[c] == LANE_DROPPED) begin
        if (yi[c] != 0 || yq[c] != 0) begin
          if (admit_block[c]) lane_fail(c, "carries samples while its carrier can't be admitted");
          lane_state[c]   = LANE_LIVE;
          lane_changed[c] = set_count;
          drop_due[c]     = -1;
          admissions[c]++;
          admit_t[c] = t_set;
          admit_pending[c] = 1'b1;
          parity_seen[c] |= (((longint'(ts) >> 2) - lane_offset[c]) % 2 == 0) ? 1 : 2;
          if (lock_phase[c] == 1) lane_fail(c, "went live before its loop was seen locked");
          note($sformatf("carrier %0d live from timestamp %0d (s0 %0s)", c, ts,
                         (((longint'(ts) >> 2) - lane_offset[c]) % 2 == 0) ? "even" : "odd"));
          fit_clear(c);
          if (admit_unjudged[c]) admit_pending[c] = 1'b0;
          else if (dref_known[c]) check_admission(c);
        end
      end else if (yi[c] == 0 && yq[c] == 0) begin
        if (!may_drop[c]) lane_fail(c, "dropped with no cause");
        else note($sformatf("carrier %0d dropped at timestamp %0d", c, ts));
        lane_state[c]   = LANE_DROPPED;
        lane_changed[c] = set_count;
        drop_due[c]     = -1;
        fit_clear(c);
      end else if (level_mode) begin
        check_level(c, yi[c], yq[c]);
      end else if (set_count >= hold_until[c]) begin
        checked[c] = 1'b1;
        check_magnitude(c, longint'(ts), yi[c], yq[c]);
        check_lane(c, t_set, yi[c], yq[c]);
      end else if (magnitude_only[c]) begin
        check_magnitude(c, longint'(ts), yi[c], yq[c]);
      end
      if (probe_on[c]) probe_take(c, t_set, yi[c], yq[c]);
    end

    // consecutive samples of a lane follow the tone's recurrence
    for (int c = 0; c < 4; c++) begin
      if (checked[c]) check_curve(c, longint'(ts), yi[c], yq[c]);
      else curve_count[c] = 0;
    end

    // lanes that carry one signal agree at one reference time
    if (same_signal) begin
      for (int c = 1; c < 4; c++) begin
        for (int ref_lane = 0; ref_lane < c; ref_lane++) begin
          if (checked[c] && checked[ref_lane] && lane_offset[c] == lane_offset[ref_lane]) begin
            compare_lanes(c, ref_lane, t_set, yi, yq);
            break;
          end
        end
      end
    end
  endfunction

  // A tone sampled every 4 clk_ref periods obeys y[k+1] + y[k-1] = 2 cos(4 w T) y[k]. The loop
  // moves the sampling instants so slowly that the residual stays within what one change of
  // the sampling step and the rounding of three samples give, far below the lane tolerance.
  function automatic void check_curve(input int c, input longint ts, input int yi, input int yq);
    real w, gain, residual_i, residual_q, tol;
    if (curve_count[c] > 0 && ts != curve_ts[c] + 4) curve_count[c] = 0;
    if (curve_count[c] >= 2) begin
      w = omega(c);
      gain = 2.0 * $cos(w * 4.0 * ref_period);
      residual_i = real'(yi) + real'(curve_i[c][1]) - gain * real'(curve_i[c][0]);
      residual_q = real'(yq) + real'(curve_q[c][1]) - gain * real'(curve_q[c][0]);
      tol = TONE_AMPLITUDE * w * STEP_CHANGE_PERIODS * ref_period + 4.0 * INTERP_LSB;
      if (residual_i < 0.0) residual_i = -residual_i;
      if (residual_q < 0.0) residual_q = -residual_q;
      if (residual_i > worst_curve) worst_curve = residual_i;
      if (residual_q > worst_curve) worst_curve = residual_q;
      if (residual_i > tol || residual_q > tol)
        lane_fail(c, $sformatf("timestamp %0d breaks the tone's recurrence by %0.1f (I) and %0.1f (Q), allowed %0.1f",
                               ts, residual_i, residual_q, tol));
    end
    curve_i[c][1] = curve_i[c][0];
    curve_q[c][1] = curve_q[c][0];
    curve_i[c][0] = yi;
    curve_q[c][0] = yq;
    curve_ts[c]   = ts;
    if (curve_count[c] < 2) curve_count[c]++;
  endfunction

  // I and Q are interpolated at one instant, whatever the loop's phase error. The Q word is
  // sampled one rx period after its I word, so Q is the tone's sine an angle b later, and
  // (Q - I sin b) / cos b with I gives the tone's amplitude at any instant.
  real worst_magnitude = 0.0;

  function automatic void check_magnitude(input int c, input longint ts, input int yi, input int yq);
    real angle, sine, magnitude, error;
    angle = omega(c) * 2.0 * ref_period / (1.0 + rx_ppm[c] * 1.0e-6);
    sine = (real'(yq) - real'(yi) * $sin(angle)) / $cos(angle);
    magnitude = $sqrt(real'(yi) * real'(yi) + sine * sine);
    error = magnitude - TONE_AMPLITUDE;
    if (error < 0.0) error = -error;
    if (error > worst_magnitude) worst_magnitude = error;
    if (error > 2.0 * INTERP_LSB)
      lane_fail(c, $sformatf("timestamp %0d: I %0d Q %0d have magnitude %0.1f, expected %0.1f +- %0.1f",
                             ts, yi, yq, magnitude, TONE_AMPLITUDE, 2.0 * INTERP_LSB));
  endfunction

  // Compare a lane with the ideal signal at its measured delay
  function automatic void check_lane(input int c, input real t_set, input int yi, input int yq);
    real w, phase_i, phase_q, expect_i, expect_q, tol_i, tol_q, shift, curvature;
    real angle;
    w = omega(c);
    angle = w * t_set + tone_phase[c];
    fit_cc[c] += $cos(angle) * $cos(angle);
    fit_ss[c] += $sin(angle) * $sin(angle);
    fit_cs[c] += $cos(angle) * $sin(angle);
    fit_ic[c] += real'(yi) * $cos(angle);
    fit_is[c] += real'(yi) * $sin(angle);
    fit_qc[c] += real'(yq) * $cos(angle);
    fit_qs[c] += real'(yq) * $sin(angle);
    fit_n[c]++;

    if (dref_known[c]) begin
      shift = 4.0 * real'(lane_offset[c]) * ref_period;
      phase_i = angle - w * (dref_i[c] + shift);
      phase_q = angle - w * (dref_q[c] + shift);
      expect_i = TONE_AMPLITUDE * $cos(phase_i);
      expect_q = TONE_AMPLITUDE * $sin(phase_q);
      curvature = TONE_AMPLITUDE * w * w * ACCURACY_NS * ACCURACY_NS / 2.0;
      tol_i = TONE_AMPLITUDE * w * ACCURACY_NS * ($sin(phase_i) < 0.0 ? -$sin(phase_i) : $sin(phase_i)) + curvature + INTERP_LSB;
      tol_q = TONE_AMPLITUDE * w * ACCURACY_NS * ($cos(phase_q) < 0.0 ? -$cos(phase_q) : $cos(phase_q)) + curvature + INTERP_LSB;
      if (real'(yi) - expect_i > tol_i || expect_i - real'(yi) > tol_i ||
          real'(yq) - expect_q > tol_q || expect_q - real'(yq) > tol_q)
        lane_fail(c, $sformatf("at %0.1f ns I %0d Q %0d, expected %0.1f +- %0.1f and %0.1f +- %0.1f",
                               t_set, yi, yq, expect_i, tol_i, expect_q, tol_q));
    end

    if (fit_n[c] >= FIT_SETS) fit_finish(c);
  endfunction

  // A constant input must come out exactly, give or take the final rounding. A change of level
  // spreads over the interpolator taps, and 8 sets are allowed for it.
  function automatic bit near(input int value, input logic [15:0] level);
    return value - int'($signed(level)) <= 1 && int'($signed(level)) - value <= 1;
  endfunction

  function automatic void check_level(input int c, input int yi, input int yq);
    if (set_count < level_grace[c]) return;
    level_sets[c]++;
    if ((near(yi, level_i[c]) && near(yq, level_q[c])) || (near(yi, level_prev_i[c]) && near(yq, level_prev_q[c]))) begin
      level_between[c] = 0;
    end else begin
      level_between[c]++;
      if (level_between[c] > 8)
        lane_fail(c, $sformatf("I %0d Q %0d, expected the levels %0d %0d or %0d %0d", yi, yq,
                               $signed(level_i[c]), $signed(level_q[c]), $signed(level_prev_i[c]), $signed(level_prev_q[c])));
    end
  endfunction

  // Compare two lanes that carry the same signal
  function automatic void compare_lanes(input int c, input int ref_lane, input real t_set, input int yi [4], input int yq [4]);
    real w, phase, tol_i, tol_q, curvature;
    w = omega(c);
    phase = w * (t_set - dref_i[ref_lane] - 4.0 * real'(lane_offset[c]) * ref_period) + tone_phase[c];
    curvature = TONE_AMPLITUDE * w * w * ACCURACY_NS * ACCURACY_NS / 2.0;
    tol_i = TONE_AMPLITUDE * w * ACCURACY_NS * ($sin(phase) < 0.0 ? -$sin(phase) : $sin(phase)) + curvature + 2.0 * INTERP_LSB;
    tol_q = TONE_AMPLITUDE * w * ACCURACY_NS * ($cos(phase) < 0.0 ? -$cos(phase) : $cos(phase)) + curvature + 2.0 * INTERP_LSB;
    if (!dref_known[ref_lane]) begin
      tol_i = TONE_AMPLITUDE * w * ACCURACY_NS + curvature + 2.0 * INTERP_LSB;
      tol_q = tol_i;
    end
    if (real'(yi[c] - yi[ref_lane]) > tol_i || real'(yi[ref_lane] - yi[c]) > tol_i ||
        real'(yq[c] - yq[ref_lane]) > tol_q || real'(yq[ref_lane] - yq[c]) > tol_q)
      lane_fail(c, $sformatf("at %0.1f ns I %0d Q %0d against lane %0d's I %0d Q %0d, allowed %0.1f and %0.1f",
                             t_set, yi[c], yq[c], ref_lane, yi[ref_lane], yq[ref_lane], tol_i, tol_q));
  endfunction

  // Port sampling at clk_ref falling edges

  logic         pre_div4 = 1'b0;
  logic [127:0] pre_data;
  logic         pre_valid;
  logic         pre_frame;
  logic [47:0]  pre_ts;
  logic         pre_in_ready;
  logic         pre_out_valid;
  logic [31:0]  pre_out_data;
  logic         pre_sync     = 1'b0;
  bit           frame_armed  = 1'b0;

  bit           hold_set     = 1'b0;
  logic [127:0] hold_data;
  logic [47:0]  hold_ts;
  logic         hold_frame;
  bit           hold_resp    = 1'b0;
  logic [31:0]  hold_resp_data;

  longint       div4_edges   = 0;
  longint       measure_edges = 0;
  longint       measure_sets  = 0;
  bit           measuring    = 1'b0;

  // configuration port state
  bit           cfg_in_last     = 1'b0;
  int           cfg_resp_words  = 0;     // words the packet in flight will be answered with
  int           cfg_await       = 0;
  bit           cfg_taken       = 1'b0;
  logic [31:0]  cfg_resp_q [$];
  longint       cfg_taken_edge  = 0;
  bit           cfg_answering   = 1'b0;
  longint       cfg_latency     = -1;

  always @(negedge clk_ref) begin
    logic cur_div4;
    cur_div4 = clk_div4_out;

    if (rst_n === 1'b0) begin
      rst_cycles++;
      if (port_judge) begin
        if (out_valid !== 1'b0) fail("out_valid is not low during rst_n");
        if (cfg_in_ready !== 1'b0) fail("cfg_in_ready is not low during rst_n");
        if (cfg_out_valid !== 1'b0) fail("cfg_out_valid is not low during rst_n");
      end
      if (clock_judge && rst_cycles >= 8 && cur_div4 !== 1'b0)
        fail($sformatf("clk_div4_out has not stopped low %0d cycles into rst_n", rst_cycles));
    end

    // No frame strobe, with or without a set, before a frame_sync rising edge since rst_n
    if (rst_n !== 1'b1) begin
      frame_armed = 1'b0;
    end else begin
      if (pre_sync === 1'b0 && frame_sync === 1'b1) frame_armed = 1'b1;
      if (!frame_armed && port_judge && out_frame !== 1'b0)
        fail("out_frame is high before any frame_sync rising edge since rst_n");
    end
    pre_sync = frame_sync;

    if (wait_first_div4 && clock_judge && ref_edges - release_edge >= 7) begin
      fail("divided clocks have not started 6 clk_ref cycles after rst_n release");
      wait_first_div4 = 1'b0;
    end

    if ((pre_div4 === 1'b0 && cur_div4 === 1'b1 || scan_mode === 1'b1) && rst_n === 1'b1) begin
      div4_edges++;
      div4_edge();
      lost_follow(1'b1);
      -> div4_tick;
    end else begin
      lost_follow(1'b0);
    end

    pre_div4      = cur_div4;
    pre_data      = out_data;
    pre_valid     = out_valid;
    pre_frame     = out_frame;
    pre_ts        = out_timestamp;
    pre_in_ready  = cfg_in_ready;
    pre_out_valid = cfg_out_valid;
    pre_out_data  = cfg_out_data;
    -> ref_tick;
  end

  // Transfers and handshake rules at one clk_div4 rising edge
  function automatic void div4_edge();
    cfg_taken = 1'b0;
    if (!port_judge) return;

    // output bus
    if (out_ready === 1'b1) ready_high_run++;
    else begin
      ready_high_run = 0;
      ready_low_total++;
    end
    if (hold_set) begin
      if (pre_valid !== 1'b1 || pre_data !== hold_data || pre_ts !== hold_ts || pre_frame !== hold_frame)
        fail("presented set changed while out_ready was low");
    end
    hold_set = 1'b0;
    if (pre_valid === 1'b1 && sets_forbidden) begin
      fail("a set is offered after rst_n while the aligner has not been enabled");
      sets_forbidden = 1'b0;
    end
    if (pre_valid === 1'b1 && out_ready === 1'b1) begin
      if (measuring) measure_sets++;
      if (scan_levels) scan_level_set(pre_data);
      else process_set(pre_data, pre_ts, pre_frame);
    end else if (pre_valid === 1'b1) begin
      hold_set   = 1'b1;
      hold_data  = pre_data;
      hold_ts    = pre_ts;
      hold_frame = pre_frame;
    end else if (pre_valid !== 1'b0) begin
      fail("out_valid is unknown");
    end
    if (measuring) measure_edges++;

    // configuration responses, offered a fixed number of cycles after the packet
    if (cfg_await > 0 && pre_in_ready === 1'b1)
      fail("cfg_in_ready is high before the response was taken");
    if (cfg_await > 0 && !cfg_answering && pre_out_valid === 1'b1) begin
      cfg_answering = 1'b1;
      if (cfg_latency < 0) begin
        cfg_latency = div4_edges - cfg_taken_edge;
        note($sformatf("response offered %0d clk_div4 edges after the last packet word", cfg_latency));
        if (cfg_latency < 4 || cfg_latency > 5) fail("response not offered 4 clk_div4 cycles after the packet");
      end else if (div4_edges - cfg_taken_edge != cfg_latency) begin
        fail($sformatf("response offered %0d clk_div4 edges after the packet, earlier %0d", div4_edges - cfg_taken_edge, cfg_latency));
      end
    end
    if (cfg_await == 0) cfg_answering = 1'b0;
    if (hold_resp) begin
      if (pre_out_valid !== 1'b1 || pre_out_data !== hold_resp_data)
        fail("response word changed while cfg_out_ready was low");
    end
    hold_resp = 1'b0;
    if (pre_out_valid === 1'b1 && cfg_out_ready === 1'b1) begin
      if (cfg_await == 0) fail($sformatf("unexpected response word %08h", pre_out_data));
      else cfg_await--;
      if (cfg_await == 0) cfg_answering = 1'b0;
      cfg_resp_q.push_back(pre_out_data);
    end else if (pre_out_valid === 1'b1) begin
      hold_resp      = 1'b1;
      hold_resp_data = pre_out_data;
    end else if (pre_out_valid !== 1'b0) begin
      fail("cfg_out_valid is unknown");
    end

    // configuration requests
    if (cfg_in_valid === 1'b1 && pre_in_ready === 1'b1) begin
      cfg_taken = 1'b1;
      cfg_taken_edge = div4_edges;
      if (cfg_in_last) cfg_await = cfg_resp_words;
    end else if (pre_in_ready !== 1'b0 && pre_in_ready !== 1'b1) begin
      fail("cfg_in_ready is unknown");
    end
  endfunction

  // clk_div4_out pulse widths

  real last_div4_rise = -1.0;
  real last_div4_fall = -1.0;
  int  cut_pulses     = 0;

  always @(clk_div4_out) begin
    real now;
    real width;
    now = $realtime;
    if (clock_judge) begin
      if (clk_div4_out === 1'b1) begin
        if (last_ref_rise != now || clk_ref !== 1'b1) fail("clk_div4_out rises away from a clk_ref rising edge");
        if (last_div4_fall >= 0.0) begin
          width = now - last_div4_fall;
          if (width < 2.0 * ref_period - 0.001) fail($sformatf("clk_div4_out low for %0.3f ns", width));
          else if (!reset_in_low && (width > 2.0 * ref_period + 0.001))
            fail($sformatf("clk_div4_out low for %0.3f ns with no reset", width));
        end
        if (rst_n === 1'b0 && rst_cycles >= 8) fail("clk_div4_out rises during rst_n");
        if (wait_first_div4) begin
          wait_first_div4 = 1'b0;
          if (ref_edges - release_edge > 6)
            fail($sformatf("divided clocks started %0d clk_ref cycles after release", ref_edges - release_edge));
        end
        last_div4_rise = now;
        reset_in_high  = 1'b0;
      end else if (clk_div4_out === 1'b0) begin
        if (last_ref_rise != now || clk_ref !== 1'b1) fail("clk_div4_out falls away from a clk_ref rising edge");
        if (last_div4_rise >= 0.0) begin
          width = now - last_div4_rise;
          // A pulse cut by rst_n may be one clk_ref period, the shortest that the clock rules allow
          if (reset_in_high) begin
            if (width < ref_period - 0.001) fail($sformatf("clk_div4_out high for %0.3f ns at rst_n", width));
            else if (width < 2.0 * ref_period - 0.001) cut_pulses++;
          end else if (width < 2.0 * ref_period - 0.001 || width > 2.0 * ref_period + 0.001) begin
            fail($sformatf("clk_div4_out high for %0.3f ns", width));
          end
        end
        last_div4_fall = now;
        reset_in_low   = rst_n !== 1'b1;
      end else begin
        fail("clk_div4_out is unknown after reset");
      end
    end
  end

  // Reset drivers

  // Assert rst_n a given number of clk_ref cycles after a clk_div4_out rise
  task automatic rst_assert(input int phase);
    if (rst_n === 1'b1 && clock_judge) begin
      @(div4_tick);
      repeat (phase) @(ref_tick);
    end
    #1;
    rst_n = 1'b0;
    bank_reads_expected = 1'b0;
    bank_read_epoch++;
    rst_cycles    = 0;
    reset_in_high = 1'b1;
    reset_in_low  = 1'b1;
    reset_count++;
    aligner_on    = 1'b0;
    sets_forbidden = 1'b1;
    read_delay    = 64;
    lane_offset   = '{default: 0};
    cfg_await     = 0;
    cfg_resp_q.delete();
    hold_set      = 1'b0;
    hold_resp     = 1'b0;
    lanes_reset_all();
    for (int c = 0; c < 4; c++) begin
      may_drop[c]       = 1'b1;
      unlock_allowed[c] = 1'b1;
      admit_block[c]    = 1'b1;
    end
  endtask

  // Assert rst_n 1 ns after this point, without waiting for a clk_div4_out edge
  task automatic rst_assert_now();
    bit judged;
    judged = clock_judge;
    clock_judge = 1'b0;
    rst_assert(0);
    clock_judge = judged;
  endtask

  // Release rst_n after the given number of clk_ref cycles, optionally offering a packet word
  task automatic rst_release(input int cycles, input bit offer_word, input logic [31:0] word);
    while (rst_cycles < cycles) @(ref_tick);
    if (offer_word) begin
      cfg_in_data  = word;
      cfg_in_valid = 1'b1;
    end
    #1;
    rst_n = 1'b1;
    release_edge    = ref_edges;
    release_time    = $realtime;
    time_base       = release_edge + time_offset;
    wait_first_div4 = 1'b1;
    for (int c = 0; c < 4; c++) begin
      admit_block[c] = rx_rst_n[c] !== 1'b1;
      epoch_at[c]    = $realtime + 1000.0;
    end
  endtask

  // Receive reset bookkeeping, called by the sources
  function automatic void rx_reset_asserted(input int c);
    // Lane zero within 16 sets, for the reset synchronizer, loop update, output slot and two output places
    lane_disturb(c, 1'b1, 16);
    admit_block[c] = 1'b1;
  endfunction

  function automatic void rx_reset_released(input int c);
    admit_block[c] = 1'b0;
    epoch_at[c]    = $realtime;
  endfunction

  // Configuration port

  bit   cfg_lock    = 1'b0;
  int   tag_counter = 0;

  task automatic cfg_acquire();
    while (cfg_lock) @(div4_tick);
    cfg_lock = 1'b1;
  endtask

  task automatic cfg_release();
    cfg_lock = 1'b0;
  endtask

  // Offer one packet word and wait until it is taken
  task automatic cfg_offer(input logic [31:0] word, input bit last, output bit ok);
    int waited;
    cfg_in_data  = word;
    cfg_in_valid = 1'b1;
    cfg_in_last  = last;
    waited = 0;
    ok = 1'b1;
    do begin
      @(div4_tick);
      waited++;
      if (waited > 256) begin
        fail($sformatf("packet word %08h not taken in 256 cycles", word));
        ok = 1'b0;
        break;
      end
    end while (!cfg_taken);
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'b0;
    cfg_in_data  = $urandom;
  endtask

  // Collect response words
  task automatic cfg_collect(input int words, output logic [31:0] response [2], output bit ok);
    int waited;
    waited = 0;
    ok = 1'b1;
    while (cfg_resp_q.size() < words) begin
      @(div4_tick);
      waited++;
      if (waited > 256) begin
        fail("no response in 256 cycles");
        ok = 1'b0;
        cfg_await = 0;
        return;
      end
    end
    for (int k = 0; k < words; k++) response[k] = cfg_resp_q.pop_front();
  endtask

  // One process serves every packet, so that callers stay small
  logic [31:0] request_header;
  logic [31:0] request_data;
  bit          request_valid = 1'b0;
  bit          request_done  = 1'b0;
  int          reply_status;
  logic [31:0] reply_data;

  task automatic cfg_packet(input logic [31:0] header, input logic [31:0] data,
                            output int status, output logic [31:0] rdata);
    cfg_acquire();
    lost_request(header, data);
    request_header = header;
    request_data   = data;
    request_done   = 1'b0;
    request_valid  = 1'b1;
    wait (request_done);
    status = reply_status;
    rdata  = reply_data;
    cfg_release();
  endtask

  // Send a packet and check the response header
  initial begin
    logic [1:0]  opcode;
    int          response_words;
    logic [31:0] response [2];
    bit          ok;
    wait (bench_started);
    forever begin
      wait (request_valid);
      request_valid  = 1'b0;
      opcode         = request_header[31:30];
      response_words = opcode == OP_READ ? 2 : 1;
      reply_status   = -1;
      reply_data     = '0;
      cfg_resp_words = response_words;
      cfg_offer(request_header, opcode != OP_WRITE, ok);
      if (ok && opcode == OP_WRITE) cfg_offer(request_data, 1'b1, ok);
      if (ok) cfg_collect(response_words, response, ok);
      if (ok) begin
        if (response[0][31:30] !== opcode || response[0][29:27] !== request_header[29:27] ||
            response[0][23:16] !== request_header[23:16] || response[0][26:24] !== 3'b000 || response[0][15:2] !== 14'h0000)
          fail($sformatf("response header %08h to request %08h", response[0], request_header));
        reply_status = int'(response[0][1:0]);
        if (response_words == 2) begin
          reply_data = response[1];
          if (reply_status != STATUS_OK && reply_data !== '0)
            fail($sformatf("read data %08h with status %0d to request %08h", reply_data, reply_status, request_header));
        end
      end
      request_done = 1'b1;
    end
  end

  function automatic logic [7:0] next_tag();
    tag_counter++;
    return 8'(tag_counter * 37 + seed);
  endfunction

  task automatic cfg_write(input int unit, input int address, input logic [31:0] data, input int expect_status);
    int status;
    logic [31:0] rdata;
    // A status read that overlaps a disable may not restore the read expectation
    if (unit == UNIT_TOP && address == TOP_CTRL && !data[0]) begin
      bank_reads_expected = 1'b0;
      bank_read_epoch++;
      disable_pending++;
    end
    cfg_packet(cfg_header(OP_WRITE, unit, next_tag(), address), data, status, rdata);
    if (unit == UNIT_TOP && address == TOP_CTRL && !data[0]) disable_pending--;
    if (status != expect_status)
      fail($sformatf("write of %08h to unit %0d address %0h: status %0d, expected %0d", data, unit, address, status, expect_status));
    if (status == STATUS_OK && unit == UNIT_TOP) begin
      if (address == TOP_CTRL) begin
        if (data[0]) sets_forbidden = 1'b0;
        if (data[0] && !aligner_on) begin
          aligner_on_at = $realtime;
          have_last_ts  = 1'b0;
          lag_known     = 1'b0;
        end
        if (!data[0] && aligner_on) aligner_off_at = $realtime;
        aligner_on = data[0];
      end
      if (address == TOP_READ_DELAY) read_delay = int'(data[10:0]);
      if (address >= TOP_OFFSET0 && address < TOP_OFFSET0 + 4) lane_offset[address - TOP_OFFSET0] = int'(data[10:0]);
      if (address == TOP_DROPS) bench_missing = 0;
    end
  endtask

  task automatic cfg_read(input int unit, input int address, output logic [31:0] data, input int expect_status);
    int status;
    cfg_packet(cfg_header(OP_READ, unit, next_tag(), address), '0, status, data);
    if (status != expect_status)
      fail($sformatf("read of unit %0d address %0h: status %0d, expected %0d", unit, address, status, expect_status));
  endtask

  task automatic cfg_expect(input int unit, input int address, input logic [31:0] expect_data, input string what);
    logic [31:0] data;
    cfg_read(unit, address, data, STATUS_OK);
    if (data !== expect_data) fail($sformatf("%s reads %08h, expected %08h", what, data, expect_data));
  endtask

  // Status poller

  bit  poll_enable    = 1'b0;
  bit  poll_busy      = 1'b0;
  bit  poll_fill      = 1'b0;
  bit  flags_allowed  [4] = '{default: 1'b0};
  bit  frame_bit_check[4] = '{default: 1'b0};
  int  fill_min       [4] = '{default: 1000};
  int  fill_max       [4] = '{default: -1};
  int  poll_rounds    = 0;
  int  top_state      = 0;

  task automatic poll_carrier(input int c, input bit extra);
    logic [31:0] status;
    logic [31:0] value;
    real started;
    real rx_fell;
    real rx_rose;
    bit  rx_low;
    started = $realtime;
    rx_low  = rx_rst_n[c] !== 1'b1;
    rx_fell = rx_rst_fell_at[c];
    rx_rose = rx_rst_rose_at[c];
    cfg_read(c, CAR_STATUS, status, STATUS_OK);
    if ((status[1] || status[2]) && !flags_allowed[c]) begin
      fail($sformatf("carrier %0d STATUS %08h shows a capture overflow or underflow", c, status));
      flags_allowed[c] = 1'b1;
    end

    // receive reset seen through the status register
    if (rx_low && rx_rst_n[c] !== 1'b1 && started - rx_fell > 500.0 && status[3] !== 1'b1)
      fail($sformatf("carrier %0d STATUS %08h does not show its receive reset", c, status));
    if (!rx_low && rx_rst_n[c] === 1'b1 && rx_rst_rose_at[c] == rx_rose && started - rx_rose > 500.0 && status[3] !== 1'b0)
      fail($sformatf("carrier %0d STATUS %08h shows a receive reset that has ended", c, status));
    if (frame_bit_check[c] && rx_rst_n[c] === 1'b1 && started > rx_rst_rose_at[c]) begin
      bit  captured_before;
      bit  captured_long_before;
      captured_before      = 1'b0;
      captured_long_before = 1'b0;
      for (int k = 0; k < strobes[c].size(); k++) begin
        if (strobes[c][k].kind == STROBE_CAPTURED && strobes[c][k].t > rx_rst_rose_at[c]) begin
          if (strobes[c][k].t < $realtime) captured_before = 1'b1;
          if (strobes[c][k].t < started - 1000.0) captured_long_before = 1'b1;
        end
      end
      if (status[4] && !captured_before)
        fail($sformatf("carrier %0d shows a captured frame word before any could be captured (reset released at %0.1f ns, read at %0.1f ns)",
                       c, rx_rst_rose_at[c], $realtime));
      if (!status[4] && captured_long_before)
        fail($sformatf("carrier %0d does not show the frame word captured after its reset", c));
      if (status[4] && captured_before) frame_bit_check[c] = 1'b0;
    end

    // lock
    if (status[0]) begin
      if (lock_phase[c] == 1) begin
        lock_phase[c]   = 2;
        lock_seen_at[c] = started;
        note($sformatf("carrier %0d locked", c));
      end
    end else begin
      if (lock_phase[c] == 2 && !unlock_allowed[c]) begin
        fail($sformatf("carrier %0d lost lock", c));
        unlock_allowed[c] = 1'b1;
      end
      if (lock_phase[c] == 2 || lock_phase[c] == 0) lock_phase[c] = 1;
    end
    if (lane_state[c] == LANE_LIVE && set_count - lane_changed[c] > 64 && !may_drop[c] && !status[0])
      fail($sformatf("carrier %0d is live but not locked", c));

    if (extra) begin
      cfg_read(c, CAR_FILL, value, STATUS_OK);
      if (status[0] && lane_state[c] == LANE_LIVE && !may_drop[c]) begin
        if (int'(value[8:0]) < fill_min[c]) fill_min[c] = int'(value[8:0]);
        if (int'(value[8:0]) > fill_max[c]) fill_max[c] = int'(value[8:0]);
        // Half full is 128 words, and 64 either side covers the loop's phase error and the feeder's read-ahead
        if (value[8:0] < 64 || value[8:0] > 192)
          fail($sformatf("carrier %0d capture buffer holds %0d words while locked", c, value[8:0]));
      end
      if (value[31:9] !== '0) fail($sformatf("carrier %0d FILL reads %08h", c, value));
      cfg_read(c, CAR_PHASE_ERR, value, STATUS_OK);
      if (value[31:24] !== {8{value[23]}}) fail($sformatf("carrier %0d PHASE_ERR %08h is not sign-extended", c, value));
      if (status[0] && ($signed(value) >= 2048 || $signed(value) <= -2048))
        fail($sformatf("carrier %0d locked with phase error %0d", c, $signed(value)));
      cfg_read(c, CAR_RATE_EST, value, STATUS_OK);
      if (status[0] && (value < 32'h3F5C_28F6 || value > 32'h40A3_D70A))
        fail($sformatf("carrier %0d locked with rate estimate %08h", c, value));
    end
  endtask

  task automatic poll_top();
    logic [31:0] status;
    real started;
    int  epoch;
    started = $realtime;
    epoch   = bank_read_epoch;
    cfg_read(UNIT_TOP, TOP_STATUS, status, STATUS_OK);
    top_state = int'(status[1:0]);
    if (aligner_on && epoch == bank_read_epoch && disable_pending == 0 && (top_state == ALIGN_FILL || top_state == ALIGN_RUN))
      bank_reads_expected = 1'b1;
    if (status[2]) fail($sformatf("top STATUS %08h shows a recovered illegal state", status));
    if (status[1:0] == 2'b11) fail($sformatf("top STATUS %08h shows aligner state 3", status));
    if (aligner_on && started - aligner_on_at > (4.0 * real'(read_delay) + 64.0) * ref_period && status[1:0] != 2'(ALIGN_RUN))
      fail($sformatf("top STATUS %08h: aligner not in run", status));
    if (!aligner_on && started - aligner_off_at > 1000.0 && status[1:0] != 2'(ALIGN_IDLE))
      fail($sformatf("top STATUS %08h: aligner not idle", status));
    for (int c = 0; c < 4; c++) begin
      if (aligner_on && !may_drop[c] && set_count - lane_changed[c] > 64) begin
        if (status[4 + c] !== (lane_state[c] == LANE_LIVE))
          fail($sformatf("top STATUS %08h: live bit of carrier %0d disagrees with its lane", status, c));
        if (lane_state[c] == LANE_LIVE && (status[12 + c] !== 1'b1 || status[8 + c] !== 1'b0))
          fail($sformatf("top STATUS %08h: live carrier %0d without smp_valid or still pending", status, c));
      end
    end
    check_lost(status);
  endtask

  initial begin
    wait (bench_started);
    forever begin
      wait (poll_enable);
      poll_busy = 1'b1;
      for (int c = 0; c < 4; c++) if (poll_enable) poll_carrier(c, poll_fill && (poll_rounds % 4 == 0));
      if (poll_enable) poll_top();
      poll_rounds++;
      poll_busy = 1'b0;
      repeat (8) @(div4_tick);
    end
  end

  task automatic poll_stop();
    poll_enable = 1'b0;
    wait (!poll_busy);
  endtask

  // Lost carriers

  // The bench's view of STATUS bits 19:16. A bit may be set once the bench has let its carrier's
  // loop unlock since the bit was last cleared. The bench takes it that no admitted carrier is
  // dropped during its bring-up after rst_n, so that time does not count. A bit must be set once
  // a status read has seen its carrier live or pending and the next one sees it dropped, with no
  // rst_n, no write to CTRL that drops it and no write that clears the bit in between.
  bit     lost_may       [4] = '{default: 1'b0};
  bit     lost_must      [4] = '{default: 1'b0};
  bit     lost_bring_up  [4] = '{default: 1'b1};
  bit     lost_admitted  [4] = '{default: 1'b0};   // live or pending at the last status read
  int     lost_events    [4] = '{default: 0};      // rst_n, dropping CTRL writes and clearing writes
  int     lost_events_at [4] = '{default: 0};      // lost_events at the last status read
  int     lane_seen      [4] = '{default: LANE_DROPPED};
  longint drop_edge      [4] = '{default: -1};     // clk_ref rise of the last drop seen on the bus


  // Count the writes that clear a bit or drop a carrier when they are requested
  function automatic void lost_request(input logic [31:0] header, input logic [31:0] data);
    if (header[31:30] != OP_WRITE || header[29:27] != 3'(UNIT_TOP)) return;
    for (int c = 0; c < 4; c++) begin
      if (header[3:0] == 4'(TOP_STATUS) && data[16 + c]) begin
        lost_may[c]  = 1'b0;
        lost_must[c] = 1'b0;
        lost_events[c]++;
      end
      if (header[3:0] == 4'(TOP_CTRL) && !(data[0] && data[4 + c])) lost_events[c]++;
    end
  endfunction

  // Restart the view at each rst_n, and follow the loops that may unlock and each lane's drop
  // edge L from its first zero set. The lane carries zeros from the set that the output stage
  // takes at L + 2, whose R is the index of the sample accepted at L - 1 less READ_DELAY, so
  // L = 4 R + 4 + 4 READ_DELAY. Called from the clk_ref monitor, which adds no process to the
  // bench, so that the random streams stay those of release 1.2.
  bit lost_in_reset = 1'b0;

  function automatic void lost_follow(input bit div4_rise);
    if (rst_n !== 1'b1) begin
      if (!lost_in_reset) begin
        for (int c = 0; c < 4; c++) begin
          lost_may[c]      = 1'b0;
          lost_must[c]     = 1'b0;
          lost_bring_up[c] = 1'b1;
          lost_events[c]++;
        end
      end
      lost_in_reset = 1'b1;
      return;
    end
    lost_in_reset = 1'b0;
    if (!div4_rise) return;
    for (int c = 0; c < 4; c++) begin
      if (!unlock_allowed[c]) lost_bring_up[c] = 1'b0;
      else if (!lost_bring_up[c]) lost_may[c] = 1'b1;
      if (lane_seen[c] == LANE_LIVE && lane_state[c] == LANE_DROPPED)
        drop_edge[c] = last_ts + 4 + 4 * longint'(read_delay) + time_base;
      lane_seen[c] = lane_state[c];
    end
  endfunction

  // Judge the lost bits of a status read. Lock and lanes are undefined in scan mode.
  function automatic void check_lost(input logic [31:0] status);
    bit admitted;
    if (status[31:20] !== '0) fail($sformatf("top STATUS %08h has bits set above 19", status));
    if (scan_mode === 1'b1) return;
    for (int c = 0; c < 4; c++) begin
      admitted = status[4 + c] || status[8 + c];
      if (lost_admitted[c] && !admitted && lost_events[c] == lost_events_at[c]) begin
        lost_may[c]  = 1'b1;
        lost_must[c] = 1'b1;
      end
      if (status[16 + c] === 1'b1 && !lost_may[c])
        fail($sformatf("top STATUS %08h: carrier %0d shown lost with no loss since the bit was cleared", status, c));
      if (status[16 + c] !== 1'b1 && lost_must[c])
        fail($sformatf("top STATUS %08h: carrier %0d was dropped but is not shown lost", status, c));
      lost_admitted[c]  = admitted;
      lost_events_at[c] = lost_events[c];
    end
  endfunction

  // Frame sync

  bit     frame_enable = 1'b0;
  bit     frame_busy   = 1'b0;
  int     frame_period = 4099;
  int     frame_width  = 1;
  int     frame_pulses = 0;

  // Pulse frame_sync and read FRAME_TIME back
  task automatic frame_pulse(input int width);
    longint capture_edge;
    longint captured;
    logic [31:0] low;
    logic [31:0] high;
    @(ref_tick);
    frame_sync = 1'b1;
    capture_edge = ref_edges;
    repeat (width) @(ref_tick);
    frame_sync = 1'b0;
    frame_pulses++;
    if (time_offset_known) frame_capture(capture_edge);
    cfg_read(UNIT_TOP, TOP_FRAME_LO, low, STATUS_OK);
    cfg_read(UNIT_TOP, TOP_FRAME_HI, high, STATUS_OK);
    if (rst_n !== 1'b1 || $realtime < release_time) return;
    captured = {high[15:0], low};
    frame_positions[captured % 8] = 1'b1;
    if (high[31:16] !== '0) fail($sformatf("FRAME_TIME_HI reads %08h", high));
    if (!time_offset_known) begin
      time_offset = capture_edge - captured - release_edge;
      time_base   = release_edge + time_offset;
      time_offset_known = 1'b1;
      frame_expected[(capture_edge - time_base) >> 2] = 1'b1;
      note($sformatf("frame sync captured at reference time %0d, %0d cycles after rst_n release", captured, capture_edge - release_edge));
      if (time_offset < -8 || time_offset > 8) fail($sformatf("reference time is %0d cycles off the count since release", time_offset));
    end else if (captured != capture_edge - time_base) begin
      fail($sformatf("FRAME_TIME reads %0d, expected %0d", captured, capture_edge - time_base));
    end
  endtask

  // Expect the strobe on the set of a new capture, and take it from every set whose last capture
  // this one becomes: set R counts the captures up to reference time 4 (R + READ_DELAY + 1)
  function automatic void frame_capture(input longint capture_edge);
    longint capture;
    longint indices [$];
    capture = capture_edge - time_base;
    foreach (frame_expected[index]) indices.push_back(index);
    foreach (indices[k])
      if (!frame_keep_all && capture <= 4 * (indices[k] + read_delay + 1) + frame_cutoff) frame_expected.delete(indices[k]);
    frame_expected[capture >> 2] = 1'b1;
  endfunction

  // Drive a frame_sync rising edge, then a second one at the given distance from the last reference
  // time that counts for the first one's set, and check FRAME_TIME against the second
  task automatic frame_pair(input int distance);
    longint capture_edge;
    longint second;
    logic [31:0] low;
    logic [31:0] high;
    frame_stop();
    @(ref_tick);
    frame_sync   = 1'b1;
    capture_edge = ref_edges;
    frame_capture(capture_edge);
    frame_pulses++;
    @(ref_tick);
    frame_sync = 1'b0;
    second = 4 * (((capture_edge - time_base) >> 2) + read_delay + 1) + distance;
    while (ref_edges - time_base < second) @(ref_tick);
    frame_sync   = 1'b1;
    capture_edge = ref_edges;
    frame_capture(capture_edge);
    frame_pulses++;
    @(ref_tick);
    frame_sync = 1'b0;
    cfg_read(UNIT_TOP, TOP_FRAME_LO, low, STATUS_OK);
    cfg_read(UNIT_TOP, TOP_FRAME_HI, high, STATUS_OK);
    if ({high[15:0], low} != second)
      fail($sformatf("FRAME_TIME reads %0d after two frame_sync edges, expected the second at %0d", {high[15:0], low}, second));
  endtask

  // Drive frame_sync rising edges at the given spacings in clk_ref cycles, each pulse high for a
  // random part of its spacing, and check FRAME_TIME against the last edge
  task automatic frame_burst(input int spacings [$]);
    longint capture_edge;
    logic [31:0] low;
    logic [31:0] high;
    int width;
    frame_stop();
    foreach (spacings[k]) begin
      @(ref_tick);
      frame_sync   = 1'b1;
      capture_edge = ref_edges;
      frame_capture(capture_edge);
      frame_pulses++;
      width = spacings[k] > 2 ? $urandom_range(1, spacings[k] - 1) : 1;
      repeat (width) @(ref_tick);
      frame_sync = 1'b0;
      repeat (spacings[k] - width - 1) @(ref_tick);
    end
    @(ref_tick);
    frame_sync   = 1'b1;
    capture_edge = ref_edges;
    frame_capture(capture_edge);
    frame_pulses++;
    @(ref_tick);
    frame_sync = 1'b0;
    cfg_read(UNIT_TOP, TOP_FRAME_LO, low, STATUS_OK);
    cfg_read(UNIT_TOP, TOP_FRAME_HI, high, STATUS_OK);
    if ({high[15:0], low} != capture_edge - time_base)
      fail($sformatf("FRAME_TIME reads %0d after a burst of frame_sync edges, expected the last at %0d", {high[15:0], low}, capture_edge - time_base));
  endtask

  initial begin
    longint next_edge;
    wait (bench_started);
    next_edge = 0;
    forever begin
      wait (frame_enable);
      while (ref_edges < next_edge && frame_enable) @(ref_tick);
      if (frame_enable) begin
        frame_busy = 1'b1;
        next_edge = ref_edges + frame_period;
        frame_pulse(frame_width);
        frame_busy = 1'b0;
      end
    end
  end

  task automatic frame_stop();
    frame_enable = 1'b0;
    wait (!frame_busy);
  endtask

  // Common steps

  // Hold every reset from time 0 and release it after the given lengths
  task automatic power_on(input int ref_cycles, input int rx_cycles);
    for (int c = 0; c < 4; c++) begin
      rx_rst_len[c]       = rx_cycles;
      rx_rst_release_q[c] = 1'b0;
      rx_rst_inject[c]    = 1'b0;
      rx_rst_cmd[c]       = 1'b1;
    end
    rst_assert(0);
    rst_release(ref_cycles, 1'b0, '0);
    for (int c = 0; c < 4; c++) wait (!rx_rst_cmd[c] && !rx_rst_active[c]);
    note("resets released");
  endtask

  // Start all receive paths with their own rates and a start-up spread
  task automatic start_receivers(input real ppm [4], input real spread_ns);
    for (int c = 0; c < 4; c++)
      rx_start(c, ppm[c], real'($urandom_range(0, 16000)) / 1000.0, real'($urandom_range(0, int'(spread_ns))));
  endtask

  // Learn the reference time, enable the aligner and wait for run
  task automatic enable_aligner();
    logic [31:0] status;
    int tries;
    if (!time_offset_known) frame_pulse(1);
    frame_enable = 1'b1;
    poll_enable  = 1'b1;
    cfg_write(UNIT_TOP, TOP_CTRL, 32'h0000_00F1, STATUS_OK);
    tries = 0;
    do begin
      repeat (16) @(div4_tick);
      tries++;
    end while (top_state != ALIGN_RUN && tries < 400);
    if (top_state != ALIGN_RUN) fail("aligner never reached run");
    else note("aligner in run");
  endtask

  // Wait until the given carriers are live and their delays are known
  task automatic wait_live(input bit [3:0] carriers, input real timeout_ns);
    real deadline;
    bit  done;
    deadline = $realtime + timeout_ns;
    do begin
      repeat (16) @(div4_tick);
      done = 1'b1;
      for (int c = 0; c < 4; c++)
        if (carriers[c] && (lane_state[c] != LANE_LIVE || (!level_mode && (!dref_known[c] || admit_pending[c])))) done = 1'b0;
    end while (!done && $realtime < deadline);
    if (!done) begin
      for (int c = 0; c < 4; c++) begin
        if (carriers[c] && lane_state[c] != LANE_LIVE) begin
          fail($sformatf("carrier %0d was never admitted", c));
          report_carrier(c);
        end else if (carriers[c] && !dref_known[c] && !level_mode) begin
          fail($sformatf("carrier %0d delay was never measured", c));
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (carriers[c] && lane_state[c] == LANE_LIVE) begin
        may_drop[c]       = 1'b0;
        unlock_allowed[c] = 1'b0;
      end
    end
  endtask

  // Poll a carrier's STATUS until its loop is locked
  task automatic wait_locked(input int c, input real timeout_ns);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_ns;
    do begin
      run_cycles(16);
      cfg_read(c, CAR_STATUS, status, STATUS_OK);
    end while (!status[0] && $realtime < deadline);
    if (!status[0]) fail($sformatf("carrier %0d did not lock again", c));
  endtask

  // Print a carrier's status registers
  task automatic report_carrier(input int c);
    logic [31:0] status;
    logic [31:0] fill;
    logic [31:0] phase_error;
    logic [31:0] rate;
    cfg_read(c, CAR_STATUS, status, STATUS_OK);
    cfg_read(c, CAR_FILL, fill, STATUS_OK);
    cfg_read(c, CAR_PHASE_ERR, phase_error, STATUS_OK);
    cfg_read(c, CAR_RATE_EST, rate, STATUS_OK);
    note($sformatf("carrier %0d STATUS %08h FILL %0d PHASE_ERR %0d RATE_EST %08h",
                   c, status, fill, $signed(phase_error), rate));
  endtask

  // Run on for a number of clk_div4 cycles
  task automatic run_cycles(input int cycles);
    repeat (cycles) @(div4_tick);
  endtask

  // Wait for a number of windows of every live lane
  task automatic run_fits(input int windows);
    run_cycles(windows * FIT_SETS + 8);
  endtask

  // Tests

  real ppm_set  [4] = '{default: 0.0};

  task automatic run_test();
    for (int c = 0; c < 4; c++) begin
      frame_shift[c] = $urandom_range(0, 511);
      tone_mhz[c]    = 0.1;
      tone_phase[c]  = 0.3;
    end
    case (test_name)
      "workload":     test_workload();
      "ppm":          test_ppm();
      "advance":      test_advance();
      "resets":       test_resets();
      "minreset":     test_minreset();
      "backpressure": test_backpressure();
      "frame":        test_frame();
      "phases":       test_phases();
      "cfg":          test_cfg();
      "lanes":        test_lanes();
      "rate":         test_rate();
      "lost":         test_lost();
      "recovery":     test_recovery();
      "scan":         test_scan();
      "overflow":     test_overflow();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Bring every carrier up and wait until all four are aligned
  task automatic bring_up(input real ppm [4], input real spread_ns);
    start_receivers(ppm, spread_ns);
    power_on(32, 16);
    out_ready = 1'b1;
    enable_aligner();
    wait_live(4'hF, 300000.0);
  endtask

  // Wait until a lane has dropped
  task automatic wait_drop(input int c, input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (lane_state[c] == LANE_LIVE && $realtime < deadline) @(div4_tick);
    if (lane_state[c] == LANE_LIVE) fail($sformatf("carrier %0d was not dropped", c));
  endtask

  // Reset the top and offer a read of ID on the first clk_div4 edge after release
  task automatic reset_with_access(input int phase, input int cycles);
    int          waited;
    logic [31:0] header;
    logic [31:0] response [2];
    bit          ok;
    poll_stop();
    frame_stop();
    cfg_acquire();
    rst_assert(phase);
    cfg_out_ready = 1'b1;
    header = cfg_header(OP_READ, UNIT_TOP, next_tag(), TOP_ID);
    cfg_resp_words = 2;
    cfg_in_last    = 1'b1;
    rst_release(cycles, 1'b1, header);
    waited = 0;
    do begin
      @(div4_tick);
      waited++;
    end while (!cfg_taken && waited < 16);
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'b0;
    if (waited > 4) fail($sformatf("first packet word after rst_n taken at clk_div4 cycle %0d", waited));
    else note($sformatf("rst_n of %0d cycles at phase %0d, first packet word taken at clk_div4 cycle %0d", cycles, phase, waited));
    cfg_collect(2, response, ok);
    if (ok && (response[0] !== {OP_READ, 3'(UNIT_TOP), 3'b000, header[23:16], 16'h0000} || response[1] !== RESET_ID))
      fail($sformatf("first packet after rst_n answered %08h %08h", response[0], response[1]));
    cfg_release();
  endtask

  // workload: sustained traffic, throughput figure and alignment
  task automatic test_workload();
    watchdog_ns = 1.2e6;
    ppm_set = '{20.0, -35.0, 50.0, -10.0};
    bring_up(ppm_set, 3000.0);
    run_fits(1);
    measure_edges = 0;
    measure_sets  = 0;
    measuring     = 1'b1;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    run_cycles(4096);
    measuring     = 1'b0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE out_sets_per_kcycle %0d", measure_sets * 1000 / measure_edges);
    if (measure_sets != measure_edges)
      fail($sformatf("%0d sets accepted in %0d clk_div4 cycles with out_ready high", measure_sets, measure_edges));
    if (frames_seen == 0) fail("no out_frame seen");
    note($sformatf("%0d sets, %0d frame strobes", set_count, frames_seen));
  endtask

  // ppm: receive clocks at +100 and -100 ppm, capture buffers bounded, lock held
  task automatic test_ppm();
    watchdog_ns = 1.5e6;
    ppm_set = '{100.0, -100.0, 100.0, -100.0};
    poll_fill = 1'b1;
    bring_up(ppm_set, 4000.0);
    for (int c = 0; c < 4; c++) begin
      fill_min[c] = 1000;
      fill_max[c] = -1;
    end
    run_cycles(8000);

    // Swap the signs without a break in the clocks, so that every carrier's window also
    // advances by two while its lane is checked
    note("receive clocks at -100, +100, -100 and +100 ppm");
    for (int c = 0; c < 4; c++) begin
      rx_ppm[c]    = -rx_ppm[c];
      rx_retune[c] = 1'b1;
    end
    run_cycles(8000);
    for (int c = 0; c < 4; c++) begin
      note($sformatf("carrier %0d: capture buffer between %0d and %0d words", c, fill_min[c], fill_max[c]));
      if (fill_max[c] < 0) fail($sformatf("carrier %0d fill was never read while locked", c));
      // Allow 32 words of spread, 4 for the loop's phase error, 14 for the feeder's window and the rest for synchronizer lag
      else if (fill_max[c] - fill_min[c] > 32) fail($sformatf("carrier %0d capture buffer fill moves by %0d words", c, fill_max[c] - fill_min[c]));
    end
  endtask

  // advance: window advances of 0 and 2, output continuous afterwards
  task automatic test_advance();
    logic [31:0] value;
    watchdog_ns = 1.5e6;
    ppm_set = '{0.0, 30.0, -30.0, 60.0};
    bring_up(ppm_set, 2000.0);
    run_fits(1);

    // Carrier 1 loses 24 words (48 clk_ref periods), so it unlocks and is forced to advance by 0
    note("gap of 24 words on carrier 1, RATE_NOM of 0.8 on carrier 2, gap of 2 words on carrier 3");
    lane_disturb(1, 1'b1, 2048);
    hold_until[1] = set_count + 2048;
    rx_gap[1] = 24;

    // Under Kp alone a rate 20% low settles 26 periods behind, past the
    // forcing limit of 16, so carrier 2 unlocks and is forced to advance by 2
    lane_disturb(2, 1'b1, 2048);
    hold_until[2] = set_count + 4096;
    cfg_write(2, CAR_RATE_NOM, 32'h3333_3333, STATUS_OK);

    // Carrier 3 loses 4 clk_ref periods, under the unlock limit of 8, so it stays live and advances by 0 once
    hold_until[3] = set_count + 1024;
    rx_gap[3] = 2;

    wait_drop(1, 100000.0);
    wait_drop(2, 100000.0);
    run_cycles(640);
    note("RATE_NOM of carrier 2 restored");
    cfg_write(2, CAR_RATE_NOM, RESET_RATE_NOM, STATUS_OK);
    wait_live(4'hF, 300000.0);
    run_fits(2);

    // A threshold of 0 unlocks carrier 3 for good. Its receive clock then runs at three times
    // its rate, faster than the window can take words, and the buffer fills within 40 outputs.
    // The loop is unlocked first because the words ahead in the buffer would keep it locked.
    note("carrier 3 unlocked by a threshold of 0, receive clock at three times its rate");
    flags_allowed[3] = 1'b1;
    lane_disturb(3, 1'b1, 64);
    hold_until[3]  = set_count + 2048;
    admit_block[3] = 1'b1;
    cfg_write(3, CAR_LOCK, 32'h0100_0000, STATUS_OK);
    wait_drop(3, 10000.0);
    rx_retime(3, 2.0e6);
    run_cycles(400);
    cfg_read(3, CAR_STATUS, value, STATUS_OK);
    if (value[1] !== 1'b1) fail($sformatf("carrier 3 STATUS %08h after overrunning its capture buffer, expected overflow", value));
    if (value[0] !== 1'b0) fail($sformatf("carrier 3 STATUS %08h shows lock after an overflow", value));
    cfg_read(2, CAR_STATUS, value, STATUS_OK);
    if (value[2:1] !== 2'b00) fail($sformatf("carrier 2 STATUS %08h after carrier 3's overflow", value));

    // Restore the rate under a receive reset, then clear the flag
    cfg_write(3, CAR_LOCK, RESET_LOCK, STATUS_OK);
    rx_ppm[3] = ppm_set[3];
    rx_restart(3, 5.5);
    admit_block[3] = 1'b0;
    cfg_write(3, CAR_STATUS, 32'h0000_001D, STATUS_OK);
    cfg_read(3, CAR_STATUS, value, STATUS_OK);
    if (value[1] !== 1'b1) fail($sformatf("carrier 3 STATUS %08h, overflow cleared by a write of 0", value));
    cfg_write(3, CAR_STATUS, 32'h0000_0002, STATUS_OK);
    cfg_read(3, CAR_STATUS, value, STATUS_OK);
    if (value[1] !== 1'b0) fail($sformatf("carrier 3 STATUS %08h, overflow not cleared by a write of 1", value));
    flags_allowed[3] = 1'b0;
    wait_live(4'hF, 300000.0);
    run_fits(1);
    for (int c = 0; c < 4; c++) note($sformatf("carrier %0d admitted %0d times", c, admissions[c]));
  endtask

  // resets: each reset alone in mid-traffic, with an access right after it ends
  task automatic test_resets();
    watchdog_ns = 1.5e6;
    ppm_set = '{10.0, -20.0, 40.0, -5.0};
    bring_up(ppm_set, 3000.0);
    run_fits(1);

    for (int c = 0; c < 4; c++) begin
      note($sformatf("receive reset of carrier %0d, released before a%0s word", c, c % 2 ? " Q" : "n I"));
      rx_reset(c, 123, c % 2 == 1, 1'b1);
      frame_bit_check[c] = 1'b1;
      run_cycles(160);
    end
    wait_live(4'hF, 300000.0);
    run_fits(1);
    for (int c = 0; c < 4; c++) begin
      if (admissions[c] < 2) fail($sformatf("carrier %0d was not admitted again after its reset", c));
      if (frame_bit_check[c]) fail($sformatf("carrier %0d never showed a captured frame word", c));
    end

    // The buffers must stay empty after rst_n until a frame word, so no stale word is written
    note("rst_n in mid-traffic, FILL read as the first access after release");
    for (int delay = 3; delay < 7; delay++)
      for (int c = 0; c < 4; c++) reset_fill_probe(c, delay);

    note("rst_n in mid-traffic");
    reset_with_access($urandom_range(0, 3), 24);
    enable_aligner();
    wait_live(4'hF, 300000.0);
    run_fits(1);

    note("capture overflow on a locked carrier, then rst_n");
    for (int c = 0; c < 3; c++) overflow_reset(c, 8 * c);
    run_fits(1);

    note("lost carriers at 0 ppm from power-on");
    lost_carriers();
  endtask

  // Stop a locked carrier's window by LOCK ffffffff, both gains at 0 and RATE_NOM 0, so that its
  // capture buffer overflows while the loop is still locked. The flag sets and unlocks the loop.
  // Its words are held back until the buffer holds exactly 256, so that the word that overflows it
  // comes at a known time, and flow on after it. STATUS is read at once, and rst_n follows at its
  // minimum length a given number of clk_ref cycles after the response, with the receive clocks
  // running and every receive reset high, while the overflow still crosses to the register side.
  // rst_n clears both sides of the capture buffer, so the carrier's STATUS, read as the first
  // access after release and again later, must show no overflow.
  task automatic overflow_reset(input int c, input int lag);
    logic [31:0] value;
    logic [31:0] header;
    logic [31:0] response [2];
    int          waited;
    int          held;
    bit          ok;
    poll_stop();
    cfg_read(c, CAR_STATUS, value, STATUS_OK);
    if (value[2:0] !== 3'b001) fail($sformatf("carrier %0d STATUS %08h before its window is stopped, expected locked", c, value));
    flags_allowed[c] = 1'b1;
    lane_disturb(c, 1'b1, 4096);
    hold_until[c]  = set_count + 64'd1_000_000;
    admit_block[c] = 1'b1;
    cfg_write(c, CAR_LOCK, 32'hFFFF_FFFF, STATUS_OK);
    cfg_write(c, CAR_GAINS, 32'h0, STATUS_OK);
    cfg_write(c, CAR_RATE_NOM, 32'h0, STATUS_OK);
    run_cycles(16);
    rx_gap[c] = 1 << 30;
    run_cycles(8);
    cfg_read(c, CAR_FILL, value, STATUS_OK);
    held = int'(value[8:0]);
    rx_let_through(c, 256 - held);
    run_cycles(8);
    frame_stop();
    cfg_acquire();
    rx_let_through(c, 1);
    rx_gap[c] = 0;
    for (int tries = 0; tries < 4; tries++) begin
      read_at_once(c, CAR_STATUS, value, waited);
      if (value[1]) break;
    end
    if (value[1:0] !== 2'b10)
      fail($sformatf("carrier %0d STATUS %08h after a word arrived at 256 words held, expected overflow and no lock", c, value));
    repeat (lag) @(ref_tick);
    note($sformatf("rst_n %0d clk_ref cycles after carrier %0d's STATUS showed its overflow", lag, c));
    rst_assert_now();
    cfg_out_ready  = 1'b1;
    header         = cfg_header(OP_READ, c, next_tag(), CAR_STATUS);
    cfg_resp_words = 2;
    cfg_in_last    = 1'b1;
    rst_release(RST_MIN_REF_CYCLES, 1'b1, header);
    waited = 0;
    do begin
      @(div4_tick);
      waited++;
    end while (!cfg_taken && waited < 16);
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'b0;
    cfg_collect(2, response, ok);
    cfg_release();
    if (ok && response[1][2:0] !== 3'b000)
      fail($sformatf("carrier %0d STATUS reads %08h as the first access after rst_n, expected bits 2:0 at 0", c, response[1]));
    run_cycles(32);
    cfg_read(c, CAR_STATUS, value, STATUS_OK);
    if (value[2:1] !== 2'b00) fail($sformatf("carrier %0d STATUS %08h 32 clk_div4 cycles after rst_n, expected no capture flag", c, value));
    flags_allowed[c] = 1'b0;
    hold_until[c]    = 0;
    enable_aligner();
    wait_live(4'hF, 300000.0);
  endtask

  // Reset the top in mid-traffic and read a carrier's FILL as the first access, a given number of
  // clk_div4 cycles after release. Until a frame word is captured nothing may be written, so any
  // read answered before the carrier's first frame word after release must find the buffer empty.
  task automatic reset_fill_probe(input int c, input int delay);
    int          waited;
    logic [31:0] header;
    logic [31:0] response [2];
    bit          ok;
    real         answered;
    poll_stop();
    frame_stop();
    cfg_acquire();
    rst_assert(delay % 4);
    cfg_out_ready = 1'b1;
    rst_release(RST_MIN_REF_CYCLES, 1'b0, '0);
    repeat (delay) @(div4_tick);
    header = cfg_header(OP_READ, c, next_tag(), CAR_FILL);
    cfg_resp_words = 2;
    cfg_in_data    = header;
    cfg_in_valid   = 1'b1;
    cfg_in_last    = 1'b1;
    waited = 0;
    do begin
      @(div4_tick);
      waited++;
    end while (!cfg_taken && waited < 16);
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'b0;
    cfg_collect(2, response, ok);
    answered = $realtime;
    cfg_release();
    if (!ok) return;
    for (int k = 0; k < strobes[c].size(); k++)
      if (strobes[c][k].t > release_time && strobes[c][k].t < answered) return;
    if (response[1] !== '0)
      fail($sformatf("carrier %0d FILL reads %0d, %0d clk_div4 cycles after rst_n and before any frame word", c, response[1], delay));
  endtask

  // Hold a packet in flight and reset the top in one of its cycles
  task automatic reset_in_packet(input int step);
    bit ok;
    logic [31:0] response [2];
    poll_stop();
    frame_stop();
    cfg_acquire();
    cfg_out_ready = 1'b0;
    if (step < 2) begin
      cfg_resp_words = 1;
      cfg_offer(cfg_header(OP_WRITE, UNIT_TOP, next_tag(), TOP_READ_DELAY), 1'b0, ok);
      if (step == 1) cfg_offer(32'd100, 1'b1, ok);
    end else begin
      cfg_resp_words = 2;
      cfg_offer(cfg_header(OP_READ, UNIT_TOP, next_tag(), TOP_ID), 1'b1, ok);
      if (step == 3) begin
        while (cfg_resp_q.size() == 0) begin
          cfg_out_ready = 1'b1;
          @(div4_tick);
          cfg_out_ready = 1'b0;
        end
      end
    end
    repeat (step) @(div4_tick);
    cfg_release();
    note($sformatf("rst_n with a packet in flight, step %0d", step));
    reset_with_access(step % 4, RST_MIN_REF_CYCLES);
    cfg_out_ready = 1'b1;
    cfg_expect(UNIT_TOP, TOP_READ_DELAY, RESET_READ_DELAY, "READ_DELAY after rst_n");
  endtask

  // minreset: minimum-length resets, alone and together, in every phase
  task automatic test_minreset();
    logic [31:0] value;
    watchdog_ns = 1.5e6;
    ppm_set = '{25.0, -25.0, 75.0, -75.0};
    for (int c = 0; c < 4; c++) rx_start(c, ppm_set[c], real'($urandom_range(0, 16000)) / 1000.0, 60000.0 + real'($urandom_range(0, 2000)));

    // every reset at its minimum length from the power-up state
    for (int c = 0; c < 4; c++) begin
      rx_rst_len[c] = RST_MIN_RX_CYCLES;
      rx_rst_cmd[c] = 1'b1;
    end
    reset_with_access(0, RST_MIN_REF_CYCLES);
    out_ready = 1'b1;

    // state after release. This run starts from random register values, so FRAME_TIME_HI,
    // read before any FRAME_TIME_LO read loads it, shows whether rst_n cleared it.
    cfg_expect(UNIT_TOP, TOP_CTRL, RESET_TOP_CTRL, "CTRL");
    cfg_expect(UNIT_TOP, TOP_READ_DELAY, RESET_READ_DELAY, "READ_DELAY");
    cfg_expect(UNIT_TOP, TOP_STATUS, '0, "STATUS");
    cfg_expect(UNIT_TOP, TOP_DROPS, '0, "DROPS");
    cfg_expect(UNIT_TOP, TOP_FRAME_HI, '0, "FRAME_TIME_HI after the power-up reset, before any FRAME_TIME_LO read");
    cfg_expect(UNIT_TOP, TOP_FRAME_LO, '0, "FRAME_TIME_LO after the power-up reset");
    for (int c = 0; c < 4; c++) begin
      cfg_expect(c, CAR_CTRL, RESET_CAR_CTRL, $sformatf("carrier %0d CTRL", c));
      cfg_expect(c, CAR_RATE_NOM, RESET_RATE_NOM, $sformatf("carrier %0d RATE_NOM", c));
      cfg_expect(c, CAR_STATUS, '0, $sformatf("carrier %0d STATUS", c));
    end

    // rst_n in each clk_ref cycle of two clk_div4 periods, with a set in flight or held
    for (int phase = 0; phase < 8; phase++) begin
      enable_aligner();
      run_cycles(64);
      out_ready = phase % 2 == 0;
      run_cycles(3);
      note($sformatf("rst_n at clk_ref phase %0d, out_ready %0b", phase, out_ready));
      reset_with_access(phase, RST_MIN_REF_CYCLES);
      out_ready = 1'b1;
    end

    // A level already high when reset ends is no rising edge
    note("frame_sync held high through rst_n release");
    frame_sync = 1'b1;
    reset_with_access(1, RST_MIN_REF_CYCLES);
    run_cycles(8);
    frame_sync = 1'b0;
    cfg_expect(UNIT_TOP, TOP_FRAME_LO, '0, "FRAME_TIME_LO after frame_sync held high through reset");

    // A frame_sync edge in the capture's pipeline when rst_n asserts is forgotten
    for (int lead = 1; lead <= 4; lead++) begin
      note($sformatf("frame_sync rising edge %0d clk_ref edges before rst_n", lead));
      poll_stop();
      frame_stop();
      cfg_acquire();
      @(div4_tick);
      frame_sync = 1'b1;
      repeat (lead) @(ref_tick);
      rst_assert_now();
      frame_sync = 1'b0;
      cfg_release();
      reset_with_access(0, RST_MIN_REF_CYCLES);
      cfg_expect(UNIT_TOP, TOP_FRAME_LO, '0, "FRAME_TIME_LO after a frame_sync edge just before rst_n");
    end

    // rst_n asserted again before the divided clocks have started, and just after
    for (int high = 1; high <= 8; high++) begin
      note($sformatf("rst_n asserted again %0d clk_ref edges after its release", high));
      poll_stop();
      frame_stop();
      cfg_acquire();
      rst_assert(0);
      rst_release(RST_MIN_REF_CYCLES, 1'b0, '0);
      repeat (high) @(ref_tick);
      wait_first_div4 = 1'b0;
      rst_assert_now();
      cfg_release();
      reset_with_access(0, RST_MIN_REF_CYCLES);
    end

    // rst_n in each cycle of a configuration packet
    for (int step = 0; step < 4; step++) reset_in_packet(step);
    cfg_read(UNIT_TOP, TOP_ID, value, STATUS_OK);

    // receive resets at minimum length, each alone, once the carriers are aligned
    enable_aligner();
    wait_live(4'hF, 300000.0);
    for (int c = 0; c < 4; c++) begin
      note($sformatf("minimum receive reset of carrier %0d, released before a%0s word", c, c % 2 ? "n I" : " Q"));
      rx_reset(c, RST_MIN_RX_CYCLES, c % 2 == 0, 1'b1);
      frame_bit_check[c] = 1'b1;
      run_cycles(64);
    end
    wait_live(4'hF, 300000.0);
    run_fits(1);

    // every reset together
    note("rst_n and every receive reset together at minimum length");
    for (int c = 0; c < 4; c++) begin
      rx_rst_len[c]       = RST_MIN_RX_CYCLES;
      rx_rst_release_q[c] = $urandom_range(0, 1);
      rx_rst_inject[c]    = 1'b1;
      rx_rst_cmd[c]       = 1'b1;
    end
    reset_with_access($urandom_range(0, 3), RST_MIN_REF_CYCLES);
    enable_aligner();
    wait_live(4'hF, 300000.0);
    run_fits(1);

    scan_enable_burst(2000);
    enable_aligner();
    wait_live(4'hF, 300000.0);
    run_fits(1);
    note($sformatf("%0d resets of the top, %0d high pulses cut to one clk_ref period", reset_count, cut_pulses));
  endtask

  // scan_en at 1 for 8 clk_ref cycles with the aligner running, then at random for a number of
  // cycles, then at 0 for 64 cycles before rst_n. The state is not defined from the first cycle
  // with scan_en at 1 until rst_n asserts, so the bench judges no output in that time, while the
  // RTL's assertions stay on. From rst_n on every check applies again.
  task automatic scan_enable_burst(input int random_cycles);
    bit judged;
    note($sformatf("scan_en at 1 for 8 clk_ref cycles with the aligner running, then at random for %0d, then 0 and rst_n",
                   random_cycles));
    poll_stop();
    frame_stop();
    cfg_acquire();
    for (int c = 0; c < 4; c++) begin
      may_drop[c]       = 1'b1;
      unlock_allowed[c] = 1'b1;
    end
    @(ref_tick);
    judged          = clock_judge;
    state_undefined = 1'b1;
    port_judge      = 1'b0;
    clock_judge     = 1'b0;
    scan_en         = 1'b1;
    repeat (8) @(ref_tick);
    repeat (random_cycles) begin
      scan_en = 1'($urandom_range(0, 1));
      @(ref_tick);
    end
    scan_en = 1'b0;
    repeat (64) @(ref_tick);
    rst_assert_now();
    state_undefined = 1'b0;
    port_judge      = 1'b1;
    clock_judge     = judged;
    note($sformatf("%0d bench checks fired while the state was not defined, not judged", unjudged));
    cfg_release();
    rst_release(RST_MIN_REF_CYCLES, 1'b0, '0);
    run_cycles(8);
  endtask

  // Stall the output for a number of cycles and check the sets missing.
  // A set arriving as one is taken gets the freed place, so N cycles drop
  // N - 1 sets while the second place is empty. A set arrives every cycle,
  // so after the first stall that place stays full and N cycles drop N.
  task automatic stall(input int cycles, input bit second_full);
    longint missing_before;
    longint expect_missing;
    missing_before = bench_missing;
    @(div4_tick);
    out_ready = 1'b0;
    repeat (cycles) @(div4_tick);
    out_ready = 1'b1;
    run_cycles(40);
    expect_missing = second_full ? cycles : cycles - 1;
    if (bench_missing - missing_before != expect_missing)
      fail($sformatf("stall of %0d cycles lost %0d sets, expected %0d", cycles, bench_missing - missing_before, expect_missing));
    else note($sformatf("stall of %0d cycles lost %0d sets", cycles, bench_missing - missing_before));
  endtask

  task automatic check_drops();
    cfg_expect(UNIT_TOP, TOP_DROPS, 32'(bench_missing), "DROPS");
    cfg_write(UNIT_TOP, TOP_DROPS, 32'hFFFF_FFFF, STATUS_OK);
    cfg_expect(UNIT_TOP, TOP_DROPS, '0, "DROPS after clearing");
  endtask

  // backpressure: out_ready low for 1, 3 and 5,000 cycles and at random
  task automatic test_backpressure();
    watchdog_ns = 1.5e6;
    ppm_set = '{15.0, -15.0, 30.0, -30.0};
    bring_up(ppm_set, 2000.0);
    run_fits(1);
    check_drops();
    stall(3, 1'b0);
    repeat (3) stall(1, 1'b1);
    check_drops();
    repeat (2) stall(3, 1'b1);
    check_drops();
    stall(5000, 1'b1);
    check_drops();
    run_fits(1);

    // Restart the aligner so that the output stage is empty again
    note("aligner restarted, single-cycle stall with the second place empty");
    for (int c = 0; c < 4; c++) begin
      may_drop[c] = 1'b1;
      epoch_at[c] = $realtime - dref_i[c];
    end
    cfg_write(UNIT_TOP, TOP_CTRL, RESET_TOP_CTRL, STATUS_OK);
    run_cycles(8);
    enable_aligner();
    wait_live(4'hF, 300000.0);
    stall(1, 1'b0);
    stall(1, 1'b1);
    check_drops();

    note("out_ready at random for 2,000 cycles");
    repeat (2000) begin
      @(div4_tick);
      out_ready = $urandom_range(0, 1);
    end
    @(div4_tick);
    out_ready = 1'b1;
    run_cycles(40);
    note($sformatf("%0d sets missing under random out_ready", bench_missing));
    if (bench_missing == 0) fail("random out_ready dropped no set");
    check_drops();
    run_fits(1);
  endtask

  // frame: frame sync at every position, carriers admitted at both parities
  task automatic test_frame();
    int strobes_before;
    watchdog_ns = 1.5e6;
    frame_period = 1027;
    for (int c = 0; c < 4; c++) rx_start(c, 0.0, 1.3 + 3.7 * c, real'($urandom_range(0, 3000)));
    power_on(32, 16);
    out_ready = 1'b1;
    enable_aligner();
    wait_live(4'hF, 300000.0);
    frame_width = 3;
    run_fits(1);

    // Shift each carrier's frame word by one sample and admit it again, for the other parity of s0
    for (int c = 0; c < 4; c++) begin
      frame_shift[c] += 1;
      rx_reset(c, 40, c % 2 == 1, 1'b0);
      run_cycles(96);
    end
    frame_width = 1;
    wait_live(4'hF, 300000.0);
    run_fits(2);
    for (int c = 0; c < 4; c++)
      if (parity_seen[c] != 3) fail($sformatf("carrier %0d admitted at one parity of its sample index only", c));
    if (frame_positions != 8'hFF) fail($sformatf("frame sync seen at positions %08b of the 8-cycle schedule only", frame_positions));

    // Edges closer than the sets' lag: only the last capture before a set is taken marks it
    if ($test$plusargs("wrong_frame_last")) frame_keep_all = 1'b1;
    if ($test$plusargs("wrong_frame_cutoff")) frame_cutoff = 1;
    frame_stop();
    run_cycles(4 * read_delay + 64);
    strobes_before = frames_seen;
    note("frame_sync edges 2 to 13 cycles apart");
    frame_burst('{2, 2, 2, 3, 4, 5, 6, 7, 8, 9, 13});
    run_cycles(4 * read_delay + 64);
    note("a second frame_sync edge at the last and the first reference time after the first's set");
    frame_pair(0);
    run_cycles(4 * read_delay + 64);
    frame_pair(1);
    run_cycles(4 * read_delay + 64);
    note($sformatf("%0d frame strobes from 16 close frame_sync edges", frames_seen - strobes_before));
    if (frames_seen - strobes_before != 4)
      fail($sformatf("%0d frame strobes from the close frame_sync edges, expected 4", frames_seen - strobes_before));
    note($sformatf("%0d frame sync pulses, %0d frame strobes on the output", frame_pulses, frames_seen));

    fill_settings();
    for (int step = 0; step < 8; step++) fill_single_frame(step);
    fill_restore();
    note("window fill after a receive reset, a frame word on every sample");
    fill_settings();
    fill_every_frame();
    fill_restore();
  endtask

  // Window fill after a receive reset

  // Loop settings under which the window stands still until the loop locks, and locks at the first
  // output within 20 clk_ref periods: gains 0, RATE_NOM 1 - 2^-14, LOCK threshold 0x1400, count 1
  localparam logic [31:0] FILL_RATE_NOM = 32'h3FFF_0000;
  localparam logic [31:0] FILL_LOCK     = 32'h0001_1400;

  task automatic fill_settings();
    for (int c = 0; c < 4; c++) begin
      lane_disturb(c, 1'b0, 0);
      admit_unjudged[c] = 1'b1;
      hold_until[c] = set_count + 64'd1_000_000;
      cfg_write(c, CAR_GAINS, 32'h0, STATUS_OK);
      cfg_write(c, CAR_RATE_NOM, FILL_RATE_NOM, STATUS_OK);
      cfg_write(c, CAR_LOCK, FILL_LOCK, STATUS_OK);
    end
  endtask

  // Reset every receive path for 8 cycles at once, each released before an I or a Q word
  task automatic fill_resets(input bit release_on_q);
    for (int c = 0; c < 4; c++) begin
      rx_rst_len[c]       = RST_MIN_RX_CYCLES;
      rx_rst_release_q[c] = release_on_q;
      rx_rst_inject[c]    = 1'b0;
      rx_rst_cmd[c]       = 1'b1;
    end
    for (int c = 0; c < 4; c++) wait (!rx_rst_cmd[c] && !rx_rst_active[c]);
  endtask

  // Restore the loops, let them settle at their old delay and admit the carriers again at
  // frame words every 512 samples
  task automatic fill_restore();
    for (int c = 0; c < 4; c++) begin
      cfg_write(c, CAR_RATE_NOM, RESET_RATE_NOM, STATUS_OK);
      cfg_write(c, CAR_GAINS, RESET_GAINS, STATUS_OK);
      cfg_write(c, CAR_LOCK, RESET_LOCK, STATUS_OK);
    end
    run_cycles(1500);
    for (int c = 0; c < 4; c++) begin
      frame_samples[c]  = 512;
      frame_periodic[c] = 1'b1;
      frame_solo[c]     = 0;
      admit_block[c]    = 1'b0;
      admit_unjudged[c] = 1'b0;
      magnitude_only[c] = 1'b0;
      hold_until[c]     = set_count + 16;
      fit_clear(c);
    end
    wait_live(4'hF, 300000.0);
    run_fits(1);
  endtask

  // Frame words on every second sample, then a receive reset after which one frame word comes, on
  // the third I word. The loop locks long after that word has passed sample n, so its output is
  // unlocked and carries no mark, and no carrier may be admitted until a later frame word.
  // The receive clocks restart at a new phase for each step, and the resets alternate between
  // releases before an I word and before a Q word, so that the words reach the window at every
  // phase of its clk_div2 pairs.
  task automatic fill_single_frame(input int step);
    logic [31:0] value;
    note($sformatf("window fill after a receive reset released before a%0s word, one frame word after it, receive clocks moved by %0.1f ns",
                   step % 2 ? " Q" : "n I", 4.1 * (step / 2)));
    for (int c = 0; c < 4; c++) begin
      admit_block[c]   = 1'b0;
      frame_periodic[c] = 1'b1;
      frame_samples[c] = 2;
      frame_solo[c]    = 0;
      rx_restart(c, 1.3 + 3.7 * c + 4.1 * (step / 2));
      frame_solo[c]    = 3;
    end
    run_cycles(300);
    fill_resets(step % 2);
    for (int c = 0; c < 4; c++) admit_block[c] = 1'b1;
    run_cycles(600);
    for (int c = 0; c < 4; c++) begin
      cfg_read(c, CAR_STATUS, value, STATUS_OK);
      if (value[0] !== 1'b1)
        fail($sformatf("carrier %0d STATUS %08h 600 outputs after its reset, expected locked with LOCK %08h", c, value, FILL_LOCK));
    end
    cfg_read(UNIT_TOP, TOP_STATUS, value, STATUS_OK);
    if (value[11:8] !== 4'h0 || value[7:4] !== 4'h0)
      fail($sformatf("top STATUS %08h with no frame word since the one after each receive reset, expected no carrier pending or live", value));
  endtask

  // A frame word on every sample, so that each carrier is admitted at its first locked output. Every
  // live set from the admission on must be an interpolation of the tone.
  task automatic fill_every_frame();
    bit done;
    // Print this phase's lane errors even where the first phase has used up their limit
    lane_errors = '{default: 0};
    for (int c = 0; c < 4; c++) frame_samples[c] = 1;
    run_cycles(300);
    for (int c = 0; c < 4; c++) begin
      probe_sets[c].delete();
      probe_done[c]     = 1'b0;
      probe_on[c]       = 1'b1;
      magnitude_only[c] = 1'b1;
    end
    fill_resets(1'b0);
    repeat (200) begin
      run_cycles(64);
      done = 1'b1;
      for (int c = 0; c < 4; c++) if (!probe_done[c]) done = 1'b0;
      if (done) break;
    end
    for (int c = 0; c < 4; c++) begin
      if (!probe_done[c]) fail($sformatf("carrier %0d was not live for %0d sets after its reset", c, PROBE_SETS));
      probe_on[c] = 1'b0;
    end
  endtask

  // Restart a receive clock at a new phase under its reset
  task automatic rx_restart(input int c, input real phase_ns);
    rx_rst_n[c] = 1'b0;
    rx_rst_fell_at[c] = $realtime;
    rx_reset_asserted(c);
    rx_run[c] = 1'b0;
    wait (!rx_running[c]);
    rx_phase_ns[c] = phase_ns;
    rx_run[c] = 1'b1;
    rx_reset(c, 16, 1'b0, 1'b0);
  endtask

  // phases: 0 ppm with the receive clocks at fixed phases
  task automatic test_phases();
    real low;
    real high;
    watchdog_ns = 1.5e6;
    for (int c = 0; c < 4; c++) rx_start(c, 0.0, 0.4 + 2.1 * ((c + 2) % 4), real'($urandom_range(0, 3000)));
    power_on(32, 16);
    out_ready = 1'b1;
    enable_aligner();
    wait_live(4'hF, 300000.0);
    run_fits(3);

    note("receive clocks moved to the second half of the rx period");
    for (int c = 0; c < 4; c++) rx_restart(c, 8.9 + 2.1 * ((c + 2) % 4));
    wait_live(4'hF, 300000.0);
    run_fits(3);
    low = 1.0e9;
    high = -1.0e9;
    for (int c = 0; c < 4; c++) begin
      if (dref_i[c] < low) low = dref_i[c];
      if (dref_i[c] > high) high = dref_i[c];
    end
    note($sformatf("carrier delays spread over %0.2f ns, limit %0.2f ns", high - low, ACCURACY_NS));
  endtask

  // Expect a register to keep a value after a refused write
  task automatic refused_write(input logic [31:0] header, input logic [31:0] data, input int expect_status);
    int status;
    logic [31:0] rdata;
    cfg_packet(header, data, status, rdata);
    if (status != expect_status)
      fail($sformatf("request %08h %08h answered with status %0d, expected %0d", header, data, status, expect_status));
  endtask

  // Lock counted from the first output of a window

  // With both gains at 0 and RATE_NOM at 1.0, a carrier at 0 ppm moves its window only by forced
  // advances, each of which takes 4 clk_ref periods off a positive error. With the first error e0
  // below LOCK.threshold, every update up to the one that locks is forced, so the error stays at
  // e0 less 4 periods for each of the LOCK.count outputs once the loop has locked.
  localparam int RELOCK_COUNT = 8;

  int relock_from = 1;

  // Enable carrier c again and read PHASE_ERR with the header taken a number of clk_div4 edges
  // after the edge that took the enabling write. Return the edges that it actually took. The
  // carrier stays disabled until its capture buffer has drained, so that every restart begins
  // from the same words.
  task automatic relock_read(input int c, input int delay, output logic [31:0] error, output int taken);
    longint enabled;
    int     waited;
    cfg_write(c, CAR_CTRL, 32'h0, STATUS_OK);
    run_cycles(64);
    cfg_write(c, CAR_CTRL, RESET_CAR_CTRL, STATUS_OK);
    enabled = cfg_taken_edge;
    cfg_acquire();
    while (div4_edges < enabled + delay - 1) @(div4_tick);
    read_at_once(c, CAR_PHASE_ERR, error, waited);
    cfg_release();
    taken = int'(cfg_taken_edge - enabled);
  endtask

  // Find e0 as the first PHASE_ERR after a run of zeros, one edge later at each restart, then
  // let the loop lock and compare the error that it keeps
  task automatic relock_check(input int c);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] settled;
    logic [31:0] first;
    longint      expected;
    int          taken;
    int          last_zero;
    bit          found;
    real         ppm;
    ppm = rx_ppm[c];
    cfg_write(c, CAR_CTRL, 32'h0, STATUS_OK);
    rx_retime(c, 0.0);
    cfg_write(c, CAR_GAINS, 32'h0, STATUS_OK);
    cfg_write(c, CAR_LOCK, {16'(RELOCK_COUNT), 16'hFFFF}, STATUS_OK);
    last_zero = -1;
    found     = 1'b0;
    for (int delay = relock_from; delay < 64 && !found; delay++) begin
      relock_read(c, delay, value, taken);
      if (value === '0) begin
        last_zero = taken;
      end else if (taken == last_zero + 1) begin
        first = value;
        found = 1'b1;
      end else if (last_zero < 0) begin
        fail($sformatf("carrier %0d PHASE_ERR reads %08h at the first read after it was enabled, before any could be 0", c, value));
        break;
      end
    end
    if (!found) begin
      fail($sformatf("carrier %0d PHASE_ERR never left 0 in 64 clk_div4 cycles after it was enabled", c));
    end else begin
      // Start the next carrier's search a few edges early
      relock_from = last_zero > 4 ? last_zero - 3 : 1;
      run_cycles(200);
      cfg_read(c, CAR_STATUS, status, STATUS_OK);
      cfg_read(c, CAR_PHASE_ERR, settled, STATUS_OK);
      cfg_read(c, CAR_PHASE_ERR, value, STATUS_OK);
      expected = longint'($signed(first)) - ($signed(first) > 0 ? 1 : -1) * 1024 * RELOCK_COUNT;
      note($sformatf("carrier %0d: first error %0d, read from clk_div4 edge W + %0d of the enabling write, and %0d once locked",
                     c, $signed(first), last_zero + 2, $signed(settled)));
      if ($signed(first) >= 32'sh0000_FFFF || $signed(first) <= -32'sh0000_FFFF ||
          expected >= -4096 - 1024 && expected <= 4096 + 1024)
        fail($sformatf("carrier %0d first error %0d is not below the lock threshold with room for %0d forced advances",
                       c, $signed(first), RELOCK_COUNT));
      else if (status[0] !== 1'b1 || status[2:1] !== 2'b00)
        fail($sformatf("carrier %0d STATUS %08h after a lock count of %0d, expected locked", c, status, RELOCK_COUNT));
      else if (settled !== value || longint'($signed(settled)) != expected)
        fail($sformatf("carrier %0d PHASE_ERR %0d and %0d after a lock count of %0d, expected %0d, the first error %0d less %0d forced advances",
                       c, $signed(settled), $signed(value), RELOCK_COUNT, expected, $signed(first), RELOCK_COUNT));
    end
    cfg_write(c, CAR_CTRL, 32'h0, STATUS_OK);
    rx_retime(c, ppm);
    cfg_write(c, CAR_GAINS, RESET_GAINS, STATUS_OK);
    cfg_write(c, CAR_LOCK, RESET_LOCK, STATUS_OK);
    cfg_write(c, CAR_CTRL, RESET_CAR_CTRL, STATUS_OK);
  endtask

  // cfg: every register, illegal packets, busy, range, back-to-back packets
  task automatic test_cfg();
    logic [31:0] value;
    logic [31:0] response [2];
    logic [31:0] header_a;
    logic [31:0] header_b;
    int          status;
    bit          ok;
    real         enabled_at;
    real         first_short;
    real         first_long;
    watchdog_ns = 1.0e6;
    ppm_set = '{40.0, -40.0, 0.0, 80.0};
    for (int c = 0; c < 4; c++) rx_start(c, ppm_set[c], real'($urandom_range(0, 16000)) / 1000.0, 40000.0);
    power_on(32, 16);
    out_ready = 1'b1;
    for (int c = 0; c < 4; c++) begin
      may_drop[c]       = 1'b1;
      unlock_allowed[c] = 1'b1;
    end

    note("reset values");
    cfg_expect(UNIT_TOP, TOP_CTRL, RESET_TOP_CTRL, "CTRL");
    cfg_expect(UNIT_TOP, TOP_READ_DELAY, RESET_READ_DELAY, "READ_DELAY");
    for (int c = 0; c < 4; c++) cfg_expect(UNIT_TOP, TOP_OFFSET0 + c, '0, $sformatf("OFFSET%0d", c));
    cfg_expect(UNIT_TOP, TOP_STATUS, '0, "STATUS");
    cfg_expect(UNIT_TOP, TOP_DROPS, '0, "DROPS");
    // FRAME_TIME_HI first: a FRAME_TIME_LO read would load its register, so only a read
    // ahead of it shows the reset value of FRAME_TIME_HI itself
    cfg_expect(UNIT_TOP, TOP_FRAME_HI, '0, "FRAME_TIME_HI before any FRAME_TIME_LO read");
    cfg_expect(UNIT_TOP, TOP_FRAME_LO, '0, "FRAME_TIME_LO");
    cfg_expect(UNIT_TOP, TOP_FRAME_HI, '0, "FRAME_TIME_HI");
    cfg_expect(UNIT_TOP, TOP_ID, RESET_ID, "ID");
    for (int c = 0; c < 4; c++) begin
      cfg_expect(c, CAR_CTRL, RESET_CAR_CTRL, $sformatf("carrier %0d CTRL", c));
      cfg_expect(c, CAR_RATE_NOM, RESET_RATE_NOM, $sformatf("carrier %0d RATE_NOM", c));
      cfg_expect(c, CAR_GAINS, RESET_GAINS, $sformatf("carrier %0d GAINS", c));
      cfg_expect(c, CAR_LOCK, RESET_LOCK, $sformatf("carrier %0d LOCK", c));
      cfg_expect(c, CAR_STATUS, '0, $sformatf("carrier %0d STATUS", c));
      cfg_expect(c, CAR_RATE_EST, RESET_RATE_NOM, $sformatf("carrier %0d RATE_EST", c));
      cfg_expect(c, CAR_PHASE_ERR, '0, $sformatf("carrier %0d PHASE_ERR", c));
      cfg_expect(c, CAR_FILL, '0, $sformatf("carrier %0d FILL", c));
    end

    note("carrier registers, each unit alone");
    for (int c = 0; c < 4; c++) begin
      cfg_write(c, CAR_RATE_NOM, 32'h4000_1230 + c, STATUS_OK);
      cfg_write(c, CAR_GAINS, 32'h1234_5670 ^ c, STATUS_OK);
      cfg_write(c, CAR_LOCK, 32'h0080_0300 + c, STATUS_OK);
      cfg_write(c, CAR_CTRL, 32'h0, STATUS_OK);
    end
    for (int c = 0; c < 4; c++) begin
      cfg_expect(c, CAR_RATE_NOM, 32'h4000_1230 + c, $sformatf("carrier %0d RATE_NOM", c));
      cfg_expect(c, CAR_GAINS, 32'h1234_5670 ^ c, $sformatf("carrier %0d GAINS", c));
      cfg_expect(c, CAR_LOCK, 32'h0080_0300 + c, $sformatf("carrier %0d LOCK", c));
      cfg_expect(c, CAR_CTRL, 32'h0, $sformatf("carrier %0d CTRL", c));
    end
    for (int c = 0; c < 4; c++) begin
      cfg_write(c, CAR_RATE_NOM, RESET_RATE_NOM, STATUS_OK);
      cfg_write(c, CAR_GAINS, RESET_GAINS, STATUS_OK);
      cfg_write(c, CAR_LOCK, RESET_LOCK, STATUS_OK);
      cfg_write(c, CAR_CTRL, RESET_CAR_CTRL, STATUS_OK);
      cfg_expect(c, CAR_CTRL, RESET_CAR_CTRL, $sformatf("carrier %0d CTRL", c));
    end

    note("top registers and ranges");
    cfg_write(UNIT_TOP, TOP_READ_DELAY, READ_DELAY_MIN, STATUS_OK);
    cfg_expect(UNIT_TOP, TOP_READ_DELAY, READ_DELAY_MIN, "READ_DELAY");
    cfg_write(UNIT_TOP, TOP_READ_DELAY, READ_DELAY_MAX, STATUS_OK);
    cfg_expect(UNIT_TOP, TOP_READ_DELAY, READ_DELAY_MAX, "READ_DELAY");
    cfg_write(UNIT_TOP, TOP_READ_DELAY, READ_DELAY_MIN - 1, STATUS_RANGE);
    cfg_write(UNIT_TOP, TOP_READ_DELAY, READ_DELAY_MAX + 1, STATUS_RANGE);
    cfg_write(UNIT_TOP, TOP_READ_DELAY, 0, STATUS_RANGE);
    cfg_expect(UNIT_TOP, TOP_READ_DELAY, READ_DELAY_MAX, "READ_DELAY after refused writes");
    cfg_write(UNIT_TOP, TOP_READ_DELAY, 100, STATUS_OK);
    for (int c = 0; c < 4; c++) begin
      cfg_write(UNIT_TOP, TOP_OFFSET0 + c, OFFSET_MAX, STATUS_OK);
      cfg_expect(UNIT_TOP, TOP_OFFSET0 + c, OFFSET_MAX, $sformatf("OFFSET%0d", c));
      cfg_write(UNIT_TOP, TOP_OFFSET0 + c, OFFSET_MAX + 1, STATUS_RANGE);
      cfg_write(UNIT_TOP, TOP_OFFSET0 + c, 7 * c + 1, STATUS_OK);
    end
    for (int c = 0; c < 4; c++) cfg_expect(UNIT_TOP, TOP_OFFSET0 + c, 7 * c + 1, $sformatf("OFFSET%0d", c));
    cfg_write(UNIT_TOP, TOP_CTRL, 32'h0000_00A0, STATUS_OK);
    cfg_expect(UNIT_TOP, TOP_CTRL, 32'h0000_00A0, "CTRL");
    cfg_write(UNIT_TOP, TOP_CTRL, RESET_TOP_CTRL, STATUS_OK);
    cfg_write(UNIT_TOP, TOP_DROPS, 32'h5, STATUS_OK);
    cfg_expect(UNIT_TOP, TOP_DROPS, '0, "DROPS after a write");
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h4, STATUS_OK);
    cfg_expect(UNIT_TOP, TOP_STATUS, '0, "STATUS after clearing");

    note("read-only registers, bits outside fields, whole-word ranges");
    cfg_write(UNIT_TOP, TOP_ID, 32'h0, STATUS_OK);
    cfg_expect(UNIT_TOP, TOP_ID, RESET_ID, "ID after a write");
    cfg_write(UNIT_TOP, TOP_FRAME_LO, 32'h1234, STATUS_OK);
    cfg_expect(UNIT_TOP, TOP_FRAME_LO, '0, "FRAME_TIME_LO after a write");
    cfg_write(UNIT_TOP, TOP_FRAME_HI, 32'h1234, STATUS_OK);
    cfg_expect(UNIT_TOP, TOP_FRAME_HI, '0, "FRAME_TIME_HI after a write");
    for (int c = 0; c < 4; c++) begin
      cfg_write(c, CAR_RATE_EST, 32'h1234_5678, STATUS_OK);
      cfg_expect(c, CAR_RATE_EST, RESET_RATE_NOM, $sformatf("carrier %0d RATE_EST after a write", c));
      cfg_write(c, CAR_PHASE_ERR, 32'h0000_0100, STATUS_OK);
      cfg_expect(c, CAR_PHASE_ERR, '0, $sformatf("carrier %0d PHASE_ERR after a write", c));
      cfg_write(c, CAR_FILL, 32'h0000_0010, STATUS_OK);
      cfg_expect(c, CAR_FILL, '0, $sformatf("carrier %0d FILL after a write", c));
      cfg_write(c, CAR_STATUS, 32'hFFFF_FFFF, STATUS_OK);
      cfg_expect(c, CAR_STATUS, '0, $sformatf("carrier %0d STATUS after a write of ones", c));
      cfg_write(c, CAR_CTRL, 32'hFFFF_FFFE, STATUS_OK);
      cfg_expect(c, CAR_CTRL, '0, $sformatf("carrier %0d CTRL after a write of 0xFFFFFFFE", c));
      cfg_write(c, CAR_CTRL, 32'hFFFF_FFFF, STATUS_OK);
      cfg_expect(c, CAR_CTRL, RESET_CAR_CTRL, $sformatf("carrier %0d CTRL after a write of ones", c));
    end
    cfg_write(UNIT_TOP, TOP_CTRL, 32'hFFFF_FFFE, STATUS_OK);
    cfg_expect(UNIT_TOP, TOP_CTRL, 32'h0000_00F0, "CTRL after a write of 0xFFFFFFFE");
    cfg_write(UNIT_TOP, TOP_READ_DELAY, 32'h0000_0800 | READ_DELAY_MIN, STATUS_RANGE);
    cfg_write(UNIT_TOP, TOP_OFFSET0, 32'h0001_0000, STATUS_RANGE);
    cfg_expect(UNIT_TOP, TOP_READ_DELAY, 100, "READ_DELAY after a write with bit 11");
    cfg_expect(UNIT_TOP, TOP_OFFSET0, 1, "OFFSET0 after a write with bit 16");

    note("illegal requests");
    refused_write({2'b00, 3'(UNIT_TOP), 3'b000, next_tag(), 12'h000, 4'(TOP_ID)}, '0, STATUS_ILLEGAL);
    refused_write({2'b11, 3'(UNIT_TOP), 3'b000, next_tag(), 12'h000, 4'(TOP_READ_DELAY)}, '0, STATUS_ILLEGAL);
    cfg_expect(UNIT_TOP, TOP_ID, RESET_ID, "ID after illegal opcodes");
    for (int unit = 5; unit < 8; unit++) begin
      cfg_read(unit, 0, value, STATUS_ILLEGAL);
      refused_write(cfg_header(OP_WRITE, unit, next_tag(), TOP_READ_DELAY), 32'd300, STATUS_ILLEGAL);
    end
    refused_write(cfg_header(OP_WRITE, UNIT_TOP, next_tag(), TOP_READ_DELAY) | 32'h0100_0000, 32'd300, STATUS_ILLEGAL);
    refused_write(cfg_header(OP_WRITE, UNIT_TOP, next_tag(), TOP_READ_DELAY) | 32'h0400_0000, 32'd300, STATUS_ILLEGAL);
    refused_write(cfg_header(OP_WRITE, UNIT_TOP, next_tag(), TOP_READ_DELAY) | 32'h0000_0010, 32'd300, STATUS_ILLEGAL);
    refused_write(cfg_header(OP_WRITE, UNIT_TOP, next_tag(), TOP_READ_DELAY) | 32'h0000_8000, 32'd300, STATUS_ILLEGAL);
    refused_write(cfg_header(OP_READ, UNIT_TOP, next_tag(), TOP_READ_DELAY) | 32'h0000_0100, '0, STATUS_ILLEGAL);
    cfg_expect(UNIT_TOP, TOP_READ_DELAY, 100, "READ_DELAY after illegal writes");
    for (int address = 'hB; address < 16; address++) begin
      cfg_read(UNIT_TOP, address, value, STATUS_ILLEGAL);
      refused_write(cfg_header(OP_WRITE, UNIT_TOP, next_tag(), address), 32'hFFFF_FFFF, STATUS_ILLEGAL);
    end
    for (int address = 8; address < 16; address++) begin
      cfg_read(address % 4, address, value, STATUS_ILLEGAL);
      refused_write(cfg_header(OP_WRITE, address % 4, next_tag(), address), 32'hFFFF_FFFF, STATUS_ILLEGAL);
    end
    for (int c = 0; c < 4; c++) cfg_expect(c, CAR_RATE_NOM, RESET_RATE_NOM, $sformatf("carrier %0d RATE_NOM after illegal writes", c));
    cfg_expect(UNIT_TOP, TOP_CTRL, RESET_TOP_CTRL, "CTRL after illegal writes");

    note("back-to-back packets with cfg_out_ready low");
    cfg_acquire();
    cfg_out_ready  = 1'b0;
    header_a = cfg_header(OP_READ, UNIT_TOP, next_tag(), TOP_ID);
    header_b = cfg_header(OP_READ, UNIT_TOP, next_tag(), TOP_READ_DELAY);
    cfg_resp_words = 2;
    cfg_offer(header_a, 1'b1, ok);
    cfg_in_data  = header_b;
    cfg_in_valid = 1'b1;
    cfg_in_last  = 1'b1;
    repeat (24) begin
      @(div4_tick);
      if (cfg_taken) fail("second packet taken before the first response");
    end
    cfg_out_ready = 1'b1;
    while (!cfg_taken) begin
      @(div4_tick);
      if (cfg_taken) begin
        cfg_in_valid = 1'b0;
        cfg_in_last  = 1'b0;
      end
      cfg_out_ready = $urandom_range(0, 1);
    end
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'b0;
    cfg_collect(2, response, ok);
    if (ok && (response[0][23:16] !== header_a[23:16] || response[1] !== RESET_ID))
      fail($sformatf("first back-to-back response %08h %08h", response[0], response[1]));
    repeat (16) begin
      @(div4_tick);
      cfg_out_ready = $urandom_range(0, 1);
    end
    cfg_out_ready = 1'b1;
    cfg_collect(2, response, ok);
    if (ok && (response[0][23:16] !== header_b[23:16] || response[1] !== 32'd100))
      fail($sformatf("second back-to-back response %08h %08h", response[0], response[1]));
    cfg_release();

    note("frame time");
    frame_pulse(1);
    frame_pulse(2);

    note("busy while enabled, fill lasting READ_DELAY samples");
    for (int c = 0; c < 4; c++) cfg_write(UNIT_TOP, TOP_OFFSET0 + c, 0, STATUS_OK);
    cfg_write(UNIT_TOP, TOP_READ_DELAY, READ_DELAY_MIN, STATUS_OK);
    first_set_at = -1.0;
    cfg_write(UNIT_TOP, TOP_CTRL, 32'h0000_00F1, STATUS_OK);
    enabled_at = $realtime;
    cfg_write(UNIT_TOP, TOP_READ_DELAY, 200, STATUS_BUSY);
    cfg_write(UNIT_TOP, TOP_OFFSET0 + 2, 9, STATUS_BUSY);
    cfg_write(UNIT_TOP, TOP_READ_DELAY, 5000, STATUS_BUSY);
    refused_write(cfg_header(OP_WRITE, UNIT_TOP, next_tag(), TOP_OFFSET0 + 1) | 32'h0000_0020, 32'd5000, STATUS_ILLEGAL);
    cfg_expect(UNIT_TOP, TOP_READ_DELAY, READ_DELAY_MIN, "READ_DELAY after a busy write");
    cfg_expect(UNIT_TOP, TOP_OFFSET0 + 2, '0, "OFFSET2 after a busy write");
    run_cycles(300);
    first_short = first_set_at - enabled_at;
    cfg_write(UNIT_TOP, TOP_CTRL, RESET_TOP_CTRL, STATUS_OK);
    run_cycles(16);
    cfg_write(UNIT_TOP, TOP_READ_DELAY, READ_DELAY_MAX, STATUS_OK);
    first_set_at = -1.0;
    cfg_write(UNIT_TOP, TOP_CTRL, 32'h0000_00F1, STATUS_OK);
    enabled_at = $realtime;
    cfg_read(UNIT_TOP, TOP_STATUS, value, STATUS_OK);
    if (value[1:0] != 2'(ALIGN_FILL)) fail($sformatf("STATUS %08h just after enabling, expected fill", value));
    run_cycles(READ_DELAY_MAX + 200);
    cfg_read(UNIT_TOP, TOP_STATUS, value, STATUS_OK);
    if (value[1:0] != 2'(ALIGN_RUN)) fail($sformatf("STATUS %08h after fill, expected run", value));
    first_long = first_set_at - enabled_at;
    if (first_short < 0.0 || first_long < 0.0) fail("no set after enabling the aligner");
    else begin
      note($sformatf("first set %0.1f ns after enabling with READ_DELAY 16, %0.1f ns with 1008", first_short, first_long));
      // 992 more samples of fill, within one clk_div4 cycle either way
      if (first_long - first_short < 4.0 * 992.0 * ref_period - 4.0 * ref_period ||
          first_long - first_short > 4.0 * 992.0 * ref_period + 4.0 * ref_period)
        fail($sformatf("fill grew by %0.1f ns for 992 samples", first_long - first_short));
    end
    cfg_write(UNIT_TOP, TOP_CTRL, RESET_TOP_CTRL, STATUS_OK);
    run_cycles(16);

    // Disable the aligner in mid-fill
    note("aligner disabled during fill");
    first_set_at = -1.0;
    cfg_write(UNIT_TOP, TOP_CTRL, 32'h0000_00F1, STATUS_OK);
    run_cycles(200);
    cfg_read(UNIT_TOP, TOP_STATUS, value, STATUS_OK);
    if (value[1:0] != 2'(ALIGN_FILL)) fail($sformatf("STATUS %08h 200 cycles into a fill of 1008 samples, expected fill", value));
    cfg_write(UNIT_TOP, TOP_CTRL, RESET_TOP_CTRL, STATUS_OK);
    run_cycles(4);
    cfg_read(UNIT_TOP, TOP_STATUS, value, STATUS_OK);
    if (value[1:0] != 2'(ALIGN_IDLE)) fail($sformatf("STATUS %08h after disabling in fill, expected idle", value));
    run_cycles(READ_DELAY_MAX);
    cfg_read(UNIT_TOP, TOP_STATUS, value, STATUS_OK);
    if (value[1:0] != 2'(ALIGN_IDLE)) fail($sformatf("STATUS %08h long after disabling in fill, expected idle", value));
    if (first_set_at >= 0.0) fail("a set left the aligner that was disabled in fill");
    cfg_write(UNIT_TOP, TOP_READ_DELAY, RESET_READ_DELAY, STATUS_OK);

    // With Kp at 0 the estimate is RATE_NOM less the integrator, which has summed the phase
    // errors of thousands of outputs since pull-in and can't be at 0. It settles over more
    // than 200 us, so only a bound of 0.1% is set on its size.
    note("rate estimate from the integrator alone");
    for (int c = 0; c < 4; c++) begin
      longint offset;
      cfg_write(c, CAR_GAINS, {RESET_GAINS[31:16], 16'h0000}, STATUS_OK);
      cfg_read(c, CAR_RATE_EST, value, STATUS_OK);
      offset = longint'(value) - longint'(RESET_RATE_NOM);
      note($sformatf("carrier %0d at %0.0f ppm: RATE_EST %08h with Kp 0, %0d from RATE_NOM", c, ppm_set[c], value, offset));
      if (offset == 0 || offset > 1073741 || offset < -1073741)
        fail($sformatf("carrier %0d RATE_EST %08h with Kp 0 is %0d from RATE_NOM", c, value, offset));

      // With both gains at 0 the integrator holds, so RATE_EST follows RATE_NOM step for step
      cfg_write(c, CAR_GAINS, 32'h0, STATUS_OK);
      begin
        logic [31:0] estimate [3];
        logic [31:0] nominal  [3];
        nominal = '{32'h4000_0000, 32'h40AA_AAAA, 32'h3FD5_5555};
        for (int k = 0; k < 3; k++) begin
          cfg_write(c, CAR_RATE_NOM, nominal[k], STATUS_OK);
          cfg_read(c, CAR_RATE_EST, estimate[k], STATUS_OK);
        end
        for (int k = 1; k < 3; k++)
          if (estimate[k] - estimate[0] !== nominal[k] - nominal[0])
            fail($sformatf("carrier %0d RATE_EST %08h after RATE_NOM %08h, and %08h after %08h, with both gains 0",
                           c, estimate[k], nominal[k], estimate[0], nominal[0]));
      end
      cfg_write(c, CAR_RATE_NOM, RESET_RATE_NOM, STATUS_OK);
      cfg_write(c, CAR_GAINS, RESET_GAINS, STATUS_OK);
    end

    // A threshold of 0 can never be met, even for a count of one output
    note("lock threshold 0");
    for (int c = 0; c < 4; c++) cfg_write(c, CAR_LOCK, 32'h0001_0000, STATUS_OK);
    for (int k = 0; k < 6; k++) begin
      for (int c = 0; c < 4; c++) begin
        cfg_read(c, CAR_STATUS, value, STATUS_OK);
        if (value[0] !== 1'b0) fail($sformatf("carrier %0d STATUS %08h shows lock with a threshold of 0", c, value));
      end
    end

    // From unlocked, a count of 4096 outputs can't be met within 400 cycles
    for (int c = 0; c < 4; c++) cfg_write(c, CAR_LOCK, {16'd4096, RESET_LOCK[15:0]}, STATUS_OK);
    run_cycles(400);
    for (int c = 0; c < 4; c++) begin
      cfg_read(c, CAR_STATUS, value, STATUS_OK);
      if (value[0] !== 1'b0) fail($sformatf("carrier %0d STATUS %08h shows lock within 400 outputs of a count of 4096", c, value));
    end
    for (int c = 0; c < 4; c++) cfg_write(c, CAR_LOCK, RESET_LOCK, STATUS_OK);

    note("lock counted from the first output of a window");
    for (int c = 0; c < 4; c++) relock_check(c);

    // A disabled carrier discards what reaches its read side, and 16 words allow for the pointer synchronizers
    note("every carrier disabled by its CTRL.enable");
    for (int c = 0; c < 4; c++) cfg_write(c, CAR_CTRL, 32'h0, STATUS_OK);
    run_cycles(200);
    for (int c = 0; c < 4; c++) begin
      cfg_read(c, CAR_FILL, value, STATUS_OK);
      if (value > 16) fail($sformatf("disabled carrier %0d holds %0d words", c, value));
      cfg_read(c, CAR_STATUS, value, STATUS_OK);
      if (value[0] !== 1'b0) fail($sformatf("disabled carrier %0d STATUS %08h shows lock", c, value));
      cfg_read(c, CAR_PHASE_ERR, value, STATUS_OK);
      if (value !== '0) fail($sformatf("disabled carrier %0d PHASE_ERR reads %08h", c, value));
    end
    for (int c = 0; c < 4; c++) cfg_write(c, CAR_CTRL, RESET_CAR_CTRL, STATUS_OK);

    // Push the loop against both ends of the rate range
    note("rate estimate saturation");
    for (int c = 1; c < 4; c++) begin
      cfg_write(c, CAR_RATE_NOM, 32'hFFFF_FFFF, STATUS_OK);
      run_cycles(8);
      cfg_read(c, CAR_RATE_EST, value, STATUS_OK);
      if (value > 32'h7FFF_FFFF) fail($sformatf("carrier %0d RATE_EST %08h with RATE_NOM FFFFFFFF, above 2 - 2^-30", c, value));
      cfg_write(c, CAR_RATE_NOM, 32'h0, STATUS_OK);
      run_cycles(8);
      cfg_read(c, CAR_RATE_EST, value, STATUS_OK);
      if (value > 32'h7FFF_FFFF) fail($sformatf("carrier %0d RATE_EST %08h with RATE_NOM 0, above 2 - 2^-30", c, value));
      cfg_write(c, CAR_RATE_NOM, RESET_RATE_NOM, STATUS_OK);
    end
    for (int c = 0; c < 4; c++) wait_locked(c, 100000.0);

    note("underflow on carrier 0 and write-1-to-clear");
    enable_aligner();
    poll_stop();
    wait_live(4'h1, 300000.0);
    flags_allowed[0] = 1'b1;
    lane_disturb(0, 1'b1, 4096);
    rx_gap[0] = 600;
    run_cycles(1200);
    cfg_read(0, CAR_STATUS, value, STATUS_OK);
    if (value[2] !== 1'b1) fail($sformatf("carrier 0 STATUS %08h after a gap of 600 words, expected underflow", value));
    cfg_write(0, CAR_STATUS, 32'h0000_001B, STATUS_OK);
    cfg_read(0, CAR_STATUS, value, STATUS_OK);
    if (value[2] !== 1'b1) fail($sformatf("carrier 0 STATUS %08h, underflow cleared by a write of 0", value));
    cfg_write(0, CAR_STATUS, 32'h0000_0004, STATUS_OK);
    cfg_read(0, CAR_STATUS, value, STATUS_OK);
    if (value[2] !== 1'b0) fail($sformatf("carrier 0 STATUS %08h, underflow not cleared by a write of 1", value));
    if (value[3] !== 1'b0) fail($sformatf("carrier 0 STATUS %08h shows a receive reset", value));
    for (int c = 1; c < 4; c++) begin
      cfg_read(c, CAR_STATUS, value, STATUS_OK);
      if (value[2:1] !== 2'b00) fail($sformatf("carrier %0d STATUS %08h after carrier 0's underflow", c, value));
    end
  endtask

  // rate: RATE_NOM stepped between 1.25 and 0.75 on carriers 0 and 1 under a lock that
  // can't be lost, so that their windows advance by two at large mu while the lanes are live
  task automatic test_rate();
    watchdog_ns = 1.0e6;
    tone_mhz = '{default: 0.35};
    ppm_set  = '{30.0, -30.0, 60.0, -60.0};
    bring_up(ppm_set, 2000.0);
    run_fits(1);

    // Unlock needs |e| of 4 x 0xFFFF units, and Ki at 0 keeps the integrator where it is,
    // so the loop returns to its old delay once RATE_NOM is back
    note("RATE_NOM between 1.25 and 0.75 on carriers 0 and 1, lock threshold 0xFFFF, Ki 0");
    for (int c = 0; c < 2; c++) begin
      hold_until[c]     = set_count + 64'd1_000_000;
      magnitude_only[c] = 1'b1;
      cfg_write(c, CAR_LOCK, 32'h0001_FFFF, STATUS_OK);
      cfg_write(c, CAR_GAINS, {16'h0000, RESET_GAINS[15:0]}, STATUS_OK);
    end
    for (int step = 0; step < 24; step++) begin
      for (int c = 0; c < 2; c++) cfg_write(c, CAR_RATE_NOM, step % 2 == 0 ? 32'h5000_0000 : 32'h3000_0000, STATUS_OK);
      run_cycles(48);
    end

    note("RATE_NOM, GAINS and LOCK restored");
    for (int c = 0; c < 2; c++) cfg_write(c, CAR_RATE_NOM, RESET_RATE_NOM, STATUS_OK);
    run_cycles(600);
    for (int c = 0; c < 2; c++) begin
      cfg_write(c, CAR_GAINS, RESET_GAINS, STATUS_OK);
      cfg_write(c, CAR_LOCK, RESET_LOCK, STATUS_OK);
      magnitude_only[c] = 1'b0;
      hold_until[c]     = set_count + 16;
      fit_clear(c);
    end
    run_fits(2);
    for (int c = 0; c < 4; c++)
      if (lane_state[c] != LANE_LIVE) fail($sformatf("carrier %0d is not live after the rate steps", c));

    integrator_pull_in();
  endtask

  // Pull-in from a RATE_NOM far from the input rate

  // At 0 ppm the loop must end with its integrator at (RATE_NOM - 1) x 2^38, beyond +-2^35 for
  // every RATE_NOM here, and inside the 40-bit limits. Once settled, the mean rate is 1.0 and the
  // phase error keeps within two tag quanta of 0 (512 units), one for the tag's resolution and one
  // for where the receive edge falls between clk_ref edges. The proportional path then moves
  // RATE_EST by at most Kp x 512 x 2^4 = 2^24 units of 2^-30 from 1.0, so 2^-6.
  localparam logic [31:0] PULL_GAINS = 32'h0200_0800;
  localparam logic [31:0] PULL_LOCK  = 32'h0010_2000;
  localparam int          PULL_ERROR = 512;
  localparam longint      PULL_RATE  = 64'h0100_0000;
  localparam int          PULL_OUTPUTS = 10000;

  task automatic integrator_pull_in();
    logic [31:0] nominal [4];
    logic [31:0] status;
    logic [31:0] error;
    logic [31:0] rate;
    longint      offset;
    nominal = '{32'h3333_3333, 32'h3666_6666, 32'h4999_999A, 32'h5333_3333};
    note("integrator pull-in at 0 ppm from RATE_NOM 0.80, 0.85, 1.15 and 1.30, GAINS 02000800, LOCK 00102000");
    poll_stop();
    for (int c = 0; c < 4; c++) begin
      lane_disturb(c, 1'b1, 64);
      admit_unjudged[c] = 1'b1;
      hold_until[c]    = set_count + 64'd1_000_000;
      flags_allowed[c] = 1'b1;
      cfg_write(c, CAR_CTRL, 32'h0, STATUS_OK);
    end
    for (int c = 0; c < 4; c++) begin
      rx_retime(c, 0.0);
      cfg_write(c, CAR_RATE_NOM, nominal[c], STATUS_OK);
      cfg_write(c, CAR_GAINS, PULL_GAINS, STATUS_OK);
      cfg_write(c, CAR_LOCK, PULL_LOCK, STATUS_OK);
    end
    run_cycles(64);
    for (int c = 0; c < 4; c++) cfg_write(c, CAR_CTRL, RESET_CAR_CTRL, STATUS_OK);

    // Read every loop at intervals, and judge the reads after PULL_OUTPUTS outputs
    for (int round = 1; round <= 12; round++) begin
      run_cycles(PULL_OUTPUTS / 10);
      for (int c = 0; c < 4; c++) begin
        cfg_read(c, CAR_STATUS, status, STATUS_OK);
        cfg_read(c, CAR_PHASE_ERR, error, STATUS_OK);
        cfg_read(c, CAR_RATE_EST, rate, STATUS_OK);
        offset = longint'(rate) - 64'h4000_0000;
        if (round % 2 == 0)
          note($sformatf("carrier %0d about %0d outputs after its window started: STATUS %08h PHASE_ERR %0d RATE_EST %08h",
                         c, round * PULL_OUTPUTS / 10, status, $signed(error), rate));
        if (round > 10) begin
          if (status[0] !== 1'b1)
            fail($sformatf("carrier %0d STATUS %08h %0d outputs after a start at RATE_NOM %08h, expected locked",
                           c, status, round * PULL_OUTPUTS / 10, nominal[c]));
          if ($signed(error) > PULL_ERROR || $signed(error) < -PULL_ERROR)
            fail($sformatf("carrier %0d PHASE_ERR %0d %0d outputs after a start at RATE_NOM %08h, expected within %0d of 0",
                           c, $signed(error), round * PULL_OUTPUTS / 10, nominal[c], PULL_ERROR));
          if (offset > PULL_RATE || offset < -PULL_RATE)
            fail($sformatf("carrier %0d RATE_EST %08h %0d outputs after a start at RATE_NOM %08h, expected 40000000 +- %08h",
                           c, rate, round * PULL_OUTPUTS / 10, nominal[c], PULL_RATE));
        end
      end
    end

    // Restart every window from RATE_NOM 1.0, which also clears the integrators
    for (int c = 0; c < 4; c++) begin
      cfg_write(c, CAR_CTRL, 32'h0, STATUS_OK);
      cfg_write(c, CAR_RATE_NOM, RESET_RATE_NOM, STATUS_OK);
      cfg_write(c, CAR_GAINS, RESET_GAINS, STATUS_OK);
      cfg_write(c, CAR_LOCK, RESET_LOCK, STATUS_OK);
      cfg_write(c, CAR_STATUS, 32'h0000_0006, STATUS_OK);
      cfg_write(c, CAR_CTRL, RESET_CAR_CTRL, STATUS_OK);
    end
    for (int c = 0; c < 4; c++) begin
      flags_allowed[c]  = 1'b0;
      admit_unjudged[c] = 1'b0;
      hold_until[c]     = set_count + 16;
      fit_clear(c);
    end
    poll_enable = 1'b1;
    wait_live(4'hF, 300000.0);
    run_fits(1);
  endtask

  // overflow: a capture buffer filled to exactly its size while its read side stands still

  // Let a given number of words through on a held receive path, then hold it again. Each
  // word is prepared at the falling edge that follows a rise, so counting rises counts words.
  task automatic rx_let_through(input int c, input int words);
    int rises;
    rises = rx_edges_up[c];
    wait (rx_edges_up[c] != rises);
    rx_gap[c] = 0;
    repeat (words) begin
      rises = rx_edges_up[c];
      wait (rx_edges_up[c] != rises);
    end
    rx_gap[c] = 1 << 30;
  endtask

  task automatic test_overflow();
    localparam int C = 1;
    logic [31:0] value;
    int          held;
    int          buffer_words;
    watchdog_ns = 8.0e5;
    // A wrong expectation on request, to show that the checks fail
    buffer_words = $test$plusargs("wrong_buffer_words") ? 255 : 256;
    ppm_set = '{20.0, -40.0, 35.0, -15.0};
    bring_up(ppm_set, 2000.0);
    run_fits(1);

    // Stop carrier 1's window: a rate of 0 with both gains at 0, and a threshold of 0xFFFF so
    // that the loop stays locked and never forces an advance. The window then takes no sample,
    // the feeder stops reading, and the buffer grows by one word per receive cycle. The phase
    // error falls by 4 periods an output, so the loop unlocks only after about 256 outputs.
    note("carrier 1's window stopped by RATE_NOM and both gains at 0, lock threshold 0xFFFF");
    poll_stop();
    flags_allowed[C] = 1'b1;
    lane_disturb(C, 1'b1, 4096);
    hold_until[C]  = set_count + 64'd1_000_000;
    admit_block[C] = 1'b1;
    cfg_write(C, CAR_LOCK, 32'h0100_FFFF, STATUS_OK);
    cfg_write(C, CAR_GAINS, 32'h0000_0000, STATUS_OK);
    cfg_write(C, CAR_RATE_NOM, 32'h0000_0000, STATUS_OK);
    run_cycles(16);

    // Hold the words back, so that FILL stands still at the number of words held
    rx_gap[C] = 1 << 30;
    run_cycles(8);
    cfg_read(C, CAR_FILL, value, STATUS_OK);
    held = int'(value[8:0]);
    cfg_read(C, CAR_FILL, value, STATUS_OK);
    note($sformatf("carrier %0d holds %0d words with its window and its words stopped", C, held));
    if (int'(value[8:0]) != held)
      fail($sformatf("carrier %0d FILL moved from %0d to %0d with its window and its words stopped", C, held, value[8:0]));
    if (held < 64 || held > 240)
      fail($sformatf("carrier %0d holds %0d words before the fill, expected 64 to 240", C, held));
    cfg_read(C, CAR_STATUS, value, STATUS_OK);
    if (value[0] !== 1'b1 || value[1] !== 1'b0)
      fail($sformatf("carrier %0d STATUS %08h before the fill, expected locked and no overflow", C, value));

    // Fill the buffer to its size: every word must be written and none may set the flag
    rx_let_through(C, buffer_words - held);
    run_cycles(8);
    cfg_read(C, CAR_FILL, value, STATUS_OK);
    note($sformatf("carrier %0d FILL %0d after %0d more words", C, value[8:0], buffer_words - held));
    if (int'(value[8:0]) != buffer_words)
      fail($sformatf("carrier %0d FILL reads %0d after %0d more words, expected %0d", C, value[8:0], buffer_words - held, buffer_words));
    cfg_read(C, CAR_STATUS, value, STATUS_OK);
    if (value[1] !== 1'b0)
      fail($sformatf("carrier %0d STATUS %08h shows an overflow with %0d words held", C, value, buffer_words));

    // One word more finds the buffer full: it is discarded, sets the flag and unlocks the loop
    rx_let_through(C, 1);
    run_cycles(8);
    cfg_read(C, CAR_STATUS, value, STATUS_OK);
    if (value[1] !== 1'b1)
      fail($sformatf("carrier %0d STATUS %08h after a word arrived at %0d words held, expected overflow", C, value, buffer_words));
    if (value[0] !== 1'b0)
      fail($sformatf("carrier %0d STATUS %08h shows lock after an overflow", C, value));
    cfg_read(C, CAR_FILL, value, STATUS_OK);
    if (int'(value[8:0]) > 256)
      fail($sformatf("carrier %0d FILL reads %0d, more than the buffer holds", C, value[8:0]));
    for (int c = 0; c < 4; c++) begin
      cfg_read(c, CAR_STATUS, value, STATUS_OK);
      if (c != C && value[2:1] !== 2'b00) fail($sformatf("carrier %0d STATUS %08h after carrier %0d's overflow", c, value, C));
    end

    // Restore the registers, flush the buffer by a receive reset and clear the flag
    note("carrier 1 restored and reset");
    cfg_write(C, CAR_RATE_NOM, RESET_RATE_NOM, STATUS_OK);
    cfg_write(C, CAR_GAINS, RESET_GAINS, STATUS_OK);
    cfg_write(C, CAR_LOCK, RESET_LOCK, STATUS_OK);
    rx_gap[C] = 0;
    rx_restart(C, 3.5);
    admit_block[C] = 1'b0;
    cfg_write(C, CAR_STATUS, 32'h0000_0002, STATUS_OK);
    cfg_read(C, CAR_STATUS, value, STATUS_OK);
    if (value[1] !== 1'b0) fail($sformatf("carrier %0d STATUS %08h, overflow not cleared by a write of 1", C, value));
    flags_allowed[C] = 1'b0;
    hold_until[C]    = set_count;
    poll_enable      = 1'b1;
    wait_live(4'hF, 300000.0);
    run_fits(1);
    if (admissions[C] < 2) fail($sformatf("carrier %0d was not admitted again after its overflow", C));

    scan_first_capture();
  endtask

  // With scan_mode at 1, release the receive resets just after a clk_ref falling edge and present
  // one frame word that holds only across the next rising edge. That edge is the first after the
  // release, so every carrier must capture the word, and STATUS bit 4 must show it.
  task automatic scan_first_capture();
    logic [31:0] value;
    note("scan_mode at 1: receive resets released after a clk_ref falling edge, one frame word at the next rising edge");
    poll_stop();
    frame_stop();
    for (int c = 0; c < 4; c++) begin
      rx_stream[c]      = 1'b0;
      rx_run[c]         = 1'b0;
      flags_allowed[c]  = 1'b1;
      unlock_allowed[c] = 1'b1;
      may_drop[c]       = 1'b1;
    end
    for (int c = 0; c < 4; c++) wait (!rx_running[c]);
    rx_valid = '0;
    rx_frame = '0;

    // Enter scan mode with every reset asserted
    rx_rst_n = '0;
    rst_assert(0);
    clock_judge = 1'b0;
    scan_mode   = 1'b1;
    rst_release(RST_MIN_REF_CYCLES, 1'b0, '0);
    run_cycles(16);
    for (int c = 0; c < 4; c++) begin
      cfg_read(c, CAR_STATUS, value, STATUS_OK);
      if (value[4:3] !== 2'b01)
        fail($sformatf("carrier %0d STATUS %08h with scan_mode at 1 and its receive reset held, expected bit 3 set and bit 4 clear", c, value));
    end

    // Release after a falling edge, with the frame word from there to just past the next rising edge
    @(ref_tick);
    #1;
    rx_rst_n = '1;
    for (int c = 0; c < 4; c++) begin
      rx_valid[c] = 1'b1;
      rx_frame[c] = 1'b1;
      rx_data[c]  = 16'(16'h3000 + 256 * c);
    end
    @(posedge clk_ref);
    #1;
    rx_valid = '0;
    rx_frame = '0;
    run_cycles(16);
    for (int c = 0; c < 4; c++) begin
      cfg_read(c, CAR_STATUS, value, STATUS_OK);
      if (value[4:3] !== 2'b10)
        fail($sformatf("carrier %0d STATUS %08h with scan_mode at 1 after a frame word at the first clk_ref edge after its receive reset, expected bit 4 set and bit 3 clear",
                       c, value));
    end
  endtask

  // lanes: lane order, I in the upper half, offsets, read delay, dropping carriers
  task automatic test_lanes();
    longint lag_before;
    logic [31:0] value;
    watchdog_ns = 1.5e6;
    same_signal = 1'b0;
    tone_mhz   = '{0.10, 0.13, 0.17, 0.21};
    tone_phase = '{0.3, 1.1, 2.0, 2.9};
    ppm_set    = '{5.0, -5.0, 15.0, -15.0};
    bring_up(ppm_set, 2000.0);
    run_fits(2);
    lag_before = lag_cycles;

    note("offsets 0, 5, 101 and 1023 with READ_DELAY 200");
    for (int c = 0; c < 4; c++) may_drop[c] = 1'b1;
    cfg_write(UNIT_TOP, TOP_CTRL, RESET_TOP_CTRL, STATUS_OK);
    run_cycles(8);
    for (int c = 0; c < 4; c++) fit_clear(c);
    cfg_write(UNIT_TOP, TOP_OFFSET0 + 1, 5, STATUS_OK);
    cfg_write(UNIT_TOP, TOP_OFFSET0 + 2, 101, STATUS_OK);
    cfg_write(UNIT_TOP, TOP_OFFSET0 + 3, OFFSET_MAX, STATUS_OK);
    cfg_write(UNIT_TOP, TOP_READ_DELAY, 200, STATUS_OK);
    for (int c = 0; c < 4; c++) epoch_at[c] = $realtime - dref_i[c];
    cfg_write(UNIT_TOP, TOP_CTRL, 32'h0000_00F1, STATUS_OK);
    run_cycles(1200);
    wait_live(4'hF, 300000.0);
    run_fits(2);
    if (!lag_known) fail("no set lag measured with READ_DELAY 200");
    else if (lag_cycles - lag_before < 4 * 136 - 4 || lag_cycles - lag_before > 4 * 136 + 4)
      fail($sformatf("set lag grew by %0d cycles for 136 samples of READ_DELAY", lag_cycles - lag_before));

    note("carrier 1 dropped by CTRL.carrier_enable, carrier 2 by its CTRL.enable");
    // Lane zero within 8 sets of the write, for the output stage's two places and the read pipeline
    may_drop[1] = 1'b1;
    may_drop[2] = 1'b1;
    unlock_allowed[2] = 1'b1;
    cfg_write(UNIT_TOP, TOP_CTRL, 32'h0000_00D1, STATUS_OK);
    lane_disturb(1, 1'b1, 8);
    unlock_allowed[1] = 1'b0;
    admit_block[1] = 1'b1;
    cfg_write(2, CAR_CTRL, 32'h0, STATUS_OK);
    lane_disturb(2, 1'b1, 16);
    admit_block[2] = 1'b1;
    run_cycles(400);

    // A disabled carrier discards what reaches its read side, and 16 words allow for the pointer synchronizers
    cfg_read(2, CAR_FILL, value, STATUS_OK);
    if (value > 16) fail($sformatf("disabled carrier 2 holds %0d words", value));
    cfg_read(2, CAR_STATUS, value, STATUS_OK);
    if (value[0] !== 1'b0) fail($sformatf("disabled carrier 2 STATUS %08h shows lock", value));
    // Frame words captured up to one lane delay before re-enabling leave the partition afterwards
    admit_block[1] = 1'b0;
    epoch_at[1] = $realtime - dref_i[1];
    cfg_write(UNIT_TOP, TOP_CTRL, 32'h0000_00F1, STATUS_OK);
    admit_block[2] = 1'b0;
    epoch_at[2] = $realtime - dref_i[2];
    cfg_write(2, CAR_CTRL, RESET_CAR_CTRL, STATUS_OK);
    wait_live(4'hF, 300000.0);
    run_fits(1);
    if (admissions[1] < 2 || admissions[2] < 2) fail("carriers 1 and 2 were not admitted again");
    run_levels();
  endtask

  // scan: scan_mode at 1, every domain on clk_ref and the resets straight through

  int scan_clock_misses = 0;
  int scan_first_take   = 2;
  bit scan_clock_flip   = 1'b0;

  // constant levels on the lanes with scan_mode at 1
  bit          scan_levels         = 1'b0;
  logic [15:0] scan_level_i    [4] = '{16'h1000, 16'h2000, 16'h3000, 16'h4000};
  logic [15:0] scan_level_q    [4] = '{16'hF000, 16'hEF00, 16'hEE00, 16'hED00};
  int          scan_level_sets [4] = '{default: 0};
  bit          scan_level_wrong    = 1'b0;   // expects lane 2's Q level inverted, to show the check fail

  // Take a set with scan_mode at 1: each lane carries zeros or its carrier's levels
  function automatic void scan_level_set(input logic [127:0] data);
    int          yi;
    int          yq;
    logic [15:0] level_q;
    for (int c = 0; c < 4; c++) begin
      yi = int'($signed(data[32 * c + 16 +: 16]));
      yq = int'($signed(data[32 * c +: 16]));
      level_q = scan_level_wrong && c == 2 ? ~scan_level_q[c] : scan_level_q[c];
      if (yi == 0 && yq == 0) continue;
      if (near(yi, scan_level_i[c]) && near(yq, level_q)) scan_level_sets[c]++;
      else lane_fail(c, $sformatf("I %0d Q %0d with scan_mode at 1, expected zeros or the levels %0d %0d",
                                  yi, yq, $signed(scan_level_i[c]), $signed(level_q)));
    end
  endfunction

  // Compare clk_div4_out with clk_ref in the middle of each half period
  always @(clk_ref) begin
    if (scan_mode === 1'b1) begin
      #(ref_period / 4.0);
      if (clk_div4_out !== (clk_ref ^ scan_clock_flip)) begin
        scan_clock_misses++;
        if (scan_clock_misses <= 4) fail("clk_div4_out does not follow clk_ref in scan mode");
      end
    end
  end

  // Present words on every receive path at clk_ref rising edges, a frame word first
  task automatic scan_words(input int words, input logic [15:0] base);
    for (int k = 0; k < words; k++) begin
      for (int c = 0; c < 4; c++) begin
        rx_valid[c] = 1'b1;
        rx_frame[c] = k % 32 == 0;
        rx_data[c]  = base + 16'(256 * c + k);
      end
      @(ref_tick);
    end
    rx_valid = '0;
    rx_frame = '0;
  endtask

  task automatic test_scan();
    int          waited;
    logic [31:0] header;
    logic [31:0] response [2];
    logic [31:0] value;
    bit          ok;
    logic [31:0] drops_before;
    int          writes_before [4];
    watchdog_ns = 3.0e5;
    // A wrong expectation on request, to show that the checks fail
    if ($test$plusargs("wrong_scan_take")) scan_first_take = 1;
    if ($test$plusargs("wrong_scan_clock")) scan_clock_flip = 1'b1;
    scan_mode   = 1'b1;
    for (int c = 0; c < 4; c++) begin
      flags_allowed[c]  = 1'b1;
      unlock_allowed[c] = 1'b1;
      may_drop[c]       = 1'b1;
    end

    note("rst_n and the receive resets with scan_mode at 1");
    rx_rst_n = '0;
    rst_assert(0);
    cfg_acquire();
    cfg_out_ready  = 1'b1;
    header         = cfg_header(OP_READ, UNIT_TOP, next_tag(), TOP_ID);
    cfg_resp_words = 2;
    cfg_in_last    = 1'b1;
    rst_release(RST_MIN_REF_CYCLES, 1'b1, header);
    waited = 0;
    do begin
      @(div4_tick);
      waited++;
    end while (!cfg_taken && waited < 16);
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'b0;
    // cfg_in_ready rises at the first edge after release, so the word goes at the second
    note($sformatf("first packet word taken at clk_ref edge %0d after release", waited));
    if (waited != scan_first_take) fail($sformatf("with scan_mode at 1 the first packet word was taken %0d clk_ref edges after rst_n, not at edge %0d", waited, scan_first_take));
    cfg_collect(2, response, ok);
    if (ok && response[1] !== RESET_ID) fail($sformatf("ID reads %08h with scan_mode at 1", response[1]));
    cfg_release();

    // A receive reset passes straight through, so a frame word at the first edge after it is captured
    @(ref_tick);
    rx_rst_n = '1;
    scan_words(64, 16'h1000);
    run_cycles(32);
    for (int c = 0; c < 4 && macro_checks; c++) begin
      if (capture_writes[c] != 64)
        fail($sformatf("carrier %0d: %0d of 64 words written to its capture buffer with scan_mode at 1", c, capture_writes[c]));
      if (capture_first[c][15:0] !== 16'(16'h1000 + 256 * c))
        fail($sformatf("carrier %0d: first capture word %08h, not the frame word at the first edge after its reset", c, capture_first[c]));
    end

    note("aligner on clk_ref");
    enable_aligner();
    note($sformatf("reference time starts %0d clk_ref edges after rst_n release", time_offset));
    if (time_offset != 0) fail($sformatf("with scan_mode at 1 the reference time is %0d cycles off the count since release", time_offset));
    // Read every bank of every carrier: the lane index passes all 2,048 samples in 8,192 cycles
    run_cycles(8400);
    for (int c = 0; c < 4 && macro_checks; c++)
      for (int b = 0; b < 4; b++)
        if (bank_reads[c][b] < 200) fail($sformatf("bank c%0d_%0d read %0d times with scan_mode at 1", c, b, bank_reads[c][b]));
    if (out_valid !== 1'b1) fail("no set offered in run with scan_mode at 1");

    // With out_ready low the full output stage drops the set of every clk_ref cycle
    cfg_read(UNIT_TOP, TOP_DROPS, drops_before, STATUS_OK);
    run_cycles(400);
    cfg_read(UNIT_TOP, TOP_DROPS, value, STATUS_OK);
    note($sformatf("DROPS grew by %0d in 400 clk_ref cycles and one read", value - drops_before));
    if (value - drops_before < 400 || value - drops_before > 440)
      fail($sformatf("DROPS grew by %0d in 400 clk_ref cycles with scan_mode at 1", value - drops_before));

    note("more words after a receive reset in run");
    for (int c = 0; c < 4; c++) writes_before[c] = capture_writes[c];
    rx_rst_n = '0;
    repeat (2) @(ref_tick);
    rx_rst_n = '1;
    scan_words(64, 16'h2000);
    run_cycles(32);
    for (int c = 0; c < 4 && macro_checks; c++)
      if (capture_writes[c] - writes_before[c] != 64)
        fail($sformatf("carrier %0d: %0d of 64 words written after its receive reset", c, capture_writes[c] - writes_before[c]));

    scan_enable_burst(400);
    cfg_write(UNIT_TOP, TOP_CTRL, RESET_TOP_CTRL, STATUS_OK);
    poll_stop();
    frame_stop();

    // The buffers hold words from before, and none may be written after rst_n until a frame word
    note("rst_n with scan_mode at 1, FILL read at each clk_ref edge up to 16 after release");
    for (int c = 0; c < 4; c++)
      for (int edge_index = 2; edge_index <= 16; edge_index++) scan_fill_probe(c, edge_index);

    // Hold the loops locked by gains of 0 and the widest lock threshold, so that the carriers are
    // admitted, and feed constant levels long enough for every lane index to pass every bank
    note("constant levels with scan_mode at 1, loops held by gains of 0 and LOCK 0001ffff");
    scan_level_wrong = $test$plusargs("wrong_scan_level");
    for (int c = 0; c < 4; c++) begin
      cfg_write(c, CAR_GAINS, 32'h0, STATUS_OK);
      cfg_write(c, CAR_LOCK, 32'h0001_FFFF, STATUS_OK);
    end
    cfg_write(UNIT_TOP, TOP_CTRL, 32'h0000_00F1, STATUS_OK);
    scan_levels = 1'b1;
    out_ready   = 1'b1;
    for (int k = 0; k < 12000; k++) begin
      for (int c = 0; c < 4; c++) begin
        rx_valid[c] = 1'b1;
        rx_frame[c] = k % 1026 == 0;
        rx_data[c]  = k % 2 == 0 ? scan_level_i[c] : scan_level_q[c];
      end
      @(ref_tick);
    end
    rx_valid    = '0;
    rx_frame    = '0;
    out_ready   = 1'b0;
    scan_levels = 1'b0;
    for (int c = 0; c < 4; c++) begin
      note($sformatf("lane %0d carried its levels in %0d sets with scan_mode at 1", c, scan_level_sets[c]));
      if (scan_level_sets[c] < 8192)
        fail($sformatf("lane %0d carried its levels in %0d sets with scan_mode at 1, too few to pass every bank", c, scan_level_sets[c]));
    end
  endtask

  // Reset the top with scan_mode at 1, with no receive word on any path, and read a carrier's FILL
  // in a packet whose header the port takes at the given clk_ref edge after release
  task automatic scan_fill_probe(input int c, input int edge_index);
    int          waited;
    logic [31:0] response [2];
    bit          ok;
    cfg_acquire();
    rst_assert(0);
    cfg_out_ready = 1'b1;
    rst_release(RST_MIN_REF_CYCLES, 1'b0, '0);
    repeat (edge_index - 1) @(ref_tick);
    cfg_resp_words = 2;
    cfg_in_data    = cfg_header(OP_READ, c, next_tag(), CAR_FILL);
    cfg_in_valid   = 1'b1;
    cfg_in_last    = 1'b1;
    waited = edge_index - 1;
    do begin
      @(div4_tick);
      waited++;
    end while (!cfg_taken && waited < 32);
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'b0;
    if (waited != edge_index) fail($sformatf("FILL read header taken at clk_ref edge %0d after rst_n, not at %0d", waited, edge_index));
    cfg_collect(2, response, ok);
    cfg_release();
    if (ok && response[1] !== '0)
      fail($sformatf("carrier %0d FILL reads %0d with scan_mode at 1, header taken at clk_ref edge %0d after rst_n and no receive word since",
                     c, response[1], edge_index));
  endtask

  // Replace the tones by constant levels, then by their complements, which every lane must
  // carry exactly once it has passed the samples already in flight
  task automatic run_levels();
    note("constant levels on every lane");
    for (int c = 0; c < 4; c++) level_grace[c] = set_count + read_delay + lane_offset[c] + 256;
    level_i = '{16'h2AAA, 16'h1555, 16'h3333, 16'h0F0F};
    level_q = '{16'hD555, 16'hEAAA, 16'hCCCC, 16'hF0F0};
    level_prev_i = level_i;
    level_prev_q = level_q;
    level_mode   = 1'b1;
    run_cycles(read_delay + OFFSET_MAX + 512);

    note("every level complemented");
    for (int c = 0; c < 4; c++) begin
      level_prev_i[c] = level_i[c];
      level_prev_q[c] = level_q[c];
      level_i[c] = ~level_i[c];
      level_q[c] = ~level_q[c];
    end
    run_cycles(read_delay + OFFSET_MAX + 512);
    for (int c = 0; c < 4; c++) begin
      note($sformatf("carrier %0d: %0d sets checked against its levels", c, level_sets[c]));
      if (level_sets[c] < 1000) fail($sformatf("carrier %0d: only %0d sets checked against its levels", c, level_sets[c]));
    end
  endtask

  // lost: STATUS bits 19:16 against each cause of a drop, the clearing writes and the resets

  longint lost_delay = -1;    // clk_ref edges from a receive reset's assertion to its drop edge

  // A write takes effect at the second clk_div4 edge after the one that takes its last word. The
  // specification bounds it only by the response, 4 cycles after the last word, and the recovery
  // run finds it from the lost bit of admission codes at each clk_ref edge around the write.
  localparam int WRITE_EFFECT_DIV4 = 2;

  // Assert a receive reset 1 ns after a clk_ref falling edge, and let the source release it
  task automatic rx_assert(input int c, input int cycles);
    #1;
    rx_rst_n[c] = 1'b0;
    rx_rst_fell_at[c] = $realtime;
    rx_reset_asserted(c);
    fork
      rx_reset(c, cycles, c % 2 == 1, 1'b0);
    join_none
  endtask

  // Offer a read at once and return its data and the clk_div4 edges until the port took it
  task automatic read_at_once(input int unit, input int address, output logic [31:0] data, output int waited);
    logic [31:0] header;
    logic [31:0] response [2];
    bit          ok;
    header         = cfg_header(OP_READ, unit, next_tag(), address);
    cfg_resp_words = 2;
    cfg_in_last    = 1'b1;
    cfg_in_data    = header;
    cfg_in_valid   = 1'b1;
    waited = 0;
    do begin
      @(div4_tick);
      waited++;
    end while (!cfg_taken && waited < 16);
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'b0;
    cfg_collect(2, response, ok);
    data = ok ? response[1] : 'x;
    if (ok && response[0] !== {OP_READ, 3'(unit), 3'b000, header[23:16], 16'h0000})
      fail($sformatf("read of unit %0d address %0h answered with header %08h", unit, address, response[0]));
  endtask

  task automatic expect_lost(input logic [3:0] lost, input string what);
    logic [31:0] status;
    cfg_read(UNIT_TOP, TOP_STATUS, status, STATUS_OK);
    if (status[31:16] !== {12'h000, lost})
      fail($sformatf("%s: top STATUS %08h, expected lost carriers %04b", what, status, lost));
  endtask

  // Receive reset of carrier c for 64 rx cycles in mid-traffic, with STATUS read as the first
  // access after it: the read is offered as the reset ends and taken at the next clk_div4 edge.
  // The drop edge seen on the bus gives lost_delay.
  task automatic lost_rx_reset(input int c, input logic [3:0] lost);
    logic [31:0] status;
    longint      asserted;
    int          waited;
    note($sformatf("receive reset of carrier %0d, STATUS read as the first access after it", c));
    drop_edge[c] = -1;
    cfg_acquire();
    do @(ref_tick); while ((ref_edges - time_base) % 4 != 1);
    asserted = ref_edges;
    rx_assert(c, 64);
    wait (rx_rst_active[c]);
    wait (rx_rst_n[c] === 1'b1);
    if (clk_ref !== 1'b0) fail("receive reset released in the high phase of clk_ref, where the bench misjudges a take");
    read_at_once(UNIT_TOP, TOP_STATUS, status, waited);
    cfg_release();
    if (waited != 1) fail($sformatf("first read after the receive reset of carrier %0d taken at clk_div4 edge %0d", c, waited));
    if (status[31:16] !== {12'h000, lost} || status[4 + c] !== 1'b0)
      fail($sformatf("first read after the receive reset of carrier %0d: top STATUS %08h, expected lost carriers %04b",
                     c, status, lost));
    if (drop_edge[c] < 0) begin
      fail($sformatf("carrier %0d was not dropped during its receive reset", c));
    end else begin
      note($sformatf("carrier %0d dropped %0d clk_ref edges after its receive reset was asserted", c, drop_edge[c] - asserted));
      if (lost_delay < 0) lost_delay = drop_edge[c] - asserted;
      else if (drop_edge[c] - asserted != lost_delay)
        fail($sformatf("carrier %0d dropped %0d edges after its receive reset, earlier carriers %0d",
                       c, drop_edge[c] - asserted, lost_delay));
    end
  endtask

  // Write a top register with a receive reset of carrier c aimed so that its drop edge falls
  // offset clk_ref edges after the edge W at which the write takes effect. The port must take
  // the header and the data at the two clk_div4 edges after the write is offered, and where the
  // lane shows the drop, its drop edge must be the aimed one.
  task automatic aimed_loss(input int c, input int address, input logic [31:0] data, input int offset,
                            input bit aim_seen);
    longint offer_rise;
    longint offer_div4;
    longint assert_rise;
    longint write_edge;
    int     waited;
    drop_edge[c] = -1;
    @(div4_tick);
    offer_rise = ref_edges - 1;
    while (offer_rise + 8 + 4 * WRITE_EFFECT_DIV4 + offset - lost_delay < ref_edges) offer_rise += 4;
    assert_rise = offer_rise + 8 + 4 * WRITE_EFFECT_DIV4 + offset - lost_delay;
    write_edge  = offer_rise + 8 + 4 * WRITE_EFFECT_DIV4;
    fork
      begin
        while (ref_edges < assert_rise) @(ref_tick);
        rx_assert(c, 64);
      end
      begin
        while (ref_edges - 1 < offer_rise) @(div4_tick);
        offer_div4 = div4_edges;
        cfg_write(UNIT_TOP, address, data, STATUS_OK);
        if (cfg_taken_edge != offer_div4 + 2)
          fail($sformatf("aimed write's last word taken %0d clk_div4 edges after it was offered, planned 2",
                         cfg_taken_edge - offer_div4));
      end
    join

    // The zero set leaves a few cycles after the drop
    waited = 0;
    while (aim_seen && drop_edge[c] < 0 && waited < 64) begin
      @(div4_tick);
      waited++;
    end
    if (aim_seen && drop_edge[c] - write_edge != offset)
      fail($sformatf("carrier %0d dropped %0d clk_ref edges after the write took effect, aimed at %0d",
                     c, drop_edge[c] < 0 ? 0 : drop_edge[c] - write_edge, offset));
    else note($sformatf("carrier %0d lost %0d clk_ref edges after a write of %08h to address %0h took effect%0s",
                        c, offset, data, address, aim_seen ? ", seen on the bus" : ""));
  endtask

  // A carrier dropped by its own CTRL.enable, which unlocks its loop
  task automatic carrier_disable(input int c);
    unlock_allowed[c] = 1'b1;
    lane_disturb(c, 1'b1, 16);
    admit_block[c] = 1'b1;
    cfg_write(c, CAR_CTRL, 32'h0, STATUS_OK);
  endtask

  task automatic carrier_enable(input int c);
    admit_block[c] = 1'b0;
    epoch_at[c] = $realtime - dref_i[c];
    cfg_write(c, CAR_CTRL, RESET_CAR_CTRL, STATUS_OK);
  endtask

  // Restart the aligner after it was disabled, with the poller and frame sync off again. An idle
  // aligner offers no set, so the lanes show their drop only in the first sets after the restart.
  task automatic aligner_restart();
    for (int c = 0; c < 4; c++) begin
      may_drop[c] = 1'b1;
      epoch_at[c] = $realtime - dref_i[c];
    end
    run_cycles(8);
    top_state = ALIGN_IDLE;
    enable_aligner();
    wait (have_last_ts);
    wait_live(4'hF, 300000.0);
    poll_stop();
    frame_stop();
  endtask

  task automatic test_lost();
    watchdog_ns = 1.0e6;
    lost_carriers();
  endtask

  // The lost carriers from power-on, alone or after another run. A run before it leaves its
  // delay references, which the new receive phases may move, so the first fits set them again.
  task automatic lost_carriers();
    logic [31:0] value;
    int          waited;
    bit          pending;
    int          admitted;
    poll_stop();
    frame_stop();
    for (int c = 0; c < 4; c++) begin
      dref_known[c]   = 1'b0;
      last_fit_set[c] = -1;
      fit_clear(c);
    end

    // Fixed receive phases in the second half of the clk_ref period, so that a receive reset
    // ends in its low phase. Carrier 1 stays pending for READ_DELAY + 300 samples.
    for (int c = 0; c < 4; c++) begin
      rx_run[c] = 1'b0;
      wait (!rx_running[c]);
      rx_start(c, 0.0, 4.6 + 0.6 * c, real'($urandom_range(0, 2000)));
    end
    power_on(32, 16);
    out_ready = 1'b1;
    cfg_write(UNIT_TOP, TOP_OFFSET0 + 1, 300, STATUS_OK);
    enable_aligner();
    wait_live(4'hF, 300000.0);
    poll_stop();
    frame_stop();
    expect_lost(4'b0000, "with every carrier live");

    note("each receive reset sets its own carrier's bit alone");
    lost_rx_reset(0, 4'b0001);
    lost_rx_reset(1, 4'b0011);
    note("each bit cleared by a 1 in its own position alone");
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0002_0000, STATUS_OK);
    expect_lost(4'b0001, "after a write of 1 to bit 17");
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0000_0000, STATUS_OK);
    expect_lost(4'b0001, "after a write of 0");
    cfg_write(UNIT_TOP, TOP_STATUS, 32'hFFF0_FFFF, STATUS_OK);
    expect_lost(4'b0001, "after a write of 1 to every bit but 19:16");
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0001_0000, STATUS_OK);
    expect_lost(4'b0000, "after a write of 1 to bit 16");
    lost_rx_reset(2, 4'b0100);
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0004_0000, STATUS_OK);
    expect_lost(4'b0000, "after a write of 1 to bit 18");
    lost_rx_reset(3, 4'b1000);
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0008_0000, STATUS_OK);
    // Carriers in pull-in miss smp_valid in every slot but are not lost again
    expect_lost(4'b0000, "after a write of 1 to bit 19, every carrier still dropped");
    wait_live(4'hF, 300000.0);
    poll_stop();
    frame_stop();

    note("each carrier's own CTRL.enable cleared");
    for (int c = 0; c < 4; c++) begin
      carrier_disable(c);
      wait_drop(c, 2000.0);
      expect_lost(4'(1 << c), $sformatf("carrier %0d dropped by its own CTRL.enable", c));
      cfg_write(UNIT_TOP, TOP_STATUS, 32'h1 << (16 + c), STATUS_OK);
    end
    expect_lost(4'b0000, "every carrier disabled");

    // Carrier 1 pending for 364 samples is dropped by its CTRL.enable before it goes live
    note("carrier 1 dropped while pending");
    admitted = admissions[1];
    for (int c = 0; c < 4; c++) carrier_enable(c);
    waited  = 0;
    pending = 1'b0;
    do begin
      cfg_read(UNIT_TOP, TOP_STATUS, value, STATUS_OK);
      pending = value[9];
      waited++;
    end while (!pending && waited < 4000);
    if (!pending) fail("carrier 1 was never seen pending");
    carrier_disable(1);
    run_cycles(32);
    cfg_read(UNIT_TOP, TOP_STATUS, value, STATUS_OK);
    if (value[19:16] !== 4'b0010 || value[5] !== 1'b0 || value[9] !== 1'b0 || admissions[1] != admitted)
      fail($sformatf("carrier 1 dropped while pending: top STATUS %08h, %0d admissions, expected lost carriers 0010",
                     value, admissions[1] - admitted));
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0002_0000, STATUS_OK);
    carrier_enable(1);
    wait_live(4'hF, 300000.0);
    poll_stop();
    frame_stop();
    expect_lost(4'b0000, "every carrier live again");

    note("losses two clk_ref edges after and before a clearing write takes effect");
    aimed_loss(0, TOP_STATUS, 32'h0001_0000, 2, 1'b1);
    expect_lost(4'b0001, "loss at the second clk_ref edge after the clearing write took effect");
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h000F_0000, STATUS_OK);
    aimed_loss(2, TOP_STATUS, 32'h0004_0000, -2, 1'b1);
    expect_lost(4'b0000, "loss two clk_ref edges before the clearing write took effect");
    wait_live(4'hF, 300000.0);
    poll_stop();
    frame_stop();

    // A drop by CTRL.carrier_enable in the slot where smp_valid goes missing sets no bit, and
    // a loss in the slot before it does
    note("losses in the slot of a write that clears CTRL.carrier_enable, and in the slot before");
    may_drop[1] = 1'b1;
    aimed_loss(1, TOP_CTRL, 32'h0000_00D1, 2, 1'b0);
    expect_lost(4'b0000, "carrier 1 disabled in CTRL in the slot of its loss");
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h000F_0000, STATUS_OK);
    may_drop[3] = 1'b1;
    aimed_loss(3, TOP_CTRL, 32'h0000_0051, -2, 1'b1);
    expect_lost(4'b1000, "carrier 3 lost in the slot before its CTRL.carrier_enable was cleared");
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0008_0000, STATUS_OK);
    for (int c = 1; c < 4; c += 2) epoch_at[c] = $realtime - dref_i[c];
    cfg_write(UNIT_TOP, TOP_CTRL, 32'h0000_00F1, STATUS_OK);
    wait_live(4'hF, 300000.0);
    poll_stop();
    frame_stop();

    note("losses in the slot of a write that clears CTRL.enable, and in the slot before");
    for (int c = 0; c < 4; c++) may_drop[c] = 1'b1;
    aimed_loss(0, TOP_CTRL, 32'h0000_00F0, 2, 1'b0);
    expect_lost(4'b0000, "aligner disabled in the slot of carrier 0's loss");
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h000F_0000, STATUS_OK);
    aligner_restart();
    for (int c = 0; c < 4; c++) may_drop[c] = 1'b1;
    aimed_loss(2, TOP_CTRL, 32'h0000_00F0, -2, 1'b1);
    expect_lost(4'b0100, "carrier 2 lost in the slot before the aligner was disabled");
    aligner_restart();
    expect_lost(4'b0100, "after the aligner's restart");

    // rst_n clears the bits, and nothing sets them again before the aligner is enabled
    note("rst_n in mid-traffic, STATUS read as the first access after it");
    cfg_acquire();
    rst_assert($urandom_range(0, 3));
    cfg_out_ready = 1'b1;
    rst_release(RST_MIN_REF_CYCLES, 1'b0, '0);
    read_at_once(UNIT_TOP, TOP_STATUS, value, waited);
    cfg_release();
    if (waited > 4) fail($sformatf("first read after rst_n taken at clk_div4 cycle %0d", waited));
    if (value !== '0) fail($sformatf("first read after rst_n: top STATUS %08h, expected 0", value));
    expect_lost(4'b0000, "after rst_n");
  endtask

  // recovery: illegal state codes in mid-traffic

  // The recovery run binds the injector of tb/rxa_fault.sv into the bench. It deposits a code
  // between two clock edges and returns the register's value after the next edge, so that
  // this file still drives the design through its ports alone.
  localparam int FAULT_ALIGNER   = 0;
  localparam int FAULT_ADMISSION = 1;    // plus the carrier
  localparam int FAULT_PHASE     = 5;
  localparam logic [2:0] PHASE_HEADER = 3'd0;

  int          fault_target  = FAULT_ALIGNER;
  logic [2:0]  fault_code    = '0;
  int          fault_request = 0;
  wire  [31:0] fault_served;
  wire  [2:0]  fault_after;
  wire         fault_bound;
  int          recover_state = ALIGN_IDLE;

  // Deposit a code a number of clk_ref falling edges after the present one, and wait
  // until the register has taken its next edge and the bench has sampled the ports
  task automatic inject(input int target, input logic [2:0] code, input int phase, output logic [2:0] after);
    repeat (phase) @(ref_tick);
    fault_target  = target;
    fault_code    = code;
    fault_request = fault_request + 1;
    wait (fault_served == 32'(fault_request));
    after = fault_after;
    @(ref_tick);
  endtask

  logic [3:0]  lost_expect   = '0;

  // Read the top STATUS and compare the fields that a recovery sets, the live bits only
  // where live_care is 1 and smp_valid only while every loop is locked
  task automatic expect_top_status(input int state, input bit recovered, input logic [3:0] live,
                                   input logic [3:0] live_care, input bit all_valid, input string what);
    logic [31:0] status;
    cfg_read(UNIT_TOP, TOP_STATUS, status, STATUS_OK);
    if (int'(status[1:0]) != state || status[2] !== recovered || (status[7:4] & live_care) !== (live & live_care) ||
        (all_valid && status[15:12] !== 4'hF) || status[31:16] !== {12'h000, lost_expect})
      fail($sformatf("%s: top STATUS %08h, expected state %0d, recovered %0b, live %04b of %04b%s, lost %04b",
                     what, status, state, recovered, live, live_care, all_valid ? ", smp_valid 1111" : "", lost_expect));
  endtask

  // The recovered bit holds until a write of 1 to it
  task automatic clear_recovered(input int state, input bit all_valid);
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0000_0000, STATUS_OK);
    expect_top_status(state, 1'b1, 4'h0, 4'h0, all_valid, "after a write of 0 to STATUS");
    cfg_write(UNIT_TOP, TOP_STATUS, 32'hFFFF_FFFB, STATUS_OK);
    lost_expect = '0;
    expect_top_status(state, 1'b1, 4'h0, 4'h0, all_valid, "after a write of 1 to every STATUS bit but 2");
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0000_0004, STATUS_OK);
    expect_top_status(state, 1'b0, 4'h0, 4'h0, all_valid, "after a write of 1 to STATUS bit 2");
  endtask

  // Aligner state 3 in run: idle at the next clk_ref edge, then fill and run again
  task automatic recover_aligner(input int phase);
    logic [2:0]  after;
    logic [31:0] value;
    longint      sets_before;
    longint      ts_before;
    longint      skipped;
    int          expect_skipped;
    int          waited;
    note($sformatf("aligner state 3 in run, %0d clk_ref cycles into a clk_div4 period", phase));
    poll_stop();
    for (int c = 0; c < 4; c++) begin
      may_drop[c] = 1'b1;
      epoch_at[c] = $realtime - dref_i[c];
    end
    @(div4_tick);
    inject(FAULT_ALIGNER, 3'd3, phase, after);
    if (after != 3'(recover_state))
      fail($sformatf("aligner state %0d at the clk_ref edge after code 3, expected %0d", after, recover_state));
    lost_expect = 4'hF;

    // Let the held set leave, then no set may come until fill has ended
    run_cycles(3);
    sets_before  = set_count;
    ts_before    = last_ts;
    have_last_ts = 1'b0;
    lag_known    = 1'b0;
    expect_top_status(ALIGN_FILL, 1'b1, 4'h0, 4'hF, 1'b1, "during the fill after code 3");
    for (int c = 0; c < 4; c++) begin
      cfg_read(c, CAR_STATUS, value, STATUS_OK);
      if (value[0] !== 1'b1) fail($sformatf("carrier %0d STATUS %08h lost lock in the aligner's recovery", c, value));
    end
    waited = 0;
    while (set_count == sets_before && waited < 4 * read_delay + 64) begin
      @(div4_tick);
      waited++;
    end
    skipped = (last_ts - ts_before) / 4 - 1;
    expect_skipped = phase == 0 ? read_delay : read_delay + 1;
    if (set_count == sets_before) fail("no set after the aligner's recovery");
    else if (skipped != expect_skipped)
      fail($sformatf("%0d sets skipped by the aligner's recovery, expected %0d", skipped, expect_skipped));
    else note($sformatf("%0d sets skipped, first set after recovery at timestamp %0d", skipped, last_ts));

    clear_recovered(ALIGN_RUN, 1'b1);
    poll_enable = 1'b1;
    wait_live(4'hF, 300000.0);
    check_drops();
    run_fits(1);
  endtask

  // Admission state 3 of one carrier: dropped at the next clk_ref edge, the rest goes on
  task automatic recover_admission(input int c);
    logic [2:0] after;
    logic [3:0] others;
    note($sformatf("admission state 3 of carrier %0d", c));
    poll_stop();
    may_drop[c] = 1'b1;
    drop_due[c] = set_count + 8;
    epoch_at[c] = $realtime - dref_i[c];
    @(div4_tick);
    inject(FAULT_ADMISSION + c, 3'd3, c % 3, after);
    if (after != 3'd0)
      fail($sformatf("carrier %0d admission state %0d at the clk_ref edge after code 3, expected 0 (dropped)", c, after));
    lost_expect = 4'(1 << c);
    wait_drop(c, 2000.0);
    others = 4'hF;
    others[c] = 1'b0;
    expect_top_status(ALIGN_RUN, 1'b1, others, 4'hF, 1'b1, $sformatf("after admission code 3 of carrier %0d", c));
    clear_recovered(ALIGN_RUN, 1'b1);
    poll_enable = 1'b1;
    wait_live(4'hF, 300000.0);
    run_fits(1);
  endtask

  function automatic string edge_name(input int edge_after);
    return edge_after < 0 ? $sformatf("%0d", edge_after) : $sformatf("+%0d", edge_after);
  endfunction

  // Admission code 3 of carrier c left at clk_ref edge W + edge_after of a write to STATUS that
  // takes effect at W. The code sets bit 2 and the carrier's lost bit. Each of the two that the
  // write clears is cleared where the code came at W or earlier and kept from W + 1 on, and the
  // other stays set. Each bit then clears alone.
  // The RTL's assertions are switched off around a code left at a clk_div4 edge: they forbid a
  // change of the live carriers there, which the specification allows for an illegal code.
  task automatic code_at_write(input int c, input int edge_after, input logic [31:0] data);
    logic [2:0]  after;
    logic [31:0] header;
    logic [31:0] status;
    logic [31:0] response [2];
    bit          ok;
    bit          recovered;
    string       where;
    longint      write_edge;
    longint      code_edge;
    longint      next_div4;
    where = $sformatf("admission code of carrier %0d at W%0s of a write of %08h", c, edge_name(edge_after), data);
    note($sformatf("admission code 3 of carrier %0d at W%0s of a write of %08h to STATUS", c, edge_name(edge_after), data));
    poll_stop();
    may_drop[c] = 1'b1;
    epoch_at[c] = $realtime - dref_i[c];
    header = cfg_header(OP_WRITE, UNIT_TOP, next_tag(), TOP_STATUS);
    cfg_acquire();
    lost_request(header, data);
    @(div4_tick);
    offer_word(header, 0);
    offer_word(data, 1);
    write_edge = ref_edges - 1 + 4 * WRITE_EFFECT_DIV4;
    code_edge  = write_edge + edge_after;
    drop_edge[c] = -1;
    if (edge_after % 4 == 0) $assertoff;
    inject(FAULT_ADMISSION + c, 3'd3, int'(code_edge - ref_edges), after);
    drop_due[c] = set_count + 8;
    if (ref_edges - 1 != code_edge)
      fail($sformatf("admission code left %0d clk_ref edges after the write took effect, aimed at %0d",
                     ref_edges - 1 - write_edge, edge_after));
    repeat (2) @(div4_tick);
    if (edge_after % 4 == 0) $asserton;
    cfg_collect(1, response, ok);
    cfg_release();
    wait_drop(c, 2000.0);

    // The lane carries zeros from the set that the output stage takes at the next clk_div4 edge
    @(div4_tick);
    next_div4 = code_edge + 1;
    while ((next_div4 - time_base) % 4 != 2) next_div4++;
    if (drop_edge[c] != next_div4 - 2)
      fail($sformatf("lane %0d carries zeros from the set taken %0d clk_ref edges after its admission code, expected %0d",
                     c, drop_edge[c] + 2 - code_edge, next_div4 - code_edge));

    // Read bit 2 and the other fields once, and report bit 2 apart
    lost_expect = edge_after > 0 || !data[16 + c] ? 4'(1 << c) : 4'h0;
    recovered   = edge_after > 0 || !data[2];
    cfg_read(UNIT_TOP, TOP_STATUS, status, STATUS_OK);
    if (status[2] !== recovered)
      fail($sformatf("%s: STATUS bit 2 reads %0b, expected %0b, top STATUS %08h", where, status[2], recovered, status));
    if (int'(status[1:0]) != ALIGN_RUN || status[4 + c] !== 1'b0 || status[15:12] !== 4'hF ||
        status[31:16] !== {12'h000, lost_expect})
      fail($sformatf("%s: top STATUS %08h, expected state %0d, carrier %0d not live, smp_valid 1111, lost %04b",
                     where, status, ALIGN_RUN, c, lost_expect));
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0000_0004, STATUS_OK);
    expect_top_status(ALIGN_RUN, 1'b0, 4'h0, 4'h0, 1'b1, "after a write of 1 to STATUS bit 2");
    cfg_write(UNIT_TOP, TOP_STATUS, 32'h1 << (16 + c), STATUS_OK);
    lost_expect = '0;
    expect_top_status(ALIGN_RUN, 1'b0, 4'h0, 4'h0, 1'b1, $sformatf("after a write of 1 to STATUS bit %0d", 16 + c));
    poll_enable = 1'b1;
  endtask

  // Offer one word by hand, answered or not as the caller has set up
  task automatic offer_word(input logic [31:0] word, input int words_answered);
    cfg_in_last    = words_answered > 0;
    cfg_resp_words = words_answered;
    cfg_in_data    = word;
    cfg_in_valid   = 1'b1;
    do @(div4_tick); while (!cfg_taken);
    cfg_in_valid   = 1'b0;
    cfg_in_last    = 1'b0;
  endtask

  // No response may come, and cfg_in_ready must be high, for some cycles
  task automatic expect_no_response(input string what);
    repeat (12) begin
      @(div4_tick);
      if (cfg_out_valid !== 1'b0 || cfg_in_ready !== 1'b1)
        fail($sformatf("%s: cfg_out_valid %b, cfg_in_ready %b, expected 0 and 1", what, cfg_out_valid, cfg_in_ready));
    end
  endtask

  // Packet sequence code 7 at each step of a packet
  task automatic recover_packet();
    logic [2:0]  after;
    logic [31:0] write_header;
    logic [31:0] lock_value;
    logic [31:0] lock_new;
    lock_new     = RESET_LOCK + 32'h0000_0100;
    write_header = cfg_header(OP_WRITE, 0, next_tag(), CAR_LOCK);

    note("packet sequence code 7 with the port idle and a word offered");
    cfg_acquire();
    @(div4_tick);
    cfg_in_data  = cfg_header(OP_READ, UNIT_TOP, next_tag(), TOP_ID);
    cfg_in_valid = 1'b1;
    inject(FAULT_PHASE, 3'd7, 1, after);
    if (after != PHASE_HEADER) fail($sformatf("packet sequence %0d after code 7, expected %0d", after, PHASE_HEADER));
    if (!cfg_taken) fail("the word offered during code 7 was not taken");
    cfg_in_valid = 1'b0;
    expect_no_response("after a word taken during code 7");

    note("packet sequence code 7 between a write header and its data");
    offer_word(write_header, 0);
    inject(FAULT_PHASE, 3'd7, 1, after);
    if (after != PHASE_HEADER) fail($sformatf("packet sequence %0d after code 7, expected %0d", after, PHASE_HEADER));
    expect_no_response("after code 7 in a write packet");
    cfg_release();
    cfg_expect(0, CAR_LOCK, RESET_LOCK, "LOCK after a write cut before its data");
    cfg_expect(UNIT_TOP, TOP_ID, RESET_ID, "ID after code 7");

    note("packet sequence code 7 one and two cycles after a write's last word");
    for (int step = 1; step <= 2; step++) begin
      cfg_acquire();
      offer_word(cfg_header(OP_WRITE, 0, next_tag(), CAR_LOCK), 0);
      offer_word(lock_new, 0);
      repeat (step - 1) @(div4_tick);
      inject(FAULT_PHASE, 3'd7, 1, after);
      if (after != PHASE_HEADER) fail($sformatf("packet sequence %0d after code 7, expected %0d", after, PHASE_HEADER));
      expect_no_response($sformatf("after code 7 %0d cycles after a write", step));
      cfg_release();
      cfg_expect(0, CAR_LOCK, step == 1 ? RESET_LOCK : lock_new,
                 $sformatf("LOCK after code 7 %0d cycles after its write", step));
    end
    cfg_write(0, CAR_LOCK, RESET_LOCK, STATUS_OK);

    note("packet sequence code 7 while a read response is held by cfg_out_ready");
    cfg_acquire();
    cfg_out_ready = 1'b0;
    offer_word(cfg_header(OP_READ, UNIT_TOP, next_tag(), TOP_ID), 2);
    while (cfg_out_valid !== 1'b1) @(div4_tick);
    inject(FAULT_PHASE, 3'd7, 1, after);
    if (after != PHASE_HEADER) fail($sformatf("packet sequence %0d after code 7, expected %0d", after, PHASE_HEADER));
    // The withdrawn response is the specified outcome here, not a handshake fault
    hold_resp     = 1'b0;
    cfg_await     = 0;
    cfg_answering = 1'b0;
    expect_no_response("after code 7 with a response offered");
    cfg_out_ready = 1'b1;
    expect_no_response("after code 7 once cfg_out_ready is high");
    cfg_resp_q.delete();
    cfg_release();
    cfg_expect(UNIT_TOP, TOP_ID, RESET_ID, "ID after code 7 in a response");
    expect_top_status(ALIGN_RUN, 1'b0, 4'hF, 4'hF, 1'b1, "after the packet sequence's recoveries");
  endtask

  task automatic test_recovery();
    logic [2:0]  after;
    logic [31:0] data;
    int          carrier;
    watchdog_ns = 1.5e6;
    void'($value$plusargs("recover_state=%d", recover_state));
    ppm_set = '{25.0, -40.0, 10.0, -5.0};
    start_receivers(ppm_set, 2000.0);
    power_on(32, 16);
    if (fault_bound !== 1'b1) begin
      fail("the recovery run needs the fault injector of tb/rxa_fault.sv");
      return;
    end
    out_ready = 1'b1;

    note("aligner state 3 in idle, with CTRL.enable 0");
    @(div4_tick);
    inject(FAULT_ALIGNER, 3'd3, 2, after);
    if (after != 3'(recover_state))
      fail($sformatf("aligner state %0d at the clk_ref edge after code 3, expected %0d", after, recover_state));
    run_cycles(16);
    expect_top_status(ALIGN_IDLE, 1'b1, 4'h0, 4'hF, 1'b0, "after code 3 in idle");
    clear_recovered(ALIGN_IDLE, 1'b0);

    enable_aligner();
    wait_live(4'hF, 300000.0);
    run_fits(1);
    // A code in the last clk_ref cycle of a clk_div4 period recovers at the clk_div4 edge,
    // where the RTL's assertions forbid the aligner's outputs to change, so the run keeps
    // to the first three cycles
    for (int phase = 0; phase < 3; phase++) recover_aligner(phase);
    for (int c = 0; c < 4; c++) recover_admission(c);

    // Admission codes around a write of 1 to the carrier's lost bit, to bit 2 alone, and to both
    for (int clears = 0; clears < 3; clears++) begin
      for (int edge_after = -3; edge_after <= 4; edge_after++) begin
        carrier = (edge_after + 3) % 4;
        data    = clears == 1 ? 32'h0000_0004 : 32'h1 << (16 + carrier);
        if (clears == 2) data[2] = 1'b1;
        if (edge_after == 1 || (edge_after == -3 && clears > 0)) wait_live(4'hF, 300000.0);
        code_at_write(carrier, edge_after, data);
      end
    end
    wait_live(4'hF, 300000.0);
    poll_stop();
    recover_packet();
    poll_enable = 1'b1;
    run_fits(1);
    note($sformatf("%0d sets, %0d admissions of carrier 0", set_count, admissions[0]));
  endtask

  initial begin
    $timeformat(-6, 3, " us", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", ref_period));
    void'($urandom(seed));
    if (ref_period < 1.0 || ref_period > 100.0) begin
      $display("%t ERROR period_ns %f is out of range", $realtime, ref_period);
      $display("BENCH FAIL");
      $finish;
    end
    note($sformatf("seed %0d, clk_ref period %0.3f ns", seed, ref_period));
    for (int c = 0; c < 4; c++) fit_clear(c);
    bench_started = 1'b1;
    run_test();
    finish_bench();
  end

  // Judge outputs once the first reset has acted. The clk_div4 registers take their
  // power-up reset in simulation only at the first clk_div4 edge, after the release.
  initial begin
    wait (reset_count > 0);
    repeat (8) @(ref_tick);
    clock_judge = scan_mode !== 1'b1;
    @(div4_tick);
    port_judge  = 1'b1;
  end

  // Watchdog, moved by each test to its own limit
  initial begin
    wait (bench_started);
    while ($realtime < watchdog_ns) #10000;
    fail($sformatf("watchdog: test still running at %0.0f ns", watchdog_ns));
    finish_bench();
  end

endmodule
