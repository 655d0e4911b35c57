// Four-state reset check of the partition

`timescale 1ns / 1ps

module fourstate_carrier_tb;

  localparam real REF_PERIOD      = 8.138;
  localparam real RX_PERIOD       = 16.2758;
  localparam real RX_PHASE        = 3.3;
  localparam int  RESET_CYCLES    = 16;
  localparam int  RX_RESET_CYCLES = 8;
  localparam int  SETTLE_CYCLES   = 4;
  localparam int  RUN_CYCLES      = 6000;
  localparam int  FRAME_WORDS     = 256;

  logic        clk_ref  = 1'b0;
  logic        clk_div2 = 1'b0;
  logic        clk_div4 = 1'b0;
  logic        rst_ref_n  = 1'b0;
  logic        rst_div2_n = 1'b0;
  logic        rst_div4_n = 1'b0;
  logic [47:0] ref_time = '0;
  logic [15:0] ref_time_gray = '0;
  logic        cfg_sel = 1'b0;
  logic        cfg_write = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_frame = 1'b0;

  wire  [31:0] smp_data;
  wire         smp_valid;
  wire         smp_frame;
  wire  [31:0] cfg_rdata;
  wire  [3:0]  scan_out;

  rxa_carrier dut (
    .clk_ref      (clk_ref),
    .clk_div2     (clk_div2),
    .clk_div4     (clk_div4),
    .rst_ref_n    (rst_ref_n),
    .rst_div2_n   (rst_div2_n),
    .rst_div4_n   (rst_div4_n),
    .ref_time_gray(ref_time_gray),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_frame    (smp_frame),
    .cfg_sel      (cfg_sel),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'h0),
    .scan_out     (scan_out),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_frame     (rx_frame)
  );

  // Reference family as the top makes it. The divided clocks are stopped low until rst_ref_n is
  // released, then first rise together where ref_time is 6, clk_div2 at every even count and
  // clk_div4 where the count is 2 mod 4, the edges that the partition flags from ref_time_gray.
  logic divided_running = 1'b0;

  always #(REF_PERIOD / 2.0) clk_ref = ~clk_ref;

  always @(posedge clk_ref) begin
    if (rst_ref_n && (divided_running || ref_time == 6)) begin
      divided_running = 1'b1;
      clk_div2 = ref_time[0] == 1'b0;
      if (ref_time[1:0] == 2'd2)
        clk_div4 = 1'b1;
      else if (ref_time[1:0] == 2'd0)
        clk_div4 = 1'b0;
    end
  end

  // Reference time count and its registered Gray copy, as the top's timer keeps them
  always @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      ref_time      <= '0;
      ref_time_gray <= '0;
    end else begin
      ref_time      <= ref_time + 1;
      ref_time_gray <= ref_time[15:0] ^ {1'b0, ref_time[15:1]};
    end
  end

  // Receive path: a word every cycle, a frame strobe on every FRAME_WORDS-th I word
  int words = 0;

  initial begin
    #(RX_PHASE);
    forever begin
      #(RX_PERIOD / 2.0) rx_clk = 1'b1;
      #(RX_PERIOD / 2.0) rx_clk = 1'b0;
    end
  end

  always @(negedge rx_clk) begin
    rx_valid = rx_rst_n;
    rx_data  = 16'(words * 997 + 4099);
    rx_frame = rx_rst_n && (words % FRAME_WORDS == 0);
    if (rx_rst_n)
      words++;
  end

  // Unknown outputs, counted once the resets have been released

  int    checks = 0;
  int    unknown = 0;
  int    outputs = 0;
  int    frames = 0;
  bit    judging = 1'b0;
  string first_unknown [$];

  task automatic note_unknown(string text);
    unknown++;
    if (first_unknown.size() < 10)
      first_unknown.push_back($sformatf("%t: %s", $realtime, text));
  endtask

  always @(negedge clk_ref) begin
    if (judging) begin
      checks++;
      if ($isunknown(smp_valid))
        note_unknown($sformatf("smp_valid is %b", smp_valid));
      if ($isunknown(smp_frame))
        note_unknown($sformatf("smp_frame is %b", smp_frame));
      if (smp_valid === 1'b1 && $isunknown(smp_data))
        note_unknown($sformatf("smp_data is %h while smp_valid", smp_data));
    end
  end

  always @(negedge clk_div2) begin
    if (judging && smp_valid === 1'b1) begin
      outputs++;
      if (smp_frame === 1'b1)
        frames++;
    end
  end

  // Register bus: a select for one clk_div4 cycle, read data one cycle later
  int register_reads = 0;

  task automatic bus_read(input int address);
    @(negedge clk_div4);
    cfg_sel   = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = 4'(address);
    @(negedge clk_div4);
    cfg_sel   = 1'b0;
    @(negedge clk_div4);
    register_reads++;
    checks++;
    if ($isunknown(cfg_rdata))
      note_unknown($sformatf("register %0d reads %h", address, cfg_rdata));
  endtask

  task automatic read_every_register();
    for (int address = 0; address <= 7; address++)
      bus_read(address);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("fourstate: rxa_carrier, resets low for %0d clk_ref and %0d rx_clk cycles",
             RESET_CYCLES, RX_RESET_CYCLES);

    // Release the receive reset on its own clock, and the reference resets in the top's order
    fork
      begin
        repeat (RX_RESET_CYCLES) @(posedge rx_clk);
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_ref);
        #1 rst_ref_n = 1'b1;
        fork
          begin
            repeat (2) @(posedge clk_div2);
            #1 rst_div2_n = 1'b1;
          end
          begin
            repeat (2) @(posedge clk_div4);
            #1 rst_div4_n = 1'b1;
          end
        join
      end
    join
    $display("fourstate: resets released at %t", $realtime);
    repeat (SETTLE_CYCLES) @(negedge clk_ref);
    judging = 1'b1;
    $display("fourstate: checking outputs from %t", $realtime);

    // Read every register, run the loop on the receive stream, then read them again
    read_every_register();
    repeat (RUN_CYCLES) @(negedge clk_ref);
    read_every_register();

    // Reset the receive domain alone in mid-traffic
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (RX_RESET_CYCLES) @(posedge rx_clk);
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (RUN_CYCLES / 4) @(negedge clk_ref);
    read_every_register();

    $display("fourstate: %0d register reads, %0d valid outputs with %0d frame marks",
             register_reads, outputs, frames);
    $display("fourstate: %0d checks, %0d unknown", checks, unknown);
    foreach (first_unknown[i])
      $display("fourstate:   %s", first_unknown[i]);
    if (unknown == 0 && checks > 0) begin
      $display("FOURSTATE rxa_carrier PASS");
    end else begin
      $error("fourstate: outputs of rxa_carrier are unknown after reset");
      $display("FOURSTATE rxa_carrier FAIL");
    end
    $finish;
  end

endmodule
