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
# Each via stack from a rail to a TopMetal1 strap is three cuts wide, not the
# strap's ten. At full width the stacks close 8 of the 15 Metal2 and Metal4
# tracks of every gcell under a strap, six straps cross the spine, and the
# global route overflowed there by one track (run 020). The rails carry a few
# microamperes a stack, so the extra resistance is of no account.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3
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

# TM2.bR
# Every pair of TopMetal2 shapes of the grid is measured: where one is 5 um
# wide or more and they run side by side for over 50 um, the gap must be
# 5 um or more.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set wide_limit [expr {5.0 * $dbu}]
set run_limit  [expr {50.0 * $dbu}]
set gap_limit  [expr {5.0 * $dbu}]
set faults 0
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] ax0 ay0 ax1 ay1
  set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] bx0 by0 bx1 by1
    if {max($a_width, min($bx1 - $bx0, $by1 - $by0)) < $wide_limit} {
      continue
    }
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$x_gap > 0 && $y_gap <= 0} {
      set gap $x_gap
      set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
    } elseif {$y_gap > 0 && $x_gap <= 0} {
      set gap $y_gap
      set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    } else {
      continue
    }
    if {$run > $run_limit && $gap < $gap_limit} {
      incr faults
      if {$faults <= 20} {
        puts [format "TM2.bR: gap %.2f um over %.1f um near (%.1f, %.1f)" \
          [expr {double($gap) / $dbu}] [expr {double($run) / $dbu}] \
          [expr {double($ax0) / $dbu}] [expr {double($ay0) / $dbu}]]
      }
    }
  }
}
puts "TM2.bR: $faults faults among $count TopMetal2 shapes of the grid"
if {$faults > 0} {
  error "the power grid breaks TM2.bR"
}

save_checkpoint pdn
