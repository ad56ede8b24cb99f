Release 1.2 bench: scan_out held low in operation (diff -ruN a/tb b/tb, release 1.1's patched tree against its edited copy)

diff -ruN a/tb/hoylake_tb.sv b/tb/hoylake_tb.sv
--- a/tb/hoylake_tb.sv
+++ b/tb/hoylake_tb.sv
@@ -512,6 +512,26 @@
   `include "run_resets.svh"
   `include "run_restarts.svh"
 
+  // Scan outputs in operation
+
+  // From the first assertion of rst_n on, every scan_out bit must be 0
+  // whenever test_mode and scan_en are both low. As in the monitor's reset
+  // check, the value is judged a moment after each change, so that a reset
+  // edge and the outputs it clears are seen together.
+  bit scan_armed = 0;
+  int scan_reports = 0;
+
+  always @(negedge rst_n)
+    scan_armed = 1;
+
+  always @(negedge rst_n or scan_out or test_mode or scan_en) begin
+    #(0.001);
+    if (scan_armed && test_mode === 1'b0 && scan_en === 1'b0 && scan_out !== 6'b000000 && scan_reports < 5) begin
+      scan_reports++;
+      fail($sformatf("scan_out is %b with test_mode and scan_en low", scan_out));
+    end
+  end
+
   // Watchdog and end of run
 
   task automatic arm_watchdog(int frames);
