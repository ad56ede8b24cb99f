# Scan chains: six balanced chains, stitched by location after global placement

source flow/common.tcl
open_checkpoint global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pad_net {pad pin} {
  set net [[[ord::get_db_block] findInst $pad] findITerm $pin]
  return [$net getNet]
}

# Removes buffers and inverters left driving nothing, back along their inputs
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|tie)} $master]} {
      return
    }
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops"
}

# Splits a list into parts whose sizes differ by one at most
proc split_even {items parts} {
  set result {}
  set count [llength $items]
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set size [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
    lappend result [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set reset_first [expr {[info exists ::env(SCAN_RESET_FIRST)] && $::env(SCAN_RESET_FIRST) ne "" && $::env(SCAN_RESET_FIRST) ne "0"}]
set reset_flops {u_core.u_rsync.stage2* u_core.u_rsync.* u_core.u_rctl.*}

# Chain order
# The die is cut into one band per chain, west to east, with equal flop
# counts. Each band is cut again into an even number of strips, which the
# chain runs up and down in turn, so it starts and ends on the south side next
# to the scan pads.
set bands [split_even [lsort -integer -index 1 $flops] $scan_chains]
set chains {}
foreach band $bands {
  set order {}
  set strip_index 0
  foreach strip [split_even [lsort -integer -index 1 $band] $scan_strips] {
    if {$strip_index % 2 == 0} {
      set strip [lsort -integer -index 2 $strip]
    } else {
      set strip [lsort -integer -decreasing -index 2 $strip]
    }
    foreach entry $strip {
      lappend order [lindex $entry 0]
    }
    incr strip_index
  }

  # A chain must not end on a synchronizer, whose first stage would then
  # drive the scan output as well. It must also end on a flop that the reset
  # clears, so that scan_out is low while rst_n is low. A flop without a
  # reset has its RESET_B on a tie cell.
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set candidate [lindex $order $index]
    if {![string match $sync_first_stage [$candidate getName]] && [has_reset $candidate]} {
      break
    }
  }
  if {$index < 0} {
    error "a scan chain holds no flop that can end it"
  }
  if {$index != $last} {
    set moved [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $moved]]
  }

  # Reset flops first
  # With test_mode low the reset synchronizer and the datapath hold flop
  # reset the chip, and with scan_en high they take scan data. The SPI
  # slave's flops are held in reset there while spi_cs_n is high, so a reset
  # flop behind them in its chain could only be loaded with 0, which clears
  # every chain. From release 2.0 (SCAN_RESET_FIRST) the reset flops head
  # their chains, the synchronizer's output stage ahead of its first stage,
  # so that the stage that drives the reset is the first to take a new bit.
  if {$reset_first} {
    set heads {}
    foreach pattern $reset_flops {
      foreach inst $order {
        if {[string match $pattern [$inst getName]] && [lsearch -exact $heads $inst] < 0} {
          lappend heads $inst
        }
      }
    }
    set rest {}
    foreach inst $order {
      if {[lsearch -exact $heads $inst] < 0} {
        lappend rest $inst
      }
    }
    set order [concat $heads $rest]
  }
  lappend chains $order
}

# Scan outputs held low in operation
# From release 2.0 each chain ends on an AND gate with test_mode, beside its
# last flop, so that scan_out stays at 0 whenever test_mode is low.
set scan_out_gate [expr {[info exists ::env(SCAN_OUT_GATE)] && $::env(SCAN_OUT_GATE) eq "test_mode"}]
set test_mode_net [pad_net u_pad_test_mode p2c]

proc hold_scan_out {chain_index flop chain_net} {
  global block test_mode_net
  set master [[ord::get_db] findMaster sg13g2_and2_1]
  set gate [odb::dbInst_create $block $master u_scan_out_hold$chain_index]
  set net [odb::dbNet_create $block scan_out_held$chain_index]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $net
  lassign [$flop getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $net
}

# Stitch
set report [open $layout_dir/scan_chains.txt w]
set chain_index 0
foreach order $chains {
  set previous [pad_net u_pad_scan_in$chain_index p2c]
  if {$previous eq "NULL"} {
    error "scan_in$chain_index has no net"
  }
  puts $report "chain $chain_index [llength $order] scan_in\[$chain_index\] scan_out\[$chain_index\]"
  foreach inst $order {
    set scd [$inst findITerm SCD]
    set old [$scd getNet]
    $scd disconnect
    remove_dangling $old
    $scd connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    puts $report "  [$inst getName]"
  }
  set out [[$block findInst u_pad_scan_out$chain_index] findITerm c2p]
  set old [$out getNet]
  $out disconnect
  remove_dangling $old
  if {$scan_out_gate} {
    set previous [hold_scan_out $chain_index $inst $previous]
  }
  $out connect $previous
  incr chain_index
}
close $report

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
puts "scan: $flop_count flops in $scan_chains chains of [join $lengths {, }]"

# scan_en tree
# The repairs of global placement buffer scan_en like any other net, into
# chains some forty cells deep. The tree is taken down to its pins and built
# again from clusters of nearby pins, each driven by one buffer, so it is as
# shallow as the fanout limit allows.
set root [pad_net u_pad_scan_en p2c]
set sinks {}
set tree_cells {}
set level_nets [list $root]
while {[llength $level_nets] > 0} {
  set next_nets {}
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend tree_cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  set level_nets $next_nets
}

# An inverter pair of the old tree keeps the polarity, but a pin behind an
# odd number of inverters would not, so that case stops the run.
foreach sink $sinks {
  set inverters 0
  set net [$sink getNet]
  while {$net ne $root} {
    set driver_inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_inst [$iterm getInst]
      }
    }
    if {[string match sg13g2_inv_* [[$driver_inst getMaster] getName]]} {
      incr inverters
    }
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$inverters % 2} {
    error "scan_en reaches [[$sink getInst] getName] inverted"
  }
}

