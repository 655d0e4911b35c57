--- a/tb/README.rst
+++ b/tb/README.rst
@@ -78,6 +78,12 @@
 * A status poller reads every carrier's ``STATUS`` and the top ``STATUS``. The
   capture flags must stay clear, lock may only be lost where the bench caused
   it, and the live, pending and ``smp_valid`` bits must agree with the lanes.
+  Bits 31:20 of the top ``STATUS`` must be 0. A lost bit (19:16) may be set only
+  once the bench has let its carrier's loop unlock since the bit was last
+  cleared, outside the carrier's bring-up after ``rst_n``, and it must be set
+  once one poll has seen the carrier live or pending and the next sees it
+  dropped, with no ``rst_n``, no ``CTRL`` write that drops it and no clearing
+  write in between.
 
 Runs
 ----
@@ -184,6 +190,22 @@
        lane must carry its carrier's levels within 1 LSB, with at most 8 sets
        in between at each change.
      - Output bus, Admission of a carrier
+   * - lost
+     - ``+test=lost +seed=13``
+     - Receive clocks at 0 ppm, carrier 1 with an offset of 300. A receive
+       reset of each carrier in turn, 64 rx cycles long, with ``STATUS`` read as
+       the first access after it: only that carrier's lost bit is set. Bits 16
+       and 17 set together, then writes of 1 to bit 17, of 0 and of 1 to every
+       bit but 19:16, which leave bit 16, and of 1 to bit 16. A carrier that is
+       dropped already and misses ``smp_valid`` in every slot is not lost
+       again. Each carrier's own ``CTRL.enable`` cleared sets its bit alone, and
+       so does carrier 1 dropped that way while pending. Receive resets aimed
+       so that the drop falls two clk_ref edges after and before the edge W at
+       which a clearing write takes effect (kept, cleared), and in the slot of a
+       ``CTRL`` write that clears ``carrier_enable`` or ``enable`` and in the
+       slot before it (not set, set). Then ``rst_n`` in mid-traffic with
+       ``STATUS`` read as the first access after it, which must read 0.
+     - Lost carriers, Resets
    * - scan
      - ``+test=scan +seed=12``
      - ``scan_mode`` at 1 from the start, ``scan_en`` at 0, the receive clocks
@@ -238,6 +260,39 @@
 sign-off does not run it. The partition's list in turn has no room for the scan
 run.
 
+The design's bench holds twelve runs, the most that the sign-off command takes,
+so the lost run is listed only in the second bench of the sign-off
+configurations that carry it. There it counts for coverage and mutants.
+
+How the lost run aims a loss
+----------------------------
+
+A drop that the ports can cause (``smp_valid`` missing from an output slot) is
+decided at a clk_ref edge whose reference time is 0 modulo 4. The bench finds
+each drop edge L on the output bus: the lane carries zeros from the set that
+the output stage takes at the clk_div4 edge after L, so L is 4 R + 4 + 4
+``READ_DELAY`` for the first zero set's R. The recovery run confirms this rule
+on admission codes left at known edges. A receive reset asserted 1 ns after a
+clk_ref falling edge drops its carrier a fixed number of edges later, which the
+first resets of the run measure.
+
+The specification bounds the edge W at which a write takes effect only by its
+response, which is offered 4 clk_div4 cycles after the last word. The bench
+takes W as the second clk_div4 edge after the one that takes the last word. The
+recovery run checks that value: of admission codes left at every clk_ref edge
+from W - 3 to W + 4, the clearing write must clear those up to W and keep those
+after it.
+
+The bench plans the write and the reset together, checks that the port takes
+the header and the data at the planned edges, and, wherever the lane shows the
+drop, that the drop edge is the aimed one. Where a ``CTRL`` write drops the
+carrier first, the lane cannot show the loss, and the aim rests on the
+measured delay of the reset.
+
+Because port drops fall only on edges 0 modulo 4, the ports reach only the
+second clk_ref edge of a write's clk_div4 cycle, W + 2. The other three, and W
+itself, are reached only by the recovery run's admission codes.
+
 The recovery run is not in the sign-off bench's list, because its injector
 reaches inside the design, and the sign-off command's mutant runs replace the
 design by a flat netlist in which those registers have no names. You run it in
@@ -268,8 +323,13 @@
        one and two clk_div4 cycles after a write's last word (the write must
        be lost and made), and with a read response held by ``cfg_out_ready``
        (withdrawn). After each, no response, ``cfg_in_ready`` high, and the
