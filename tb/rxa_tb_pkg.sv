// Testbench constants and test signals

package rxa_tb_pkg;

  // configuration packets
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;
  localparam int UNIT_TOP = 4;

  localparam int STATUS_OK      = 0;
  localparam int STATUS_ILLEGAL = 1;
  localparam int STATUS_BUSY    = 2;
  localparam int STATUS_RANGE   = 3;

  // top registers
  localparam int TOP_CTRL       = 'h0;
  localparam int TOP_READ_DELAY = 'h1;
  localparam int TOP_OFFSET0    = 'h2;
  localparam int TOP_STATUS     = 'h6;
  localparam int TOP_DROPS      = 'h7;
  localparam int TOP_FRAME_LO   = 'h8;
  localparam int TOP_FRAME_HI   = 'h9;
  localparam int TOP_ID         = 'hA;

  // carrier registers
  localparam int CAR_CTRL      = 'h0;
  localparam int CAR_RATE_NOM  = 'h1;
  localparam int CAR_GAINS     = 'h2;
  localparam int CAR_LOCK      = 'h3;
  localparam int CAR_STATUS    = 'h4;
  localparam int CAR_RATE_EST  = 'h5;
  localparam int CAR_PHASE_ERR = 'h6;
  localparam int CAR_FILL      = 'h7;

  // reset values
  localparam logic [31:0] RESET_TOP_CTRL   = 32'h0000_00F0;
  localparam logic [31:0] RESET_READ_DELAY = 32'd64;
  localparam logic [31:0] RESET_ID         = 32'h5258_4103;
  localparam logic [31:0] RESET_CAR_CTRL   = 32'h0000_0001;
  localparam logic [31:0] RESET_RATE_NOM   = 32'h4000_0000;
  localparam logic [31:0] RESET_GAINS      = 32'h0040_0800;
  localparam logic [31:0] RESET_LOCK       = 32'h0100_0200;

  // legal ranges
  localparam int READ_DELAY_MIN = 16;
  localparam int READ_DELAY_MAX = 1008;
  localparam int OFFSET_MAX     = 1023;

  // top STATUS aligner states
  localparam int ALIGN_IDLE = 0;
  localparam int ALIGN_FILL = 1;
  localparam int ALIGN_RUN  = 2;

  // minimum reset lengths
  localparam int RST_MIN_REF_CYCLES = 16;
  localparam int RST_MIN_RX_CYCLES  = 8;

  // Alignment error allowed between carriers and against a lane's own delay:
  // one clk_ref period (8.138 ns) plus the ref_time_gray spread (under 1 ns).
  localparam real ACCURACY_NS = 9.14;

  // Amplitude error allowed on top of the timing error, in LSB. Input and
  // output rounding give 1 LSB, the Lagrange error of order 2 or more at
  // 210 kHz and 30.72 Msps stays under 0.1 LSB, and mu's 14 bits give 2 ps,
  // so 4 LSB leaves margin for coefficient rounding inside the interpolator.
  localparam real INTERP_LSB = 4.0;

  // Largest change of the sampling step between two outputs of a locked loop, in clk_ref
  // periods. Consecutive phase errors differ by at most two tag quanta (512 units), and the
  // proportional path turns that into a rate step of Kp * 512 * 2^4 * 2^-30 input samples
  // of 4 periods each, with Kp at its reset value. The integrator adds under 10^-5 of it.
  localparam real STEP_CHANGE_PERIODS = 4.0 * real'(RESET_GAINS[15:0]) * 512.0 * 16.0 / 1073741824.0;

  localparam real TONE_AMPLITUDE = 16000.0;
  localparam real PI = 3.14159265358979323846;

  // Sample a complex tone, I as cosine and Q as sine, at time t (ns)
  function automatic logic [15:0] tone_word(input real frequency_mhz, input real phase_rad,
                                            input real t_ns, input bit q_word);
    real angle;
    real value;
    angle = 2.0 * PI * frequency_mhz * 1.0e-3 * t_ns + phase_rad;
    value = q_word ? TONE_AMPLITUDE * $sin(angle) : TONE_AMPLITUDE * $cos(angle);
    return 16'($rtoi(value + (value >= 0.0 ? 0.5 : -0.5)));
  endfunction

  // Wrap a time difference into half a tone period either side of zero
  function automatic real wrap_ns(input real value_ns, input real period_ns);
    real wrapped;
    wrapped = value_ns - period_ns * $floor(value_ns / period_ns);
    if (wrapped >= period_ns / 2.0) wrapped -= period_ns;
    return wrapped;
  endfunction

  // Wrap a delay into one tone period from zero
  function automatic real wrap_delay(input real value_ns, input real period_ns);
    return value_ns - period_ns * $floor(value_ns / period_ns);
  endfunction

  // Build a request header
  function automatic logic [31:0] cfg_header(input logic [1:0] opcode, input int unit,
                                             input logic [7:0] tag, input int address);
    return {opcode, 3'(unit), 3'b000, tag, 12'h000, 4'(address)};
  endfunction

endpackage