foreach sink $sinks {
  $sink disconnect
}
foreach inst $tree_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits pins into groups of at most fanout pins, cutting along the longer
# side of their bounding box each time. The cut falls on a whole number of
# groups, so all groups but one are full.
proc cluster {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lappend xs [lindex $pin 1]
    lappend ys [lindex $pin 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set pins [lsort -integer -index $index $pins]
  set groups [expr {([llength $pins] + $fanout - 1) / $fanout}]
  set half [expr {($groups + 1) / 2 * $fanout}]
  return [concat [cluster [lrange $pins 0 [expr {$half - 1}]] $fanout] \
                 [cluster [lrange $pins $half end] $fanout]]
}

set pins {}
foreach sink $sinks {
  lappend pins [concat [list $sink] [iterm_location $sink]]
}
set level 0
set built 0
while {[llength $pins] > $scan_enable_fanout} {
  set master [[ord::get_db] findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
  set next_pins {}
  foreach group [cluster $pins $scan_enable_fanout] {
    set x 0
    set y 0
    foreach pin $group {
      incr x [lindex $pin 1]
      incr y [lindex $pin 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]

    # The buffer goes to the pin nearest the middle of its group, because the
    # middle itself can fall inside an SRAM.
    set nearest ""
    foreach pin $group {
      set distance [expr {abs([lindex $pin 1] - $x) + abs([lindex $pin 2] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set near_x [lindex $pin 1]
        set near_y [lindex $pin 2]
      }
    }
    set x $near_x
    set y $near_y
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$built"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$built"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    foreach pin $group {
      [lindex $pin 0] connect $net
    }
    lappend next_pins [list $input $x $y]
    incr built
  }
  set pins $next_pins
  incr level
}
foreach pin $pins {
  [lindex $pin 0] connect $root
}
puts "scan_en: [llength $tree_cells] buffers of the placement repairs replaced by $built in $level levels to [llength $sinks] pins"

global_connect
save_checkpoint scan_stitch
