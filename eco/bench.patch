--- a/tb/README.rst
+++ b/tb/README.rst
@@ -328,7 +328,11 @@
        cleared by the write of 1 to every bit but 2, which leaves bit 2. Then
        admission code 3 at each clk_ref edge from W - 3 to W + 4 of a write of 1
        to its lost bit: cleared up to W, kept from W + 1. Bit 2 is set either
-       way and clears alone, and the lost bit clears alone after it.
+       way and clears alone, and the lost bit clears alone after it. The same
+       codes around a write of 1 to bit 2 alone, and to bit 2 and the lost bit
+       together: bit 2 is cleared where the code came at W or earlier and kept
+       where it came at any of the four clk_ref edges of the write's clk_div4
+       cycle (W + 1 to W + 4), like the lost bit.
      - Illegal state codes, Configuration port, Lost carriers
 
 ``make sim-recovery`` runs it (about 3 s). ``+recover_state=N`` makes the run
@@ -525,9 +529,10 @@
   registers that clk_div4 reads fire, because a zero-delay simulation gives
   the reader the value after the edge. The recovery run keeps to the first
   three cycles.
-* Of the recovery run's checks, only the aligner's state after code 3 and the
-  lost bits at the write's edges were seen to fail. The lost bits failed on a
-  broken copy of ECO 2's patched RTL, run with the patched bench of ``eco/``
+* Of the recovery run's checks, only the aligner's state after code 3, ``ID``
+  and bit 2 and the lost bits at the write's edges were seen to fail. ``ID``
+  and bit 2 failed on release 1.4's RTL (``make eco-bench-unpatched``), and bit
+  2 and the lost bits on broken copies of ECO 2's patched RTL
   (``make eco-bench-faults``). The sign-off command's coverage and mutants never
   see this run.
 * An admission code left at a clk_div4 edge (W and W + 4 of the recovery run's
--- a/tb/rxa_tb.sv
+++ b/tb/rxa_tb.sv
@@ -3264,26 +3264,29 @@
     return edge_after < 0 ? $sformatf("%0d", edge_after) : $sformatf("+%0d", edge_after);
   endfunction
 
-  // Admission code 3 of carrier c left at clk_ref edge W + edge_after, where W is the edge at
-  // which a write of 1 to the carrier's lost bit takes effect. Up to W the write clears the bit,
-  // and from W + 1 on the loss keeps it. Bit 2 is set either way, and each bit clears alone.
+  // Admission code 3 of carrier c left at clk_ref edge W + edge_after of a write to STATUS that
+  // takes effect at W. The code sets bit 2 and the carrier's lost bit. Each of the two that the
+  // write clears is cleared where the code came at W or earlier and kept from W + 1 on, and the
+  // other stays set. Each bit then clears alone.
   // The RTL's assertions are switched off around a code left at a clk_div4 edge: they forbid a
   // change of the live carriers there, which the specification allows for an illegal code.
-  task automatic lost_code_at(input int c, input int edge_after);
+  task automatic code_at_write(input int c, input int edge_after, input logic [31:0] data);
     logic [2:0]  after;
     logic [31:0] header;
-    logic [31:0] data;
+    logic [31:0] status;
     logic [31:0] response [2];
     bit          ok;
+    bit          recovered;
+    string       where;
     longint      write_edge;
     longint      code_edge;
     longint      next_div4;
-    note($sformatf("admission code 3 of carrier %0d at W%0s of a clearing write", c, edge_name(edge_after)));
+    where = $sformatf("admission code of carrier %0d at W%0s of a write of %08h", c, edge_name(edge_after), data);
+    note($sformatf("admission code 3 of carrier %0d at W%0s of a write of %08h to STATUS", c, edge_name(edge_after), data));
     poll_stop();
     may_drop[c] = 1'b1;
     epoch_at[c] = $realtime - dref_i[c];
     header = cfg_header(OP_WRITE, UNIT_TOP, next_tag(), TOP_STATUS);
-    data   = 32'h1 << (16 + c);
     cfg_acquire();
     lost_request(header, data);
     @(div4_tick);
@@ -3311,11 +3314,20 @@
     if (drop_edge[c] != next_div4 - 2)
       fail($sformatf("lane %0d carries zeros from the set taken %0d clk_ref edges after its admission code, expected %0d",
                      c, drop_edge[c] + 2 - code_edge, next_div4 - code_edge));
-    lost_expect = edge_after > 0 ? 4'(1 << c) : 4'h0;
-    expect_top_status(ALIGN_RUN, 1'b1, 4'h0, 4'(1 << c), 1'b1, $sformatf("admission code of carrier %0d at W%0s", c, edge_name(edge_after)));
+
+    // Read bit 2 and the other fields once, and report bit 2 apart
+    lost_expect = edge_after > 0 || !data[16 + c] ? 4'(1 << c) : 4'h0;
+    recovered   = edge_after > 0 || !data[2];
+    cfg_read(UNIT_TOP, TOP_STATUS, status, STATUS_OK);
+    if (status[2] !== recovered)
+      fail($sformatf("%s: STATUS bit 2 reads %0b, expected %0b, top STATUS %08h", where, status[2], recovered, status));
+    if (int'(status[1:0]) != ALIGN_RUN || status[4 + c] !== 1'b0 || status[15:12] !== 4'hF ||
+        status[31:16] !== {12'h000, lost_expect})
+      fail($sformatf("%s: top STATUS %08h, expected state %0d, carrier %0d not live, smp_valid 1111, lost %04b",
+                     where, status, ALIGN_RUN, c, lost_expect));
     cfg_write(UNIT_TOP, TOP_STATUS, 32'h0000_0004, STATUS_OK);
     expect_top_status(ALIGN_RUN, 1'b0, 4'h0, 4'h0, 1'b1, "after a write of 1 to STATUS bit 2");
-    cfg_write(UNIT_TOP, TOP_STATUS, data, STATUS_OK);
+    cfg_write(UNIT_TOP, TOP_STATUS, 32'h1 << (16 + c), STATUS_OK);
     lost_expect = '0;
     expect_top_status(ALIGN_RUN, 1'b0, 4'h0, 4'h0, 1'b1, $sformatf("after a write of 1 to STATUS bit %0d", 16 + c));
     poll_enable = 1'b1;
@@ -3406,7 +3418,9 @@
   endtask
 
   task automatic test_recovery();
-    logic [2:0] after;
+    logic [2:0]  after;
+    logic [31:0] data;
+    int          carrier;
     watchdog_ns = 1.5e6;
     void'($value$plusargs("recover_state=%d", recover_state));
     ppm_set = '{25.0, -40.0, 10.0, -5.0};
@@ -3435,9 +3449,16 @@
     // to the first three cycles
     for (int phase = 0; phase < 3; phase++) recover_aligner(phase);
     for (int c = 0; c < 4; c++) recover_admission(c);
-    for (int edge_after = -3; edge_after <= 4; edge_after++) begin
-      if (edge_after == 1) wait_live(4'hF, 300000.0);
-      lost_code_at((edge_after + 3) % 4, edge_after);
+
+    // Admission codes around a write of 1 to the carrier's lost bit, to bit 2 alone, and to both
+    for (int clears = 0; clears < 3; clears++) begin
+      for (int edge_after = -3; edge_after <= 4; edge_after++) begin
+        carrier = (edge_after + 3) % 4;
+        data    = clears == 1 ? 32'h0000_0004 : 32'h1 << (16 + carrier);
+        if (clears == 2) data[2] = 1'b1;
+        if (edge_after == 1 || (edge_after == -3 && clears > 0)) wait_live(4'hF, 300000.0);
+        code_at_write(carrier, edge_after, data);
+      end
     end
     wait_live(4'hF, 300000.0);
     poll_stop();
--- a/tb/rxa_tb_pkg.sv
+++ b/tb/rxa_tb_pkg.sv
@@ -35,7 +35,7 @@
   // reset values
   localparam logic [31:0] RESET_TOP_CTRL   = 32'h0000_00F0;
   localparam logic [31:0] RESET_READ_DELAY = 32'd64;
-  localparam logic [31:0] RESET_ID         = 32'h5258_4102;
+  localparam logic [31:0] RESET_ID         = 32'h5258_4103;
   localparam logic [31:0] RESET_CAR_CTRL   = 32'h0000_0001;
   localparam logic [31:0] RESET_RATE_NOM   = 32'h4000_0000;
   localparam logic [31:0] RESET_GAINS      = 32'h0040_0800;
