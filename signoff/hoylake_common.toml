# Corners, modes, macros, crossings and scan of both releases' configurations

# The views that the layout flow reads, pads included
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# Corners: the kit's, with the pad library at the same process and core supply

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
# Each configuration names the folder of its constraints.

[[mode]]
name = "func"
sdc = ["$constraints/hoylake_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/hoylake_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["$constraints/hoylake_bist.sdc"]

# SRAMs

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Clocks and ports beyond the specification's

[[timing.clock]]
name = "spi_select"
modes = ["func", "bist"]
period_ns = 200.0

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# Every output pad drives the board's 10 pF, above the pad's own Liberty limit.
[[timing.macro_pin]]
name = [
  "u_pad_spi_miso/pad",
  "u_pad_adc_bclk/pad",
  "u_pad_adc_fs/pad",
  "u_pad_host_bclk/pad",
  "u_pad_host_fs/pad",
  "u_pad_host_sd*/pad",
  "u_pad_scan_out*/pad",
  "u_pad_bist_done/pad",
  "u_pad_bist_fail/pad",
]
reason = "the board load of 10 pF lies inside the pad's delay tables (up to 15 pF) but above its max_capacitance of 2.1 pF"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.u_slave.wr_toggle", "u_core.u_spi.u_slave.rd_toggle"]
reason = "the SPI slave toggles one flag for each write and each read, and the register file takes each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_slave.wr_addr", "u_core.u_spi.u_slave.wr_data", "u_core.u_spi.u_slave.rd_addr"]
reason = "address and data are held from their toggle to the next transfer, and the register file copies them on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.rd_hold"]
reason = "the core answers a read within four core cycles of its toggle at SPI edge 8, and the slave loads the word at edge 16, eight SPI periods later"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.u_slave.u_arm.u_cell"]
reason = "the armed flag changes only while spi_cs_n is high, when the shift logic is held in reset, so it is still whenever spi_sclk runs"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "an outside pin, taken by the two-flop synchronizer u_start_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.u_slave.*"]
modes = ["func", "bist"]
reason = "the SPI slave is reset by the pad directly, because spi_sclk runs only inside a transfer, and no transfer may start until 100 ns after rst_n rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core clock domain is reset through u_rsync, which asserts at once and releases on clk"

[[allow]]
what = "latch"
names = ["u_core.u_spi.u_slave.u_arm.u_cell"]
reason = "the SPI armed flag is a kit latch, open while spi_cs_n is high, with D tied high and cleared by rst_n"

# Scan, added by the layout flow

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into six chains after global placement"
