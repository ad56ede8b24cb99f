# Clock tree balance on the routed, extracted wires

source flow/corners.tcl
open_corners detail_route
read_tree_timing
restore_via_resistance

# Arrivals by tap
# Extracts the routed wires as the routed timing does, with capacitance
# scaled by 1.12 at the slow corner and 0.88 at the fast one, and returns the
# latest rising clk arrival at every flop and SRAM clock pin, grouped by the
# trunk tap above it. Sinks behind a clock gate count for the tap that
# feeds the gate. The constraints' derates stay on, so the figures run about
# 5% over the tapeout check's, which is fine for comparing layouts.
proc tap_of_net {net} {
  global tap_of
  if {[info exists tap_of($net)]} {
    return $tap_of($net)
  }
  set tap_of($net) ""
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return ""
  }
  if {[string match clk_tap_* [$driver getName]]} {
    set tap_of($net) [$driver getName]
  } elseif {[string match sg13g2_mux2_* [[$driver getMaster] getName]]} {
    set tap_of($net) mux
  } elseif {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
    set tap_of($net) [tap_of_net [[$driver findITerm CLK] getNet]]
  } else {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set tap [tap_of_net [$iterm getNet]]
        if {$tap ne ""} {
          set tap_of($net) $tap
          break
        }
      }
    }
  }
  return $tap_of($net)
}

proc latest_rise {pin scene} {
  tee -quiet -variable text "report_arrival -scene $scene -digits 4 $pin"
  set latest ""
  foreach line [split [string trim $text] \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge - rise - fall]} {
      error "unread arrival at [get_full_name $pin]: $line"
    }
    if {$clock ne "clk" || $edge ne "^"} {
      continue
    }
    foreach value [list $rise $fall] {
      if {[string is double -strict $value] && ($latest eq "" || $value > $latest)} {
        set latest $value
      }
    }
  }
  return $latest
}

proc read_extracted {} {
  global layout_dir platform_dir
  set spef_dir $layout_dir/spef
  file mkdir $spef_dir
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef_dir/clock_balance.spef
  set input [open $spef_dir/clock_balance.spef]
  set text [read $input]
  close $input
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set output [open $spef_dir/clock_balance_$corner.spef w]
    puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $output
    read_spef -corner $corner $spef_dir/clock_balance_$corner.spef
  }
  file delete $spef_dir/clock_balance.spef
}

proc tap_arrivals {} {
  global tap_of
  array unset tap_of
  read_extracted

  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set pins {}
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend pins $iterm
        }
      }
    } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
      lappend pins [$inst findITerm CLK]
    }
    foreach iterm $pins {
      set pin [sta::db_to_sta_pin $iterm]
      set slow [latest_rise $pin slow]
      if {$slow eq ""} {
        continue
      }
      set tap [tap_of_net [$iterm getNet]]
      if {$tap eq ""} {
        error "clock pin [get_full_name $pin] hangs from no trunk tap"
      }
      if {$tap eq "mux"} {
        continue
      }
      dict lappend arrivals $tap [list $slow [latest_rise $pin fast]]
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no clk arrival at any flop or SRAM clock pin"
  }
  return $arrivals
}

# Earliest, latest and median arrival of a list of sinks at one corner
# (0 slow, 1 fast)
proc arrival_figures {sinks corner} {
  set values [lsort -real [lmap sink $sinks {lindex $sink $corner}]]
  return [list [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]]
}

proc spread_text {arrivals} {
  set text {}
  foreach corner {0 1} name {slow fast} {
    set all [concat {*}[dict values $arrivals]]
    lassign [arrival_figures $all $corner] earliest latest
    lappend text [format "%s %.3f to %.3f ns, spread %.3f ns" $name $earliest $latest [expr {$latest - $earliest}]]
  }
  return [join $text "; "]
}

# Tap with the earliest median arrival at the slow corner
proc early_tap {arrivals} {
  set early ""
  dict for {tap sinks} $arrivals {
    set median [lindex [arrival_figures $sinks 0] 2]
    if {$early eq "" || $median < $median_of_early} {
      set early $tap
      set median_of_early $median
    }
  }
  return $early
}

