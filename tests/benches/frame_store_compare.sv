// Frame store against release 1.5's frame banks, one carrier

`timescale 1ns/1ps

module frame_store_compare;

  // Run options
  int     seed        = 1;
  longint edges_total = 400000;
  real    period      = 8.138;

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        scan_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [47:0] ref_time;
  logic        active;
  logic        carrier_enable;
  logic        enable;
  logic        lane_on;
  logic [10:0] lane_delay;
  logic [31:0] smp_data   = '0;
  logic        smp_valid  = 1'b0;

  // Release 1.5: two writers, four banks and two readers, indexed [pair][bank in pair]
  logic [1:0][1:0]  write_next;
  logic [1:0][1:0]  write_enable;
  logic [1:0][7:0]  write_addr;
  logic [1:0][63:0] write_data;
  logic [1:0][1:0]  read_next;
  logic [1:0][1:0]  read_enable;
  logic [1:0][7:0]  read_addr;
  logic [3:0][63:0] bank_data;
  logic [31:0]      lower_sample;
  logic [31:0]      sample_banks;

  // Derivative
  logic [31:0]      sample_store;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    bank_writer #(.PAIR(pair)) u_writer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .ref_time    (ref_time[12:0]),
      .enable      (enable),
      .smp_data    (smp_data),
      .smp_valid   (smp_valid),
      .write_next  (write_next[pair]),
      .write_enable(write_enable[pair]),
      .write_addr  (write_addr[pair]),
      .write_data  (write_data[pair])
    );

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      frame_bank u_bank (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .write_next  (write_next[pair][bank]),
        .write_enable(write_enable[pair][bank]),
        .write_addr  (write_addr[pair]),
        .write_data  (write_data[pair]),
        .read_next   (read_next[pair][bank]),
        .read_enable (read_enable[pair][bank]),
        .read_addr   (read_addr[pair]),
        .read_data   (bank_data[2 * pair + bank])
      );
    end
  end

  bank_reader #(.PAIR(0)) u_reader_lower (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .active      (active),
    .lane_delay  (lane_delay),
    .lane_on     (1'b0),
    .bank_data   (bank_data[1:0]),
    .lower_sample(32'd0),
    .read_next   (read_next[0]),
    .read_enable (read_enable[0]),
    .read_addr   (read_addr[0]),
    .sample      (lower_sample)
  );

  bank_reader #(.PAIR(1)) u_reader_upper (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ref_time    (ref_time[12:0]),
    .active      (active),
    .lane_delay  (lane_delay),
    .lane_on     (lane_on),
    .bank_data   (bank_data[3:2]),
    .lower_sample(lower_sample),
    .read_next   (read_next[1]),
    .read_enable (read_enable[1]),
    .read_addr   (read_addr[1]),
    .sample      (sample_banks)
  );

  frame_store u_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .ref_time  (ref_time[12:0]),
    .enable    (enable),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .active    (active),
    .lane_delay(lane_delay),
    .lane_on   (lane_on),
    .sample    (sample_store)
  );

  // Reference time, 0 in reset as the top's timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ref_time <= '0;
    else ref_time <= ref_time + 48'd1;
  end

  // Aligner and admission, as align_ctrl drives them. The aligner turns on and off at
  // update edges (ref_time 0 mod 4), and a lane is dropped at the first update edge that
  // sees the aligner off. A lane goes live no earlier than 16 sets after the aligner
  // started, the shortest fill and read distance, so every word that it shows was read
  // after the start.
  int  active_sets   = 0;
  int  live_after    = 16;
  int  delay_age     = 0;
  int  gap_outputs   = 0;

  assign enable = active & carrier_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      lane_on        <= 1'b0;
      carrier_enable <= 1'b1;
      lane_delay     <= 11'd64;
      active_sets    <= 0;
      delay_age      <= 0;
    end else begin
      if (ref_time[1:0] == 2'd0) begin
        delay_age <= delay_age + 1;
        if (active) begin
          active_sets <= active_sets + 1;
          if ($urandom_range(799) == 0) active <= 1'b0;
        end else if (delay_age >= 4 && $urandom_range(39) == 0) begin
          active      <= 1'b1;
          active_sets <= 0;
          live_after  <= 16 + $urandom_range(63);
        end

        if (!active) lane_on <= 1'b0;
        else if (lane_on && $urandom_range(399) == 0) lane_on <= 1'b0;
        else if (!lane_on && active_sets >= live_after && $urandom_range(7) == 0) lane_on <= 1'b1;
      end

      // Take register writes at clk_div4 edges (ref_time 2 mod 4). The lane distance,
      // READ_DELAY + OFFSET, follows at the next edge while the aligner is idle, and a
      // write of READ_DELAY comes at least one packet before the write that enables.
      if (ref_time[1:0] == 2'd2 && $urandom_range(2999) == 0) carrier_enable <= !carrier_enable;
      if (ref_time[1:0] == 2'd3 && !active && $urandom_range(3) == 0) begin
        lane_delay <= 11'(16 + $urandom_range(2015));
        delay_age  <= 0;
      end
    end
  end

  // Partition stream: one output launched at each ref_time 2 mod 4 edge and held for one
  // clk_div2 cycle, with gaps in smp_valid. The data outside that cycle is random.
  always_ff @(posedge clk) begin
    smp_data <= $urandom;
    if (ref_time[1:0] == 2'd2) begin
      if (gap_outputs > 0) begin
        gap_outputs <= gap_outputs - 1;
        smp_valid   <= 1'b0;
      end else begin
        smp_valid <= 1'b1;
        if ($urandom_range(299) == 0) gap_outputs <= $urandom_range(40);
      end
    end else if (ref_time[1:0] == 2'd0) begin
      smp_valid <= 1'b0;
    end
  end

  // Compare the two lanes at every clk_ref edge, once settled
  longint edges    = 0;
  longint live     = 0;
  longint distinct = 0;
  int     errors   = 0;
  int     resets   = 0;
  logic [31:0] last_live = '0;

  always @(negedge clk) begin
    edges++;
    if (sample_banks !== sample_store) begin
      errors++;
      if (errors <= 10)
        $display("%t ERROR edge %0d, ref_time %0d: lane %08h from the 256x64 banks, %08h from the frame store (lane_on %b, lane_delay %0d)",
                 $realtime, edges, ref_time, sample_banks, sample_store, lane_on, lane_delay);
    end
    if (lane_on && ref_time[1:0] == 2'd2 && !$isunknown(sample_store)) begin
      live++;
      if (sample_store != last_live) distinct++;
      last_live = sample_store;
    end
    if (edges % 100000 == 0)
      $display("%t compare: %0d edges, %0d live sets, %0d resets, %0d differences", $realtime, edges, live, resets, errors);
  end

  // Clock
  initial begin
    wait (edges_total > 0);
    forever begin
      #(period / 2.0) clk = 1'b1;
      #(period / 2.0) clk = 1'b0;
    end
  end

  // Resets in mid-traffic: asserted at any time, released just after a clk_ref rising
  // edge as the reset synchronizer does
  initial begin
    $timeformat(-6, 3, " us", 12);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("edges=%d", edges_total));
    scan_mode = $test$plusargs("scan_mode");
    void'($urandom(seed));
    $display("compare: seed %0d, %0d edges, scan_mode %0b", seed, edges_total, scan_mode);
    repeat (20) @(posedge clk);
    #1 rst_n = 1'b1;
    forever begin
      repeat ($urandom_range(60000, 5000)) @(posedge clk);
      #($urandom_range(int'(period * 1000.0) - 1, 1) / 1000.0);
      rst_n = 1'b0;
      resets++;
      $display("%t compare: reset at ref_time %0d", $realtime, ref_time);
      repeat ($urandom_range(20, 16)) @(posedge clk);
      #1 rst_n = 1'b1;
    end
  end

  // Verdict
  initial begin
    wait (edges_total > 0);
    wait (edges >= edges_total);
    $display("compare: %0d edges, %0d live sets of which %0d changed, %0d resets, %0d differences",
             edges, live, distinct, resets, errors);
    if (live < edges_total / 40 || distinct < live / 2) begin
      $display("compare: too few live sets with data to compare");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
