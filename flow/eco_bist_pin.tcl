# ECO on the routed release 2.0 database: the bist_start pin counts as high
# through a reset
#
# The start synchronizer's two flops and mbist's pin_seen now reset to 1.
# The kit's flops reset to 0 only, so each of the three keeps its reset and
# holds the register's complement, as synthesis maps such a register: the
# first stage takes the pin through an inverter from the spare groups, and
# the loads that read a register's value move from Q to Q_N. Loads that want
# the complement stay on Q: the next flop of the three and the scan chain,
# which shifts what the flop holds. Metal changes alone: no cell is added,
# moved or removed.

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

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Flops, in the order of the data path
set registers {u_core.u_start_sync.stage1 u_core.u_start_sync.stage2 u_core.u_mbist.pin_seen}
set flops {}
foreach register $registers {
  set inst [$block findInst "$register\$_DFF_PN0_"]
  if {$inst eq "NULL"} {
    error "no flop $register\$_DFF_PN0_ in the database"
  }
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_sdfrbp_1"} {
    error "$register is a $master, not a scan flop with Q_N"
  }
  lappend flops $inst
}
lassign $flops first second seen

# The complement's readers
# A load wants the complement if it is the data pin of the next flop of the
# three, or a scan input reached through repeaters only.
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isSequential] && $pin eq "SCD"} {
      continue
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL" && [scan_only [$output getNet]]} {
        continue
      }
    }
    return 0
  }
  return 1
}

proc wants_complement {iterm} {
  global flops
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "D" && [lsearch -exact $flops $inst] >= 0} {
    return 1
  }
  if {[[$inst getMaster] isSequential] && $pin eq "SCD"} {
    return 1
  }
  if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    set output [$inst findITerm X]
    return [expr {[$output getNet] ne "NULL" && [scan_only [$output getNet]]}]
  }
  return 0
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

set touched {}
set moved 0

# First stage: the pin through a spare inverter
set d_pin [$first findITerm D]
set pin_net [$d_pin getNet]
set spot [center $first]
set inverter ""
foreach inst $free {
  if {[[$inst getMaster] getName] ne "sg13g2_inv_4"} {
    continue
  }
  if {$inverter eq "" || [distance [center $inst] $spot] < [distance [center $inverter] $spot]} {
    set inverter $inst
  }
}
if {$inverter eq ""} {
  error "no free spare inverter"
}
set low [$block findNet [group_of $inverter]_low]
if {[[$inverter findITerm A] getNet] ne $low} {
  error "[$inverter getName]/A is not on its group's tie-low net"
}
set inverted_net [odb::dbNet_create $block eco_bist_pin_inverted]
rewire $inverter A $pin_net
[$inverter findITerm Y] connect $inverted_net
$d_pin disconnect
$d_pin connect $inverted_net
lappend touched $pin_net $inverted_net $low
puts [format "eco: %s (%s, %s) inverts %s for %s, %.1f um away" \
  [$inverter getName] [[$inverter getMaster] getName] [group_of $inverter] [$pin_net getName] \
  [$first getName] [expr {[distance [center $inverter] $spot] / double($dbu)}]]

# Loads from Q to Q_N
# What reads a register's value moves to Q_N, and what read Q_N before, the
# complement, moves to Q.
foreach flop $flops {
  set q [$flop findITerm Q]
  set q_n [$flop findITerm Q_N]
  set q_net [$q getNet]
  set q_n_net [$q_n getNet]
  if {$q_n_net eq "NULL"} {
    set q_n_net [odb::dbNet_create $block eco_bist_pin_[lindex [split [$flop getName] .] end]]
    $q_n connect $q_n_net
  }
  set to_q_n {}
  set to_q {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && ![wants_complement $iterm]} {
      lappend to_q_n $iterm
    }
  }
  foreach iterm [$q_n_net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[wants_complement $iterm]} {
        error "[pin_name $iterm] reads the complement of [$flop getName] and would get its value"
      }
      lappend to_q $iterm
    }
  }
  foreach iterm $to_q_n {
    $iterm disconnect
    $iterm connect $q_n_net
    puts "eco: [pin_name $iterm] from Q to Q_N of [$flop getName]"
  }
  foreach iterm $to_q {
    $iterm disconnect
    $iterm connect $q_net
    puts "eco: [pin_name $iterm] from Q_N to Q of [$flop getName]"
  }
  incr moved [expr {[llength $to_q_n] + [llength $to_q]}]
  if {[llength $to_q_n] + [llength $to_q] > 0} {
    lappend touched $q_net $q_n_net
  }
}

# Names
# Each flop takes the name that synthesis gives a register with reset
# value 1, which the scan capture map reads as a held complement.
foreach flop $flops register $registers {
  $flop rename "$register\$_DFF_PN1_"
}
puts "eco: [llength $flops] flops hold their complement, $moved loads moved"

# The chain list of release 2.0 with the new names
set source [open $layout_dir/scan_chains.release_2_0.txt]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
foreach register $registers {
  set index [lsearch -exact $lines "  $register\$_DFF_PN0_"]
  if {$index < 0 || [lsearch -exact -start [expr {$index + 1}] $lines "  $register\$_DFF_PN0_"] >= 0} {
    error "$register is not listed once in the chains"
  }
  lset lines $index "  $register\$_DFF_PN1_"
}
set target [open $layout_dir/scan_chains.txt w]
puts $target [join $lines "\n"]
close $target

# Routing
# Every net that gained or lost a pin is routed again.
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
$low setDoNotTouch 1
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
if {$violations > 0} {
  error "the router left $violations violations"
}
puts "antenna: [check_antennas -report_file $layout_dir/final.antenna.rpt] nets over the limit"

save_checkpoint final
