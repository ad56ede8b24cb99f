# Clock tree: a trunk from the clk pad down the spine to four taps, and a
# tree of each band's registers, clock gates and SRAMs below its tap

source flow/corners.tcl
open_corners spares
read_timing_setup $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Landmarks
# The banks give the rows of the field and the spine between its two
# columns. The other SRAMs lie along the north strip.
set bank_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set banks {}
set north_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getBBox]
  } else {
    lappend north_srams [$inst getBBox]
  }
}
if {[llength $banks] != 8 || [llength $north_srams] != 3} {
  error "expected 8 banks and 3 north SRAMs, found [llength $banks] and [llength $north_srams]"
}
lassign [lsort -unique -integer [lmap box $banks {$box yMin}]] row4_bottom row3_bottom row2_bottom row1_bottom
lassign [lsort -unique -integer [lmap box $banks {$box yMax}]] row4_top row3_top row2_top row1_top
set west_right [lindex [lsort -unique -integer [lmap box $banks {$box xMax}]] 0]
set east_left  [lindex [lsort -unique -integer [lmap box $banks {$box xMin}]] end]
set north_bottom [lindex [lsort -integer [lmap box $north_srams {$box yMin}]] 0]

set spine_x [microns [expr {($west_right + $east_left) / 2}]]
set center_y [microns [expr {($row3_top + $row2_bottom) / 2}]]
set tap_y(north) [microns [expr {($row1_top + $north_bottom) / 2}]]
set tap_y(upper) [microns [expr {($row2_top + $row1_bottom) / 2}]]
set tap_y(lower) [microns [expr {($row4_top + $row3_bottom) / 2}]]
set tap_y(south) [microns [expr {([$core yMin] + $row4_bottom) / 2}]]

# Band of a point: north strip, the upper and lower halves of the field with
# the strips beside them, and the south strip
proc band_of {y} {
  global row1_top row4_bottom row3_top row2_bottom dbu
  set y [expr {$y * $dbu}]
  if {$y >= $row1_top} {
    return north
  }
  if {$y >= ($row3_top + $row2_bottom) / 2} {
    return upper
  }
  if {$y >= $row4_bottom} {
    return lower
  }
  return south
}

