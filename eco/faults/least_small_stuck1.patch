deliberate test bug: least_small stuck at 1 in refgen (mutant least_small_stuck1)
The low byte of V is always all ones, also above the floor (502 becomes 511 at 10 Hz).
For patch -p1 at the project's root, on the patched tree that make eco-tree writes.

--- a/build/eco/tree/rtl/refgen.v
+++ b/build/eco/tree/rtl/refgen.v
@@ -189,7 +189,7 @@
 
     // V is held at 255 or more, the noise floor of the lock test. least is never negative, so
     // below 256 the floor is its low byte set to ones.
-    wire        least_small = least[25:8] == 18'd0;
+    wire        least_small = 1'b1;
     wire [25:0] level       = {least[25:8], least[7:0] | {8{least_small}}};
 
     // rnd(pb, n) = (pb >> n) + pb[n-1], and pb itself for n = 0. Shifting 2 pb brings pb[n-1]