-       next packets answered as usual.
-     - Illegal state codes, Configuration port
+       next packets answered as usual. Lost bits: all four set by the
+       aligner's recovery and bit 16 + c by admission code 3 of carrier c,
+       cleared by the write of 1 to every bit but 2, which leaves bit 2. Then
+       admission code 3 at each clk_ref edge from W - 3 to W + 4 of a write of 1
+       to its lost bit: cleared up to W, kept from W + 1. Bit 2 is set either
+       way and clears alone, and the lost bit clears alone after it.
+     - Illegal state codes, Configuration port, Lost carriers
 
 ``make sim-recovery`` runs it (about 3 s). ``+recover_state=N`` makes the run
 expect aligner state N after code 3. ``make sim-recovery-fault`` runs it with
@@ -465,9 +525,24 @@
   registers that clk_div4 reads fire, because a zero-delay simulation gives
   the reader the value after the edge. The recovery run keeps to the first
   three cycles.
-* Of the recovery run's checks, only the aligner's state after code 3 was seen
-  to fail on a wrong expectation. The sign-off command's coverage and mutants
-  never see this run.
+* Of the recovery run's checks, only the aligner's state after code 3 and the
+  lost bits at the write's edges were seen to fail, the latter on broken copies
+  of the RTL (``make eco-bench-faults``). The sign-off command's coverage and
+  mutants never see this run.
+* An admission code left at a clk_div4 edge (W and W + 4 of the recovery run's
+  sweep) fires the RTL's assertion that live carriers never change at a
+  clk_div4 edge. The run switches the assertions off for two clk_div4 cycles
+  around such a code, because the specification allows that change for an
+  illegal code.
+* The edge of a ``STATUS`` read at which the lost bits are taken, which the
+  specification ties to a wait cycle that it does not define. No check
+  depends on it: every loss is placed at least a slot away from a read.
+* The aligner's recovery with a carrier pending or disabled in
+  ``CTRL.carrier_enable``, and a loss while the aligner is in fill. The
+  recovery run has every carrier live, and the lost run's losses are in run.
+* In the existing runs, a carrier that goes pending during its bring-up and is
+  dropped between two polls. The poller takes it that no carrier is lost
+  during its bring-up.
 * Scan shift (``scan_en`` at 1). The RTL has no chains (they are stitched in
   the layout), so shifting is left to the scan shift simulation of the
   netlist. The scan run checks capture mode at RTL alone, and lock, ``FILL``
