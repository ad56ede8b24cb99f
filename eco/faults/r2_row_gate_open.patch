deliberate test bug: the u rows' clock gate of every lane tied open (release 2.0)
The rows still load only on u_take, so nothing changes at the pins, and only the
gate-duty check can see the gate pass a pulse in every lane cycle.
For patch -p1 at the project's root.

--- a/release2/rtl/rls_lane.v
+++ b/release2/rtl/rls_lane.v
@@ -98,7 +98,7 @@
 
     clock_gate u_gate_u_rows (
         .clk_in  (lane_clk),
-        .enable  (u_take | ~rst_n),
+        .enable  (1'b1),
         .test_en (scan_en),
         .clk_out (u_rows_clk)
     );
