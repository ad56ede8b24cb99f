Release 2.1 RTL: the bist_start pin counts as high through a reset, so a level held across rst_n starts no BIST run (diff -ruN a/rtl b/rtl, release 2.0's RTL against the mended copy)

diff -ruN a/rtl/hoylake_core.v b/rtl/hoylake_core.v
--- a/rtl/hoylake_core.v
+++ b/rtl/hoylake_core.v
@@ -151,7 +151,11 @@
         .clr_frame         (clr_frame)
     );
 
-    sync2 u_start_sync (
+    // The pin counts as high through a reset, so that a level held across
+    // rst_n is not taken for a rise (mbist's pin_seen does the same).
+    sync2 #(
+        .RESET_VALUE (1'b1)
+    ) u_start_sync (
         .clk   (clk),
         .rst_n (sys_rst_n),
         .d     (bist_start),
diff -ruN a/rtl/mbist.v b/rtl/mbist.v
--- a/rtl/mbist.v
+++ b/rtl/mbist.v
@@ -63,12 +63,14 @@
     wire [10:0]  sram_checked;
     wire [10:0]  wrong;
 
-    // Start from the register or a rising edge of the pin
+    // Start from the register or a rising edge of the pin. pin_seen resets
+    // to 1, so a pin that is already high when reset ends must go low before
+    // it can start a run.
     assign start = (state == IDLE) & (bist_req | (start_pin & ~pin_seen));
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            pin_seen <= 1'b0;
+            pin_seen <= 1'b1;
         end else begin
             pin_seen <= start_pin;
         end
diff -ruN a/rtl/sync2.v b/rtl/sync2.v
--- a/rtl/sync2.v
+++ b/rtl/sync2.v
@@ -1,5 +1,7 @@
 // Two-flop synchronizer
-module sync2 (
+module sync2 #(
+    parameter RESET_VALUE = 1'b0
+) (
     input  clk,
     input  rst_n,
     input  d,
@@ -11,8 +13,8 @@
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            stage1 <= 1'b0;
-            stage2 <= 1'b0;
+            stage1 <= RESET_VALUE;
+            stage2 <= RESET_VALUE;
         end else begin
             stage1 <= d;
             stage2 <= stage1;
