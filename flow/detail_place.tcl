# Detailed placement, after the scan chains are stitched

source flow/common.tcl
open_checkpoint scan_stitch
read_timing_setup $flow_sdc
set_routing_layers -signal $signal_layers

# Repair
# The stitched chains and scan_en get their buffers here, before the cells
# are legalized.
estimate_parasitics -placement
repair_design
global_connect

# SPI armed latch
# Its enable is the clock spi_select, and its driver sat by the spi_cs_n pad,
# about a millimetre away, which gave the latch's GATE pin a slow edge. The
# driver goes next to the latch, so the long wire lies ahead of it, and later
# repairs must leave the pair alone, because they moved the latch back onto a
# buffer by the pad.
set spi_arm_latch u_core.u_spi.u_slave.u_arm.u_cell
set block [ord::get_db_block]
set latch [$block findInst $spi_arm_latch]
if {$latch eq "NULL"} {
  error "no instance $spi_arm_latch"
}
proc enable_driver {latch} {
  set driver ""
  foreach iterm [[[$latch findITerm GATE] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return $driver
}

# The repairs have so far always given the enable a buffer. Where they
# don't, as with release 2.0's netlist, one is put in.
set enable_driver [enable_driver $latch]
if {$enable_driver eq "" || ![regexp {^sg13g2_buf_} [[$enable_driver getMaster] getName]]} {
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $spi_arm_latch/GATE] \
    -buffer_name spi_arm_enable -net_name spi_arm_enable
  set enable_driver [enable_driver $latch]
}
if {$enable_driver eq "" || ![regexp {^sg13g2_buf_} [[$enable_driver getMaster] getName]]} {
  error "the enable of $spi_arm_latch has no buffer of its own"
}
set enable_net [[$latch findITerm GATE] getNet]
lassign [$latch getLocation] latch_x latch_y
$enable_driver setLocation $latch_x $latch_y
$enable_driver setPlacementStatus PLACED
$enable_driver setDoNotTouch 1
$enable_net setDoNotTouch 1

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing detail_place flow

# scan_en tree
# The tree is walked from the pad through its buffers and inverters down to
# the scan enables of the flops and clock gates.
set level_nets [list [[[[ord::get_db_block] findInst u_pad_scan_en] findITerm p2c] getNet]]
set depth 0
set buffers 0
set enables 0
set widest 0
while {[llength $level_nets] > 0} {
  set next_nets {}
  foreach net $level_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      } else {
        incr enables
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level_nets $next_nets
  incr depth
}
puts "scan_en: $buffers buffers in [expr {$depth - 1}] levels to $enables pins, largest fanout $widest"

save_checkpoint detail_place
