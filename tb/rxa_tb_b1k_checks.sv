// Frame store checks of the 1024x64 derivative at the macro pins

`timescale 1ns/1ps

// This file is compiled after tb/rxa_tb_checks.sv, whose capture buffer check and
// rxa_path_digit it uses. The locked file's bind to the 256x64 macro has no target in
// the derivative: Verilator drops it without a message and the simulator warns, and
// both build and run the bench, so the capture check is not repeated here.

package rxa_b1k_checks_pkg;

  // Partition outputs at the last 16 clk_ref rising edges, by edge index modulo 16
  logic [31:0] stream_data  [4][16];
  logic        stream_valid [4][16];
  longint      stream_edge  [4][16] = '{default: '{default: -1}};

  bit          stream_bound [4] = '{default: 1'b0};
  bit          bank_bound   [4] = '{default: 1'b0};

endpackage

// Record each carrier's smp_data and smp_valid as the next clk_ref rising edge sees them
module rxa_b1k_stream_record (
  input logic [31:0] smp_data,
  input logic        smp_valid
);
  import rxa_b1k_checks_pkg::*;

  int carrier = -1;

  initial begin
    string path;
    path    = $sformatf("%m");
    carrier = rxa_path_digit(path, "u_carrier", 0);
    if (carrier < 0) rxa_tb.fail($sformatf("stream record bound to %s, which names no carrier", path));
    else stream_bound[carrier] = 1'b1;
  end

  // Fail where the carrier's bank has no check, so that a missing bind can't pass
  initial begin
    wait (rxa_tb.access_judge);
    if (carrier >= 0 && !bank_bound[carrier])
      rxa_tb.fail($sformatf("carrier %0d: no check is bound to its 1024x64 bank", carrier));
  end

  // Take the values at the falling edge, where they are settled in both modes
  always @(negedge rxa_tb.clk_ref) begin
    int k;
    if (carrier >= 0) begin
      k = int'(rxa_tb.ref_edges & 15);
      stream_data[carrier][k]  = smp_data;
      stream_valid[carrier][k] = smp_valid;
      stream_edge[carrier][k]  = rxa_tb.ref_edges;
    end
  end

endmodule

// Schedule, addresses and data of one carrier's 1024x64 bank
module rxa_b1k_bank_check (
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [9:0]  addr,
  input logic [63:0] din,
  input logic [63:0] bm
);
  import rxa_b1k_checks_pkg::*;

  int carrier      = -1;
  int reads        = 0;
  int writes       = 0;
  int misses       = 0;
  int halves       = 0;
  int halves_open  = 0;
  int data_errors  = 0;

  // Wrong expectations on request, to show that each check fails
  int write_slot   = 5;
  bit swap_halves  = 1'b0;
  int read_step    = 0;

  initial begin
    string path;
    path    = $sformatf("%m");
    carrier = rxa_path_digit(path, "u_store_c", 0);
    rxa_tb.macro_checks = 1'b1;
    if (carrier < 0) rxa_tb.fail($sformatf("bank check bound to %s, which names no frame store", path));
    else bank_bound[carrier] = 1'b1;
    if ($test$plusargs("wrong_write_slot")) write_slot = 6;
    if ($test$plusargs("wrong_sample_half")) swap_halves = 1'b1;
    if ($test$plusargs("wrong_read_word")) read_step = 1;
  end

  // A flat netlist, as the mutant runs use, has no partition to bind the stream record
  // to. The written data then go unjudged, and the schedule and addresses are still checked.
  initial begin
    wait (rxa_tb.access_judge);
    if (carrier >= 0 && !stream_bound[carrier])
      $display("bank c%0d: no stream record is bound to its partition, so written data are not compared", carrier);
  end

  // Compare one half of a written word with the sample accepted at a clk_ref edge.
  // A sample without smp_valid is never shown on a lane, so its half is left open.
  function automatic void check_half(input int half, input logic [31:0] word, input longint edge_index, input longint t);
    int k;
    k = int'(edge_index & 15);
    if (!stream_bound[carrier]) begin
      halves_open++;
    end else if (stream_edge[carrier][k] != edge_index) begin
      rxa_tb.fail($sformatf("bank c%0d: no record of the sample accepted at reference time %0d", carrier, t));
    end else if (stream_valid[carrier][k] !== 1'b1) begin
      halves_open++;
    end else begin
      halves++;
      if (word !== stream_data[carrier][k]) begin
        data_errors++;
        if (data_errors <= 4)
          rxa_tb.fail($sformatf("bank c%0d: word %0d bits %0d:%0d hold %08h, sample %0d was %08h (reference time %0d)",
                                carrier, addr, 32 * half + 31, 32 * half, word, (t >> 2) & 2047,
                                stream_data[carrier][k], t));
      end
    end
  endfunction

  // Judge each request where the macro takes it. The request was raised at the
  // clk_ref edge before, whose reference time t gives the slot t - 2 mod 8.
  always @(posedge clk) begin
    longint t;
    longint odd_edge;
    int     slot;
    int     lane;
    bit     read_due;
    if (rxa_tb.access_judge && carrier >= 0) begin
      odd_edge = rxa_tb.ref_edges - 2;
      t    = odd_edge - rxa_tb.time_base;
      slot = int'((t - 2) & 7);
      lane = int'(((t >> 2) - rxa_tb.read_delay - rxa_tb.lane_offset[carrier]) & 2047);
      read_due = rxa_tb.bank_reads_expected && (t & 3) == 1 && lane % 2 == 0;

      if ((wen || ren) && !men || men && (wen == ren))
        rxa_tb.fail($sformatf("bank c%0d: enables %b%b%b at the macro", carrier, men, wen, ren));
      if (men && !rxa_tb.time_offset_known)
        rxa_tb.fail($sformatf("bank c%0d accessed before the aligner was enabled", carrier));
      else if (men && wen) begin
        writes++;
        if (slot != write_slot)
          rxa_tb.fail($sformatf("bank c%0d written in slot %0d", carrier, slot));
        else if (addr !== 10'(t >> 3))
          rxa_tb.fail($sformatf("bank c%0d: write of word %0d at reference time %0d", carrier, addr, t));
        else begin
          if (bm !== {64{1'b1}})
            rxa_tb.fail($sformatf("bank c%0d: bit mask %016h on the write of word %0d", carrier, bm, addr));
          // Check the packing: the odd sample, accepted at the slot's first edge, high
          check_half(1, din[63:32], swap_halves ? odd_edge - 4 : odd_edge, swap_halves ? t - 4 : t);
          check_half(0, din[31:0], swap_halves ? odd_edge : odd_edge - 4, swap_halves ? t : t - 4);
        end
      end else if (men && ren) begin
        reads++;
        rxa_tb.bank_reads[carrier][addr[9:8]]++;
        if (slot != 3 && slot != 7)
          rxa_tb.fail($sformatf("bank c%0d read in slot %0d", carrier, slot));
        else if (rxa_tb.bank_reads_expected && (!read_due || addr !== 10'((lane >> 1) + read_step)))
          rxa_tb.fail($sformatf("bank c%0d: read of word %0d in slot %0d, lane index %0d", carrier, addr, slot, lane));
      end else if (read_due) begin
        misses++;
        if (misses <= 4) rxa_tb.fail($sformatf("bank c%0d: no read of lane index %0d in slot %0d", carrier, lane, slot));
      end
    end
  end

  // Check the edges: the macro on clk_ref and its inputs from the falling edge, or in
  // scan mode the macro on the inverted clk_ref and its inputs from the rising edge
  always @(rxa_tb.clk_ref) begin
    #1;
    if (rxa_tb.access_judge && clk !== (rxa_tb.scan_mode ? ~rxa_tb.clk_ref : rxa_tb.clk_ref))
      rxa_tb.fail($sformatf("bank c%0d: macro clock is not %sclk_ref", carrier, rxa_tb.scan_mode ? "the inverse of " : ""));
  end

  always @(men or wen or ren or addr or din) begin
    if (rxa_tb.access_judge && !rxa_tb.scan_mode &&
        (rxa_tb.clk_ref !== 1'b0 || $realtime - rxa_tb.last_ref_rise < rxa_tb.ref_period / 2.0 - 0.01))
      rxa_tb.fail($sformatf("bank c%0d: macro inputs changed away from a clk_ref falling edge", carrier));
    if (rxa_tb.access_judge && rxa_tb.scan_mode && (rxa_tb.clk_ref !== 1'b1 || $realtime != rxa_tb.last_ref_rise))
      rxa_tb.fail($sformatf("bank c%0d: macro inputs changed away from a clk_ref rising edge in scan mode", carrier));
  end

  final begin
    if (rxa_tb.show_accesses && carrier >= 0)
      $display("bank c%0d: %0d writes, %0d reads, %0d samples compared, %0d halves without smp_valid",
               carrier, writes, reads, halves, halves_open);
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist rxa_b1k_bank_check u_b1k_bank_check (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN),
  .addr(A_ADDR),
  .din (A_DIN),
  .bm  (A_BM)
);

bind rxa_carrier rxa_b1k_stream_record u_b1k_stream_record (
  .smp_data (smp_data),
  .smp_valid(smp_valid)
);
