--- a/constraints/hoylake_func.sdc
+++ b/constraints/hoylake_func.sdc
@@ -10,9 +10,8 @@
 source [file join [file dirname [info script]] hoylake_interfaces.sdc]
 
 # Scan pins
-# With scan_en low every flop ignores its scan input and the tester reads no
-# scan output, so we only bound the chains' ends to one core period.
+# With scan_en low every flop ignores its scan input, so we only bound the
+# chains' starts to one core period. The scan outputs need no constraint
+# here: with test_mode at 0 the gate at each chain's end holds its pad at 0.
 set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
-set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
 set_false_path -hold -from [get_ports {scan_in[*]}]
-set_false_path -hold -to [get_ports {scan_out[*]}]
