# ECO on the routed release 1.1 database: scan outputs held low in operation
#
# Each scan_out pad follows its chain's last flop through a branch of
# buffers. A gate from the spare groups is put where that branch leaves the
# functional net, beside the flop, and passes the branch only while
# test_mode is high. The gate's enable taps the nearest net of test_mode's
# buffer tree. Metal changes alone: no cell is added, moved or removed.

source flow/corners.tcl
open_corners start
read_tree_timing
restore_via_resistance

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Routing capacity as in the flow's global route
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal2 0.15

global_route -start_incremental

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "[$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Single-input cells that pass a signal on, and whether they invert it
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_} $master]} {
    return inverter
  }
  return ""
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# Chain ends and pad branches
# From each pad's input we walk back through repeaters to the chain's last
# flop. The gate goes on the first net of that walk, seen from the pad, that
# has another load as well, so that only the pad's branch lies behind it.
# Where no net has, that is the flop's output.
set chain_count 6
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [$block findInst u_pad_scan_out$chain]
  if {$pad eq "NULL"} {
    error "no pad for scan_out\[$chain\]"
  }
  set pin [$pad findITerm c2p]
  set inversions 0
  set path {}
  while 1 {
    set net [$pin getNet]
    lappend path [list $net $pin $inversions]
    set driver [[driver_of $net] getInst]
    if {[[$driver getMaster] isSequential]} {
      break
    }
    set kind [repeater_kind $driver]
    if {$kind eq ""} {
      error "scan_out\[$chain\]: [$driver getName] ([[$driver getMaster] getName]) lies between the pad and a flop"
    }
    if {[llength $path] > 20} {
      error "scan_out\[$chain\]: more than 20 repeaters before a flop"
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set pin [repeater_input $driver]
  }
  set flop $driver
  set branch [lindex $path end]
  foreach step $path {
    if {[llength [input_loads [lindex $step 0]]] > 1} {
      set branch $step
      break
    }
  }
  lassign $branch branch_net branch_pin after

  # The gate gives 0, so the pad sees 0 only through an even count of
  # inverters.
  if {$after % 2} {
    error "scan_out\[$chain\]: $after inverters after the gate would hold the pad high"
  }

  # Reset must clear the pad in test mode too: the flop's Q reaches the pad
  # through an even count of inverters, and its RESET_B is on a driven net.
  set output [[driver_of $net] getMTerm]
  if {[$output getName] ne "Q"} {
    error "scan_out\[$chain\]: the pad follows [$flop getName]/[$output getName], not Q"
  }
  if {$inversions % 2} {
    error "scan_out\[$chain\]: $inversions inverters between [$flop getName] and the pad"
  }
  set reset [$flop findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    error "scan_out\[$chain\]: the chain's last flop [$flop getName] has no reset"
  }
  set reset_driver [[driver_of [$reset getNet]] getInst]
  if {[regexp {^sg13g2_tie} [[$reset_driver getMaster] getName]]} {
    error "scan_out\[$chain\]: the reset of [$flop getName] is tied off"
  }
  dict set ends $chain [dict create flop $flop net $branch_net pin $branch_pin \
    driver [[driver_of $branch_net] getInst]]
  puts "eco: scan_out\[$chain\] ends on [$flop getName], gate on [$branch_net getName] ahead of\
    [[$branch_pin getInst] getName]/[[$branch_pin getMTerm] getName], [expr {[llength $path] - 1}] repeaters to the pad"
}

# The walk must end on the flops that scan stitching put last.
set chain_list [open $layout_dir/scan_chains.txt]
while {[gets $chain_list line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    set listed($chain) ""
  } elseif {[string trim $line] ne ""} {
    set listed($chain) [string trim $line]
  }
}
close $chain_list
dict for {chain end} $ends {
  set name [[dict get $end flop] getName]
  if {![info exists listed($chain)] || $listed($chain) ne $name} {
    error "scan_out\[$chain\] follows $name, but the chain list ends on [expr {[info exists listed($chain)] ? $listed($chain) : "nothing"}]"
  }
}

# test_mode's tree
# Its buffers and delay cells carry the pin's level to the clock and reset
# bypass muxes. Any of their nets can feed a gate.
set test_mode_nets {}
set pending [list [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend test_mode_nets $net
  foreach load [input_loads $net] {
    set inst [$load getInst]
    set kind [repeater_kind $inst]
    if {$kind eq "inverter"} {
      error "test_mode's tree inverts at [$inst getName]"
    }
    if {$kind eq "buffer"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
}
puts "eco: test_mode's tree has [llength $test_mode_nets] nets"

proc nearest_tap {point} {
  global test_mode_nets
  set best ""
  set best_distance 0
  foreach net $test_mode_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isPad]} {
        continue
      }
      set d [distance [center $inst] $point]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return [list $best $best_distance]
}

# Free spares: group members whose output drives nothing
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    lappend free $inst
  }
}
puts "eco: [llength $free] free spare cells"

proc group_of {inst} {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> group
  return $group
}

