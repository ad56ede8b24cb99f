# Macro placement: the covariance field, the spine and the north strip

source flow/common.tcl
open_checkpoint floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_w  [expr {double([$core dx]) / $dbu}]
set core_h  [expr {double([$core dy]) / $dbu}]

# Macro lookup
# Synthesis flattens the design, so an SRAM is found by its master and by a
# regular expression on the path of its wrapper in the instance name. The
# database escapes the brackets of generate blocks, so the escapes are
# dropped before matching.
proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# The edge that holds the signal pins of a master in R0
proc pin_edge {master} {
  set width  [$master getWidth]
  set height [$master getHeight]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      set edge south
    } elseif {[$box yMax] == $height} {
      set edge north
    } elseif {[$box xMin] == 0} {
      set edge west
    } elseif {[$box xMax] == $width} {
      set edge east
    } else {
      set edge inside
    }
    if {[lsearch $edges $edge] < 0} {
      lappend edges $edge
    }
  }
  return $edges
}

# Orientation that turns the pins to face down or up
proc facing {master direction} {
  set edges [pin_edge $master]
  if {$edges eq "south"} {
    return [expr {$direction eq "down" ? "R0" : "MX"}]
  }
  if {$edges eq "north"} {
    return [expr {$direction eq "down" ? "MX" : "R0"}]
  }
  error "[$master getName] has signal pins on $edges, not on one horizontal edge"
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set row_height 3.78
set site_width 0.48

# Gcell lines
# A gcell that a macro covers in part keeps only the tracks beside it, and the
# capacity cut of its layer then leaves one or two (runs 009 to 011). With the
# pin edge on a gcell line, the pins fall into the macro's own gcells, whose
# edge toward the channel keeps two vertical tracks at most, and three pin
# nets overflowed there (run 012). Every pin edge therefore stands
# pin_edge_offset past a gcell line, toward the channel, so that its pins lie
# in a gcell that the macro covers only by that much.
proc gcell_line {value {rounding nearest}} {
  global gcell_size
  set count [expr {$value / $gcell_size}]
  switch $rounding {
    nearest { set count [expr {round($count)}] }
    floor   { set count [expr {floor($count + 1e-6)}] }
    ceil    { set count [expr {ceil($count - 1e-6)}] }
  }
  return [expr {$count * $gcell_size}]
}

# Places an instance at die coordinates, x on the site grid
proc place_at {inst x y orientation} {
  global core_x0 site_width
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "placed %-40s %-3s %9.2f %9.2f to %9.2f %9.2f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Covariance field
# Rows 1 and 3 face down and rows 2 and 4 face up, so each pair of rows faces
# one lane channel. Rows 2 and 3 stand back to back across bank_gap. A bank is
# 53 gcells and 3.77 um high, and what is left over goes to its back edge. It
# is 95 gcells and 1.49 um wide.
set bank_master [[ord::get_db] findMaster RM_IHPSG13_2P_1024x32_c2_bm_bist]
set bank_w [expr {double([$bank_master getWidth]) / $dbu}]
set bank_h [expr {double([$bank_master getHeight]) / $dbu}]

set row_top(4) [expr {[gcell_line [expr {$core_y0 + $south_strip + $bank_h}]] + $pin_edge_offset}]
set row_y(4)   [expr {$row_top(4) - $bank_h}]
set row_y(3)   [expr {[gcell_line [expr {$row_top(4) + $lane_channel}]] - $pin_edge_offset}]
set row_top(2) [expr {[gcell_line [expr {$row_y(3) + 2 * $bank_h + $bank_gap}] ceil] + $pin_edge_offset}]
set row_y(2)   [expr {$row_top(2) - $bank_h}]
set row_y(1)   [expr {[gcell_line [expr {$row_top(2) + $upper_lane_channel}]] - $pin_edge_offset}]
set row_facing(1) down
set row_facing(2) up
set row_facing(3) down
set row_facing(4) up

# The spine carries most of the vertical traffic, so both columns keep their
# spine edge on a gcell line and put the 1.49 um of width over 95 gcells on
# their outer side. Split between the sides, it covered 1.01 um of the
# spine's first gcell, whose capacity fell from 15 to 9, and that gcell
# overflowed where the spine meets the upper lane channel (run 019).
set spine_west [gcell_line [expr {$core_x0 + $field_west + $bank_w}]]
set column_x(west) [expr {$spine_west - [snap [expr {$bank_w + $site_width - 1e-6}] $site_width]}]
if {$column_x(west) + $bank_w > $spine_west} {
  set column_x(west) [expr {$column_x(west) - $site_width}]
}
set column_x(east) [gcell_line [expr {$spine_west + $spine_width}] ceil]

foreach {bank row column} {
  0 1 west  1 1 east
  4 2 west  5 2 east
  2 3 west  3 3 east
  6 4 west  7 4 east
} {
  set inst [find_macro "u_cov\\..*bank\\\[?$bank\\\]?\\." [$bank_master getName]]
  place_at $inst $column_x($column) $row_y($row) [facing $bank_master $row_facing($row)]
}

# North strip
# The small SRAMs lie flush with the top of the core, pins facing south: the
# delay line above the blanking unit, the weights at the head of the spine and
# the sine and notch states above the reference generator.
set spine_center [expr {($column_x(west) + $bank_w + $column_x(east)) / 2}]
foreach {pattern master where} {
  {u_blank\.u_ram\.}  RM_IHPSG13_1P_256x32_c2_bm_bist west
  {u_ctrl\.u_ram\.}   RM_IHPSG13_1P_512x32_c2_bm_bist spine
  {u_refgen\.u_ram\.} RM_IHPSG13_1P_256x32_c2_bm_bist east
} {
  set inst   [find_macro $pattern $master]
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  switch $where {
    west  { set x $core_x0 }
    spine { set x [expr {$spine_center - $width / 2}] }
    east  { set x [expr {$core_x0 + $core_w - $width}] }
  }
  set y [expr {[gcell_line [expr {$core_y0 + $core_h - $height}] floor] - $pin_edge_offset}]
  place_at $inst $x $y [facing $master down]
  set north_bottom($where) $y
}

set clearance [expr {$north_bottom(spine) - ($row_y(1) + $bank_h)}]
if {$clearance < $north_channel} {
  error [format "north channel is %.1f um, below the %.1f um set" $clearance $north_channel]
}

# Keep-outs
# Rows are cut around every macro and its halo. The same boxes become hard
# placement blockages, and row pieces too short for a cell group go as well.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Metal1 beside the macros' long edges
# The router keeps its own spacing of 0.18 um from a macro's obstruction, but
# a 0.16 um Metal1 wire beside a wide shape needs 0.22 um (M1.e). Along four
# bank pin edges it ran on a track 0.28 um out, 0.2 um from the macro
# (run 016's sign-off). A strip of Metal1 obstruction 0.3 um wide outside
# both long edges of every macro keeps the wires a track further away.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set strip [expr {round(0.3 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal1 [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]
  odb::dbObstruction_create $block $metal1 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]
}

