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

proc tap_arrivals {} {
  global layout_dir platform_dir tap_of
  array unset tap_of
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

# Delay cell in front of a tap
# The cell goes as near the tap as it fits and drives the tap alone. The
# rows are full of decap and fill by now, and the legalizer refuses to move
# them, so the cell takes the place of the decap and fill in the nearest
# run of them wide enough, in the tap's row or the rows beside it. The
# finish stage fills what is left of that run. The branch net loses its wire
# to the new pin, so it is kept to the trunk's layers again before the
# incremental route.
proc delay_tap {tap_name cell} {
  global layout_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap [$block findInst $tap_name]
  set branch_net [[$tap findITerm A] getNet]
  set box [$tap getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set width [[[ord::get_db] findMaster $cell] getWidth]
  set reach [expr {30 * $dbu}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  # Runs of decap and fill by row: each run is {left right orient insts}
  set best ""
  foreach row_y [list [$box yMin] [expr {[$box yMin] - $height}] [expr {[$box yMin] + $height}]] {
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
    # Place in each run nearest the tap's centre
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
    error "no run of decap and fill within 30 um of $tap_name is wide enough for $cell"
  }
  lassign $best - x row_y orient insts
  foreach inst $insts {
    set cell_box [$inst getBBox]
    if {[$cell_box xMax] > $x && [$cell_box xMin] < $x + $width} {
      odb::dbInst_destroy $inst
    }
  }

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
puts "antenna: [check_antennas -report_file $layout_dir/clock_balance.antenna.rpt] nets over the limit after the clock balance"

save_checkpoint clock_balance
