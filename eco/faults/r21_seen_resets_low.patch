deliberate test bug: mbist's pin_seen resets to 0 again (release 2.1)
With the synchronizer resetting to 1, a pin held high across rst_n reads as a
rise on the first edge after the release, and a BIST run starts.
For patch -p1 at the project's root, on the patched tree that make r21-tree writes.

--- a/build/r21/tree/rtl/mbist.v
+++ b/build/r21/tree/rtl/mbist.v
@@ -70,7 +70,7 @@
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            pin_seen <= 1'b1;
+            pin_seen <= 1'b0;
         end else begin
             pin_seen <= start_pin;
         end
