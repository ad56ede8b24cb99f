deliberate test bug: scan_out[0]'s gate takes scan_en in place of test_mode
Its select is on the scan_en pad's net, so scan_out[0] follows its chain whenever scan_en is high, and is 0 in capture.
For patch -p1 at the project's root.

--- a/flow/eco_scan_out_hold.tcl
+++ b/flow/eco_scan_out_hold.tcl
@@ -306,6 +306,9 @@
     take $mux
     check_tied $mux {A0}
     lassign [nearest_tap [center $mux]] tap to_tap
+    if {$chain == 0} {
+      set tap [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
+    }
     rewire $mux S $tap
     rewire $mux A1 $branch_net
     [$mux findITerm X] connect $gate_net
