// Frame store of one carrier, one 1024x64 bank

module frame_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [12:0] ref_time,
  input  logic        enable,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        active,
  input  logic [10:0] lane_delay,
  input  logic        lane_on,
  output logic [31:0] sample
);

  logic        accept;
  logic        accept_even;
  logic        accept_odd;
  logic        even_clk;
  logic        odd_clk;
  logic [31:0] even_q;
  logic [31:0] odd_q;
  logic        write_next;
  logic        write_enable;
  logic        address_step;
  logic        address_clk;
  logic [9:0]  write_addr;
  logic [10:0] lane_next;
  logic        launch;
  logic        read_next;
  logic        read_enable;
  logic        index_step;
  logic        index_clk;
  logic [9:0]  read_addr;
  logic [9:0]  addr;
  logic        launch_enable;
  logic [63:0] sram_data;
  logic        macro_reading;
  logic        read_edge;
  logic        read_wait;
  logic        read_load;
  logic        read_gate_enable;
  logic        read_clk;
  logic [63:0] read_data;
  logic        half;
  logic [31:0] half_word;
  logic        lane_load;
  logic        lane_gate_enable;
  logic        lane_clk;

  // Take each output one clk_ref period after its clk_div2 launch. Those edges
  // see ref_time 3 mod 4, and ref_time[2] is the parity of the sample index
  // ref_time[12:2].
  assign accept      = ref_time[1:0] == 2'd3;
  assign accept_even = accept & ~ref_time[2];
  assign accept_odd  = accept & ref_time[2];

  // Pack two samples per word, odd sample high
  rxa_clock_gate u_even_gate (
    .clk        (clk),
    .enable     (accept_even),
    .test_enable(scan_en),
    .clk_out    (even_clk)
  );

  rxa_clock_gate u_odd_gate (
    .clk        (clk),
    .enable     (accept_odd),
    .test_enable(scan_en),
    .clk_out    (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_q <= smp_data;
  end

  always_ff @(posedge odd_clk) begin
    odd_q <= smp_data;
  end

  // Write the word in the cycle after the odd sample's edge, to word
  // ref_time[12:3], the sample index without its parity bit. The launch gate
  // takes the write slot from the schedule alone, because smp_valid and enable
  // come from the divided clocks and the gate's clock pin leads the registers.
  assign write_next = accept_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_next & smp_valid & enable;
    end
  end

  // The address may move one edge after the request, because the wrapper
  // takes it on the falling edge inside the request cycle. It takes a new
  // value only after ref_time[12:3] steps, and ref_time is 0 in reset.
  assign address_step = ref_time[2:0] == 3'd0;

  rxa_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (address_step),
    .test_enable(scan_en),
    .clk_out    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_addr <= ref_time[12:3];
  end

  // Lane index of the set that the next launch reads
  assign lane_next = ref_time[12:2] - lane_delay;

  // Launch reads at ref_time 1 mod 4, on even lane indices only. The odd index
  // after each uses the same word.
  assign launch = ref_time[1:0] == 2'd1;

  assign read_next = launch & active & ~lane_next[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_next;
    end
  end

  // Load the read address after each step of the lane index, and while the
  // aligner is idle, where lane_delay may change. ref_time is 0 in reset.
  assign index_step = (ref_time[1:0] == 2'd0) | ~active;

  rxa_clock_gate u_index_gate (
    .clk        (clk),
    .enable     (index_step),
    .test_enable(scan_en),
    .clk_out    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    read_addr <= lane_next[10:1];
  end

  // Writes come in the cycle after ref_time 7 mod 8 and reads in the cycle
  // after ref_time 1 mod 4, so one request at most
  assign addr = write_enable ? write_addr : read_addr;

  // Open the launch gate for the cycle of a request, so that its falling edge
  // loads it, and for the cycle after, so that the next one clears it. The gate
  // is open in reset, where the registers clear from power-up, and in scan mode,
  // where they load at the rising edge after the request.
  assign launch_enable = write_next | read_next | write_enable | read_enable | ~rst_n | scan_mode;

  rxa_sram_1p_1024x64 u_sram (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .launch_enable(launch_enable),
    .enable       (write_enable | read_enable),
    .write        (write_enable),
    .addr         (addr),
    .wdata        ({odd_q, even_q}),
    .rdata        (sram_data),
    .reading      (macro_reading)
  );

  // Load the read register two cycles after the macro's read edge, since the
  // macro's output takes most of a clk_ref period at the slow corner. The
  // constraints give the macro's output a two-cycle path. The enable is set in
  // reset, where the register takes the output that the macro holds, but never
  // at the edge after a read edge: a read launched just before a reset still
  // takes place. In scan mode the macro reads on the falling edge, half a cycle
  // after the launch, so that term would close the gate at the load's own edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_load <= 1'b1;
    end else begin
      read_wait <= read_enable;
      read_load <= read_wait;
    end
  end

  always_ff @(posedge clk) begin
    read_edge <= macro_reading;
  end

  assign read_gate_enable = read_load & (scan_mode | ~read_edge);

  rxa_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_gate_enable),
    .test_enable(scan_en),
    .clk_out    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_data;
  end

  // Hold the half of the lane index from ref_time 3 mod 4 until the next set
  always_ff @(posedge clk) begin
    if (ref_time[1:0] == 2'd3) begin
      half <= lane_next[0];
    end
  end

  assign half_word = half ? read_data[63:32] : read_data[31:0];

  // Take the lane's sample at ref_time 1 mod 4 and zero a lane that is not
  // live. Loading at that edge alone keeps the register still across the
  // clk_div4 edge that reads it, also in a zero-delay simulation. The reset
  // clears the lane at once, as a dropped carrier does.
  assign lane_load = ref_time[1:0] == 2'd1;

  // Open the gate in reset too. A simulation applies the asynchronous clear
  // at a clock edge or a falling reset, and a reset low from the start has
  // no falling edge.
  assign lane_gate_enable = lane_load | ~rst_n;

  rxa_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_gate_enable),
    .test_enable(scan_en),
    .clk_out    (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 32'd0;
    end else if (!lane_on) begin
      sample <= 32'd0;
    end else begin
      sample <= half_word;
    end
  end

  // Check one request per cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(write_enable && read_enable))
    else $error("frame store: read and write requested in one cycle");

  // Check the two-cycle read in function mode: after a read edge of the macro, in
  // reset too, no read edge and no load of the read register at the next edge
  assert property (@(posedge clk) disable iff (scan_mode) macro_reading |=> (!macro_reading && !read_gate_enable))
    else $error("frame store: read register loaded, or bank read, one cycle after a read");

`ifndef SYNTHESIS
  // Leave out the checks of gated registers from scan_en until the next reset. Every gate
  // passes the clock while scan_en is high, so those registers then hold any value.
  logic scan_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      scan_seen <= 1'b1;
    end else if (!rst_n) begin
      scan_seen <= 1'b0;
    end
  end

  // Check that the read register holds what it would load on a held edge, but at the
  // edge after a read edge, where the macro's output is new. In scan mode the macro
  // reads between rising edges, so the check judges function mode.
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode || scan_en || scan_seen)
    (!read_gate_enable && !read_edge) |-> (read_data === sram_data))
    else $error("frame store: macro output changed while the read register was held");

  // Check that held registers keep what they would load on a held edge
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_seen)
    !address_step |-> (write_addr === ref_time[12:3]))
    else $error("frame store: write address changed while held");

  assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_seen)
    !index_step |-> (read_addr === lane_next[10:1]))
    else $error("frame store: read address changed while held");

  // Check that no word is read and written in one 8-cycle schedule. A request
  // in the cycle before an edge is in slot ref_time - 3.
  logic [2:0] slot;

  assign slot = ref_time[2:0] - 3'd3;

  for (genvar k = 1; k < 8; k++) begin : g_distance
    assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_seen)
      (read_enable && slot >= k && $past(write_enable, k)) |-> (read_addr != $past(write_addr, k)))
      else $error("frame store: read after write of one word in one schedule");
    assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_seen)
      (write_enable && slot >= k && $past(read_enable, k)) |-> (write_addr != $past(read_addr, k)))
      else $error("frame store: write after read of one word in one schedule");
  end
`endif

endmodule
