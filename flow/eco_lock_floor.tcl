# ECO on the routed release 1.0 database: noise floor of the lock test
#
# refgen reads V as max(least, 255) at step 17, where it loads both operands
# of V^2. least is never negative, so the floor is the low byte of least set
# to ones whenever bits 25 to 8 are all zero. The logic is built from the
# spare groups by metal changes alone: no cell is added, moved or removed.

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

# The incremental global route follows every change to the netlist from here.
global_route -start_incremental

# ECO point
set least {}
foreach inst [$block getInsts] {
  if {[regexp {u_refgen\.least\\\[([0-9]+)\\\]} [$inst getName] -> bit]} {
    dict set least $bit $inst
  }
}
if {[dict size $least] != 26} {
  error "found [dict size $least] of the 26 least flops"
}
foreach bit [dict keys $least] {
  set signal(b$bit) [[[dict get $least $bit] findITerm Q] getNet]
}

# Registers that an instance's outputs reach through logic
proc reached_registers {inst {depth 0}} {
  set registers {}
  if {$depth > 8} {
    error "[$inst getName]: more than eight levels of logic to a register"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[[$next getMaster] isSequential]} {
        lappend registers $next
      } else {
        set registers [concat $registers [reached_registers $next [expr {$depth + 1}]]]
      }
    }
  }
  return [lsort -unique $registers]
}

# Loads that read least as V
# Synthesis holds least with a multiplexer from its own output, and that
# load must keep reading least, or the register would load the floor. A
# scan data input keeps the flop's own output too, so the chains stay as
# stitched. Every other load leads to wide_a and wide_b alone.
set least_flops [dict values $least]
foreach bit {0 1 2 3 4 5 6 7} {
  set readers($bit) {}
  set holds 0
  foreach iterm [$signal(b$bit) getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set reached [reached_registers [$iterm getInst]]
    set into_least 0
    foreach register $reached {
      if {[lsearch -exact $least_flops $register] >= 0} {
        incr into_least
      }
    }
    if {$into_least == 0} {
      lappend readers($bit) $iterm
    } elseif {$into_least == [llength $reached]} {
      incr holds
    } else {
      error "[[$iterm getInst] getName] feeds least and other registers, which metal alone cannot split"
    }
  }
  if {[llength $readers($bit)] == 0 || $holds != 1} {
    error "least\[$bit\] has [llength $readers($bit)] readers and $holds hold loads"
  }
}

# Logic
# Pairs of upper bits give zero flags, and a tree of NOR and NAND gates
# joins them into small = (least[25:8] == 0). Each level bit is then
# least[i] | small.
set gates {}
for {set pair 0} {$pair < 9} {incr pair} {
  lappend gates [list zero$pair nor [list b[expr {8 + 2 * $pair}] b[expr {9 + 2 * $pair}]]]
}
for {set quad 0} {$quad < 4} {incr quad} {
  lappend gates [list any$quad nand [list zero[expr {2 * $quad}] zero[expr {2 * $quad + 1}]]]
}
lappend gates {none0 nor {any0 any1}}
lappend gates {none1 nor {any2 any3}}
lappend gates {middle nand {none0 none1}}
lappend gates {top inv {zero8}}
lappend gates {small nor {middle top}}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend gates [list level$bit or [list b$bit small]]
}

# Spare cells for each kind of gate, with the pins that take each input. An
# XNOR with one input on its group's tie-low is an inverter, and a mux whose
# select and upper input are both a gives a | b.
set forms {
  nor  {{sg13g2_nor2_2 {A B} Y} {sg13g2_a21oi_2 {{A1 A2} B1} Y}}
  nand {{sg13g2_nand2_2 {A B} Y} {sg13g2_o21ai_1 {{A1 A2} B1} Y}}
  inv  {{sg13g2_inv_4 {A} Y} {sg13g2_xnor2_1 {A} Y B}}
  or   {{sg13g2_mux2_2 {{S A1} A0} X}}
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Nearest free spare of the given masters to a point, within a reach in um
proc take_spare {masters point {reach 0}} {
  global free dbu
  set best ""
  set best_distance 0
  foreach inst $free {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$reach > 0 && $distance > $reach * $dbu} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set free [lsearch -all -inline -not -exact $free $best]
  }
  return $best
}

