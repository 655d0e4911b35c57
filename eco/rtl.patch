--- a/rtl/top/align_ctrl.sv
+++ b/rtl/top/align_ctrl.sv
@@ -12,6 +12,7 @@
   input  logic [3:0]       smp_valid,
   input  logic [3:0]       smp_frame,
   input  logic             recovered_clear,
+  input  logic [3:0]       lost_clear,
   output logic [1:0]       state,
   output logic             active,
   output logic             running,
@@ -21,7 +22,8 @@
   output logic [3:0]       sample_valid,
   output logic [3:0]       live,
   output logic [3:0]       pending,
-  output logic             recovered
+  output logic             recovered,
+  output logic [3:0]       lost
 );
 
   // Safe state machine, as in "Języki Opisu Sprzętu, Wykład 6: Automat
@@ -52,6 +54,10 @@
   logic             index_clk;
   logic [3:0]       start_load;
   logic [3:0]       start_clk;
+  logic             recovery_drop;
+  logic             clear_seen;
+  logic [3:0]       lost_set;
+  logic [3:0]       lost_clear_now;
 
   // Step once per output slot, on the edge after the writers took it
   assign accept      = ref_time[1:0] == 2'd3;
@@ -238,6 +244,45 @@
     end
   end
 
+  // Carriers lost other than by CTRL or reset, with CTRL read at the slot's edge.
+  // Every carrier that is live or pending when an illegal aligner code is left is
+  // dropped at the next output slot, which recovery_drop marks.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      recovery_drop <= 1'b0;
+    end else begin
+      recovery_drop <= (state == 2'd3) | (recovery_drop & ~update);
+    end
+  end
+
+  always_comb begin
+    for (int c = 0; c < 4; c++) begin
+      lost_set[c] = carrier_illegal[c]
+                  | (update & ((carrier[c] == PENDING) | (carrier[c] == LIVE)) & enable & carrier_enable[c]
+                     & (active ? ~sample_valid[c] : ((state == 2'd3) | recovery_drop)));
+    end
+  end
+
+  // Clear at the first clk_ref edge of the clk_div4 cycle that holds the write.
+  // A loss at that edge or later in the cycle wins, so none is missed.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_seen <= 1'b0;
+    end else begin
+      clear_seen <= |lost_clear;
+    end
+  end
+
+  assign lost_clear_now = clear_seen ? 4'd0 : lost_clear;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost <= '0;
+    end else begin
+      lost <= lost_set | (lost & ~lost_clear_now);
+    end
+  end
+
   // Status and controls
   always_comb begin
     for (int c = 0; c < 4; c++) begin
--- a/rtl/top/cfg_port.sv
+++ b/rtl/top/cfg_port.sv
@@ -26,9 +26,11 @@
   output logic [10:0]      read_delay,
   output logic [3:0][10:0] offset,
   output logic             recovered_clear,
+  output logic [3:0]       lost_clear,
   output logic             drops_clear,
   input  logic [1:0]       align_state,
   input  logic             recovered,
+  input  logic [3:0]       lost,
   input  logic [3:0]       live,
   input  logic [3:0]       pending,
   input  logic [3:0]       sample_valid,
@@ -53,7 +55,7 @@
   localparam logic [1:0] BUSY    = 2'd2;
   localparam logic [1:0] RANGE   = 2'd3;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5258_4101;
+  localparam logic [31:0] BLOCK_ID = 32'h5258_4102;
 
   logic [2:0]  phase;
   logic [2:0]  phase_next;
@@ -224,9 +226,11 @@
       enable          <= 1'b0;
       carrier_enable  <= 4'hF;
       recovered_clear <= 1'b0;
+      lost_clear      <= '0;
       drops_clear     <= 1'b0;
     end else begin
       recovered_clear <= top_write & (addr == 4'h6) & wdata[2];
+      lost_clear      <= {4{top_write & (addr == 4'h6)}} & wdata[19:16];
       drops_clear     <= top_write & (addr == 4'h7);
       if (top_write && addr == 4'h0) begin
         enable         <= wdata[0];
@@ -288,7 +292,7 @@
       4'h3:    top_rdata = {21'd0, offset[1]};
       4'h4:    top_rdata = {21'd0, offset[2]};
       4'h5:    top_rdata = {21'd0, offset[3]};
-      4'h6:    top_rdata = {16'd0, sample_valid, pending, live, 1'b0, recovered, align_state};
+      4'h6:    top_rdata = {12'd0, lost, sample_valid, pending, live, 1'b0, recovered, align_state};
       4'h7:    top_rdata = drops;
       4'h8:    top_rdata = frame_time[31:0];
       4'h9:    top_rdata = {16'd0, frame_time_high};
--- a/rtl/top/rxa_top.sv
+++ b/rtl/top/rxa_top.sv
@@ -89,12 +89,14 @@
   logic [3:0]            live;
   logic [3:0]            pending;
   logic                  recovered;
+  logic [3:0]            lost;
 
   logic                  enable;
   logic [3:0]            carrier_enable;
   logic [10:0]           read_delay;
   logic [3:0][10:0]      offset;
   logic                  recovered_clear;
+  logic [3:0]            lost_clear;
   logic                  drops_clear;
   logic [31:0]           drops;
   logic [3:0]            bus_sel;
@@ -698,6 +700,7 @@
     .smp_valid      (smp_valid),
     .smp_frame      (smp_frame),
     .recovered_clear(recovered_clear),
+    .lost_clear     (lost_clear),
     .state          (align_state),
     .active         (active),
     .running        (running),
@@ -707,7 +710,8 @@
     .sample_valid   (sample_valid),
     .live           (live),
     .pending        (pending),
-    .recovered      (recovered)
+    .recovered      (recovered),
+    .lost           (lost)
   );
 
   // Output bus
@@ -750,9 +754,11 @@
     .read_delay     (read_delay),
     .offset         (offset),
     .recovered_clear(recovered_clear),
+    .lost_clear     (lost_clear),
     .drops_clear    (drops_clear),
     .align_state    (align_state),
     .recovered      (recovered),
+    .lost           (lost),
     .live           (live),
     .pending        (pending),
     .sample_valid   (sample_valid),
@@ -819,6 +825,10 @@
     else $error("recovery flag changed at a clk_div4 edge");
 
   assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode)
+    $rose(clk_div4) |-> $stable(lost))
+    else $error("carrier loss flags changed at a clk_div4 edge");
+
+  assert property (@(negedge clk_ref) disable iff (!rst_ref_n || scan_mode)
     $rose(clk_div4) |-> $stable(sample_valid))
     else $error("slot status changed at a clk_div4 edge");
 
