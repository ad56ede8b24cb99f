# Scan shift mode at 20 MHz
set core_period 50.0

# Test pins
# test_mode clocks the SPI domain from clk and bypasses the reset
# synchronizer, and scan_en puts every flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds spi_cs_n low while shifting, which keeps the armed latch
# closed. The SPI shift logic ignores spi_cs_n in test mode.
set_case_analysis 0 [get_ports spi_cs_n]

source [file join [file dirname [info script]] hoylake_common.sdc]

# Scan chains
set_input_delay -clock clk -max 20.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 20.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# Functional pins
# While shifting only the chains are observed and the tester masks the
# functional pins, so we only bound their paths to one shift period.
set functional_inputs [get_ports {spi_mosi adc_sd[*] ref_sd}]
set functional_outputs [get_ports {spi_miso adc_bclk adc_fs host_bclk host_fs host_sd[*]}]
set_max_delay $core_period -ignore_clock_latency -from $functional_inputs
set_max_delay $core_period -ignore_clock_latency -to $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