proc nearest_free {master point} {
  global free
  set best ""
  set best_distance 0
  foreach inst $free {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set d [distance [center $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

proc take {inst} {
  global free
  set free [lsearch -all -inline -not -exact $free $inst]
}

# A spare's pins stay on its group's tie-low net until the ECO moves them.
# Pins that the gate needs at 0 are checked there.
proc check_tied {inst pins} {
  global block
  set low [$block findNet [group_of $inst]_low]
  set tie ""
  foreach iterm [$low getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [[[$iterm getInst] getMaster] getName]
    }
  }
  foreach pin $pins {
    if {[[$inst findITerm $pin] getNet] ne $low || $tie ne "sg13g2_tielo"} {
      error "[$inst getName]/$pin is not on a tie-low net"
    }
  }
}

# The spares and their tie-low nets are dont_touch against the repairs, and
# are released only while their pins move.
proc rewire {inst pin net} {
  global block
  [$block findNet [group_of $inst]_low] setDoNotTouch 0
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Gates
# A mux with its lower input on the tie-low is an AND of the select and the
# upper input: X = test_mode ? branch : 0. Where the nearest group's mux is
# taken, a NAND and an inverter of one group do the same.
set used_cells {}
set new_nets {}
set touched {}
set longest 0.0
foreach chain [dict keys $ends] {
  set end [dict get $ends $chain]
  set branch_net [dict get $end net]
  set branch_pin [dict get $end pin]
  set spot [center [dict get $end driver]]

  set gate_net [odb::dbNet_create $block eco_scan_out_hold_$chain]
  set mux [nearest_free sg13g2_mux2_2 $spot]
  set nand [nearest_free sg13g2_nand2_2 $spot]
  if {$mux ne "" && ($nand eq "" || [distance [center $mux] $spot] <= [distance [center $nand] $spot] + 200 * $dbu)} {
    take $mux
    check_tied $mux {A0}
    lassign [nearest_tap [center $mux]] tap to_tap
    rewire $mux S $tap
    rewire $mux A1 $branch_net
    [$mux findITerm X] connect $gate_net
    set cells [list $mux]
  } else {
    if {$nand eq ""} {
      error "scan_out\[$chain\]: no free spare NAND left"
    }
    take $nand
    set inverter ""
    foreach inst $free {
      if {[group_of $inst] eq [group_of $nand] && [[$inst getMaster] getName] eq "sg13g2_inv_4"} {
        set inverter $inst
        break
      }
    }
    if {$inverter eq ""} {
      error "scan_out\[$chain\]: [group_of $nand] has no free inverter beside its NAND"
    }
    take $inverter
    lassign [nearest_tap [center $nand]] tap to_tap
    set inner [odb::dbNet_create $block eco_scan_out_hold_${chain}_n]
    rewire $nand A $branch_net
    rewire $nand B $tap
    [$nand findITerm Y] connect $inner
    rewire $inverter A $inner
    [$inverter findITerm Y] connect $gate_net
    lappend new_nets $inner
    set cells [list $nand $inverter]
  }

  # The pad's branch moves from the functional net to the gate.
  $branch_pin disconnect
  $branch_pin connect $gate_net

  foreach inst $cells {
    set low [$block findNet [group_of $inst]_low]
    lappend touched $low
    lappend used_cells $inst
  }
  lappend new_nets $gate_net
  lappend touched $branch_net $tap

  set reach [expr {[distance [center [lindex $cells 0]] $spot] / double($dbu)}]
  set to_tap [expr {$to_tap / double($dbu)}]
  set to_load [expr {[distance [center [lindex $cells end]] [center [$branch_pin getInst]]] / double($dbu)}]
  foreach length [list $reach $to_tap] {
    if {$length > $longest} {
      set longest $length
    }
  }
  puts [format "eco: scan_out\[%d\] gated by %s (%s) %.1f um from the branch's driver, test_mode from %s %.1f um away, %.1f um on to %s" \
    $chain [join [lmap inst $cells {$inst getName}] " and "] [[[lindex $cells 0] getMaster] getName] \
    $reach [$tap getName] $to_tap $to_load [[$branch_pin getInst] getName]]
}

# Figures of the change
set groups {}
foreach inst $used_cells {
  dict incr groups [group_of $inst]
}
puts [format "eco: %d spare cells from %d groups, longest new input connection %.1f um" \
  [llength $used_cells] [dict size $groups] $longest]
dict for {group count} $groups {
  set left 0
  foreach inst $free {
    if {[group_of $inst] eq $group} {
      incr left
    }
  }
  puts "eco: $group gave $count, keeps $left free"
}

# Routing
# Every net that gained or lost a pin is routed again.
set touched [lsort -unique [concat $touched $new_nets]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net $touched {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $layout_dir/eco.congestion.rpt

detailed_route -output_drc $layout_dir/eco.drc.rpt -verbose 1
set violations 0
set report [open $layout_dir/eco.drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "eco: $violations router violations"
puts "antenna: [check_antennas -report_file $layout_dir/final.antenna.rpt] nets over the limit"

save_checkpoint final
