# Tapeout targets that sign-off does not measure, on the final database:
# decap share, spare reach and TM2.bR on every TopMetal2 shape

source flow/common.tcl
open_checkpoint final

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_file $layout_dir/check_tapeout.rpt
set results {}
set failed 0

proc record {name ok text} {
  global results failed
  if {!$ok} {
    incr failed
  }
  set line [format "%-4s  %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  lappend results $line
  puts $line
}

# Decap
# The share counts sites: every decap and fill cell is as many sites wide
# as its master.
set decap_target 60.0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decap_sites 0
set fill_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set sites [expr {[$master getWidth] / $site_width}]
  if {[string match sg13g2_decap_* [$master getName]]} {
    incr decap_sites $sites
  } elseif {[string match sg13g2_fill_* [$master getName]]} {
    incr fill_sites $sites
  }
}
set filler_sites [expr {$decap_sites + $fill_sites}]
set share [expr {$filler_sites > 0 ? 100.0 * $decap_sites / $filler_sites : 0.0}]
record decap [expr {$filler_sites > 0 && $share >= $decap_target}] \
  [format "%d of %d filler sites hold decap, %.1f%% (at least %.0f%%)" \
    $decap_sites $filler_sites $share $decap_target]

# Spare reach
# Manhattan distance from the middle of each standard cell to the middle of
# the nearest spare group. Cells are sorted into buckets one reach wide, so
# each looks at the groups of the nine buckets around it.
set spare_reach 200.0
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend members $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set bucket [expr {round($spare_reach * $dbu)}]
set buckets {}
dict for {group points} $members {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  dict lappend buckets [expr {$x / $bucket}],[expr {$y / $bucket}] [list $x $y]
}
set worst 0
set worst_cell ""
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest [expr {2 * $bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$x / $bucket + $dx}],[expr {$y / $bucket + $dy}]
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach center [dict get $buckets $key] {
        set nearest [expr {min($nearest, abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y))}]
      }
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  incr counted
}
record spares [expr {[dict size $members] > 0 && $worst <= $bucket}] \
  [format "%d groups, farthest of %d cells %.1f um from one (at most %.0f um), %s" \
    [dict size $members] $counted [expr {double($worst) / $dbu}] $spare_reach $worst_cell]

# TM2.bR
# Every TopMetal2 shape, of the grid and of the routing, against every
# shape 5 um wide or more: where they run side by side for over 50 um, the
# gap must be 5 um or more.
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  set box [odb::dbShape]
  while {[$shape_iterator next $box]} {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set wide_limit [expr {5.0 * $dbu}]
set run_limit  [expr {50.0 * $dbu}]
set gap_limit  [expr {5.0 * $dbu}]
set wide {}
foreach shape $shapes {
  lassign $shape x0 y0 x1 y1
  if {min($x1 - $x0, $y1 - $y0) >= $wide_limit} {
    lappend wide $shape
  }
}
set faults 0
set first ""
foreach a $wide {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $shapes {
    if {$a eq $b} {
      continue
    }
    lassign $b bx0 by0 bx1 by1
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
      if {$first eq ""} {
        set first [format " first near (%.1f, %.1f)" [expr {double($ax0) / $dbu}] [expr {double($ay0) / $dbu}]]
      }
    }
  }
}
# Each pair of wide shapes is seen from both sides.
record TM2.bR [expr {$faults == 0}] \
  [format "%d TopMetal2 shapes, %d of them 5 um or wider, %d faults%s" \
    [llength $shapes] [llength $wide] $faults $first]

set output [open $report_file w]
puts $output [join $results \n]
close $output
if {$failed > 0} {
  error "$failed tapeout targets missed, see $report_file"
}
