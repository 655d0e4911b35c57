// Rate loop: phase detector, PI filter, NCO and lock detector

module rate_loop #(
  parameter int TARGET_OFFSET = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // reference time, clk_ref
  input  logic        ref_clk,
  input  logic [15:0] ref_time_gray,

  // window, clk_div2
  input  logic        active,
  input  logic        measure_valid,
  input  logic [13:0] measure_tag,

  // configuration and events
  input  logic        enable,
  input  logic [31:0] rate_nom,
  input  logic [15:0] kp,
  input  logic [15:0] ki,
  input  logic [15:0] lock_threshold,
  input  logic [15:0] lock_count,
  input  logic        overflow,
  input  logic        underflow,

  // phase of the divided clocks, clk_ref
  output logic        div2_rising,
  output logic        div4_rising,

  // NCO phase to the window, and status
  output logic [1:0]  advance,
  output logic [13:0] mu,
  output logic        locked,
  output logic [31:0] rate,
  output logic [23:0] error
);

  localparam logic signed [21:0] COARSE_LIMIT = 22'sd4096;

  logic [15:0] time_gray;
  logic [13:0] time_binary;
  logic [13:0] expected;
  logic        div4_coming;
  logic        expected_clk;

  // Decode the reference time on clk_ref
  always_comb begin
    for (int b = 0; b < 14; b++) begin
      time_binary[b] = ^(time_gray >> b);
    end
  end

  always_ff @(posedge ref_clk) begin
    time_gray <= ref_time_gray;
  end

  // A clk_ref register that clk_div2 or clk_div4 logic reads may change only at clk_ref edges where its
  // reader does not rise. At a shared edge the chip's balanced trees give the reader the old value, but
  // a simulation, whose divided clocks come from registers on clk_ref, gives it the new one. Flag each
  // coming edge from the reference time, which reaches time_binary two edges late: clk_div4 rises where
  // the top's ref_time is 2 mod 4 and clk_div2 where it is even.
  assign div4_coming = time_binary[1:0] == 2'd3;

  always_ff @(posedge ref_clk) begin
    div2_rising <= time_binary[0];
    div4_rising <= div4_coming;
  end

  // Load T_k - D at the edge before each clk_div4 edge
  rxa_clock_gate u_expected_gate (
    .clk        (ref_clk),
    .enable     (div4_coming),
    .test_enable(scan_en),
    .clk_out    (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    expected <= time_binary - 14'(TARGET_OFFSET);
  end

  // Phase detector: the expected time of sample n from the newest tag, against T_k - D

  logic [13:0]        error_whole;
  logic signed [21:0] error_next;
  logic               error_valid;
  logic [29:0]        phase;

  assign mu          = phase[29:16];
  assign error_whole = measure_tag - expected;
  assign error_next  = $signed({error_whole, 8'd0}) + $signed({12'd0, mu[13:4]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error       <= '0;
      error_valid <= 1'b0;
    end else if (!enable) begin
      error       <= '0;
      error_valid <= 1'b0;
    end else if (!active) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= measure_valid;
      if (measure_valid) begin
        error <= 24'(error_next);
      end
    end
  end

  // PI filter and lock detector

  logic signed [21:0] error_short;
  logic [21:0]        magnitude;
  logic               coarse;
  logic signed [39:0] integrator;
  logic signed [43:0] integral_step;
  logic signed [43:0] integral_sum;
  logic signed [39:0] integral_next;
  logic signed [43:0] proportional;
  logic signed [32:0] integral_rounded;
  logic signed [45:0] rate_sum;
  logic [31:0]        rate_next;
  logic [15:0]        below_count;
  logic               forced;
  logic               forced_two;

  assign error_short = error[21:0];
  assign magnitude   = error_short[21] ? 22'(-error_short) : error_short;
  assign coarse      = ~locked & (magnitude >= 22'(COARSE_LIMIT));

  assign integral_step = (44'($signed({1'b0, ki})) * 44'(error_short)) <<< 4;
  assign integral_sum  = 44'(integrator) + integral_step;

  always_comb begin
    if (integral_sum > 44'sh07F_FFFF_FFFF) begin
      integral_next = 40'sh7F_FFFF_FFFF;
    end else if (integral_sum < -44'sh080_0000_0000) begin
      integral_next = -40'sh80_0000_0000;
    end else begin
      integral_next = 40'(integral_sum);
    end
    if (coarse) begin
      integral_next = integrator;
    end
  end

  assign proportional     = (44'($signed({1'b0, kp})) * 44'(error_short)) <<< 4;
  assign integral_rounded = 33'((41'(integral_next) + 41'sd128) >>> 8);
  assign rate_sum         = $signed({14'd0, rate_nom}) - 46'(proportional) - 46'(integral_rounded);

  always_comb begin
    if (rate_sum < 0) begin
      rate_next = '0;
    end else if (rate_sum > 46'sh0000_7FFF_FFFF) begin
      rate_next = 32'h7FFF_FFFF;
    end else begin
      rate_next = rate_sum[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator  <= '0;
      rate        <= 32'h4000_0000;
      forced      <= 1'b0;
      forced_two  <= 1'b0;
      locked      <= 1'b0;
      below_count <= '0;
    end else if (!active) begin
      integrator  <= '0;
      rate        <= rate_nom;
      forced      <= 1'b0;
      locked      <= 1'b0;
      below_count <= '0;
    end else if (!enable) begin
      integrator  <= '0;
      rate        <= rate_nom;
      forced      <= 1'b0;
      locked      <= 1'b0;
      below_count <= '0;
    end else begin
      forced <= 1'b0;
      if (error_valid) begin
        integrator <= integral_next;
        rate       <= rate_next;
        forced     <= coarse;
        forced_two <= error_short[21];
      end

      // Lock after LOCK.count small errors in a row, unlock at four times the threshold
      if (overflow | underflow) begin
        locked      <= 1'b0;
        below_count <= '0;
      end else if (error_valid) begin
        if (locked) begin
          if (magnitude >= {4'd0, lock_threshold, 2'd0}) begin
            locked      <= 1'b0;
            below_count <= '0;
          end
        end else if (magnitude < {6'd0, lock_threshold}) begin
          below_count <= below_count + 16'd1;
          if (below_count + 16'd1 >= lock_count) begin
            locked <= 1'b1;
          end
        end else begin
          below_count <= '0;
        end
      end
    end
  end

  // NCO: the integer carry of each step is the window advance. The rate stays
  // below 2, so the carry is 0, 1 or 2.

  logic [32:0] phase_sum;
  logic [2:0]  carry;

  assign phase_sum = {3'd0, phase} + {1'b0, rate};
  assign carry     = phase_sum[32:30];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= '0;
      advance <= '0;
    end else if (!active) begin
      phase   <= '0;
      advance <= '0;
    end else begin
      phase <= phase_sum[29:0];
      if (forced) begin
        advance <= forced_two ? 2'd2 : 2'd0;
      end else begin
        advance <= carry[1:0];
      end
    end
  end

endmodule
