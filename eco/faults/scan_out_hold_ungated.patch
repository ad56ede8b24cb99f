deliberate test bug: scan_out[4] left ungated by the ECO (chain 4's pad still follows its last flop)
The ECO builds five gates, so scan_out[4] toggles in operation as in release 1.1.
For patch -p1 at the project's root.

--- a/flow/eco_scan_out_hold.tcl
+++ b/flow/eco_scan_out_hold.tcl
@@ -294,6 +294,9 @@
 set touched {}
 set longest 0.0
 foreach chain [dict keys $ends] {
+  if {$chain == 4} {
+    continue
+  }
   set end [dict get $ends $chain]
   set branch_net [dict get $end net]
   set branch_pin [dict get $end pin]
