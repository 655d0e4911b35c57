--- a/rtl/top/align_ctrl.sv
+++ b/rtl/top/align_ctrl.sv
@@ -58,6 +58,7 @@
   logic             clear_seen;
   logic [3:0]       lost_set;
   logic [3:0]       lost_clear_now;
+  logic             recovered_clear_now;
 
   // Step once per output slot, on the edge after the writers took it
   assign accept      = ref_time[1:0] == 2'd3;
@@ -239,7 +240,7 @@
       recovered <= 1'b0;
     end else if (illegal) begin
       recovered <= 1'b1;
-    end else if (recovered_clear) begin
+    end else if (recovered_clear_now) begin
       recovered <= 1'b0;
     end
   end
@@ -264,16 +265,17 @@
   end
 
   // Clear at the first clk_ref edge of the clk_div4 cycle that holds the write.
-  // A loss at that edge or later in the cycle wins, so none is missed.
+  // A loss or a recovery at that edge or later in the cycle wins, so none is missed.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       clear_seen <= 1'b0;
     end else begin
-      clear_seen <= |lost_clear;
+      clear_seen <= (|lost_clear) | recovered_clear;
     end
   end
 
-  assign lost_clear_now = clear_seen ? 4'd0 : lost_clear;
+  assign lost_clear_now      = clear_seen ? 4'd0 : lost_clear;
+  assign recovered_clear_now = clear_seen ? 1'b0 : recovered_clear;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/top/cfg_port.sv
+++ b/rtl/top/cfg_port.sv
@@ -55,7 +55,7 @@
   localparam logic [1:0] BUSY    = 2'd2;
   localparam logic [1:0] RANGE   = 2'd3;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5258_4102;
+  localparam logic [31:0] BLOCK_ID = 32'h5258_4103;
 
   logic [2:0]  phase;
   logic [2:0]  phase_next;