# Clock network
# The nets from the clk pad through the clock gates and the scan clock mux
# to the registers. A clock gate or mux output gets a tree of its own.
set clock_pad [$block findInst u_pad_clk]
set clock_net [[$clock_pad findITerm p2c] getNet]
set gated_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_slgcp_* [$master getName]] || [string match sg13g2_mux2_* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $gated_nets [$output getNet]] < 0} {
          lappend gated_nets [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Clock gates beside their registers
# Each gate goes to the middle of the registers that it drives, so that its
# branch starts where its leaves are.
set gates 0
foreach net $gated_nets {
  set driver ""
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [center_of [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$driver eq "" || $count == 0 || ![string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
    continue
  }
  $driver setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
  $driver setPlacementStatus PLACED
  incr gates
}
detailed_placement
puts "cts: $gates clock gates moved beside their registers"

# Taps
# Every pin on the pad's net goes to the tap of its band: registers, SRAM
# clock pins, clock gates and the scan clock mux.
set tap_buffer sg13g2_buf_16
foreach band {north upper lower south} {
  set band_pins($band) {}
}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [center_of [$iterm getInst]] x y
  lappend band_pins([band_of $y]) [sta::db_to_sta_pin $iterm]
}
# A band whose registers all sit behind clock gates gets no tap.
set tap_nets {}
set bands {}
foreach band {north upper lower south} {
  if {[llength $band_pins($band)] == 0} {
    puts "cts: no clock pin on the pad's net in the $band band, so it has no tap"
    continue
  }
  lappend bands $band
  set tap($band) [insert_buffer -buffer_cell $tap_buffer -load_pins $band_pins($band) \
    -location [list $spine_x $tap_y($band)] -buffer_name clk_tap_$band -net_name clk_tap_$band]
  lappend tap_nets [[$tap($band) findITerm X] getNet]
  puts [format "cts: tap %-5s at %7.1f %7.1f drives %d clock pins" $band $spine_x $tap_y($band) \
    [llength $band_pins($band)]]
}

# Trunk
# The pad feeds a root buffer at the core's edge, which drives the trunk down
# the spine to its centre between rows 2 and 3. From there a branch of one
# buffer reaches each tap, so every tap is the same number of stages from the
# pad. The branches differ in length, 1,090 um to the north tap and 490 um to
# the lane channels, but on Metal4 and Metal5 that adds only a few tens of
# picoseconds, which the tree builder balances below the taps.
set branches {}
foreach band $bands {
  set branch_y [expr {($center_y + $tap_y($band)) / 2}]
  set branch($band) [insert_buffer -buffer_cell $tap_buffer \
    -load_pins [list [sta::db_to_sta_pin [$tap($band) findITerm A]]] \
    -location [list $spine_x $branch_y] -buffer_name clk_branch_$band -net_name clk_branch_$band]
  lappend branches [sta::db_to_sta_pin [$branch($band) findITerm A]]
}
set center [insert_buffer -buffer_cell $tap_buffer -load_pins $branches \
  -location [list $spine_x $center_y] -buffer_name clk_trunk_center -net_name clk_trunk_center]
set trunk_north [insert_buffer -buffer_cell $tap_buffer \
  -load_pins [list [sta::db_to_sta_pin [$center findITerm A]]] \
  -location [list $spine_x $tap_y(north)] -buffer_name clk_trunk_north -net_name clk_trunk_north]

# The root stands on the core's top edge below the pad, or just east of the
# north SRAM that covers that point.
lassign [center_of $clock_pad] root_x -
set root_y [expr {[microns [$core yMax]] - 2.0}]
foreach box $north_srams {
  if {$root_x * $dbu >= [$box xMin] - $macro_halo * $dbu && $root_x * $dbu <= [$box xMax] + $macro_halo * $dbu} {
    set root_x [expr {[microns [$box xMax]] + $macro_halo + 2.0}]
  }
}
set root [insert_buffer -buffer_cell $tap_buffer \
  -load_pins [list [sta::db_to_sta_pin [$trunk_north findITerm A]]] \
  -location [list $root_x $root_y] -buffer_name clk_root -net_name clk_root]

set trunk_cells [concat [list $root $trunk_north $center] [lmap band $bands {set branch($band)}] \
  [lmap band $bands {set tap($band)}]]
foreach inst $trunk_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $trunk_cells {
  lassign [center_of $inst] x y
  puts [format "cts: trunk cell %-22s at %7.1f %7.1f" [$inst getName] $x $y]
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}

# Trees below the taps
# The tree builder takes the whole clock at once. It keeps the trunk, whose
# cells must not be touched, builds below every tap and clock gate, and
# balances the gated branches against the rest. Built net by net from the
# taps and gates instead, the branches were not balanced against each other,
# and arrivals spread over 2.3 ns (run 012). Leaves drive eight pins at most,
# the fanout limit of the kit's Liberty, which binds clock nets too. Buffers
# of size 2 and below give slow edges over the long wires of the lane
# channels, so the trees are built from sizes 4, 8 and 16.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tool_options {}
if {[info exists ::env(TREE_TOOL_OPTIONS)]} {
  set tool_options $::env(TREE_TOOL_OPTIONS)
}
clock_tree_synthesis \
  -sink_clustering_size 8 \
  -root_buf sg13g2_buf_16 \
  -buf_list $clock_buffers \
  {*}$tool_options
set_propagated_clock [all_clocks]

# Buffers on the trunk
# The tree builder puts a root buffer of its own behind the pad and a level
# of buffers between the trunk centre and the branches, which the trunk
# already drives. Each stage cost 0.12 to 0.16 ns on every clock path at the
# slow corner and took the arrivals past 2.5 ns (run 025), so both are taken
# out again. Only buffers that drive nothing but trunk cells go.
set trunk_names [lmap inst $trunk_cells {$inst getName}]
set extra {}
foreach driver [list $clock_pad $center] {
  foreach output [$driver getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set only_trunk 1
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isInputSignal] && [lsearch -exact $trunk_names [[$load getInst] getName]] < 0} {
          set only_trunk 0
        }
      }
      if {$only_trunk} {
        lappend extra [$inst getName]
      }
    }
  }
}
# The buffer command refuses clock buffers, so each one is bypassed by hand:
# its loads go to its input net, and the buffer and its output net go.
if {[llength $extra] > 0} {
  puts "cts: [llength $extra] buffers of the tree builder taken off the trunk: [join $extra {, }]"
  foreach name $extra {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach load [$output_net getITerms] {
      if {[$load isInputSignal]} {
        set load_inst [$load getInst]
        set kept [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $load disconnect
        $load connect $input_net
        $load_inst setDoNotTouch $kept
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
} else {
  puts "cts: no buffer of the tree builder on the trunk"
}

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency -scenes slow -digits 3 > $layout_dir/cts.latency.rpt
report_clock_latency -scenes fast -digits 3 >> $layout_dir/cts.latency.rpt

# Tree size for the run record
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clk_* [$inst getName]]} {
    incr tree_cells
  }
}
puts "cts: $tree_cells tree buffers"
report_corners cts

save_checkpoint cts
