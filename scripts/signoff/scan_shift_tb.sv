// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain count, ports, lengths, lockups and inversion, traced from the netlist
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int  MARGIN = 64;

  function automatic int longest();
    int result = 0;
    for (int k = 0; k < CHAINS; k++)
      if (CHAIN_LENGTH[k] > result)
        result = CHAIN_LENGTH[k];
    return result;
  endfunction

  // Shift long enough to fill and empty the longest chain, plus the margin
  localparam int CYCLES = 2 * longest() + MARGIN;

  logic                  test_clock = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  logic sent     [CHAINS][CYCLES];
  logic received [CHAINS][CYCLES];

  always #(PERIOD_NS / 2) test_clock = ~test_clock;

`ifdef SCAN_TOP
  rxa_top dut (
    .clk_ref      (test_clock),
    .rst_n        (1'b1),
    .frame_sync   (1'b0),
    .rx0_clk      (1'b0),
    .rx0_rst_n    (1'b1),
    .rx0_data     (16'h0000),
    .rx0_valid    (1'b0),
    .rx0_frame    (1'b0),
    .rx1_clk      (1'b0),
    .rx1_rst_n    (1'b1),
    .rx1_data     (16'h0000),
    .rx1_valid    (1'b0),
    .rx1_frame    (1'b0),
    .rx2_clk      (1'b0),
    .rx2_rst_n    (1'b1),
    .rx2_data     (16'h0000),
    .rx2_valid    (1'b0),
    .rx2_frame    (1'b0),
    .rx3_clk      (1'b0),
    .rx3_rst_n    (1'b1),
    .rx3_data     (16'h0000),
    .rx3_valid    (1'b0),
    .rx3_frame    (1'b0),
    .clk_div4_out (),
    .out_data     (),
    .out_valid    (),
    .out_ready    (1'b0),
    .out_frame    (),
    .out_timestamp(),
    .cfg_in_data  (32'h0000_0000),
    .cfg_in_valid (1'b0),
    .cfg_in_ready (),
    .cfg_out_data (),
    .cfg_out_valid(),
    .cfg_out_ready(1'b0),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  // The top feeds the divided clocks from clk_ref in scan mode, and the
  // partition moves its receive domain onto clk_ref itself, so rx_clk stays still.
  rxa_carrier dut (
    .clk_ref      (test_clock),
    .clk_div2     (test_clock),
    .clk_div4     (test_clock),
    .rst_ref_n    (1'b1),
    .rst_div2_n   (1'b1),
    .rst_div4_n   (1'b1),
    .ref_time_gray(16'h0000),
    .smp_data     (),
    .smp_valid    (),
    .smp_frame    (),
    .cfg_sel      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (4'h0),
    .cfg_wdata    (32'h0000_0000),
    .cfg_rdata    (),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_clk       (1'b0),
    .rx_rst_n     (1'b1),
    .rx_data      (16'h0000),
    .rx_valid     (1'b0),
    .rx_frame     (1'b0)
  );
`endif

  // One pseudo-random bit stream per chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Count the bits of a chain that differ from the input at a given latency
  function automatic int mismatches(int k, int latency);
    int count = 0;
    for (int n = latency; n < CYCLES; n++)
      if (received[k][n] !== (sent[k][n - latency] ^ CHAIN_INVERTED[k][0]))
        count++;
    return count;
  endfunction

  logic [31:0] state [CHAINS];
  int          failed;
  int          errors;
  int          latency;

  initial begin
    $display("scan shift: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, CYCLES, PERIOD_NS);
    if (CHAINS == 0)
      $fatal(1, "scan shift: no traced chain");
    for (int k = 0; k < CHAINS; k++)
      state[k] = 32'h9e37_79b9 ^ (k * 32'h0101_0101 + 1);

    // Sample each output, then drive the next input bit, between rising edges
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge test_clock);
      for (int k = 0; k < CHAINS; k++) begin
        received[k][n] = scan_out[CHAIN_OUT[k]];
        state[k] = next_state(state[k]);
        sent[k][n] = state[k][7];
        scan_in[CHAIN_IN[k]] = sent[k][n];
      end
      if (n % 200 == 0)
        $display("scan shift: cycle %0d", n);
    end

    // Every bit must come out exactly one chain length later
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      errors = mismatches(k, CHAIN_LENGTH[k]);
      if (errors == 0) begin
        $display("scan shift: chain %0d (scan_in[%0d] to scan_out[%0d]): length %0d, %0d lockups, %0d bits checked, PASS",
                 k, CHAIN_IN[k], CHAIN_OUT[k], CHAIN_LENGTH[k], CHAIN_LOCKUPS[k], CYCLES - CHAIN_LENGTH[k]);
      end else begin
        failed++;
        latency = -1;
        for (int d = (CHAIN_LENGTH[k] > MARGIN ? CHAIN_LENGTH[k] - MARGIN : 1);
             d <= CHAIN_LENGTH[k] + MARGIN && latency < 0; d++)
          if (mismatches(k, d) == 0)
            latency = d;
        if (latency >= 0)
          $display("scan shift: chain %0d (scan_in[%0d] to scan_out[%0d]): length %0d, %0d lockups, data arrive after %0d cycles, FAIL",
                   k, CHAIN_IN[k], CHAIN_OUT[k], CHAIN_LENGTH[k], CHAIN_LOCKUPS[k], latency);
        else
          $display("scan shift: chain %0d (scan_in[%0d] to scan_out[%0d]): length %0d, %0d lockups, %0d of %0d bits wrong at that length and no latency within %0d fits, FAIL",
                   k, CHAIN_IN[k], CHAIN_OUT[k], CHAIN_LENGTH[k], CHAIN_LOCKUPS[k], errors,
                   CYCLES - CHAIN_LENGTH[k], MARGIN);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
