# Hoylake-ARF release 3.0: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# about 31,000 cells planned; synthesis settings alone move the count by half
cells = 62000

[limits]
# 2% per rail at 1.25 times the workload's power; static drop is linear in current
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 9.434
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "adc_bclk"
modes = ["func", "bist"]
period_ns = 235.85
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "host_bclk"
modes = ["func", "bist"]
period_ns = 235.85
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.28]

# Ports by interface

[[timing.port]]
name = ["adc_sd*", "ref_sd"]
modes = ["func", "bist"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["adc_fs", "host_fs", "host_sd*"]
modes = ["func", "bist"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 40.0]

# board load on every output pad
[[timing.port]]
name = "*"
load_ff = 10000

# Throughput and latency, from the workload bench's FIGURE lines

[[goal]]
figure = "update_budget_cycles"
value = "bench_update_cycles - 512.0 / bench_lanes"
max = 72

[[goal]]
figure = "bench_frame_cycles"
max = 6625

[[goal]]
figure = "bench_latency_frames"
max = 11

# Outline fixed at RTL freeze: die 3,265.92 um square, core 2,540.16 um square (the row-grid square nearest to 53%)
[[goal]]
figure = "die_area_um2"
min = 10666233
max = 10666234
