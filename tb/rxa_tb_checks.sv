// Frame bank and capture buffer checks at the macro pins

`timescale 1ns/1ps

// Find the digit that follows a name in an instance path, or -1
function automatic int rxa_path_digit(input string path, input string name, input int skip);
  for (int k = 0; k + name.len() + skip < path.len(); k++) begin
    if (path.substr(k, k + name.len() - 1) == name) begin
      byte digit;
      digit = path[k + name.len() + skip];
      if (digit >= "0" && digit <= "9") return int'(digit - "0");
    end
  end
  return -1;
endfunction

// Access schedule of one frame bank, from the reference time that the bench keeps
module rxa_bank_check (
  input logic       clk,
  input logic       men,
  input logic       wen,
  input logic       ren,
  input logic [7:0] addr
);

  int carrier = -1;
  int bank    = -1;
  int reads   = 0;
  int writes  = 0;
  int misses  = 0;

  // wrong expectation on request, to show that the check fails
  int write_slot = 5;

  initial begin
    string path;
    path    = $sformatf("%m");
    carrier = rxa_path_digit(path, "bank_c", 0);
    bank    = rxa_path_digit(path, "bank_c", 2);
    rxa_tb.macro_checks = 1'b1;
    if (carrier < 0 || bank < 0) rxa_tb.fail($sformatf("bank check bound to %s, which names no frame bank", path));
    if ($test$plusargs("wrong_write_slot")) write_slot = 6;
  end

  // Judge each request where the macro takes it. The request was raised at the
  // clk_ref edge before, whose reference time t gives the slot t - 2 mod 8.
  always @(posedge clk) begin
    longint t;
    int     slot;
    int     lane;
    bit     read_due;
    if (rxa_tb.access_judge && carrier >= 0) begin
      t    = rxa_tb.ref_edges - 2 - rxa_tb.time_base;
      slot = int'((t - 2) & 7);
      lane = int'(((t >> 2) - rxa_tb.read_delay - rxa_tb.lane_offset[carrier]) & 2047);
      read_due = rxa_tb.bank_reads_expected && (t & 3) == 1 && lane % 2 == 0 && lane / 512 == bank;

      if ((wen || ren) && !men || men && (wen == ren))
        rxa_tb.fail($sformatf("bank c%0d_%0d: enables %b%b%b at the macro", carrier, bank, men, wen, ren));
      if (men && !rxa_tb.time_offset_known)
        rxa_tb.fail($sformatf("bank c%0d_%0d accessed before the aligner was enabled", carrier, bank));
      else if (men && wen) begin
        writes++;
        if (slot != write_slot)
          rxa_tb.fail($sformatf("bank c%0d_%0d written in slot %0d", carrier, bank, slot));
        else if (int'((t >> 11) & 3) != bank || addr !== 8'(t >> 3))
          rxa_tb.fail($sformatf("bank c%0d_%0d: write of word %0d at reference time %0d", carrier, bank, addr, t));
      end else if (men && ren) begin
        reads++;
        rxa_tb.bank_reads[carrier][bank]++;
        if (slot != 3 && slot != 7)
          rxa_tb.fail($sformatf("bank c%0d_%0d read in slot %0d", carrier, bank, slot));
        else if (rxa_tb.bank_reads_expected && (!read_due || addr !== 8'(lane >> 1)))
          rxa_tb.fail($sformatf("bank c%0d_%0d: read of word %0d in slot %0d, lane index %0d", carrier, bank, addr, slot, lane));
      end else if (read_due) begin
        misses++;
        if (misses <= 4) rxa_tb.fail($sformatf("bank c%0d_%0d: no read of lane index %0d in slot %0d", carrier, bank, lane, slot));
      end
    end
  end

  // Check the edges: the macro on clk_ref and its inputs from the falling edge, or in
  // scan mode the macro on the inverted clk_ref and its inputs from the rising edge
  always @(rxa_tb.clk_ref) begin
    #1;
    if (rxa_tb.access_judge && clk !== (rxa_tb.scan_mode ? ~rxa_tb.clk_ref : rxa_tb.clk_ref))
      rxa_tb.fail($sformatf("bank c%0d_%0d: macro clock is not %sclk_ref", carrier, bank, rxa_tb.scan_mode ? "the inverse of " : ""));
  end

  always @(men or wen or ren or addr) begin
    if (rxa_tb.access_judge && !rxa_tb.scan_mode &&
        (rxa_tb.clk_ref !== 1'b0 || $realtime - rxa_tb.last_ref_rise < rxa_tb.ref_period / 2.0 - 0.01))
      rxa_tb.fail($sformatf("bank c%0d_%0d: macro inputs changed away from a clk_ref falling edge", carrier, bank));
    if (rxa_tb.access_judge && rxa_tb.scan_mode && (rxa_tb.clk_ref !== 1'b1 || $realtime != rxa_tb.last_ref_rise))
      rxa_tb.fail($sformatf("bank c%0d_%0d: macro inputs changed away from a clk_ref rising edge in scan mode", carrier, bank));
  end

  final begin
    if (rxa_tb.show_accesses && carrier >= 0)
      $display("bank c%0d_%0d: %0d writes, %0d reads", carrier, bank, writes, reads);
  end

endmodule

// Capture buffer of one carrier: every word that the receive pins present after a
// reset, from the first frame word on, is written in order and read back unchanged
module rxa_capture_check (
  input logic        a_clk,
  input logic        a_men,
  input logic        a_wen,
  input logic [7:0]  a_addr,
  input logic [31:0] a_din,
  input logic        b_clk,
  input logic        b_men,
  input logic        b_ren,
  input logic [7:0]  b_addr,
  input logic [31:0] b_dout
);

  typedef struct {
    logic        frame;
    logic [15:0] data;
    longint      edge_index;
    int          epoch;
  } pin_word_t;

  int          carrier = -1;
  pin_word_t   presented [$];
  int          epoch         = 0;      // resets seen so far
  bit          resetting     = 1'b0;
  bit          write_restart = 1'b1;
  bit          read_restart  = 1'b1;
  int          write_armed   = 0;
  int          read_armed    = 0;
  logic [7:0]  write_next    = '0;
  logic [7:0]  read_next     = '0;
  logic        last_iq       = 1'b1;
  logic [31:0] contents [256];
  bit          written  [256];
  bit          read_check    = 1'b0;
  logic [7:0]  read_addr_q;
  int          writes        = 0;
  int          reads         = 0;
  int          restarts      = 0;
  logic [15:0] data_flip     = '0;

  initial begin
    string path;
    path    = $sformatf("%m");
    carrier = rxa_path_digit(path, "carrier", 0);
    rxa_tb.macro_checks = 1'b1;
    if (carrier < 0) rxa_tb.fail($sformatf("capture check bound to %s, which names no carrier", path));
    if ($test$plusargs("wrong_capture_data")) data_flip = 16'h0001;
    for (int a = 0; a < 256; a++) written[a] = 1'b0;
  end

  // Restart both sides at every reset of the carrier. Writes and reads already on
  // their way may still follow the old sequence before the restart.
  always @(rxa_tb.rst_n or rxa_tb.rx_rst_n) begin
    if (carrier >= 0) begin
      if (!resetting && (rxa_tb.rst_n !== 1'b1 || rxa_tb.rx_rst_n[carrier] !== 1'b1)) begin
        epoch++;
        write_restart = 1'b1;
        read_restart  = 1'b1;
      end
      resetting = rxa_tb.rst_n !== 1'b1 || rxa_tb.rx_rst_n[carrier] !== 1'b1;
    end
  end

  // Log the words on the receive pins at each capture edge: the receive clock, or
  // clk_ref in scan mode. The capture side keeps taking words during rst_n until
  // the flush reaches it.
  function automatic void take_pins();
    if (rxa_tb.rx_rst_n[carrier] !== 1'b1) return;
    if (rxa_tb.rx_valid[carrier] === 1'b1)
      presented.push_back('{frame: rxa_tb.rx_frame[carrier], data: rxa_tb.rx_data[carrier] ^ data_flip,
                            edge_index: rxa_tb.ref_edges, epoch: epoch});
    if (presented.size() > 1024) void'(presented.pop_front());
  endfunction

  function automatic bit head_is(input logic [31:0] word);
    return presented.size() > 0 && presented[0].frame === word[31] && presented[0].data === word[15:0];
  endfunction

  // Compare one write with the words presented
  function automatic void check_write();
    logic [31:0] word;
    int          found;
    int          lag;
    word  = a_din;
    found = -1;
    writes++;
    rxa_tb.capture_writes[carrier]++;
    if (write_restart && !(writes > 1 && a_addr === write_next && head_is(word))) begin
      rxa_tb.capture_first[carrier] = word;
      if (a_addr !== 8'd0 || word[31] !== 1'b1 || word[30] !== 1'b0)
        rxa_tb.fail($sformatf("carrier %0d: first capture word after a reset is %08h at address %0d, not an I frame word at 0",
                              carrier, word, a_addr));
      for (int k = 0; k < presented.size() && found < 0; k++)
        if (presented[k].epoch == epoch && presented[k].frame === 1'b1 && presented[k].data === word[15:0]) found = k;
      if (found < 0)
        rxa_tb.fail($sformatf("carrier %0d: first capture word %08h after a reset is no frame word presented after it",
                              carrier, word));
      write_restart = 1'b0;
      restarts++;
    end else begin
      if (a_addr !== write_next)
        rxa_tb.fail($sformatf("carrier %0d: capture word written at address %0d, expected %0d", carrier, a_addr, write_next));
      if (head_is(word)) found = 0;
      // a full buffer discards words, where the bench allows an overflow
      if (found < 0 && rxa_tb.flags_allowed[carrier])
        for (int k = 1; k < presented.size() && found < 0; k++)
          if (presented[k].frame === word[31] && presented[k].data === word[15:0]) found = k;
      if (found < 0)
        rxa_tb.fail($sformatf("carrier %0d: capture word %08h at address %0d is not the next word presented (%0d waiting)",
                              carrier, word, a_addr, presented.size()));
      if (found == 0 && word[30] !== (word[31] ? 1'b0 : ~last_iq))
        rxa_tb.fail($sformatf("carrier %0d: capture word %08h breaks the I/Q alternation", carrier, word));
    end

    // The tag trails the reference time of the capture edge by a constant, the same
    // for every carrier. Two periods of spread allow for the tag's resolution and for
    // where the receive edge falls between clk_ref edges. An overrun runs the receive
    // clock off its rate, so it is left out.
    if (found >= 0 && rxa_tb.time_offset_known && !rxa_tb.scan_mode && !rxa_tb.flags_allowed[carrier]) begin
      lag = int'((presented[found].edge_index - rxa_tb.time_base - longint'(word[29:16])) & 16383);
      if (lag < rxa_tb.tag_lag_low) rxa_tb.tag_lag_low = lag;
      if (lag > rxa_tb.tag_lag_high) rxa_tb.tag_lag_high = lag;
      if (rxa_tb.tag_lag_high - rxa_tb.tag_lag_low > 2)
        rxa_tb.fail($sformatf("carrier %0d: capture word %08h has a tag %0d cycles behind its edge, others %0d to %0d",
                              carrier, word, lag, rxa_tb.tag_lag_low, rxa_tb.tag_lag_high));
    end

    if (found >= 0)
      for (int k = 0; k <= found; k++) void'(presented.pop_front());
    write_next       = a_addr + 8'd1;
    last_iq          = word[30];
    contents[a_addr] = word;
    written[a_addr]  = 1'b1;
  endfunction

  // Judge the write side once its reset has cleared the wrapper's registers
  always @(posedge a_clk) begin
    if (carrier >= 0) begin
      if (write_armed >= 2) begin
        if (a_men && a_wen) check_write();
        else if (a_men || a_wen) rxa_tb.fail($sformatf("carrier %0d: capture write enables %b%b", carrier, a_men, a_wen));
      end else if (rxa_tb.rx_rst_n[carrier] === 1'b0) begin
        write_armed++;
      end
      if (!rxa_tb.scan_mode) take_pins();
    end
  end

  always @(posedge rxa_tb.clk_ref) begin
    if (carrier >= 0 && rxa_tb.scan_mode) take_pins();
  end

  // Reads follow the writes in order, from address 0 after a reset, and return what was written
  always @(posedge b_clk) begin
    if (carrier >= 0 && read_armed < 2) begin
      if (rxa_tb.rst_n === 1'b0) read_armed++;
    end else if (carrier >= 0) begin
      if (read_check && b_dout !== contents[read_addr_q])
        rxa_tb.fail($sformatf("carrier %0d: capture buffer word %0d reads %08h, written %08h",
                              carrier, read_addr_q, b_dout, contents[read_addr_q]));
      read_check = 1'b0;
      if (b_men && b_ren) begin
        reads++;
        if (read_restart && b_addr === 8'd0 && b_addr !== read_next) read_restart = 1'b0;
        else if (b_addr !== read_next)
          rxa_tb.fail($sformatf("carrier %0d: capture buffer read at address %0d, expected %0d", carrier, b_addr, read_next));
        if (!written[b_addr])
          rxa_tb.fail($sformatf("carrier %0d: capture buffer read at address %0d, never written", carrier, b_addr));
        read_next   = b_addr + 8'd1;
        read_addr_q = b_addr;
        read_check  = 1'b1;
      end else if (b_men || b_ren) begin
        rxa_tb.fail($sformatf("carrier %0d: capture read enables %b%b", carrier, b_men, b_ren));
      end
    end
  end

  final begin
    if (rxa_tb.show_accesses && carrier >= 0)
      $display("carrier %0d capture buffer: %0d writes from %0d restarts, %0d reads, tag lag %0d to %0d",
               carrier, writes, restarts, reads, rxa_tb.tag_lag_low, rxa_tb.tag_lag_high);
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist rxa_bank_check u_bank_check (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN),
  .addr(A_ADDR)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist rxa_capture_check u_capture_check (
  .a_clk (A_CLK),
  .a_men (A_MEN),
  .a_wen (A_WEN),
  .a_addr(A_ADDR),
  .a_din (A_DIN),
  .b_clk (B_CLK),
  .b_men (B_MEN),
  .b_ren (B_REN),
  .b_addr(B_ADDR),
  .b_dout(B_DOUT)
);