--- a/tb/rxa_tb.sv
+++ b/tb/rxa_tb.sv
@@ -899,7 +899,10 @@
     if ((pre_div4 === 1'b0 && cur_div4 === 1'b1 || scan_mode === 1'b1) && rst_n === 1'b1) begin
       div4_edges++;
       div4_edge();
+      lost_follow(1'b1);
       -> div4_tick;
+    end else begin
+      lost_follow(1'b0);
     end
 
     pre_div4      = cur_div4;
@@ -1162,6 +1165,7 @@
   task automatic cfg_packet(input logic [31:0] header, input logic [31:0] data,
                             output int status, output logic [31:0] rdata);
     cfg_acquire();
+    lost_request(header, data);
     request_header = header;
     request_data   = data;
     request_done   = 1'b0;
@@ -1367,7 +1371,7 @@
           fail($sformatf("top STATUS %08h: live carrier %0d without smp_valid or still pending", status, c));
       end
     end
-    if (status[31:16] !== '0) fail($sformatf("top STATUS %08h has bits set above 15", status));
+    check_lost(status);
   endtask
 
   initial begin
@@ -1388,6 +1392,87 @@
     wait (!poll_busy);
   endtask
 
+  // Lost carriers
+
+  // The bench's view of STATUS bits 19:16. A bit may be set once the bench has let its carrier's
+  // loop unlock since the bit was last cleared. The bench takes it that no admitted carrier is
+  // dropped during its bring-up after rst_n, so that time does not count. A bit must be set once
+  // a status read has seen its carrier live or pending and the next one sees it dropped, with no
+  // rst_n, no write to CTRL that drops it and no write that clears the bit in between.
+  bit     lost_may       [4] = '{default: 1'b0};
+  bit     lost_must      [4] = '{default: 1'b0};
+  bit     lost_bring_up  [4] = '{default: 1'b1};
+  bit     lost_admitted  [4] = '{default: 1'b0};   // live or pending at the last status read
+  int     lost_events    [4] = '{default: 0};      // rst_n, dropping CTRL writes and clearing writes
+  int     lost_events_at [4] = '{default: 0};      // lost_events at the last status read
+  int     lane_seen      [4] = '{default: LANE_DROPPED};
+  longint drop_edge      [4] = '{default: -1};     // clk_ref rise of the last drop seen on the bus
+
+
+  // Count the writes that clear a bit or drop a carrier when they are requested
+  function automatic void lost_request(input logic [31:0] header, input logic [31:0] data);
+    if (header[31:30] != OP_WRITE || header[29:27] != 3'(UNIT_TOP)) return;
+    for (int c = 0; c < 4; c++) begin
+      if (header[3:0] == 4'(TOP_STATUS) && data[16 + c]) begin
+        lost_may[c]  = 1'b0;
+        lost_must[c] = 1'b0;
+        lost_events[c]++;
+      end
+      if (header[3:0] == 4'(TOP_CTRL) && !(data[0] && data[4 + c])) lost_events[c]++;
+    end
+  endfunction
+
+  // Restart the view at each rst_n, and follow the loops that may unlock and each lane's drop
+  // edge L from its first zero set. The lane carries zeros from the set that the output stage
+  // takes at L + 2, whose R is the index of the sample accepted at L - 1 less READ_DELAY, so
+  // L = 4 R + 4 + 4 READ_DELAY. Called from the clk_ref monitor, which adds no process to the
+  // bench, so that the random streams stay those of release 1.2.
+  bit lost_in_reset = 1'b0;
+
+  function automatic void lost_follow(input bit div4_rise);
+    if (rst_n !== 1'b1) begin
+      if (!lost_in_reset) begin
+        for (int c = 0; c < 4; c++) begin
+          lost_may[c]      = 1'b0;
+          lost_must[c]     = 1'b0;
+          lost_bring_up[c] = 1'b1;
+          lost_events[c]++;
+        end
+      end
+      lost_in_reset = 1'b1;
+      return;
+    end
+    lost_in_reset = 1'b0;
+    if (!div4_rise) return;
+    for (int c = 0; c < 4; c++) begin
+      if (!unlock_allowed[c]) lost_bring_up[c] = 1'b0;
+      else if (!lost_bring_up[c]) lost_may[c] = 1'b1;
+      if (lane_seen[c] == LANE_LIVE && lane_state[c] == LANE_DROPPED)
+        drop_edge[c] = last_ts + 4 + 4 * longint'(read_delay) + time_base;
+      lane_seen[c] = lane_state[c];
+    end
+  endfunction
+
+  // Judge the lost bits of a status read. Lock and lanes are undefined in scan mode.
+  function automatic void check_lost(input logic [31:0] status);
+    bit admitted;
+    if (status[31:20] !== '0) fail($sformatf("top STATUS %08h has bits set above 19", status));
+    if (scan_mode === 1'b1) return;
+    for (int c = 0; c < 4; c++) begin
+      admitted = status[4 + c] || status[8 + c];
+      if (lost_admitted[c] && !admitted && lost_events[c] == lost_events_at[c]) begin
+        lost_may[c]  = 1'b1;
+        lost_must[c] = 1'b1;
+      end
+      if (status[16 + c] === 1'b1 && !lost_may[c])
+        fail($sformatf("top STATUS %08h: carrier %0d shown lost with no loss since the bit was cleared", status, c));
+      if (status[16 + c] !== 1'b1 && lost_must[c])
+        fail($sformatf("top STATUS %08h: carrier %0d was dropped but is not shown lost", status, c));
+      lost_admitted[c]  = admitted;
+      lost_events_at[c] = lost_events[c];
+    end
+  endfunction
+
   // Frame sync
 
   bit     frame_enable = 1'b0;
@@ -1574,6 +1659,7 @@
       "cfg":          test_cfg();
       "lanes":        test_lanes();
       "rate":         test_rate();
+      "lost":         test_lost();
       "recovery":     test_recovery();
       "scan":         test_scan();
       "overflow":     test_overflow();
@@ -2758,6 +2844,292 @@
     end
   endtask
 
+  // lost: STATUS bits 19:16 against each cause of a drop, the clearing writes and the resets
+
+  longint lost_delay = -1;    // clk_ref edges from a receive reset's assertion to its drop edge
+
+  // A write takes effect at the second clk_div4 edge after the one that takes its last word. The
+  // specification bounds it only by the response, 4 cycles after the last word, and the recovery
+  // run finds it from the lost bit of admission codes at each clk_ref edge around the write.
+  localparam int WRITE_EFFECT_DIV4 = 2;
+
+  // Assert a receive reset 1 ns after a clk_ref falling edge, and let the source release it
+  task automatic rx_assert(input int c, input int cycles);
+    #1;
+    rx_rst_n[c] = 1'b0;
+    rx_rst_fell_at[c] = $realtime;
+    rx_reset_asserted(c);
+    fork
+      rx_reset(c, cycles, c % 2 == 1, 1'b0);
+    join_none
+  endtask
+
+  // Offer a read at once and return its data and the clk_div4 edges until the port took it
+  task automatic read_at_once(input int unit, input int address, output logic [31:0] data, output int waited);
+    logic [31:0] header;
+    logic [31:0] response [2];
+    bit          ok;
+    header         = cfg_header(OP_READ, unit, next_tag(), address);
+    cfg_resp_words = 2;
+    cfg_in_last    = 1'b1;
+    cfg_in_data    = header;
+    cfg_in_valid   = 1'b1;
+    waited = 0;
+    do begin
+      @(div4_tick);
+      waited++;
+    end while (!cfg_taken && waited < 16);
+    cfg_in_valid = 1'b0;
+    cfg_in_last  = 1'b0;
+    cfg_collect(2, response, ok);
+    data = ok ? response[1] : 'x;
+    if (ok && response[0] !== {OP_READ, 3'(unit), 3'b000, header[23:16], 16'h0000})
+      fail($sformatf("read of unit %0d address %0h answered with header %08h", unit, address, response[0]));
+  endtask
+
+  task automatic expect_lost(input logic [3:0] lost, input string what);
+    logic [31:0] status;
+    cfg_read(UNIT_TOP, TOP_STATUS, status, STATUS_OK);
+    if (status[31:16] !== {12'h000, lost})
+      fail($sformatf("%s: top STATUS %08h, expected lost carriers %04b", what, status, lost));
+  endtask
+
+  // Receive reset of carrier c for 64 rx cycles in mid-traffic, with STATUS read as the first
+  // access after it: the read is offered as the reset ends and taken at the next clk_div4 edge.
+  // The drop edge seen on the bus gives lost_delay.
+  task automatic lost_rx_reset(input int c, input logic [3:0] lost);
+    logic [31:0] status;
+    longint      asserted;
+    int          waited;
+    note($sformatf("receive reset of carrier %0d, STATUS read as the first access after it", c));
+    drop_edge[c] = -1;
+    cfg_acquire();
+    do @(ref_tick); while ((ref_edges - time_base) % 4 != 1);
+    asserted = ref_edges;
+    rx_assert(c, 64);
+    wait (rx_rst_active[c]);
+    wait (rx_rst_n[c] === 1'b1);
+    if (clk_ref !== 1'b0) fail("receive reset released in the high phase of clk_ref, where the bench misjudges a take");
+    read_at_once(UNIT_TOP, TOP_STATUS, status, waited);
+    cfg_release();
+    if (waited != 1) fail($sformatf("first read after the receive reset of carrier %0d taken at clk_div4 edge %0d", c, waited));
+    if (status[31:16] !== {12'h000, lost} || status[4 + c] !== 1'b0)
+      fail($sformatf("first read after the receive reset of carrier %0d: top STATUS %08h, expected lost carriers %04b",
+                     c, status, lost));
+    if (drop_edge[c] < 0) begin
+      fail($sformatf("carrier %0d was not dropped during its receive reset", c));
+    end else begin
+      note($sformatf("carrier %0d dropped %0d clk_ref edges after its receive reset was asserted", c, drop_edge[c] - asserted));
+      if (lost_delay < 0) lost_delay = drop_edge[c] - asserted;
+      else if (drop_edge[c] - asserted != lost_delay)
+        fail($sformatf("carrier %0d dropped %0d edges after its receive reset, earlier carriers %0d",
+                       c, drop_edge[c] - asserted, lost_delay));
+    end
+  endtask
+
+  // Write a top register with a receive reset of carrier c aimed so that its drop edge falls
+  // offset clk_ref edges after the edge W at which the write takes effect. The port must take
+  // the header and the data at the two clk_div4 edges after the write is offered, and where the
+  // lane shows the drop, its drop edge must be the aimed one.
+  task automatic aimed_loss(input int c, input int address, input logic [31:0] data, input int offset,
+                            input bit aim_seen);
+    longint offer_rise;
+    longint offer_div4;
+    longint assert_rise;
+    longint write_edge;
+    int     waited;
+    drop_edge[c] = -1;
+    @(div4_tick);
+    offer_rise = ref_edges - 1;
+    while (offer_rise + 8 + 4 * WRITE_EFFECT_DIV4 + offset - lost_delay < ref_edges) offer_rise += 4;
+    assert_rise = offer_rise + 8 + 4 * WRITE_EFFECT_DIV4 + offset - lost_delay;
+    write_edge  = offer_rise + 8 + 4 * WRITE_EFFECT_DIV4;
+    fork
+      begin
+        while (ref_edges < assert_rise) @(ref_tick);
+        rx_assert(c, 64);
+      end
+      begin
+        while (ref_edges - 1 < offer_rise) @(div4_tick);
+        offer_div4 = div4_edges;
+        cfg_write(UNIT_TOP, address, data, STATUS_OK);
+        if (cfg_taken_edge != offer_div4 + 2)
+          fail($sformatf("aimed write's last word taken %0d clk_div4 edges after it was offered, planned 2",
+                         cfg_taken_edge - offer_div4));
+      end
+    join
+
+    // The zero set leaves a few cycles after the drop
+    waited = 0;
+    while (aim_seen && drop_edge[c] < 0 && waited < 64) begin
+      @(div4_tick);
+      waited++;
+    end
+    if (aim_seen && drop_edge[c] - write_edge != offset)
+      fail($sformatf("carrier %0d dropped %0d clk_ref edges after the write took effect, aimed at %0d",
+                     c, drop_edge[c] < 0 ? 0 : drop_edge[c] - write_edge, offset));
+    else note($sformatf("carrier %0d lost %0d clk_ref edges after a write of %08h to address %0h took effect%0s",
+                        c, offset, data, address, aim_seen ? ", seen on the bus" : ""));
+  endtask
+
+  // A carrier dropped by its own CTRL.enable, which unlocks its loop
+  task automatic carrier_disable(input int c);
+    unlock_allowed[c] = 1'b1;
+    lane_disturb(c, 1'b1, 16);
+    admit_block[c] = 1'b1;
+    cfg_write(c, CAR_CTRL, 32'h0, STATUS_OK);
+  endtask
+
+  task automatic carrier_enable(input int c);
+    admit_block[c] = 1'b0;
+    epoch_at[c] = $realtime - dref_i[c];
+    cfg_write(c, CAR_CTRL, RESET_CAR_CTRL, STATUS_OK);
+  endtask
+
+  // Restart the aligner after it was disabled, with the poller and frame sync off again. An idle
+  // aligner offers no set, so the lanes show their drop only in the first sets after the restart.
+  task automatic aligner_restart();
+    for (int c = 0; c < 4; c++) begin
+      may_drop[c] = 1'b1;
+      epoch_at[c] = $realtime - dref_i[c];
+    end
+    run_cycles(8);
+    top_state = ALIGN_IDLE;
+    enable_aligner();
+    wait (have_last_ts);
+    wait_live(4'hF, 300000.0);
+    poll_stop();
+    frame_stop();
+  endtask
+
+  task automatic test_lost();
+    logic [31:0] value;
+    int          waited;
+    bit          pending;
+    int          admitted;
+    watchdog_ns = 1.0e6;
+
+    // Fixed receive phases in the second half of the clk_ref period, so that a receive reset
+    // ends in its low phase. Carrier 1 stays pending for READ_DELAY + 300 samples.
+    for (int c = 0; c < 4; c++) rx_start(c, 0.0, 4.6 + 0.6 * c, real'($urandom_range(0, 2000)));
+    power_on(32, 16);
+    out_ready = 1'b1;
+    cfg_write(UNIT_TOP, TOP_OFFSET0 + 1, 300, STATUS_OK);
+    enable_aligner();
+    wait_live(4'hF, 300000.0);
+    poll_stop();
+    frame_stop();
+    expect_lost(4'b0000, "with every carrier live");
+
+    note("each receive reset sets its own carrier's bit alone");
+    lost_rx_reset(0, 4'b0001);
+    lost_rx_reset(1, 4'b0011);
+    note("each bit cleared by a 1 in its own position alone");
+    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0002_0000, STATUS_OK);
+    expect_lost(4'b0001, "after a write of 1 to bit 17");
+    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0000_0000, STATUS_OK);
+    expect_lost(4'b0001, "after a write of 0");
+    cfg_write(UNIT_TOP, TOP_STATUS, 32'hFFF0_FFFF, STATUS_OK);
+    expect_lost(4'b0001, "after a write of 1 to every bit but 19:16");
+    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0001_0000, STATUS_OK);
+    expect_lost(4'b0000, "after a write of 1 to bit 16");
+    lost_rx_reset(2, 4'b0100);
+    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0004_0000, STATUS_OK);
+    expect_lost(4'b0000, "after a write of 1 to bit 18");
+    lost_rx_reset(3, 4'b1000);
+    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0008_0000, STATUS_OK);
+    // Carriers in pull-in miss smp_valid in every slot but are not lost again
+    expect_lost(4'b0000, "after a write of 1 to bit 19, every carrier still dropped");
+    wait_live(4'hF, 300000.0);
+    poll_stop();
+    frame_stop();
+
+    note("each carrier's own CTRL.enable cleared");
+    for (int c = 0; c < 4; c++) begin
+      carrier_disable(c);
+      wait_drop(c, 2000.0);
+      expect_lost(4'(1 << c), $sformatf("carrier %0d dropped by its own CTRL.enable", c));
+      cfg_write(UNIT_TOP, TOP_STATUS, 32'h1 << (16 + c), STATUS_OK);
+    end
+    expect_lost(4'b0000, "every carrier disabled");
+
+    // Carrier 1 pending for 364 samples is dropped by its CTRL.enable before it goes live
+    note("carrier 1 dropped while pending");
+    admitted = admissions[1];
+    for (int c = 0; c < 4; c++) carrier_enable(c);
+    waited  = 0;
+    pending = 1'b0;
+    do begin
+      cfg_read(UNIT_TOP, TOP_STATUS, value, STATUS_OK);
+      pending = value[9];
+      waited++;
+    end while (!pending && waited < 4000);
+    if (!pending) fail("carrier 1 was never seen pending");
+    carrier_disable(1);
+    run_cycles(32);
+    cfg_read(UNIT_TOP, TOP_STATUS, value, STATUS_OK);
+    if (value[19:16] !== 4'b0010 || value[5] !== 1'b0 || value[9] !== 1'b0 || admissions[1] != admitted)
+      fail($sformatf("carrier 1 dropped while pending: top STATUS %08h, %0d admissions, expected lost carriers 0010",
+                     value, admissions[1] - admitted));
+    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0002_0000, STATUS_OK);
+    carrier_enable(1);
+    wait_live(4'hF, 300000.0);
+    poll_stop();
+    frame_stop();
+    expect_lost(4'b0000, "every carrier live again");
+
+    note("losses two clk_ref edges after and before a clearing write takes effect");
+    aimed_loss(0, TOP_STATUS, 32'h0001_0000, 2, 1'b1);
+    expect_lost(4'b0001, "loss at the second clk_ref edge after the clearing write took effect");
+    cfg_write(UNIT_TOP, TOP_STATUS, 32'h000F_0000, STATUS_OK);
+    aimed_loss(2, TOP_STATUS, 32'h0004_0000, -2, 1'b1);
+    expect_lost(4'b0000, "loss two clk_ref edges before the clearing write took effect");
+    wait_live(4'hF, 300000.0);
+    poll_stop();
+    frame_stop();
+
+    // A drop by CTRL.carrier_enable in the slot where smp_valid goes missing sets no bit, and
+    // a loss in the slot before it does
+    note("losses in the slot of a write that clears CTRL.carrier_enable, and in the slot before");
+    may_drop[1] = 1'b1;
+    aimed_loss(1, TOP_CTRL, 32'h0000_00D1, 2, 1'b0);
+    expect_lost(4'b0000, "carrier 1 disabled in CTRL in the slot of its loss");
+    cfg_write(UNIT_TOP, TOP_STATUS, 32'h000F_0000, STATUS_OK);
+    may_drop[3] = 1'b1;
+    aimed_loss(3, TOP_CTRL, 32'h0000_0051, -2, 1'b1);
+    expect_lost(4'b1000, "carrier 3 lost in the slot before its CTRL.carrier_enable was cleared");
+    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0008_0000, STATUS_OK);
+    for (int c = 1; c < 4; c += 2) epoch_at[c] = $realtime - dref_i[c];
+    cfg_write(UNIT_TOP, TOP_CTRL, 32'h0000_00F1, STATUS_OK);
+    wait_live(4'hF, 300000.0);
+    poll_stop();
+    frame_stop();
+
+    note("losses in the slot of a write that clears CTRL.enable, and in the slot before");
+    for (int c = 0; c < 4; c++) may_drop[c] = 1'b1;
+    aimed_loss(0, TOP_CTRL, 32'h0000_00F0, 2, 1'b0);
+    expect_lost(4'b0000, "aligner disabled in the slot of carrier 0's loss");
+    cfg_write(UNIT_TOP, TOP_STATUS, 32'h000F_0000, STATUS_OK);
+    aligner_restart();
+    for (int c = 0; c < 4; c++) may_drop[c] = 1'b1;
+    aimed_loss(2, TOP_CTRL, 32'h0000_00F0, -2, 1'b1);
+    expect_lost(4'b0100, "carrier 2 lost in the slot before the aligner was disabled");
+    aligner_restart();
+    expect_lost(4'b0100, "after the aligner's restart");
+
+    // rst_n clears the bits, and nothing sets them again before the aligner is enabled
+    note("rst_n in mid-traffic, STATUS read as the first access after it");
+    cfg_acquire();
+    rst_assert($urandom_range(0, 3));
+    cfg_out_ready = 1'b1;
+    rst_release(RST_MIN_REF_CYCLES, 1'b0, '0);
+    read_at_once(UNIT_TOP, TOP_STATUS, value, waited);
+    cfg_release();
+    if (waited > 4) fail($sformatf("first read after rst_n taken at clk_div4 cycle %0d", waited));
+    if (value !== '0) fail($sformatf("first read after rst_n: top STATUS %08h, expected 0", value));
+    expect_lost(4'b0000, "after rst_n");
+  endtask
+
   // recovery: illegal state codes in mid-traffic
 
   // The recovery run binds the injector of tb/rxa_fault.sv into the bench. It deposits a code
@@ -2788,6 +3160,8 @@
     @(ref_tick);
   endtask
 
+  logic [3:0]  lost_expect   = '0;
+
   // Read the top STATUS and compare the fields that a recovery sets, the live bits only
   // where live_care is 1 and smp_valid only while every loop is locked
   task automatic expect_top_status(input int state, input bit recovered, input logic [3:0] live,
@@ -2795,9 +3169,9 @@
     logic [31:0] status;
     cfg_read(UNIT_TOP, TOP_STATUS, status, STATUS_OK);
     if (int'(status[1:0]) != state || status[2] !== recovered || (status[7:4] & live_care) !== (live & live_care) ||
-        (all_valid && status[15:12] !== 4'hF))
-      fail($sformatf("%s: top STATUS %08h, expected state %0d, recovered %0b, live %04b of %04b%s",
-                     what, status, state, recovered, live, live_care, all_valid ? ", smp_valid 1111" : ""));
+        (all_valid && status[15:12] !== 4'hF) || status[31:16] !== {12'h000, lost_expect})
+      fail($sformatf("%s: top STATUS %08h, expected state %0d, recovered %0b, live %04b of %04b%s, lost %04b",
+                     what, status, state, recovered, live, live_care, all_valid ? ", smp_valid 1111" : "", lost_expect));
   endtask
 
   // The recovered bit holds until a write of 1 to it
@@ -2805,6 +3179,7 @@
     cfg_write(UNIT_TOP, TOP_STATUS, 32'h0000_0000, STATUS_OK);
     expect_top_status(state, 1'b1, 4'h0, 4'h0, all_valid, "after a write of 0 to STATUS");
     cfg_write(UNIT_TOP, TOP_STATUS, 32'hFFFF_FFFB, STATUS_OK);
+    lost_expect = '0;
     expect_top_status(state, 1'b1, 4'h0, 4'h0, all_valid, "after a write of 1 to every STATUS bit but 2");
     cfg_write(UNIT_TOP, TOP_STATUS, 32'h0000_0004, STATUS_OK);
     expect_top_status(state, 1'b0, 4'h0, 4'h0, all_valid, "after a write of 1 to STATUS bit 2");
@@ -2829,6 +3204,7 @@
     inject(FAULT_ALIGNER, 3'd3, phase, after);
     if (after != 3'(recover_state))
       fail($sformatf("aligner state %0d at the clk_ref edge after code 3, expected %0d", after, recover_state));
+    lost_expect = 4'hF;
 
     // Let the held set leave, then no set may come until fill has ended
     run_cycles(3);
@@ -2873,6 +3249,7 @@
     inject(FAULT_ADMISSION + c, 3'd3, c % 3, after);
     if (after != 3'd0)
       fail($sformatf("carrier %0d admission state %0d at the clk_ref edge after code 3, expected 0 (dropped)", c, after));
+    lost_expect = 4'(1 << c);
     wait_drop(c, 2000.0);
     others = 4'hF;
     others[c] = 1'b0;
@@ -2883,6 +3260,67 @@
     run_fits(1);
   endtask
 
+  function automatic string edge_name(input int edge_after);
+    return edge_after < 0 ? $sformatf("%0d", edge_after) : $sformatf("+%0d", edge_after);
+  endfunction
+
+  // Admission code 3 of carrier c left at clk_ref edge W + edge_after, where W is the edge at
+  // which a write of 1 to the carrier's lost bit takes effect. Up to W the write clears the bit,
+  // and from W + 1 on the loss keeps it. Bit 2 is set either way, and each bit clears alone.
+  // The RTL's assertions are switched off around a code left at a clk_div4 edge: they forbid a
+  // change of the live carriers there, which the specification allows for an illegal code.
+  task automatic lost_code_at(input int c, input int edge_after);
+    logic [2:0]  after;
+    logic [31:0] header;
+    logic [31:0] data;
+    logic [31:0] response [2];
+    bit          ok;
+    longint      write_edge;
+    longint      code_edge;
+    longint      next_div4;
+    note($sformatf("admission code 3 of carrier %0d at W%0s of a clearing write", c, edge_name(edge_after)));
+    poll_stop();
+    may_drop[c] = 1'b1;
+    epoch_at[c] = $realtime - dref_i[c];
+    header = cfg_header(OP_WRITE, UNIT_TOP, next_tag(), TOP_STATUS);
+    data   = 32'h1 << (16 + c);
+    cfg_acquire();
+    lost_request(header, data);
+    @(div4_tick);
+    offer_word(header, 0);
+    offer_word(data, 1);
+    write_edge = ref_edges - 1 + 4 * WRITE_EFFECT_DIV4;
+    code_edge  = write_edge + edge_after;
+    drop_edge[c] = -1;
+    if (edge_after % 4 == 0) $assertoff;
+    inject(FAULT_ADMISSION + c, 3'd3, int'(code_edge - ref_edges), after);
+    drop_due[c] = set_count + 8;
+    if (ref_edges - 1 != code_edge)
+      fail($sformatf("admission code left %0d clk_ref edges after the write took effect, aimed at %0d",
+                     ref_edges - 1 - write_edge, edge_after));
+    repeat (2) @(div4_tick);
+    if (edge_after % 4 == 0) $asserton;
+    cfg_collect(1, response, ok);
+    cfg_release();
+    wait_drop(c, 2000.0);
+
+    // The lane carries zeros from the set that the output stage takes at the next clk_div4 edge
+    @(div4_tick);
+    next_div4 = code_edge + 1;
+    while ((next_div4 - time_base) % 4 != 2) next_div4++;
+    if (drop_edge[c] != next_div4 - 2)
+      fail($sformatf("lane %0d carries zeros from the set taken %0d clk_ref edges after its admission code, expected %0d",
+                     c, drop_edge[c] + 2 - code_edge, next_div4 - code_edge));
+    lost_expect = edge_after > 0 ? 4'(1 << c) : 4'h0;
+    expect_top_status(ALIGN_RUN, 1'b1, 4'h0, 4'(1 << c), 1'b1, $sformatf("admission code of carrier %0d at W%0s", c, edge_name(edge_after)));
+    cfg_write(UNIT_TOP, TOP_STATUS, 32'h0000_0004, STATUS_OK);
+    expect_top_status(ALIGN_RUN, 1'b0, 4'h0, 4'h0, 1'b1, "after a write of 1 to STATUS bit 2");
+    cfg_write(UNIT_TOP, TOP_STATUS, data, STATUS_OK);
+    lost_expect = '0;
+    expect_top_status(ALIGN_RUN, 1'b0, 4'h0, 4'h0, 1'b1, $sformatf("after a write of 1 to STATUS bit %0d", 16 + c));
+    poll_enable = 1'b1;
+  endtask
+
   // Offer one word by hand, answered or not as the caller has set up
   task automatic offer_word(input logic [31:0] word, input int words_answered);
     cfg_in_last    = words_answered > 0;
@@ -2997,6 +3435,11 @@
     // to the first three cycles
     for (int phase = 0; phase < 3; phase++) recover_aligner(phase);
     for (int c = 0; c < 4; c++) recover_admission(c);
+    for (int edge_after = -3; edge_after <= 4; edge_after++) begin
+      if (edge_after == 1) wait_live(4'hF, 300000.0);
+      lost_code_at((edge_after + 3) % 4, edge_after);
+    end
+    wait_live(4'hF, 300000.0);
     poll_stop();
     recover_packet();
     poll_enable = 1'b1;
--- a/tb/rxa_tb_pkg.sv
+++ b/tb/rxa_tb_pkg.sv
@@ -35,7 +35,7 @@
   // reset values
   localparam logic [31:0] RESET_TOP_CTRL   = 32'h0000_00F0;
   localparam logic [31:0] RESET_READ_DELAY = 32'd64;
-  localparam logic [31:0] RESET_ID         = 32'h5258_4101;
+  localparam logic [31:0] RESET_ID         = 32'h5258_4102;
   localparam logic [31:0] RESET_CAR_CTRL   = 32'h0000_0001;
   localparam logic [31:0] RESET_RATE_NOM   = 32'h4000_0000;
   localparam logic [31:0] RESET_GAINS      = 32'h0040_0800;