# Gates are placed in order, each on the nearest fitting spare to the middle
# of its drivers and, for the level bits, of the loads as well. An OR takes
# a mux within the spare groups' reach, else a NOR and an inverter, which
# every group holds.
set or_reach 200.0
set location {}
foreach bit [dict keys $least] {
  dict set location b$bit [center [dict get $least $bit]]
}
set used_cells {}
set new_nets {}

proc driver_point {names} {
  global location
  set points {}
  foreach name $names {
    lappend points [dict get $location $name]
  }
  return [mean_point $points]
}

proc build_gate {name kind inputs point {reach 0}} {
  global forms block signal location used_cells new_nets
  set masters {}
  foreach form [dict get $forms $kind] {
    lappend masters [lindex $form 0]
  }
  set inst [take_spare $masters $point $reach]
  if {$inst eq ""} {
    return ""
  }
  # The spares and their tie-low nets are dont_touch against the repairs.
  # Only the cell that takes logic and, while its pins move, its tie-low net
  # are released.
  regexp {^(spare_[0-9]+)_} [$inst getName] -> group
  set low [$block findNet ${group}_low]
  $inst setDoNotTouch 0
  $low setDoNotTouch 0
  set master [[$inst getMaster] getName]
  set tied {}
  foreach form [dict get $forms $kind] {
    if {[lindex $form 0] eq $master} {
      lassign $form - pin_groups output tied
    }
  }

  # A pin that the form needs at 0 must still be on the group's tie-low.
  set tie_driver ""
  foreach iterm [$low getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_driver [[[$iterm getInst] getMaster] getName]
    }
  }
  foreach pin $tied {
    if {[[$inst findITerm $pin] getNet] ne $low || $tie_driver ne "sg13g2_tielo"} {
      error "[$inst getName]/$pin is not on a tie-low net"
    }
  }
  foreach pins $pin_groups input $inputs {
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $signal($input)
    }
  }
  $low setDoNotTouch 1
  set net [odb::dbNet_create $block eco_floor_$name]
  [$inst findITerm $output] connect $net
  set signal($name) $net
  dict set location $name [center $inst]
  lappend used_cells $inst
  lappend new_nets $net
  return $inst
}

foreach gate $gates {
  lassign $gate name kind inputs
  set points [list [driver_point $inputs]]
  if {[regexp {^level([0-9])$} $name -> bit]} {
    foreach iterm $readers($bit) {
      lappend points [center [$iterm getInst]]
    }
  }
  set point [mean_point $points]
  if {$kind eq "or"} {
    set inst [build_gate $name $kind $inputs $point $or_reach]
  } else {
    set inst [build_gate $name $kind $inputs $point]
  }
  if {$inst eq "" && $kind eq "or"} {
    set inst [build_gate ${name}_n nor $inputs $point]
    if {$inst ne ""} {
      set inst [build_gate $name inv [list ${name}_n] $point]
    }
  }
  if {$inst eq ""} {
    error "no free spare left for $name ($kind)"
  }
}

# Readers move to the level bits
foreach bit {0 1 2 3 4 5 6 7} {
  foreach iterm $readers($bit) {
    $iterm disconnect
    $iterm connect $signal(level$bit)
  }
}

# Figures of the change
set groups {}
set farthest 0.0
foreach inst $used_cells {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> group
  if {[lsearch -exact $groups $group] < 0} {
    lappend groups $group
  }
}
foreach gate $gates {
  set name [lindex $gate 0]
  if {![info exists signal($name)]} {
    continue
  }
  lassign [dict get $location $name] x y
  foreach input [lindex $gate 2] {
    lassign [dict get $location $input] x0 y0
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance > $farthest} {
      set farthest $distance
    }
  }
}
puts [format "eco: %d spare cells from %d groups, longest connection %.1f um" \
  [llength $used_cells] [llength $groups] $farthest]
foreach inst $used_cells {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getNet] getName]
    }
  }
  puts "eco: [$inst getName] [[$inst getMaster] getName] drives $output"
}

# Routing
# Every net that gained or lost a pin is routed again: old wires of the
# least bits and of the tie-low nets still reach pins that changed nets.
set touched $new_nets
foreach bit [dict keys $least] {
  lappend touched $signal(b$bit)
}
foreach inst $used_cells {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> group
  set low [$block findNet ${group}_low]
  if {$low ne "NULL" && [lsearch -exact $touched $low] < 0} {
    lappend touched $low
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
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
