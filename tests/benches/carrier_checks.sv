// Partition checks at the capture buffer, the feeder and the pins

`timescale 1ns/1ps

package carrier_checks_pkg;

  // Probes that each carrier must have
  localparam int PROBE_PINS    = 1;
  localparam int PROBE_CAPTURE = 2;
  localparam int PROBE_HELD    = 4;
  localparam int PROBE_PAIR    = 8;

  int          probes      [4] = '{default: 0};
  bit          armed       [4] = '{default: 1'b0};
  bit          scan        [4] = '{default: 1'b0};
  bit          ref_low     [4] = '{default: 1'b1};
  bit          rx_low      [4] = '{default: 1'b1};
  int          ref_resets  [4] = '{default: 0};
  int          resets      [4] = '{default: 0};
  logic        macro_a_clk [4];
  logic        macro_b_clk [4];

  // Words that the read side returned and the feeder has not yet taken, oldest first
  logic [31:0] returned    [4][$];
  bit          holds_i     [4] = '{default: 1'b0};

  // Frame words read and frame marks given since the read side last restarted
  longint      frames_read [4] = '{default: 0};
  longint      marks       [4] = '{default: 0};

  // Output phase shared by every carrier, 1 where the output's clk_div2 cycle starts at a clk_div4 rising edge
  int          output_phase = -1;

  // Find the carrier digit that follows u_carrier in an instance path, or -1
  function automatic int carrier_of(input string path);
    for (int k = 0; k + 9 < path.len(); k++) begin
      if (path.substr(k, k + 8) == "u_carrier" && path[k + 9] >= "0" && path[k + 9] <= "3")
        return int'(path[k + 9] - "0");
    end
    return -1;
  endfunction

  function automatic bit path_has(input string path, input string name);
    for (int k = 0; k + name.len() <= path.len(); k++) begin
      if (path.substr(k, k + name.len() - 1) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit in_reset(input int c);
    return ref_low[c] || rx_low[c];
  endfunction

  // Forget the words on their way to the feeder
  function automatic void clear_returned(input int c);
    returned[c].delete();
    holds_i[c] = 1'b0;
  endfunction

endpackage

// Capture buffer order and launch edges of one carrier
module capture_order_check (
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
  import carrier_checks_pkg::*;

  int          carrier        = -1;
  int          depth          = 256;
  bit          launch_rising  = 1'b0;
  string       launch_edge    = "falling";
  bit          unread   [256];
  logic [31:0] contents [256];
  longint      order    [256];
  longint      written        = 0;
  longint      next_order     = 0;
  int          sequences      = 0;
  logic [7:0]  first_address  = '0;
  logic [7:0]  write_next     = '0;
  logic [7:0]  read_next      = '0;
  bit          write_restart  = 1'b1;
  bit          read_restart   = 1'b1;
  int          write_resets   = 0;
  int          read_resets    = 0;
  bit          read_due       = 1'b0;
  bit          read_judged    = 1'b0;
  bit          read_returns   = 1'b0;
  int          read_ref_resets = 0;
  longint      read_order     = 0;
  logic [7:0]  read_address   = '0;
  logic [31:0] read_expected  = '0;
  real         a_fall         = -1.0;
  real         a_rise         = -1.0;
  real         b_fall         = -1.0;
  real         b_rise         = -1.0;

  initial begin
    string path;
    path    = $sformatf("%m");
    carrier = carrier_of(path);
    if (carrier < 0) begin
      rxa_tb.fail($sformatf("capture order check bound to %s, which names no carrier", path));
    end else begin
      probes[carrier] |= PROBE_CAPTURE;
    end
    if ($test$plusargs("wrong_buffer_depth")) depth = 128;
    if ($test$plusargs("wrong_launch_edge")) begin
      launch_rising = 1'b1;
      launch_edge   = "rising";
    end
    for (int a = 0; a < 256; a++) unread[a] = 1'b0;
  end

  // Start a new sequence at the first write after a reset
  function automatic void restart_writes();
    if (sequences > 0)
      rxa_tb.note($sformatf("carrier %0d capture buffer: %0d words written and %0d read in order before the reset",
                            carrier, written, next_order));
    if (a_din[31] !== 1'b1 || a_din[30] !== 1'b0)
      rxa_tb.fail($sformatf("carrier %0d: first capture word %08h after a reset is no I frame word", carrier, a_din));
    for (int a = 0; a < 256; a++) unread[a] = 1'b0;
    written       = 0;
    next_order    = 0;
    first_address = a_addr;
    write_restart = 1'b0;
    sequences++;
  endfunction

  // Judge one write
  function automatic void take_write();
    int slot;
    if (in_reset(carrier)) return;
    if (write_restart) restart_writes();
    else if (a_addr !== write_next)
      rxa_tb.fail($sformatf("carrier %0d: capture word %0d written at address %0d, expected %0d",
                            carrier, written, a_addr, write_next));
    slot = int'(a_addr) % depth;
    if (unread[slot])
      rxa_tb.fail($sformatf("carrier %0d: capture word %0d written at address %0d over word %0d, which was never read",
                            carrier, written, a_addr, order[slot]));
    unread[slot]   = 1'b1;
    contents[slot] = a_din;
    order[slot]    = written;
    written++;
    write_next = a_addr + 8'd1;
    if (written % 4096 == 0)
      rxa_tb.note($sformatf("carrier %0d capture buffer: %0d words written, %0d read in order", carrier, written, next_order));
  endfunction

  // Judge one read. A read that the macro takes in reset is on its way and returns nothing.
  function automatic void take_read();
    int slot;
    read_due        = 1'b1;
    read_judged     = 1'b0;
    read_returns    = !ref_low[carrier];
    read_ref_resets = ref_resets[carrier];
    if (in_reset(carrier)) return;
    if (read_restart) begin
      if (write_restart)
        rxa_tb.fail($sformatf("carrier %0d: capture buffer read at address %0d before any word was written since the reset",
                              carrier, b_addr));
      else if (b_addr !== first_address)
        rxa_tb.fail($sformatf("carrier %0d: first capture read after a reset at address %0d, the first word went to %0d",
                              carrier, b_addr, first_address));
      read_restart = 1'b0;
      clear_returned(carrier);
      frames_read[carrier] = 0;
      marks[carrier]       = 0;
    end else if (b_addr !== read_next) begin
      rxa_tb.fail($sformatf("carrier %0d: capture buffer read at address %0d, expected %0d", carrier, b_addr, read_next));
    end
    slot = int'(b_addr) % depth;
    if (!unread[slot]) begin
      rxa_tb.fail($sformatf("carrier %0d: capture buffer read at address %0d, which holds no unread word", carrier, b_addr));
    end else begin
      if (order[slot] != next_order)
        rxa_tb.fail($sformatf("carrier %0d: capture buffer read returns word %0d, expected word %0d",
                              carrier, order[slot], next_order));
      read_judged   = 1'b1;
      read_expected = contents[slot];
      read_order    = order[slot];
      next_order    = order[slot] + 1;
      if (contents[slot][31] === 1'b1) frames_read[carrier]++;
    end
    unread[slot] = 1'b0;
    read_address = b_addr;
    read_next    = b_addr + 8'd1;
  endfunction

  always @(posedge a_clk) begin
    a_rise = $realtime;
    if (carrier >= 0 && armed[carrier]) begin
      if (resets[carrier] != write_resets) begin
        write_resets  = resets[carrier];
        write_restart = 1'b1;
      end
      if (a_men === 1'b1 && a_wen === 1'b1) take_write();
    end
  end

  // The macro returns each read word after the edge that takes the read
  always @(posedge b_clk) begin
    b_rise = $realtime;
    if (carrier >= 0 && armed[carrier]) begin
      if (read_due) begin
        read_due = 1'b0;
        if (read_judged && b_dout !== read_expected)
          rxa_tb.fail($sformatf("carrier %0d: capture buffer returned %08h for word %0d at address %0d, written %08h",
                                carrier, b_dout, read_order, read_address, read_expected));
        if (read_returns && !ref_low[carrier] && ref_resets[carrier] == read_ref_resets)
          returned[carrier].push_back(b_dout);
      end
      if (resets[carrier] != read_resets) begin
        read_resets  = resets[carrier];
        read_restart = 1'b1;
      end
      if (b_men === 1'b1 && b_ren === 1'b1) take_read();
    end
  end

  // Launch edges and macro clocks
  always @(negedge a_clk) a_fall = $realtime;
  always @(negedge b_clk) b_fall = $realtime;

  always @(a_clk) if (carrier >= 0) macro_a_clk[carrier] = a_clk;
  always @(b_clk) if (carrier >= 0) macro_b_clk[carrier] = b_clk;

  always @(a_men or a_wen or a_addr or a_din) begin
    if (carrier >= 0 && armed[carrier] && !scan[carrier] && $realtime != (launch_rising ? a_rise : a_fall))
      rxa_tb.fail($sformatf("carrier %0d: capture buffer port A inputs changed away from a %s edge of rx_clk",
                            carrier, launch_edge));
  end

  always @(b_men or b_ren or b_addr) begin
    if (carrier >= 0 && armed[carrier] && !scan[carrier] && $realtime != (launch_rising ? b_rise : b_fall))
      rxa_tb.fail($sformatf("carrier %0d: capture buffer port B inputs changed away from a %s edge of clk_ref",
                            carrier, launch_edge));
  end

endmodule

// Words that the feeder takes from the read side, seen at the gates of its held I word and its pair
module feeder_take_check (
  input logic test_enable,
  input logic gated_clk
);
  import carrier_checks_pkg::*;

  localparam int ROLE_NONE = 0;
  localparam int ROLE_HELD = 1;
  localparam int ROLE_PAIR = 2;

  int     carrier = -1;
  int     role    = ROLE_NONE;
  logic   held_flag = 1'b0;
  string  held_word = "an I";
  longint takes   = 0;

  initial begin
    string path;
    path    = $sformatf("%m");
    carrier = carrier_of(path);
    if (carrier >= 0 && path_has(path, "u_sample_feeder.u_held_gate")) role = ROLE_HELD;
    if (carrier >= 0 && path_has(path, "u_sample_feeder.u_pair_gate")) role = ROLE_PAIR;
    if (role == ROLE_HELD) probes[carrier] |= PROBE_HELD;
    if (role == ROLE_PAIR) probes[carrier] |= PROBE_PAIR;
    if ($test$plusargs("wrong_feeder_word")) begin
      held_flag = 1'b1;
      held_word = "a Q";
    end
  end

  // The held register takes each I word, after any Q words that found no I word before them
  function automatic void take_i();
    while (returned[carrier].size() > 0 && returned[carrier][0][30] !== held_flag) void'(returned[carrier].pop_front());
    if (returned[carrier].size() == 0) begin
      rxa_tb.fail($sformatf("carrier %0d: the feeder took %s word that the capture buffer had not returned",
                            carrier, held_word));
      holds_i[carrier] = 1'b0;
    end else begin
      void'(returned[carrier].pop_front());
      holds_i[carrier] = 1'b1;
    end
  endfunction

  // A pair completes with the Q word that directly follows the held I word
  function automatic void take_q();
    if (returned[carrier].size() == 0 || returned[carrier][0][30] !== 1'b1 || !holds_i[carrier]) begin
      rxa_tb.fail($sformatf("carrier %0d: the feeder completed a pair without a Q word returned after its I word",
                            carrier));
    end else begin
      void'(returned[carrier].pop_front());
    end
    holds_i[carrier] = 1'b0;
  endfunction

  always @(posedge gated_clk) begin
    if (role != ROLE_NONE && armed[carrier] && !ref_low[carrier] && test_enable === 1'b0) begin
      if (role == ROLE_HELD) take_i();
      else take_q();
      takes++;
      if (takes % 4096 == 0 && role == ROLE_HELD)
        rxa_tb.note($sformatf("carrier %0d feeder: %0d I words taken, each one returned by the capture buffer",
                              carrier, takes));
      if (takes % 4096 == 0 && role == ROLE_PAIR)
        rxa_tb.note($sformatf("carrier %0d feeder: %0d pairs completed, each by the Q word after the I word",
                              carrier, takes));
    end
  end

endmodule

// Register bus and sample stream at the partition pins, and the resets for the other checks
module carrier_pin_check (
  input logic        clk_ref,
  input logic        clk_div2,
  input logic        clk_div4,
  input logic        rst_ref_n,
  input logic        rst_div2_n,
  input logic        rst_div4_n,
  input logic        rx_clk,
  input logic        rx_rst_n,
  input logic        scan_mode,
  input logic        smp_valid,
  input logic        smp_frame,
  input logic        cfg_sel,
  input logic        cfg_write,
  input logic [3:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic [31:0] cfg_rdata
);
  import carrier_checks_pkg::*;

  localparam int REGISTERS = 4;
  localparam logic [31:0] FIELDS      [REGISTERS] = '{32'h0000_0001, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
  localparam string       NAMES       [8] = '{"CTRL", "RATE_NOM", "GAINS", "LOCK", "STATUS", "RATE_EST", "PHASE_ERR", "FILL"};

  int          carrier       = -1;
  int          ref_low_edges = 0;
  int          rx_low_edges  = 0;
  logic [31:0] reset_values [REGISTERS] = '{32'h0000_0001, 32'h4000_0000, 32'h0040_0800, 32'h0100_0200};
  logic [31:0] shadow       [REGISTERS];
  bit          written_since [REGISTERS];
  bit          read_due      = 1'b0;
  logic [3:0]  read_address  = '0;
  logic [31:0] read_value    = '0;
  longint      reads_checked = 0;
  longint      outputs       = 0;
  bit          last_valid    = 1'b0;
  bit          phase_flip    = 1'b0;

  initial begin
    string path;
    path    = $sformatf("%m");
    carrier = carrier_of(path);
    if (carrier < 0) begin
      rxa_tb.fail($sformatf("pin check bound to %s, which names no carrier", path));
    end else begin
      probes[carrier] |= PROBE_PINS;
      ref_low[carrier] = rst_ref_n !== 1'b1;
      rx_low[carrier]  = rx_rst_n !== 1'b1;
      scan[carrier]    = scan_mode === 1'b1;
    end
    if ($test$plusargs("wrong_reset_value")) reset_values[2] = 32'h0400_0400;
    if ($test$plusargs("wrong_output_phase")) phase_flip = 1'b1;
    for (int r = 0; r < REGISTERS; r++) begin
      shadow[r]        = reset_values[r];
      written_since[r] = 1'b0;
    end
  end

  // Resets for the buffer and feeder checks. A reset of either side empties the buffer.
  always @(rst_ref_n) if (carrier >= 0) ref_low[carrier] = rst_ref_n !== 1'b1;
  always @(rx_rst_n) if (carrier >= 0) rx_low[carrier] = rx_rst_n !== 1'b1;
  always @(scan_mode) if (carrier >= 0) scan[carrier] = scan_mode === 1'b1;

  always @(negedge rst_ref_n) begin
    if (carrier >= 0) begin
      ref_resets[carrier]++;
      resets[carrier]++;
      clear_returned(carrier);
    end
  end

  always @(negedge rx_rst_n) if (carrier >= 0) resets[carrier]++;

  // Arm the checks once both resets have acted, and see that every probe is in place
  function automatic void arm();
    armed[carrier] = 1'b1;
    rxa_tb.note($sformatf("carrier %0d: partition checks armed", carrier));
    if ((probes[carrier] & PROBE_CAPTURE) == 0)
      rxa_tb.fail($sformatf("carrier %0d: no capture buffer macro found for the partition checks", carrier));
    if ((probes[carrier] & PROBE_HELD) == 0 || (probes[carrier] & PROBE_PAIR) == 0)
      rxa_tb.fail($sformatf("carrier %0d: no feeder clock gates found for the partition checks", carrier));
  endfunction

  always @(posedge clk_ref) begin
    if (carrier >= 0 && !armed[carrier]) begin
      if (rst_ref_n === 1'b0 && ref_low_edges < 2) ref_low_edges++;
      if (scan_mode === 1'b1 && rx_rst_n === 1'b0 && rx_low_edges < 2) rx_low_edges++;
      if (ref_low_edges >= 2 && rx_low_edges >= 2) arm();
    end
  end

  always @(posedge rx_clk) begin
    if (carrier >= 0 && !armed[carrier] && rx_rst_n === 1'b0 && rx_low_edges < 2) rx_low_edges++;
  end

  // Clock the capture buffer macro's ports by rx_clk and clk_ref in function mode
  always @(rx_clk) begin
    #1;
    if (carrier >= 0 && armed[carrier] && !scan[carrier] && macro_a_clk[carrier] !== rx_clk)
      rxa_tb.fail($sformatf("carrier %0d: capture buffer port A clock is not rx_clk", carrier));
  end

  always @(clk_ref) begin
    #1;
    if (carrier >= 0 && armed[carrier] && !scan[carrier] && macro_b_clk[carrier] !== clk_ref)
      rxa_tb.fail($sformatf("carrier %0d: capture buffer port B clock is not clk_ref", carrier));
  end

  // Register bus: each register reads its reset value after a reset and the last value written after that
  function automatic void check_read();
    logic [31:0] value;
    value = cfg_rdata;
    reads_checked++;
    if (reads_checked % 64 == 0)
      rxa_tb.note($sformatf("carrier %0d registers: %0d reads checked since the reset", carrier, reads_checked));
    if (read_address < REGISTERS) begin
      if (value !== read_value && written_since[read_address])
        rxa_tb.fail($sformatf("carrier %0d: %s reads %08h, expected %08h as last written", carrier,
                              NAMES[read_address], value, read_value));
      else if (value !== read_value)
        rxa_tb.fail($sformatf("carrier %0d: %s reads %08h, expected its reset value %08h", carrier,
                              NAMES[read_address], value, read_value));
    end else if (read_address == 4'h4 && value[31:5] !== '0) begin
      rxa_tb.fail($sformatf("carrier %0d: STATUS reads %08h, with reserved bits set", carrier, value));
    end else if (read_address == 4'h5 && value[31] !== 1'b0) begin
      rxa_tb.fail($sformatf("carrier %0d: RATE_EST reads %08h, above 2 - 2^-30", carrier, value));
    end else if (read_address == 4'h6 && value[31:24] !== {8{value[23]}}) begin
      rxa_tb.fail($sformatf("carrier %0d: PHASE_ERR reads %08h, not sign-extended from bit 23", carrier, value));
    end else if (read_address == 4'h7 && (value[31:9] !== '0 || value[8:0] > 9'd256)) begin
      rxa_tb.fail($sformatf("carrier %0d: FILL reads %08h, more than the 256 words that the buffer holds", carrier, value));
    end
  endfunction

  always @(posedge clk_div4 or negedge rst_div4_n) begin
    if (carrier < 0) begin
    end else if (rst_div4_n !== 1'b1) begin
      if (reads_checked > 0)
        rxa_tb.note($sformatf("carrier %0d registers: %0d reads checked before the reset", carrier, reads_checked));
      reads_checked = 0;
      read_due      = 1'b0;
      for (int r = 0; r < REGISTERS; r++) begin
        shadow[r]        = reset_values[r];
        written_since[r] = 1'b0;
      end
    end else if (armed[carrier] && !scan[carrier]) begin
      if (read_due) check_read();
      read_due = 1'b0;
      if (cfg_sel === 1'b1 && cfg_write === 1'b1 && cfg_addr < REGISTERS) begin
        shadow[cfg_addr]        = cfg_wdata & FIELDS[cfg_addr];
        written_since[cfg_addr] = 1'b1;
      end else if (cfg_sel === 1'b1 && cfg_write === 1'b0) begin
        read_due     = 1'b1;
        read_address = cfg_addr;
        read_value   = cfg_addr < REGISTERS ? shadow[cfg_addr] : '0;
      end
    end
  end

  // Sample stream: one clk_div2 cycle per output at one phase for every carrier, a frame mark only
  // with smp_valid, and no more marks than frame words read since the buffer restarted
  always @(negedge clk_div2) begin
    int phase;
    if (carrier >= 0 && armed[carrier] && !scan[carrier]) begin
      if (rst_div2_n !== 1'b1) begin
        if (smp_valid !== 1'b0 || smp_frame !== 1'b0)
          rxa_tb.fail($sformatf("carrier %0d: smp_valid or smp_frame high while clk_div2 is in reset", carrier));
        last_valid = 1'b0;
      end else begin
        if (smp_frame === 1'b1 && smp_valid !== 1'b1)
          rxa_tb.fail($sformatf("carrier %0d: smp_frame high without smp_valid", carrier));
        if (smp_valid === 1'b1) begin
          phase = clk_div4 === 1'b1 ? 1 : 0;
          if (output_phase < 0) output_phase = phase_flip ? 1 - phase : phase;
          if (last_valid)
            rxa_tb.fail($sformatf("carrier %0d: smp_valid high in two clk_div2 cycles in a row", carrier));
          if (phase != output_phase && phase == 1)
            rxa_tb.fail($sformatf("carrier %0d: output in a clk_div2 cycle that starts at a clk_div4 rising edge, expected the other",
                                  carrier));
          else if (phase != output_phase)
            rxa_tb.fail($sformatf("carrier %0d: output in a clk_div2 cycle that starts between clk_div4 rising edges, expected the other",
                                  carrier));
          if (smp_frame === 1'b1) begin
            marks[carrier]++;
            if (marks[carrier] > frames_read[carrier])
              rxa_tb.fail($sformatf("carrier %0d: frame mark %0d with %0d frame words read from the capture buffer",
                                    carrier, marks[carrier], frames_read[carrier]));
          end
          outputs++;
          if (outputs % 4096 == 0)
            rxa_tb.note($sformatf("carrier %0d stream: %0d outputs at one clk_div2 phase, %0d frame marks since the buffer restarted",
                                  carrier, outputs, marks[carrier]));
        end
        last_valid = smp_valid === 1'b1;
      end
    end
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist capture_order_check u_capture_order_check (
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

bind sg13g2_slgcp_1 feeder_take_check u_feeder_take_check (
  .test_enable(SCE),
  .gated_clk  (GCLK)
);

bind rxa_carrier carrier_pin_check u_carrier_pin_check (
  .clk_ref   (clk_ref),
  .clk_div2  (clk_div2),
  .clk_div4  (clk_div4),
  .rst_ref_n (rst_ref_n),
  .rst_div2_n(rst_div2_n),
  .rst_div4_n(rst_div4_n),
  .rx_clk    (rx_clk),
  .rx_rst_n  (rx_rst_n),
  .scan_mode (scan_mode),
  .smp_valid (smp_valid),
  .smp_frame (smp_frame),
  .cfg_sel   (cfg_sel),
  .cfg_write (cfg_write),
  .cfg_addr  (cfg_addr),
  .cfg_wdata (cfg_wdata),
  .cfg_rdata (cfg_rdata)
);
