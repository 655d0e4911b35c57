// Capture buffer between the receive clock and clk_ref

module capture_buffer (
  input  logic        scan_mode,
  input  logic        scan_en,

  // write side, rx_clk
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic        write_flush,
  output logic        write_resetting,
  output logic        overflow_request,
  input  logic        overflow_ack,

  // read side, clk_ref
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_request,
  input  logic        div4_rising,
  output logic        read_flush,
  output logic [1:0]  read_pending,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic [8:0]  fill
);

  logic       read_resetting;
  logic [8:0] write_pointer;
  logic [8:0] write_gray;
  logic [8:0] read_gray_synced;
  logic [8:0] read_seen;
  logic       full;
  logic       write;
  logic       discard;
  logic       ack_synced;
  logic       overflow_pending;
  logic       overflow_raise;
  logic [8:0] read_pointer;
  logic [8:0] read_gray;
  logic [8:0] write_gray_synced;
  logic [8:0] write_decoded;
  logic [8:0] write_seen;
  logic       read_available;
  logic       issue;
  logic       issued;
  logic [7:0] issued_address;
  logic       executing;
  logic [31:0] macro_data;
  logic        read_load;
  logic        data_clk;

  // Write side

  // Raise the reset-state flag while the write side is in reset
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_resetting <= 1'b1;
    end else begin
      write_resetting <= 1'b0;
    end
  end

  // Bring in the read side's flag and pointer
  rxa_sync u_read_flag_sync (
    .clk     (write_clk),
    .rst_n   (write_rst_n),
    .data_in (read_resetting),
    .data_out(write_flush)
  );

  for (genvar b = 0; b < 9; b++) begin : g_read_sync
    rxa_sync u_sync (
      .clk     (write_clk),
      .rst_n   (write_rst_n),
      .data_in (read_gray[b]),
      .data_out(read_gray_synced[b])
    );
  end

  always_comb begin
    for (int b = 0; b < 9; b++) begin
      read_seen[b] = ^(read_gray_synced >> b);
    end
  end

  // Write or discard each word
  assign full    = (write_pointer[8] != read_seen[8]) && (write_pointer[7:0] == read_seen[7:0]);
  assign write   = word_valid & ~full & ~write_flush;
  assign discard = word_valid & full & ~write_flush;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_flush) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      write_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  // Report discards to the register side with a four-phase handshake. The flush clears a
  // request and a pending discard, because rst_n resets the register side without the write side.
  rxa_sync u_ack_sync (
    .clk     (write_clk),
    .rst_n   (write_rst_n),
    .data_in (overflow_ack),
    .data_out(ack_synced)
  );

  assign overflow_raise = ~overflow_request & ~ack_synced & (discard | overflow_pending);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      overflow_request <= 1'b0;
      overflow_pending <= 1'b0;
    end else if (write_flush) begin
      overflow_request <= 1'b0;
      overflow_pending <= 1'b0;
    end else begin
      overflow_request <= overflow_raise | (overflow_request & ~ack_synced);
      overflow_pending <= (overflow_pending | discard) & ~overflow_raise;
    end
  end

  // Read side

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_resetting <= 1'b1;
    end else begin
      read_resetting <= 1'b0;
    end
  end

  rxa_sync u_write_flag_sync (
    .clk     (read_clk),
    .rst_n   (read_rst_n),
    .data_in (write_resetting),
    .data_out(read_flush)
  );

  for (genvar b = 0; b < 9; b++) begin : g_write_sync
    rxa_sync u_sync (
      .clk     (read_clk),
      .rst_n   (read_rst_n),
      .data_in (write_gray[b]),
      .data_out(write_gray_synced[b])
    );
  end

  always_comb begin
    for (int b = 0; b < 9; b++) begin
      write_decoded[b] = ^(write_gray_synced >> b);
    end
  end

  // Issue reads while words are there
  assign read_available = write_seen != read_pointer;
  assign issue          = read_request & read_available & ~read_flush;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_seen   <= '0;
      read_pointer <= '0;
      read_gray    <= '0;
      issued       <= 1'b0;
      executing    <= 1'b0;
      read_valid   <= 1'b0;
    end else if (read_flush) begin
      write_seen   <= '0;
      read_pointer <= '0;
      read_gray    <= '0;
      issued       <= 1'b0;
      executing    <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      write_seen <= write_decoded;
      if (issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      read_gray  <= read_pointer ^ (read_pointer >> 1);
      issued     <= issue;
      executing  <= issued;
      read_valid <= executing;
    end
  end

  // Update the fill level for the registers between clk_div4 edges
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      fill <= '0;
    end else if (!div4_rising) begin
      fill <= read_flush ? 9'd0 : write_seen - read_pointer;
    end
  end

  always_ff @(posedge read_clk) begin
    if (issue) begin
      issued_address <= read_pointer[7:0];
    end
  end

  assign read_pending = 2'(issued) + 2'(executing) + 2'(read_valid);

  // Register the read word at the macro pins. The macro holds its output between reads, so the
  // register loads only in the cycle after a read, and in reset, where it takes the output that
  // the macro holds from power-up. It also loads while flushing, because a read issued in the
  // cycle before a flush still reaches the macro.
  assign read_load = executing | read_flush | ~read_rst_n;

  rxa_clock_gate u_data_gate (
    .clk        (read_clk),
    .enable     (read_load),
    .test_enable(scan_en),
    .clk_out    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

  rxa_sram_2p_256x32 u_sram (
    .scan_mode(scan_mode),
    .a_clk  (write_clk),
    .a_write(write),
    .a_addr (write_pointer[7:0]),
    .a_wdata(word),
    .b_clk  (read_clk),
    .b_read (issued),
    .b_addr (issued_address),
    .b_rdata(macro_data)
  );

`ifndef SYNTHESIS
  // Arm the check of the gated read register at the first edge in reset, and disarm it at an
  // edge with scan_en high. Before the first, as from a random start, and from the second until
  // the next reset, the register holds any value, since scan_en opens its gate.
  logic checks_armed = 1'b0;

  always_ff @(posedge read_clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
    end else if (!read_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that the read register holds what it would load on a held edge
  assert property (@(posedge read_clk) disable iff (!read_rst_n || !checks_armed || scan_en)
    !read_load |-> read_data === macro_data)
    else $error("capture_buffer: macro output changed while the read register was held");
`endif

  // Check that the read pointer crosses as a Gray word
  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    !$past(read_flush) |-> $countones(read_gray ^ $past(read_gray)) <= 1)
    else $error("capture_buffer: read pointer Gray word changed in more than one bit");

endmodule
