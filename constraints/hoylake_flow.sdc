# Constraints for placement, clock tree and repair
set core_period 9.434

source [file join [file dirname [info script]] hoylake_common.sdc]
source [file join [file dirname [info script]] hoylake_interfaces.sdc]

# Test pins
# test_mode and scan_en stay free here, so that placement and repair see the
# functional and the shift paths together and the chains get hold repair. The
# sign-off modes hold both pins by case analysis.
set_input_delay -clock clk -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay -clock clk -min 0.0 [get_ports {test_mode scan_en}]

# With test_mode free the SPI flops see both clocks through the clock mux,
# which passes only one of them at a time. We cut the paths between the two
# here, because a path delay limit would override clock groups. The SPI flops
# on clk still time the handshakes in one core period, and the sign-off modes
# bound the real crossings.
set_false_path -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_clocks spi_sclk]

# Scan chains
# The flow runs at the functional period, so the chain ends get no outside
# budget here. The shift mode holds them to theirs at 20 MHz.
set_input_delay -clock clk -max 0.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
