deliberate test bug: the start synchronizer resets to 0 again (release 2.1)
pin_seen still resets to 1, but it takes the synchronizer's 0 in the first
cycles after the release, so a pin held high across rst_n rises two cycles
later and starts a BIST run.
For patch -p1 at the project's root, on the patched tree that make r21-tree writes.

--- a/build/r21/tree/rtl/hoylake_core.v
+++ b/build/r21/tree/rtl/hoylake_core.v
@@ -154,7 +154,7 @@
     // The pin counts as high through a reset, so that a level held across
     // rst_n is not taken for a rise (mbist's pin_seen does the same).
     sync2 #(
-        .RESET_VALUE (1'b1)
+        .RESET_VALUE (1'b0)
     ) u_start_sync (
         .clk   (clk),
         .rst_n (sys_rst_n),
