deliberate test bug: level[7] stuck at 1 in refgen (mutant level7_stuck1)
V above the floor rises by 128 where its bit 7 is clear.
For patch -p1 at the project's root, on the patched tree that make eco-tree writes.

--- a/build/eco/tree/rtl/refgen.v
+++ b/build/eco/tree/rtl/refgen.v
@@ -190,7 +190,7 @@
     // V is held at 255 or more, the noise floor of the lock test. least is never negative, so
     // below 256 the floor is its low byte set to ones.
     wire        least_small = least[25:8] == 18'd0;
-    wire [25:0] level       = {least[25:8], least[7:0] | {8{least_small}}};
+    wire [25:0] level       = {least[25:8], 1'b1, least[6:0] | {7{least_small}}};
 
     // rnd(pb, n) = (pb >> n) + pb[n-1], and pb itself for n = 0. Shifting 2 pb brings pb[n-1]
     // down to bit 0, which goes to the next adder as a carry so that no incrementer is needed.
