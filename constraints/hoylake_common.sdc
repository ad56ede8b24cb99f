# Constraints of every mode, after the mode file has set core_period

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.28 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Pads and board
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# Reset
# rst_n has no fixed phase to any clock and is released through the reset
# synchronizer, so we bound it to one core period with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# BIST pins
# bist_start is taken by a two-flop synchronizer in the core clock domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# bist_done and bist_fail are levels that hold from the end of a run to the
# next start, and are read at any time. We bound them to one core period.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
set_false_path -hold -to [get_ports {bist_done bist_fail}]
