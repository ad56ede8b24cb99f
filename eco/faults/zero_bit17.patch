deliberate test bug: bit 17 of the constant 18'd0 of least_small flipped in refgen (mutant zero_bit17)
The floor applies only with bit 25 of least set, which a non-negative least never has.
For patch -p1 at the project's root, on the patched tree that make eco-tree writes.

--- a/build/eco/tree/rtl/refgen.v
+++ b/build/eco/tree/rtl/refgen.v
@@ -189,7 +189,7 @@
 
     // V is held at 255 or more, the noise floor of the lock test. least is never negative, so
     // below 256 the floor is its low byte set to ones.
-    wire        least_small = least[25:8] == 18'd0;
+    wire        least_small = least[25:8] == 18'h20000;
     wire [25:0] level       = {least[25:8], least[7:0] | {8{least_small}}};
 
     // rnd(pb, n) = (pb >> n) + pb[n-1], and pb itself for n = 0. Shifting 2 pb brings pb[n-1]
