// Four-state reset check of the top

`timescale 1ns / 1ps

module fourstate_top_tb;

  localparam real REF_PERIOD    = 8.138;
  localparam int  RESET_CYCLES    = 16;
  localparam int  RX_RESET_CYCLES = 8;
  localparam int  SETTLE_CYCLES   = 4;
  localparam int  RUN_CYCLES      = 6000;
  localparam int  FRAME_WORDS     = 256;
  localparam int  SYNC_CYCLES     = 2048;

  // Receive clocks near 61.44 MHz, each with its own phase and offset
  localparam real RX_PERIOD [4] = '{16.2750, 16.2771, 16.2758, 16.2766};
  localparam real RX_PHASE  [4] = '{1.3, 5.7, 9.1, 13.9};

  logic         clk_ref = 1'b0;
  logic         rst_n   = 1'b1;
  logic         frame_sync = 1'b0;
  logic [3:0]   rx_clk = '0;
  logic [3:0]   rx_rst_n = '0;
  logic [15:0]  rx_data  [4];
  logic [3:0]   rx_valid = '0;
  logic [3:0]   rx_frame = '0;
  logic         out_ready = 1'b1;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_out_ready = 1'b1;

  wire          clk_div4_out;
  wire [127:0]  out_data;
  wire          out_valid;
  wire          out_frame;
  wire [47:0]   out_timestamp;
  wire          cfg_in_ready;
  wire [31:0]   cfg_out_data;
  wire          cfg_out_valid;
  wire [23:0]   scan_out;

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
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (24'h000000),
    .scan_out     (scan_out)
  );

  // Clocks
  always #(REF_PERIOD / 2.0) clk_ref = ~clk_ref;

  for (genvar c = 0; c < 4; c++) begin : g_rx
    int words = 0;

    initial begin
      #(RX_PHASE[c]);
      forever begin
        #(RX_PERIOD[c] / 2.0) rx_clk[c] = 1'b1;
        #(RX_PERIOD[c] / 2.0) rx_clk[c] = 1'b0;
      end
    end

    // Send a word every cycle, with a frame strobe on every FRAME_WORDS-th I word
    initial begin
      rx_data[c] = '0;
      forever begin
        @(negedge rx_clk[c]);
        rx_valid[c] = rx_rst_n[c];
        rx_data[c]  = 16'(words * 997 + c * 4099);
        rx_frame[c] = rx_rst_n[c] && (words % FRAME_WORDS == 0);
        if (rx_rst_n[c])
          words++;
      end
    end
  end

  // Unknown control outputs, counted once a reset has acted

  int    checks = 0;
  int    unknown = 0;
  int    wrong = 0;
  bit    judging = 1'b0;
  bit    in_reset_judged = 1'b0;
  string first_unknown [$];

  task automatic check_known(string name, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 1);
    checks++;
    if ($isunknown(value & mask)) begin
      unknown++;
      if (first_unknown.size() < 10)
        first_unknown.push_back(width == 1 ? $sformatf("%t: %s is %b", $realtime, name, value[0])
                                           : $sformatf("%t: %s is %h", $realtime, name, value & mask));
    end
  endtask

  task automatic check_low(string name, logic value);
    if (value !== 1'b0) begin
      wrong++;
      if (first_unknown.size() < 10)
        first_unknown.push_back($sformatf("%t: %s is %b during rst_n, not 0", $realtime, name, value));
    end
  endtask

  always @(negedge clk_ref) begin
    if (in_reset_judged) begin
      check_low("out_valid", out_valid);
      check_low("cfg_in_ready", cfg_in_ready);
      check_low("cfg_out_valid", cfg_out_valid);
      check_low("clk_div4_out", clk_div4_out);
    end
    if (judging || in_reset_judged) begin
      check_known("clk_div4_out", clk_div4_out, 1);
      check_known("out_valid", out_valid, 1);
      check_known("out_frame", out_frame, 1);
      check_known("cfg_in_ready", cfg_in_ready, 1);
      check_known("cfg_out_valid", cfg_out_valid, 1);
      if (out_valid === 1'b1) begin
        check_known("out_data while out_valid", out_data, 128);
        check_known("out_timestamp while out_valid", out_timestamp, 48);
      end
      if (cfg_out_valid === 1'b1)
        check_known("cfg_out_data while cfg_out_valid", cfg_out_data, 32);
    end
  end

  // Configuration port, driven and sampled between clk_div4_out rising edges

  logic [31:0] responses [$];
  int          sets = 0;
  int          frames = 0;

  always @(negedge clk_div4_out) begin
    if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1)
      responses.push_back(cfg_out_data);
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      sets++;
      if (out_frame === 1'b1)
        frames++;
    end
  end

  task automatic cfg_send(input logic [31:0] word);
    cfg_in_data  = word;
    cfg_in_valid = 1'b1;
    while (cfg_in_ready !== 1'b1)
      @(negedge clk_div4_out);
    @(negedge clk_div4_out);
    cfg_in_valid = 1'b0;
  endtask

  task automatic cfg_collect(input int count, output logic [31:0] words [2]);
    int waited = 0;
    while (responses.size() < count && waited < 64) begin
      @(negedge clk_div4_out);
      waited++;
    end
    if (responses.size() < count)
      $error("fourstate: no response after 64 clk_div4 cycles");
    for (int i = 0; i < count; i++)
      words[i] = responses.size() > 0 ? responses.pop_front() : 'x;
  endtask

  int status_reads = 0;

  task automatic cfg_read(input int unit, input int address);
    logic [31:0] words [2];
    cfg_send({2'b10, 3'(unit), 3'b000, 8'(address), 12'h000, 4'(address)});
    cfg_collect(2, words);
    status_reads++;
    if ($isunknown(words[0]) || $isunknown(words[1])) begin
      unknown++;
      if (first_unknown.size() < 10)
        first_unknown.push_back($sformatf("%t: read of unit %0d address %0d gave %h %h",
                                          $realtime, unit, address, words[0], words[1]));
    end
  endtask

  task automatic cfg_write(input int unit, input int address, input logic [31:0] data);
    logic [31:0] words [2];
    cfg_send({2'b01, 3'(unit), 3'b000, 8'h5a, 12'h000, 4'(address)});
    cfg_send(data);
    cfg_collect(1, words);
  endtask

  // The top's registers from the last down, so that FRAME_TIME_HI is read before the
  // FRAME_TIME_LO read that loads it, and shows its own reset value after rst_n
  task automatic read_every_register();
    for (int address = 10; address >= 0; address--)
      cfg_read(4, address);
    for (int unit = 0; unit < 4; unit++)
      for (int address = 0; address <= 7; address++)
        cfg_read(unit, address);
  endtask

  // Frame sync pulses on clk_ref
  initial begin
    forever begin
      repeat (SYNC_CYCLES) @(posedge clk_ref);
      #1 frame_sync = 1'b1;
      repeat (4) @(posedge clk_ref);
      #1 frame_sync = 1'b0;
    end
  end

  // Receiver stalls now and then
  initial begin
    forever begin
      repeat (37) @(negedge clk_div4_out);
      out_ready = 1'b0;
      repeat (3) @(negedge clk_div4_out);
      out_ready = 1'b1;
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("fourstate: rxa_top, rst_n low for %0d clk_ref cycles, rx resets for %0d rx cycles",
             RESET_CYCLES, RX_RESET_CYCLES);

    // Assert rst_n just after time zero, as a power-on reset does, so that its falling
    // edge clears the divided-clock synchronizers while their clocks are stopped
    #1 rst_n = 1'b0;

    // Hold every reset for its minimum length, the receive resets on their own clocks
    fork
      begin
        repeat (8) @(negedge clk_ref);
        in_reset_judged = 1'b1;
        repeat (RESET_CYCLES - 8) @(posedge clk_ref);
        @(negedge clk_ref);
        in_reset_judged = 1'b0;
        rst_n = 1'b1;
      end
      for (int c = 0; c < 4; c++) begin
        fork
          automatic int k = c;
          begin
            repeat (RX_RESET_CYCLES) @(posedge rx_clk[k]);
            @(negedge rx_clk[k]);
            rx_rst_n[k] = 1'b1;
          end
        join_none
      end
    join
    wait (rx_rst_n == 4'hf);
    $display("fourstate: resets released at %t", $realtime);
    repeat (SETTLE_CYCLES) @(negedge clk_ref);
    judging = 1'b1;
    $display("fourstate: checking outputs from %t", $realtime);

    // Read every register, then start the aligner and read them again under traffic
    @(negedge clk_div4_out);
    read_every_register();
    $display("fourstate: %0d registers read after reset", status_reads);
    cfg_write(4, 0, 32'h0000_00f1);
    repeat (RUN_CYCLES) @(negedge clk_ref);
    @(negedge clk_div4_out);
    read_every_register();

    // Reset one receive path in mid-traffic, then rst_n, and read everything again
    @(negedge rx_clk[2]);
    rx_rst_n[2] = 1'b0;
    repeat (RX_RESET_CYCLES) @(posedge rx_clk[2]);
    @(negedge rx_clk[2]);
    rx_rst_n[2] = 1'b1;
    repeat (RUN_CYCLES / 4) @(negedge clk_ref);
    @(negedge clk_ref);
    judging = 1'b0;
    rst_n = 1'b0;
    repeat (8) @(negedge clk_ref);
    in_reset_judged = 1'b1;
    repeat (RESET_CYCLES - 8) @(posedge clk_ref);
    @(negedge clk_ref);
    in_reset_judged = 1'b0;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk_ref);
    judging = 1'b1;
    @(negedge clk_div4_out);
    read_every_register();
    $display("fourstate: %0d registers read in all, %0d sets and %0d frame strobes taken",
             status_reads, sets, frames);

    $display("fourstate: %0d output checks, %0d unknown, %0d not low in reset", checks, unknown, wrong);
    foreach (first_unknown[i])
      $display("fourstate:   %s", first_unknown[i]);
    if (unknown == 0 && wrong == 0 && checks > 0) begin
      $display("FOURSTATE rxa_top PASS");
    end else begin
      $error("fourstate: control outputs of rxa_top are unknown after reset");
      $display("FOURSTATE rxa_top FAIL");
    end
    $finish;
  end

endmodule
