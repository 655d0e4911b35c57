// Sample window and Farrow interpolator

module farrow_interp #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // feeder head and state, clk_ref
  input  logic        head_valid,
  input  logic        head_frame,
  input  logic [13:0] head_tag,
  input  logic [15:0] head_i,
  input  logic [15:0] head_q,
  input  logic        feeder_full,
  input  logic        flush,
  output logic        take_toggle,

  // NCO and lock state, clk_div4
  input  logic [1:0]  advance,
  input  logic [13:0] mu,
  input  logic        locked,

  // phase detector inputs, read at clk_div4 edges
  output logic        active,
  output logic        measure_valid,
  output logic [13:0] measure_tag,
  output logic        underflow,

  // resampled stream
  output logic [31:0] smp_data,
  output logic        smp_valid,
  output logic        smp_frame
);

  // Lagrange taps and Farrow matrix

  localparam int BEFORE = (TAPS - 1) / 2;

  function automatic int factorial(input int n);
    int product;
    product = 1;
    for (int k = 2; k <= n; k++) begin
      product = product * k;
    end
    return product;
  endfunction

  // Integer weight of tap i in coefficient j of mu**j, scaled by (TAPS-1)!
  function automatic int weight(input int j, input int i);
    int poly [8];
    int point_i;
    int point_m;
    int denominator;
    for (int k = 0; k < 8; k++) begin
      poly[k] = 0;
    end
    poly[0] = 1;
    point_i = i - BEFORE;
    denominator = 1;
    for (int m = 0; m < TAPS; m++) begin
      if (m != i) begin
        point_m = m - BEFORE;
        for (int k = 7; k > 0; k--) begin
          poly[k] = poly[k - 1] - point_m * poly[k];
        end
        poly[0] = -point_m * poly[0];
        denominator = denominator * (point_i - point_m);
      end
    end
    return poly[j] * factorial(TAPS - 1) / denominator;
  endfunction

  function automatic int row_sum(input int j);
    int sum;
    sum = 0;
    for (int i = 0; i < TAPS; i++) begin
      sum = sum + (weight(j, i) < 0 ? -weight(j, i) : weight(j, i));
    end
    return sum;
  endfunction

  function automatic int trailing_zeros(input int n);
    int count;
    count = 0;
    while (n != 0 && n % 2 == 0) begin
      n = n / 2;
      count = count + 1;
    end
    return count;
  endfunction

  // Power of two common to the weights of row j, which the row's register leaves out
  function automatic int row_zeros(input int j);
    int zeros;
    int value;
    zeros = 16;
    for (int i = 0; i < TAPS; i++) begin
      value = weight(j, i) < 0 ? -weight(j, i) : weight(j, i);
      if (value != 0 && trailing_zeros(value) < zeros) begin
        zeros = trailing_zeros(value);
      end
    end
    return zeros;
  endfunction

  function automatic int widest_row();
    int widest;
    widest = 0;
    for (int j = 0; j < TAPS; j++) begin
      widest = row_sum(j) > widest ? row_sum(j) : widest;
    end
    return widest;
  endfunction

  function automatic int matrix_sum();
    int sum;
    sum = 0;
    for (int j = 0; j < TAPS; j++) begin
      sum = sum + row_sum(j);
    end
    return sum;
  endfunction

  // First place of coefficient j in the delay lines, each j below TAPS-2 waiting TAPS-2-j cycles
  function automatic int line_start(input int j);
    int start;
    start = 0;
    for (int k = 0; k < j; k++) begin
      start = start + TAPS - 2 - k;
    end
    return start;
  endfunction

  // (TAPS-1)! is 2**SCALE_SHIFT * (2**SCALE_ODD - 1) for TAPS 3 to 6
  localparam int SCALE       = factorial(TAPS - 1);
  localparam int SCALE_SHIFT = trailing_zeros(SCALE);
  localparam int SCALE_ODD   = $clog2((SCALE >> SCALE_SHIFT) + 1);
  localparam int ODD_SHIFT   = SCALE_ODD > 1 ? SCALE_ODD : 0;
  localparam int FRACTION    = 6;
  localparam int GUARD       = 4;
  localparam int COEF_BITS   = 16 + $clog2(widest_row());
  localparam int HORNER_BITS = 16 + $clog2(matrix_sum()) + FRACTION;
  localparam int FINAL_BITS  = HORNER_BITS + GUARD;
  localparam int ROUND_SHIFT = FRACTION + GUARD + SCALE_SHIFT;
  localparam int LINES       = line_start(TAPS - 2);
  localparam bit I_AT_BOUNDARY = TAPS % 2 == 1;
  localparam int OUTPUT_DELAY  = I_AT_BOUNDARY ? TAPS + 2 : TAPS + 3;
  localparam int MARK_STAGES   = (OUTPUT_DELAY + 1) / 2;
  localparam int COUNT_BITS    = $clog2(TAPS + 2);

  // Window and output boundaries

  logic                  phase_toggle;
  logic                  boundary;
  logic [COUNT_BITS-1:0] count;
  logic                  filled;
  logic                  spare_full;
  logic                  start;
  logic                  output_now;
  logic [1:0]            step;
  logic                  take_fill;
  logic                  take_boundary;
  logic                  take_spare;
  logic                  take;
  logic                  starved;
  logic                  boundary_taken;
  logic                  spare_taken;
  logic                  shift_one;
  logic                  shift_two;
  logic                  mark;
  logic                  window_shift;
  logic                  spare_load;
  logic                  div4_edge;
  logic                  shift_clk;
  logic                  spare_clk;
  logic                  boundary_clk;
  logic                  div4_edge_clk;
  logic                  mu_odd_load;
  logic                  mu_even_load;
  logic                  mu_odd_clk;
  logic                  mu_even_clk;
  logic                  window_frame [TAPS];
  logic [13:0]           window_tag   [TAPS];
  logic [15:0]           window_i     [TAPS];
  logic [15:0]           window_q     [TAPS];
  logic                  spare_frame;
  logic [13:0]           spare_tag;
  logic [15:0]           spare_i;
  logic [15:0]           spare_q;
  logic                  second_frame;
  logic [13:0]           mu_taken;

  // Tell clk_div4 edges (toggle low before them) from the boundaries midway between them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_toggle <= 1'b0;
    end else begin
      phase_toggle <= ~phase_toggle;
    end
  end

  assign boundary  = phase_toggle;
  assign div4_edge = ~phase_toggle;

  // Clock the registers that load once per output at their own edge
  rxa_clock_gate u_boundary_gate (
    .clk        (clk),
    .enable     (boundary),
    .test_enable(scan_en),
    .clk_out    (boundary_clk)
  );

  rxa_clock_gate u_div4_edge_gate (
    .clk        (clk),
    .enable     (div4_edge),
    .test_enable(scan_en),
    .clk_out    (div4_edge_clk)
  );

  // Fill the window after a reset, flush or underflow, then run once the feeder is full too
  assign filled     = count == COUNT_BITS'(TAPS + 1);
  assign start      = boundary & ~active & filled & feeder_full & ~flush;
  assign output_now = boundary & (active | start);
  assign step       = (boundary & active) ? advance : 2'd0;

  assign take_fill     = ~active & ~filled;
  assign take_boundary = boundary & active & (step == 2'd2);
  assign take_spare    = ~boundary & active & ~spare_full;
  assign take          = (take_fill | take_boundary | take_spare) & head_valid & ~flush;
  assign starved       = (take_boundary | take_spare) & ~head_valid & ~flush;

  assign boundary_taken = take_boundary & head_valid & ~flush;
  assign spare_taken    = (take_fill | take_spare) & head_valid & ~flush;

  assign shift_one = (take_fill & head_valid & ~flush) | (boundary & active & (step == 2'd1));
  assign shift_two = take_boundary;

  // Mark the output whose sample n reaches or passes a frame word. The second sample past n is
  // the spare entry at 3 taps.
  if (BEFORE + 2 < TAPS) begin : g_second_window
    assign second_frame = window_frame[BEFORE + 2];
  end else begin : g_second_spare
    assign second_frame = spare_frame;
  end

  always_comb begin
    mark = 1'b0;
    if (step == 2'd1) begin
      mark = window_frame[BEFORE + 1];
    end else if (step == 2'd2) begin
      mark = window_frame[BEFORE + 1] | second_frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      spare_full    <= 1'b0;
      active        <= 1'b0;
      take_toggle   <= 1'b0;
      measure_valid <= 1'b0;
      underflow     <= 1'b0;
    end else begin
      if (take) begin
        take_toggle <= ~take_toggle;
      end
      underflow <= starved | (underflow & boundary);

      if (flush | starved) begin
        count      <= '0;
        spare_full <= 1'b0;
        active     <= 1'b0;
      end else begin
        if (take_fill & head_valid) begin
          count <= count + COUNT_BITS'(1);
        end
        if (start) begin
          active <= 1'b1;
        end
        if (spare_taken) begin
          spare_full <= 1'b1;
        end else if (boundary & active & (step != 2'd0)) begin
          spare_full <= 1'b0;
        end
      end

      if (boundary) begin
        measure_valid <= output_now & ~starved & ~flush;
      end
    end
  end

  // Move the window by the NCO's advance and take the feeder head where needed
  assign window_shift = shift_one | shift_two;
  assign spare_load   = spare_taken;

  rxa_clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (window_shift),
    .test_enable(scan_en),
    .clk_out    (shift_clk)
  );

  rxa_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_load),
    .test_enable(scan_en),
    .clk_out    (spare_clk)
  );

  // Select the step by shift_two. The gate opens for one of the two shifts at a time, and shift_one
  // also depends on the feeder's count, which then reaches the gate alone and not every window register.
  for (genvar e = 0; e < TAPS - 2; e++) begin : g_window
    always_ff @(posedge shift_clk) begin
      if (shift_two) begin
        window_frame[e] <= window_frame[e + 2];
        window_tag[e]   <= window_tag[e + 2];
        window_i[e]     <= window_i[e + 2];
        window_q[e]     <= window_q[e + 2];
      end else begin
        window_frame[e] <= window_frame[e + 1];
        window_tag[e]   <= window_tag[e + 1];
        window_i[e]     <= window_i[e + 1];
        window_q[e]     <= window_q[e + 1];
      end
    end
  end

  always_ff @(posedge shift_clk) begin
    if (shift_two) begin
      window_frame[TAPS-2] <= spare_frame;
      window_tag[TAPS-2]   <= spare_tag;
      window_i[TAPS-2]     <= spare_i;
      window_q[TAPS-2]     <= spare_q;
      window_frame[TAPS-1] <= head_frame;
      window_tag[TAPS-1]   <= head_tag;
      window_i[TAPS-1]     <= head_i;
      window_q[TAPS-1]     <= head_q;
    end else begin
      window_frame[TAPS-2] <= window_frame[TAPS-1];
      window_tag[TAPS-2]   <= window_tag[TAPS-1];
      window_i[TAPS-2]     <= window_i[TAPS-1];
      window_q[TAPS-2]     <= window_q[TAPS-1];
      window_frame[TAPS-1] <= spare_frame;
      window_tag[TAPS-1]   <= spare_tag;
      window_i[TAPS-1]     <= spare_i;
      window_q[TAPS-1]     <= spare_q;
    end
  end

  // Keep the spare entry apart from the window, since it loads on its own clock
  always_ff @(posedge spare_clk) begin
    spare_frame <= head_frame;
    spare_tag   <= head_tag;
    spare_i     <= head_i;
    spare_q     <= head_q;
  end

`ifndef SYNTHESIS
  // Arm the checks at the first edge in reset, and disarm them at an edge with scan_en high.
  // Before the first, as from a random start, and from the second until the next reset, the
  // registers hold any value: scan_en opens every gate, and in the netlist it shifts every flop.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
    end else if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that the window never shifts by one and by two at once
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(shift_one && shift_two))
    else $error("farrow_interp: window shift by one and by two in one cycle");
`endif

  // Take the phase and the tag of the newest sample at each boundary.
  // The newest sample lies AFTER samples past n, or one more after an advance of 0.
  always_ff @(posedge boundary_clk) begin
    mu_taken <= mu;
    if (step == 2'd2) begin
      measure_tag <= head_tag;
    end else if (step == 2'd1) begin
      measure_tag <= spare_tag;
    end else begin
      measure_tag <= spare_tag - 14'd4;
    end
  end

  // Farrow datapath, I in the cycle after a boundary and Q in the next

  logic signed [15:0]            tap [TAPS];
  logic signed [COEF_BITS-1:0]   term [TAPS][TAPS];
  logic signed [COEF_BITS-1:0]   coef_sum [TAPS];
  logic signed [COEF_BITS-1:0]   coef [TAPS];
  logic signed [COEF_BITS-1:0]   line [LINES];
  logic [TAPS-1:1][13:0]         mu_line;
  logic signed [HORNER_BITS-1:0] horner [1:TAPS-1];
  logic signed [FINAL_BITS-1:0]  scaled;
  logic signed [FINAL_BITS-1:0]  rounded;
  logic signed [15:0]            result;
  logic signed [15:0]            out_i;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      tap[i] = phase_toggle ? window_q[i] : window_i[i];
    end
  end

  // Form the coefficients from fixed integer weights
  for (genvar j = 0; j < TAPS; j++) begin : g_coef
    for (genvar i = 0; i < TAPS; i++) begin : g_term
      localparam int WEIGHT = weight(j, i) >>> row_zeros(j);
      assign term[j][i] = COEF_BITS'(WEIGHT) * COEF_BITS'(tap[i]);
    end

    always_comb begin
      coef_sum[j] = '0;
      for (int i = 0; i < TAPS; i++) begin
        coef_sum[j] = coef_sum[j] + term[j][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    coef <= coef_sum;
  end

  // Delay the low coefficients until their Horner step
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS - 2; j++) begin
      line[line_start(j)] <= coef[j];
      for (int k = 1; k < TAPS - 2 - j; k++) begin
        line[line_start(j) + k] <= line[line_start(j) + k - 1];
      end
    end
  end

  // Clock each stage of the mu line only where its input is new. mu_taken changes at boundaries, so the
  // odd stages load at clk_div4 edges and the even ones at boundaries. Every stage loads on each edge
  // while the window is inactive, because a reset restarts the boundaries out of step with the line.
  assign mu_odd_load  = div4_edge | ~active;
  assign mu_even_load = boundary | ~active;

  rxa_clock_gate u_mu_odd_gate (
    .clk        (clk),
    .enable     (mu_odd_load),
    .test_enable(scan_en),
    .clk_out    (mu_odd_clk)
  );

  rxa_clock_gate u_mu_even_gate (
    .clk        (clk),
    .enable     (mu_even_load),
    .test_enable(scan_en),
    .clk_out    (mu_even_clk)
  );

  // Horner steps in mu, truncated to FRACTION bits
  for (genvar m = 1; m < TAPS; m++) begin : g_horner
    logic signed [HORNER_BITS-1:0]    carried;
    logic signed [COEF_BITS-1:0]      added;
    logic signed [HORNER_BITS+14:0]   product;
    logic [13:0]                      mu_before;
    logic [13:0]                      mu_stage;

    if (m == 1) begin : g_first
      assign carried   = HORNER_BITS'(coef[TAPS-1]) <<< (FRACTION + row_zeros(TAPS - 1));
      assign added     = coef[TAPS-2];
      assign mu_before = mu_taken;
    end else begin : g_later
      assign carried   = horner[m-1];
      assign added     = line[line_start(TAPS-1-m) + m - 2];
      assign mu_before = mu_line[m-1];
    end

    assign product = (HORNER_BITS+15)'(carried) * $signed({1'b0, mu_line[m]});

    always_ff @(posedge clk) begin
      horner[m] <= HORNER_BITS'(product >>> 14) + (HORNER_BITS'(added) <<< (FRACTION + row_zeros(TAPS - 1 - m)));
    end

    // Hold each stage in its own register, since the stages load on two clocks
    if (m % 2 == 1) begin : g_mu_odd
      always_ff @(posedge mu_odd_clk) begin
        mu_stage <= mu_before;
      end

`ifndef SYNTHESIS
      // Check that the stage holds its input on each edge where its clock is off
      assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en)
        !mu_odd_load |-> mu_stage === mu_before)
        else $error("farrow_interp: mu stage %0d changed while its clock was off", m);
`endif
    end else begin : g_mu_even
      always_ff @(posedge mu_even_clk) begin
        mu_stage <= mu_before;
      end

`ifndef SYNTHESIS
      // Check that the stage holds its input on each edge where its clock is off
      assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en)
        !mu_even_load |-> mu_stage === mu_before)
        else $error("farrow_interp: mu stage %0d changed while its clock was off", m);
`endif
    end

    assign mu_line[m] = mu_stage;
  end

  // Divide by the odd part 2**b - 1 of (TAPS-1)! as 2**-b times the product of (1 + 2**-kb) for k = 1, 2, 4
  // and 8, summed four terms at a time to keep the carry chains to two
  logic signed [FINAL_BITS-1:0] widened;
  logic signed [FINAL_BITS-1:0] partial;

  always_comb begin
    widened = (FINAL_BITS'(horner[TAPS-1]) <<< GUARD) >>> ODD_SHIFT;
    partial = widened;
    scaled  = widened;
    if (SCALE_ODD > 1) begin
      partial = widened + (widened >>> SCALE_ODD) + (widened >>> (2 * SCALE_ODD)) + (widened >>> (3 * SCALE_ODD));
      scaled  = partial + (partial >>> (4 * SCALE_ODD)) + (partial >>> (8 * SCALE_ODD)) + (partial >>> (12 * SCALE_ODD));
    end
    rounded = (scaled + (FINAL_BITS'(1) <<< (ROUND_SHIFT - 1))) >>> ROUND_SHIFT;
    if (rounded > FINAL_BITS'(32767)) begin
      result = 16'sh7FFF;
    end else if (rounded < -FINAL_BITS'(32768)) begin
      result = -16'sh8000;
    end else begin
      result = 16'(rounded);
    end
  end

  // Pair I with Q and launch on the clk_div4 edge
  logic exists_line [MARK_STAGES];
  logic mark_line   [MARK_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < MARK_STAGES; s++) begin
        exists_line[s] <= 1'b0;
        mark_line[s]   <= 1'b0;
      end
      smp_valid <= 1'b0;
      smp_frame <= 1'b0;
    end else if (boundary) begin
      exists_line[0] <= output_now & ~starved & ~flush;
      mark_line[0]   <= mark;
      for (int s = 1; s < MARK_STAGES; s++) begin
        exists_line[s] <= exists_line[s-1];
        mark_line[s]   <= mark_line[s-1];
      end
      smp_valid <= 1'b0;
      smp_frame <= 1'b0;
    end else begin
      smp_valid <= exists_line[MARK_STAGES-1] & locked;
      smp_frame <= exists_line[MARK_STAGES-1] & mark_line[MARK_STAGES-1] & locked;
    end
  end

  if (I_AT_BOUNDARY) begin : g_pair_direct
    always_ff @(posedge boundary_clk) begin
      out_i <= result;
    end

    always_ff @(posedge div4_edge_clk) begin
      smp_data <= {out_i, result};
    end
  end else begin : g_pair_held
    logic signed [15:0] out_q;

    always_ff @(posedge div4_edge_clk) begin
      out_i    <= result;
      smp_data <= {out_i, out_q};
    end

    always_ff @(posedge boundary_clk) begin
      out_q <= result;
    end
  end

endmodule
