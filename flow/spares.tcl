# Spare cell groups, after detailed placement and before the clock tree

source flow/common.tcl
open_checkpoint detail_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Group contents
# Each group has gates from which a metal change can build small logic. It
# holds no flop, because a flop under dont_touch stops the tree builder and a
# free one would be optimized away or joined to a clock.
set spare_cells {
  sg13g2_inv_4 sg13g2_inv_4 sg13g2_buf_4 sg13g2_nand2_2 sg13g2_nand2_2
  sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2
  sg13g2_xnor2_1
}
set spare_tie sg13g2_tielo

# Every standard cell must have a group within this Manhattan distance. The
# grid pitch leaves room for groups pushed aside by macros, and coverage is
# built to a shorter reach for the cells that the tree and repairs add later.
set spare_reach 200.0
set spare_cover 190.0
set spare_pitch 180.0

# Macros and their halos
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set group_count 0
set group_centers {}

proc add_group {x y} {
  global block spare_cells spare_tie group_count
  set name spare_$group_count
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${name}_tie]
  set net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L_LO] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set members [list $tie]
  set offset [[$tie getMaster] getWidth]
  set index 0
  foreach cell $spare_cells {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master ${name}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    lappend members $inst
    incr index
  }
  incr group_count
  return $members
}

# Grid of groups
# Points inside a macro or its halo are left out here, and the cells that
# they would have served get groups of their own below.
set new_cells {}
set pitch [expr {round($spare_pitch * $dbu)}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {![in_keepout $x $y]} {
      set new_cells [concat $new_cells [add_group $x $y]]
    }
  }
}
puts "spares: $group_count groups on a [format %.0f $spare_pitch] um grid"
detailed_placement

# Coverage
# Cells are sorted into buckets one reach wide, so each looks at the groups
# of the nine buckets around it only.
proc group_centers {} {
  global block
  set sums {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend sums $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set centers {}
  dict for {group points} $sums {
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    lappend centers [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  return $centers
}

# Points to cover: the cells' centres, and with SPARE_ROW_COVER a point every
# 20 um along every row as well. In the compact outline the repairs after
# this stage put buffers into rows that held no cell yet, such as the south
# strip under the banks, 250 um from the nearest group.
set row_points {}
if {[info exists ::env(SPARE_ROW_COVER)] && $::env(SPARE_ROW_COVER) ni {"" 0}} {
  set step [expr {round(20.0 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      lappend row_points [list $x $y]
    }
  }
}

proc farthest_cell {} {
  global block dbu spare_reach row_points
  set reach [expr {round($spare_reach * $dbu)}]
  set buckets {}
  foreach center [group_centers] {
    lassign $center x y
    dict lappend buckets [expr {$x / $reach}],[expr {$y / $reach}] $center
  }
  set worst 0
  set worst_point {}
  set points $row_points
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] eq "CORE_SPACER" ||
        [string match spare_* [$inst getName]] || ![$master isCore]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach point $points {
    lassign $point x y
    set bx [expr {$x / $reach}]
    set by [expr {$y / $reach}]
    set nearest ""
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![dict exists $buckets [expr {$bx + $dx}],[expr {$by + $dy}]]} {
          continue
        }
        foreach center [dict get $buckets [expr {$bx + $dx}],[expr {$by + $dy}]] {
          set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    if {$nearest eq ""} {
      set nearest [expr {3 * $reach}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
  return [list [expr {double($worst) / $dbu}] $worst_point]
}

# Groups are added at the farthest cell until every cell is in reach.
set added 0
while 1 {
  lassign [farthest_cell] distance point
  if {$distance <= $spare_cover} {
    break
  }
  set new_cells [concat $new_cells [add_group {*}$point]]
  detailed_placement
  incr added
  if {$added > 200} {
    error "spare groups still leave a cell [format %.1f $distance] um away"
  }
}
puts [format "spares: %d groups (%d added by coverage), farthest cell %.1f um from its group" \
  $group_count $added $distance]

# Repairs must neither size the spares nor merge their ties.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

global_connect
check_placement -verbose
save_checkpoint spares
