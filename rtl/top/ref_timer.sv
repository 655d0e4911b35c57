// Reference time and frame sync capture

module ref_timer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             frame_sync,
  output logic [47:0]      ref_time,
  output logic [3:0][15:0] ref_time_gray,
  output logic [47:0]      frame_time,
  output logic             frame_seen
);

  logic [15:0] gray_next;
  logic        sync_q;
  logic        sync_prev;
  logic        sync_rise;
  logic        divider_edge;
  logic        capture;
  logic        capture_late;
  logic        capture_gate_enable;
  logic        capture_clk;

  // Count clk_ref edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_time <= '0;
    end else begin
      ref_time <= ref_time + 48'd1;
    end
  end

  // Gray copy, one register per partition so that each sits at its own pins
  assign gray_next = ref_time[15:0] ^ {1'b0, ref_time[15:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_time_gray <= '0;
    end else begin
      ref_time_gray <= {4{gray_next}};
    end
  end

  // Register frame_sync at the pin. Both stages reset high, so a level that
  // is already high at reset release is not taken as a rising edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q    <= 1'b1;
      sync_prev <= 1'b1;
    end else begin
      sync_q    <= frame_sync;
      sync_prev <= sync_q;
    end
  end

  assign sync_rise = sync_q & ~sync_prev;

  // Capture the time of the edge that first saw frame_sync high, one cycle
  // later. The clk_div4 logic reads frame_time, so a capture that would land
  // on a clk_div4 rising edge (ref_time 2 mod 4) waits one more edge. The
  // value then never moves at an edge that also clocks its readers.
  assign divider_edge = ref_time[1:0] == 2'd2;
  assign capture      = (sync_rise & ~divider_edge) | capture_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_late <= 1'b0;
    end else begin
      capture_late <= sync_rise & divider_edge;
    end
  end

  // Open the gate in reset too. A simulation applies the asynchronous clear at
  // a clock edge or a falling reset, and a reset low from the start has no
  // falling edge.
  assign capture_gate_enable = capture | ~rst_n;

  rxa_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_gate_enable),
    .test_enable(scan_en),
    .clk_out    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_time <= '0;
      frame_seen <= 1'b0;
    end else begin
      frame_time <= ref_time - {46'd0, capture_late, ~capture_late};
      frame_seen <= 1'b1;
    end
  end

  // Check one bit change per edge on every Gray copy
  for (genvar c = 0; c < 4; c++) begin : g_gray_check
    assert property (@(posedge clk) disable iff (!rst_n)
      $countones(ref_time_gray[c] ^ $past(ref_time_gray[c])) <= 1)
      else $error("ref_time_gray[%0d] changed by more than one bit", c);
  end

endmodule
