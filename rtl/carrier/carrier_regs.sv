// Carrier registers on the register bus

module carrier_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register bus
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // loop and read side state
  input  logic        locked,
  input  logic [31:0] rate,
  input  logic [23:0] error,
  input  logic [8:0]  fill,
  input  logic        underflow,

  // receive side flags, asynchronous
  input  logic        rx_resetting,
  input  logic        rx_frame_seen,
  input  logic        overflow_request,
  output logic        overflow_ack,

  // configuration and events to the loop
  output logic        enable,
  output logic [31:0] rate_nom,
  output logic [15:0] kp,
  output logic [15:0] ki,
  output logic [15:0] lock_threshold,
  output logic [15:0] lock_count,
  output logic        overflow
);

  localparam logic [3:0] ADDR_CTRL      = 4'h0;
  localparam logic [3:0] ADDR_RATE_NOM  = 4'h1;
  localparam logic [3:0] ADDR_GAINS     = 4'h2;
  localparam logic [3:0] ADDR_LOCK      = 4'h3;
  localparam logic [3:0] ADDR_STATUS    = 4'h4;
  localparam logic [3:0] ADDR_RATE_EST  = 4'h5;
  localparam logic [3:0] ADDR_PHASE_ERR = 4'h6;
  localparam logic [3:0] ADDR_FILL      = 4'h7;

  logic        rx_in_reset;
  logic        frame_seen;
  logic        request_synced;
  logic        overflow_sticky;
  logic        underflow_sticky;
  logic        write_now;
  logic        read_now;
  logic        rate_load;
  logic        gains_load;
  logic        lock_load;
  logic        read_load;
  logic        rate_clk;
  logic        gains_clk;
  logic        lock_clk;
  logic        read_clk;
  logic [31:0] status;

  // Bring in the receive side's flags
  rxa_sync u_reset_flag_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (rx_resetting),
    .data_out(rx_in_reset)
  );

  rxa_sync u_frame_flag_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (rx_frame_seen),
    .data_out(frame_seen)
  );

  rxa_sync u_overflow_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (overflow_request),
    .data_out(request_synced)
  );

  // Answer each overflow request, and pass it on once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_ack <= 1'b0;
    end else begin
      overflow_ack <= request_synced;
    end
  end

  assign overflow  = request_synced & ~overflow_ack;
  assign write_now = cfg_sel & cfg_write;
  assign read_now  = cfg_sel & ~cfg_write;

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else if (write_now && cfg_addr == ADDR_CTRL) begin
      enable <= cfg_wdata[0];
    end
  end

  // Loop configuration, clocked only by a write to its own address. Each gate also opens in
  // reset, because a simulation that starts with rst_n already low sees no falling edge of it,
  // and these registers then take their reset values only at a clock edge.
  assign rate_load  = (write_now && cfg_addr == ADDR_RATE_NOM) || !rst_n;
  assign gains_load = (write_now && cfg_addr == ADDR_GAINS) || !rst_n;
  assign lock_load  = (write_now && cfg_addr == ADDR_LOCK) || !rst_n;

  rxa_clock_gate u_rate_gate (
    .clk        (clk),
    .enable     (rate_load),
    .test_enable(scan_en),
    .clk_out    (rate_clk)
  );

  rxa_clock_gate u_gains_gate (
    .clk        (clk),
    .enable     (gains_load),
    .test_enable(scan_en),
    .clk_out    (gains_clk)
  );

  rxa_clock_gate u_lock_gate (
    .clk        (clk),
    .enable     (lock_load),
    .test_enable(scan_en),
    .clk_out    (lock_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_nom <= 32'h4000_0000;
    end else begin
      rate_nom <= cfg_wdata;
    end
  end

  always_ff @(posedge gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp <= 16'h0800;
      ki <= 16'h0040;
    end else begin
      kp <= cfg_wdata[15:0];
      ki <= cfg_wdata[31:16];
    end
  end

  always_ff @(posedge lock_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_threshold <= 16'h0200;
      lock_count     <= 16'h0100;
    end else begin
      lock_threshold <= cfg_wdata[15:0];
      lock_count     <= cfg_wdata[31:16];
    end
  end

  // Sticky flags, set ahead of a clearing write in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_sticky  <= 1'b0;
      underflow_sticky <= 1'b0;
    end else begin
      if (overflow) begin
        overflow_sticky <= 1'b1;
      end else if (write_now && cfg_addr == ADDR_STATUS && cfg_wdata[1]) begin
        overflow_sticky <= 1'b0;
      end
      if (underflow) begin
        underflow_sticky <= 1'b1;
      end else if (write_now && cfg_addr == ADDR_STATUS && cfg_wdata[2]) begin
        underflow_sticky <= 1'b0;
      end
    end
  end

  assign status = {27'd0, frame_seen, rx_in_reset, underflow_sticky, overflow_sticky, locked};

  // Read data, held until the next select, with its gate also open in reset
  assign read_load = read_now || !rst_n;

  rxa_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_load),
    .test_enable(scan_en),
    .clk_out    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      case (cfg_addr)
        ADDR_CTRL:      cfg_rdata <= {31'd0, enable};
        ADDR_RATE_NOM:  cfg_rdata <= rate_nom;
        ADDR_GAINS:     cfg_rdata <= {ki, kp};
        ADDR_LOCK:      cfg_rdata <= {lock_count, lock_threshold};
        ADDR_STATUS:    cfg_rdata <= status;
        ADDR_RATE_EST:  cfg_rdata <= rate;
        ADDR_PHASE_ERR: cfg_rdata <= {{8{error[23]}}, error};
        ADDR_FILL:      cfg_rdata <= {23'd0, fill};
        default:        cfg_rdata <= '0;
      endcase
    end
  end

endmodule