# Violations that the last detailed route left, from its report
proc router_violations {} {
  global layout_dir
  set violations 0
  set report [open $layout_dir/clock_balance.drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
  return $violations
}

# A free spot for a new cell near a box
# The rows are full of decap and fill by now, and the legalizer refuses to
# move them, so a new cell takes the place of the decap and fill in the
# nearest run of them wide enough, in the box's row or the rows beside it.
# The finish stage fills what is left of that run.

# Delay cell in front of a tap
# The cell goes as near the tap as it fits and drives the tap alone. The branch net loses its wire
# to the new pin, so it is kept to the trunk's layers again before the
# incremental route.
proc filler_spot {box width {rows 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first_row [[lindex [$block getRows] 0] getBBox]
  set height [expr {[$first_row yMax] - [$first_row yMin]}]
  set base [expr {[$first_row yMin] + round(double([$box yMin] - [$first_row yMin]) / $height) * $height}]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set reach [expr {30 * $dbu}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_list [list $base]
  for {set step 1} {$step <= $rows} {incr step} {
    lappend row_list [expr {$base - $step * $height}] [expr {$base + $step * $height}]
  }

  # Runs of decap and fill by row: each run is {left right orient insts}
  set best ""
  foreach row_y $row_list {
    set cells {}
    foreach inst [$block getInsts] {
      set cell_box [$inst getBBox]
      if {[$cell_box yMin] == $row_y && [$cell_box xMax] > $center - $reach && [$cell_box xMin] < $center + $reach} {
        lappend cells [list [$cell_box xMin] [$cell_box xMax] $inst]
      }
    }
    set runs {}
    set run ""
    foreach entry [lsort -integer -index 0 $cells] {
      lassign $entry left right inst
      if {![regexp {^sg13g2_(decap|fill)_} [[$inst getMaster] getName]]} {
        if {$run ne ""} {
          lappend runs $run
        }
        set run ""
        continue
      }
      if {$run ne "" && [lindex $run 1] == $left} {
        lset run 1 $right
        lset run 3 [concat [lindex $run 3] [list $inst]]
      } else {
        if {$run ne ""} {
          lappend runs $run
        }
        set run [list $left $right [$inst getOrient] [list $inst]]
      }
    }
    if {$run ne ""} {
      lappend runs $run
    }
    # Place in each run nearest the centre
    foreach run $runs {
      lassign $run left right orient insts
      if {$right - $left < $width} {
        continue
      }
      set x [expr {max($left, min($right - $width, $center - $width / 2))}]
      set x [expr {$left + ($x - $left) / $site * $site}]
      set distance [expr {abs($x + $width / 2 - $center) + abs($row_y - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $row_y $orient $insts]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best - x row_y orient insts
  foreach inst $insts {
    set cell_box [$inst getBBox]
    if {[$cell_box xMax] > $x && [$cell_box xMin] < $x + $width} {
      odb::dbInst_destroy $inst
    }
  }
  return [list $x $row_y $orient]
}

proc delay_tap {tap_name cell} {
  global layout_dir
  set block [ord::get_db_block]
  set tap [$block findInst $tap_name]
  set branch_net [[$tap findITerm A] getNet]
  set width [[[ord::get_db] findMaster $cell] getWidth]
  set spot [filler_spot [$tap getBBox] $width]
  if {$spot eq ""} {
    error "no run of decap and fill within 30 um of $tap_name is wide enough for $cell"
  }
  lassign $spot x row_y orient

  global_route -start_incremental
  $tap setDoNotTouch 0
  set delay [insert_buffer -buffer_cell $cell -load_pins [list [sta::db_to_sta_pin [$tap findITerm A]]] \
    -buffer_name clk_tap_delay -net_name clk_tap_delay]
  $tap setDoNotTouch 1
  $delay setOrient $orient
  $delay setLocation $x $row_y
  $delay setPlacementStatus FIRM
  set_dont_touch [$delay getName]
  set trunk_nets [list [$branch_net getName]]
  if {[info exists ::env(TRUNK_ROUTING_HOOK)] && $::env(TRUNK_ROUTING_HOOK) ne ""} {
    source $::env(TRUNK_ROUTING_HOOK)
  }
  global_route -end_incremental
  file delete $layout_dir/clock_balance.drc.rpt
  detailed_route -output_drc $layout_dir/clock_balance.drc.rpt -verbose 0
  return $delay
}

# The tree is balanced on estimated wires. Routed, its branches came out up
# to 0.12 ns faster and 0.05 ns slower than the estimate, which spread the
# slow corner's arrivals over 0.256 ns (run 012). The tree is therefore
# balanced again on the extracted routes. The command for that is the layout
# tool's own, so it stands in the tools folder, named by CLOCK_BALANCE_HOOK.
# Without it the tree stays as routed, and the tapeout check's clock spread
# tells.
if {[info exists ::env(CLOCK_BALANCE_HOOK)] && $::env(CLOCK_BALANCE_HOOK) ne ""} {
  source $::env(CLOCK_BALANCE_HOOK)
} else {
  puts "clock_balance: no balance hook, the tree stays as routed"
}

# The router goes over what the rounds left
file delete $layout_dir/clock_balance.drc.rpt
detailed_route -output_drc $layout_dir/clock_balance.drc.rpt -verbose 1
set violations [router_violations]
puts "clock_balance: $violations router violations"

# Hold on the balanced tree
# The hold repair ran on the global routes, before the balance rounds moved
# the leaves. In the compact outline the blanking SRAM's data inputs, whose
# registers hang from the upper tap and the SRAM from the north one, fell
# from +0.115 ns there to +0.001 ns on the final database at the fast corner
# (run 051). With ROUTED_HOLD_MARGIN, every flop and SRAM input still under
# that margin on the extracted wires gets a buffer in front of it, in the
# nearest run of decap and fill, and the changed nets are routed again. A
# pin whose setup slack could not take the buffer is left and reported.
proc hold_short_pins {margin} {
  set short {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^sg13g2_s?df} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *CLK* [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold] || $hold >= $margin} {
        continue
      }
      lappend short [list $iterm $hold [get_property $pin slack_max]]
    }
  }
  return [lsort -real -index 1 $short]
}

if {[info exists ::env(ROUTED_HOLD_MARGIN)] && $::env(ROUTED_HOLD_MARGIN) ne ""} {
  set margin $::env(ROUTED_HOLD_MARGIN)
  set hold_cell sg13g2_buf_1
  set hold_width [[[ord::get_db] findMaster $hold_cell] getWidth]
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    read_extracted
    set short [hold_short_pins $margin]
    if {[llength $short] == 0} {
      puts "hold: round $round, no flop or SRAM input under $margin ns"
      break
    }
    puts [format "hold: round %d, %d inputs under %s ns, worst %.3f ns at %s" $round [llength $short] $margin \
      [lindex $short 0 1] [get_full_name [sta::db_to_sta_pin [lindex $short 0 0]]]]
    global_route -start_incremental
    set placed 0
    foreach entry $short {
      lassign $entry iterm hold setup
      set name [get_full_name [sta::db_to_sta_pin $iterm]]
      if {![string is double -strict $setup] || $setup < 0.3} {
        puts [format "hold:   %s left at %.3f ns, setup slack %s ns" $name $hold $setup]
        continue
      }
      # A flop's buffer goes in its row or the rows beside it, an SRAM
      # pin's in the rows within 30 um of the pin, past the halo.
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        set spot [filler_spot [$iterm getBBox] $hold_width 8]
      } else {
        set spot [filler_spot [$load getBBox] $hold_width]
      }
      if {$spot eq ""} {
        puts [format "hold:   %s left at %.3f ns, no room within 30 um" $name $hold]
        continue
      }
      lassign $spot x row_y orient
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      set buffer [insert_buffer -buffer_cell $hold_cell -load_pins [list [sta::db_to_sta_pin $iterm]] \
        -buffer_name hold_routed -net_name hold_routed]
      $load setDoNotTouch $kept
      $buffer setOrient $orient
      $buffer setLocation $x $row_y
      $buffer setPlacementStatus FIRM
      set box [$buffer getBBox]
      foreach inst [[ord::get_db_block] getInsts] {
        set cell_box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "CORE_SPACER" && [$cell_box yMin] == [$box yMin] &&
            [$cell_box xMax] > [$box xMin] && [$cell_box xMin] < [$box xMax]} {
          odb::dbInst_destroy $inst
        }
      }
      incr placed
    }
    global_route -end_incremental
    file delete $layout_dir/clock_balance.drc.rpt
    detailed_route -output_drc $layout_dir/clock_balance.drc.rpt -verbose 1
    set violations [router_violations]
    incr added $placed
    puts "hold: round $round, $placed buffers placed, $violations router violations"
    if {$placed == 0} {
      break
    }
  }
  read_extracted
  set short [hold_short_pins $margin]
  puts [format "hold: %d buffers added, %d inputs still under %s ns%s" $added [llength $short] $margin \
    [expr {[llength $short] ? [format ", worst %.3f ns" [lindex $short 0 1]] : ""}]]
  puts "clock_balance: $violations router violations"
}

puts "antenna: [check_antennas -report_file $layout_dir/clock_balance.antenna.rpt] nets over the limit after the clock balance"

save_checkpoint clock_balance
