# SPI and serial port constraints, shared by the functional modes and the flow

# SPI clock
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.28 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# SPI port
set_input_delay -clock spi_sclk -max 45.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# SPI armed flag
# The armed flag is a latch that is open while spi_cs_n is high. We clock it
# on its own enable pin, with the least high time of spi_cs_n (100 ns), so that
# the timer and the crossing check see it as a domain of its own.
create_clock -name spi_select -period 200.0 -waveform {0.0 100.0} [get_pins u_core.u_spi.u_slave.u_arm.u_cell/GATE]
set_clock_uncertainty -setup 0.28 [get_clocks spi_select]
set_clock_uncertainty -hold 0.05 [get_clocks spi_select]

# The flag changes only while the shift logic is held in reset, and is still
# whenever spi_sclk runs. We bound its paths like the other crossings.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_select]
set_false_path -hold -from [get_clocks spi_select]

# SPI to core crossings
# spi_sclk and clk have no fixed phase. The write and read requests cross as
# toggles through two-flop synchronizers, and the words that they qualify stay
# still for several periods of the slower clock, so we bound every crossing to
# one core period with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# Bit clocks
# Each is a register of the core clock domain behind its output pad, high for
# 13 core periods and low for 12.
set bit_period [expr {25 * $core_period}]
create_generated_clock -name adc_bclk -source [get_ports clk] -master_clock clk -edges {1 27 51} [get_ports adc_bclk]
create_generated_clock -name host_bclk -source [get_ports clk] -master_clock clk -edges {1 27 51} [get_ports host_bclk]
set_clock_uncertainty -setup 0.28 [get_clocks {adc_bclk host_bclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {adc_bclk host_bclk}]

# ADC and reference ports
set receive_ports [get_ports {adc_sd[*] ref_sd}]
set_input_delay -clock adc_bclk -max [expr {0.45 * $bit_period}] $receive_ports
set_input_delay -clock adc_bclk -min 0.0 $receive_ports

# The receivers load on the 13th core edge after the bit clock rises, the edge
# that lowers it, because the frame timer raises its capture strobe only in
# phase 12. Its assertions check that in every simulation. Hold stays on the
# rising edge.
set_multicycle_path 13 -setup -end -from $receive_ports -to [get_clocks clk]
set_multicycle_path 12 -hold -end -from $receive_ports -to [get_clocks clk]

# Frame sync and transmit ports
# The far end samples on the falling edge of the bit clock, as the chip does.
set_output_delay -clock adc_bclk -clock_fall -max [expr {0.40 * $bit_period}] [get_ports adc_fs]
set_output_delay -clock adc_bclk -clock_fall -min 0.0 [get_ports adc_fs]
set_output_delay -clock host_bclk -clock_fall -max [expr {0.40 * $bit_period}] [get_ports {host_fs host_sd[*]}]
set_output_delay -clock host_bclk -clock_fall -min 0.0 [get_ports {host_fs host_sd[*]}]

# Frame sync and transmit data change only on the core edge that raises the
# bit clock, because the frame timer raises its launch strobe only in phase 24.
# That edge is 13 core periods ahead of the falling edge, and the next change
# comes 12 core periods after it, so hold moves to that next rising edge.
set transmit_ports [get_ports {adc_fs host_fs host_sd[*]}]
set_multicycle_path 13 -setup -start -from [get_clocks clk] -to $transmit_ports
set_multicycle_path 24 -hold -start -from [get_clocks clk] -to $transmit_ports
