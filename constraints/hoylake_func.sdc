# Functional mode
set core_period 9.434

# Test pins
# The board ties both test pins low in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hoylake_common.sdc]
source [file join [file dirname [info script]] hoylake_interfaces.sdc]

# Scan pins
# With scan_en low every flop ignores its scan input and the tester reads no
# scan output, so we only bound the chains' ends to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