# Read data capture
# The read access takes most of the period, so the flop that registers each
# DOUT pin is put in the first two rows outside the halo, under its pin.
# Pins closer than a scan flop is wide alternate between the two rows.
set flop_width [expr {double([[[ord::get_db] findMaster $scan_flop] getWidth]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq [facing [$inst getMaster] down]}]
  if {$pins_down} {
    set edge [expr {double([$box yMin]) / $dbu - $macro_halo - $core_y0}]
    set first_row [expr {floor($edge / $row_height + 1e-6) * $row_height - $row_height}]
    set second_row [expr {$first_row - $row_height}]
  } else {
    set edge [expr {double([$box yMax]) / $dbu + $macro_halo - $core_y0}]
    set first_row [expr {ceil($edge / $row_height - 1e-6) * $row_height}]
    set second_row [expr {$first_row + $row_height}]
  }
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [lsearch -exact $scan_plain_flops [[$flop getMaster] getName]] < 0} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend captures [list $flop [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]]
  }
  set row_end(1) -1e9
  set row_end(2) -1e9
  foreach capture [lsort -real -index 1 $captures] {
    lassign $capture flop pin_x
    set want [expr {$pin_x - $flop_width / 2}]
    set row [expr {$row_end(1) <= $row_end(2) ? 1 : 2}]
    set x [expr {max($want, $row_end($row))}]
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
    if {$x < $want - 1e-6} {
      set x [expr {$x + $site_width}]
    }
    set y [expr {$core_y0 + ($row == 1 ? $first_row : $second_row)}]
    set row_index [expr {round(($y - $core_y0) / $row_height)}]
    $flop setOrient [expr {$row_index % 2 == 0 ? "R0" : "MX"}]
    $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $flop setPlacementStatus FIRM
    set row_end($row) [expr {$x + $flop_width}]
  }
  puts "placed [llength $captures] read data flops of [$inst getName]"
}

save_checkpoint macros
