# Power grid: core ring, rails, straps and the SRAM grids

source flow/common.tcl
open_checkpoint scan_swap

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 wires 5 um and wider that run side by side for over 50 um need
# 5 um between them (TM2.bR). The ring keeps that spacing, and the TopMetal2
# straps stay below 5 um wide and start well clear of the ring.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -offset $tm2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Metal5
# straps across each macro pick them up, and the TopMetal1 straps of the
# core grid above take them on. VDD! is only a band of 39 um (1P) or 47 um
# (2P) on the pin side, with VDDARRAY! beyond it. A 40 um pitch from 10 um
# puts a VDD strap across that band in both R0 and MX.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -starts_with POWER -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
  -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_checkpoint pdn
