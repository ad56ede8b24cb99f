# Tapeout targets that sign-off does not measure

source flow/common.tcl

set report_file $layout_dir/check_tapeout.rpt
set results {}
set failed 0

proc record {name state text} {
  global results failed
  if {$state eq "FAIL"} {
    incr failed
  }
  set line [format "%-4s  %-14s %s" $state $name $text]
  lappend results $line
  puts $line
}

proc verdict {ok} {
  return [expr {$ok ? "pass" : "FAIL"}]
}

# Inputs
# TAPEOUT_STAGE, TAPEOUT_SCAN_STAGE and SDC_<mode> point the checks at other
# checkpoints or constraints, so that each can be tried on a bad input.
set stage final
if {[info exists ::env(TAPEOUT_STAGE)]} {
  set stage $::env(TAPEOUT_STAGE)
}
set scan_stage scan_swap
if {[info exists ::env(TAPEOUT_SCAN_STAGE)]} {
  set scan_stage $::env(TAPEOUT_SCAN_STAGE)
}
set modes {func shift bist}
foreach mode $modes {
  set mode_sdc($mode) constraints/hoylake_$mode.sdc
  if {[info exists ::env(SDC_$mode)]} {
    set mode_sdc($mode) $::env(SDC_$mode)
  }
}

# Utilization
# Standard cells and SRAMs over the core, as CI's floorplan check counts
# them. Fill and decap are left out, since they take whatever room is left.
# The scan netlist has none, so its figure is CI's.
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master isBlock] || [$master isCore]) && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

read_db $layout_dir/$scan_stage.odb
set scan_utilization [utilization]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [starting_utilization $scan_utilization [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] ok text
record utilization [verdict $ok] "$text, at $scan_stage"
ord::clear

open_checkpoint $stage
set final_utilization [utilization]
record utilization [verdict [expr {$final_utilization <= 57.0}]] \
  [format "%.2f%% of the core at %s, fill and decap left out (at most 57%%)" $final_utilization $stage]

# Corners and modes
# Every mode's own constraints, each at the slow and the fast corner. The
# slow libraries came with the checkpoint.
foreach lib [concat [list $cell_lib_fast $io_lib_fast] $sram_libs_fast] {
  read_liberty $lib
}
set libraries(slow) [concat [list $cell_lib_slow $io_lib_slow] $sram_libs_slow]
set libraries(fast) [concat [list $cell_lib_fast $io_lib_fast] $sram_libs_fast]

# Parasitics
# As for the routed timing: the kit's nominal rules, with capacitance scaled
# by 1.12 at the slow corner and 0.88 at the fast one. Without them no
# clock figure is read.
set parasitics_problem ""
set spef_dir $layout_dir/spef
file mkdir $spef_dir
restore_via_resistance
if {[catch {extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules} message]} {
  set parasitics_problem "no parasitics from $stage ([string trim $message])"
} else {
  write_spef $spef_dir/check_tapeout.spef
  set input [open $spef_dir/check_tapeout.spef]
  set text [read $input]
  close $input
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set output [open $spef_dir/check_tapeout_$corner.spef w]
    puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $output
    read_spef -name $corner $spef_dir/check_tapeout_$corner.spef
  }
  unset text
  file delete $spef_dir/check_tapeout.spef
}

# Constraints
# Each slew limit is noted as the constraints set it, by mode, and then
# handed on to the timer.
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global reading_mode slew_limits
  dict lappend slew_limits $reading_mode $args
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set slew_limits [dict create]
set read_modes {}
set unread {}
set ::clock_tree_built 1
foreach mode $modes {
  if {$parasitics_problem ne ""} {
    break
  }
  set reading_mode $mode
  dict set slew_limits $mode {}
  if {[catch {read_sdc -mode $mode $mode_sdc($mode)} message]} {
    lappend unread "$mode_sdc($mode): [string trim $message]"
    continue
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
  }
  lappend read_modes $mode
}

# Clock arrival
# The latest arrival of a clock's rising edge at a pin, from either edge
# at the pin itself, or nothing where the clock does not reach it.
proc rising_arrival {pin scene clock} {
  tee -quiet -variable text "report_arrival -scene $scene -digits 4 $pin"
  set latest ""
  foreach line [split [string trim $text] \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name edge - rise - fall]} {
      error "unread arrival at [get_full_name $pin]: $line"
    }
    if {$name ne $clock || $edge ne "^"} {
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

# Earliest and latest arrival over a list of pins
proc arrival_range {pins scene clock} {
  set count 0
  set earliest ""
  set latest ""
  foreach pin $pins {
    set arrival [rising_arrival $pin $scene $clock]
    if {$arrival eq ""} {
      continue
    }
    incr count
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  return [list $count $earliest $latest]
}

proc range_text {range} {
  lassign $range count earliest latest
  return [format "%.3f to %.3f ns, spread %.3f ns, earliest %s, latest %s" \
    [lindex $earliest 0] [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
    [lindex $earliest 1] [lindex $latest 1]]
}

# Clock tree
# Arrivals at the clock pins of the flops, SRAMs and clock gates in mode
# func, read pin by pin. report_clock_skew takes a clock gate's own clock
# pin as the capture of its enable, which lies a whole subtree ahead of the
# flops, and so overstates the spread. The mode's derates are set to one
# here, because they are a margin of the timing checks and not part of the
# tree. They do not change slews.
# Targets by clock and corner: the spread, then the arrival range where
# there is one.
set tree_targets {
  clk      {slow {0.200 2.2 2.7} fast {0.200 {} {}}}
  spi_sclk {slow {0.200 {} {}} fast {0.200 {} {}}}
}
# The compact outline's tree reaches its flops about 0.2 ns later, and the
# port budgets were derived again for 2.4 to 2.9 ns (constraints document,
# Port budgets).
if {$compact_outline} {
  dict set tree_targets clk slow {0.200 2.4 2.9}
}
set clock_problem $parasitics_problem
if {$clock_problem eq "" && [lsearch $read_modes func] < 0} {
  set clock_problem "the func constraints were not read"
}
if {$clock_problem ne ""} {
  foreach clock [dict keys $tree_targets] {
    record $clock FAIL "no arrivals: $clock_problem"
  }
} else {
  set_mode func
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  set sram_pins {}
  set gate_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]]} {
          lappend sram_pins [sta::db_to_sta_pin $iterm]
        }
      }
    } elseif {[string match sg13g2_*lgcp_* [$master getName]]} {
      lappend gate_pins [sta::db_to_sta_pin [$inst findITerm CLK]]
    }
  }
  set macro_pin_names [lmap pin $sram_pins {get_full_name $pin}]
  set flop_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact $macro_pin_names [get_full_name $pin]] < 0} {
      lappend flop_pins $pin
    }
  }

  dict for {clock corners} $tree_targets {
    dict for {corner target} $corners {
      lassign $target spread_limit insertion_low insertion_high
      set scene func_$corner
      if {[catch {
        set sinks [arrival_range [concat $flop_pins $sram_pins] $scene $clock]
        set flops [lindex [arrival_range $flop_pins $scene $clock] 0]
        set gates [arrival_range $gate_pins $scene $clock]
      } message]} {
        record "$clock $corner" FAIL $message
        continue
      }
      lassign $sinks count earliest latest
      if {$count == 0} {
        record "$clock $corner" FAIL "reaches no flop or SRAM clock pin"
        continue
      }
      set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
      set ok [expr {$spread <= $spread_limit}]
      set bounds [format "spread at most %.3f ns" $spread_limit]
      if {$insertion_low ne ""} {
        set ok [expr {$ok && [lindex $earliest 0] >= $insertion_low && [lindex $latest 0] <= $insertion_high}]
        append bounds [format ", arrival %.1f to %.1f ns" $insertion_low $insertion_high]
      }
      set pins "$flops flops"
      if {$count > $flops} {
        append pins " and [expr {$count - $flops}] SRAM clock pins"
      }
      record "$clock $corner" [verdict $ok] "$pins, [range_text $sinks] ($bounds)"
      if {[lindex $gates 0] > 0} {
        record "$clock gates $corner" info "[lindex $gates 0] clock gates, [range_text $gates] (reported only)"
      }
    }
  }
}

# Clock-path slew
# A limit on a clock, unless it is for data paths alone, or on the whole
# design binds the clock tree. Each such limit is held at every cell pin of
# every clock net of its mode, at both corners. A limit on ports binds only
# the ports.
proc limit_scope {limit} {
  set flags {}
  set values {}
  foreach word $limit {
    if {[regexp {^-[a-z_]+$} $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  lassign $values slew objects
  if {[llength $values] != 2 || ![string is double -strict $slew]} {
    error "unread set_max_transition $limit"
  }
  if {[lsearch $flags -data_path] >= 0 && [lsearch $flags -clock_path] < 0} {
    return {}
  }
  set edges {}
  foreach edge {rise fall} {
    if {[lsearch $flags -$edge] >= 0} {
      lappend edges $edge
    }
  }
  if {$edges eq ""} {
    set edges {rise fall}
  }
  set clocks {}
  foreach object $objects {
    if {$object eq [current_design]} {
      lappend clocks *
    } elseif {[lsearch -exact [all_clocks] $object] >= 0} {
      lappend clocks [get_name $object]
    } elseif {[lsearch -exact [all_inputs] $object] < 0 && [lsearch -exact [all_outputs] $object] < 0} {
      error "set_max_transition $slew on $object, which is no clock, port or design"
    }
  }
  if {$clocks eq ""} {
    return {}
  }
  return [list $slew $edges $clocks]
}

proc clocks_at {pin scene} {
  tee -quiet -variable text "report_arrival -scene $scene $pin"
  set clocks {}
  foreach line [split [string trim $text] \n] {
    if {[regexp {^\((\S+) [\^v]\)} [string trim $line] -> clock] && [lsearch $clocks $clock] < 0} {
      lappend clocks $clock
    }
  }
  return $clocks
}

set free_modes {}
foreach mode $read_modes {
  set_mode $mode
  if {[catch {
    set scopes {}
    foreach limit [dict get $slew_limits $mode] {
      set scope [limit_scope $limit]
      if {$scope ne ""} {
        lappend scopes $scope
      }
    }
  } message]} {
    record "slew $mode" FAIL $message
    continue
  }
  if {$scopes eq ""} {
    lappend free_modes $mode
    continue
  }
  set tree_pins {}
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      lappend tree_pins [sta::db_to_sta_pin $iterm]
    }
  }
  set checked 0
  set over 0
  set worst ""
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    foreach pin $tree_pins {
      tee -quiet -variable text "report_slews -scenes $scene -digits 4 $pin"
      if {![regexp {\^ \S+:(\S+) v \S+:(\S+)\s*$} $text -> pin_slew(rise) pin_slew(fall)]} {
        error "unread slew at [get_full_name $pin]: $text"
      }
      set pin_clocks {}
      foreach scope $scopes {
        lassign $scope limit edges clocks
        if {[lsearch -exact $clocks *] < 0} {
          if {$pin_clocks eq ""} {
            set pin_clocks [clocks_at $pin $scene]
          }
          set binds 0
          foreach clock $pin_clocks {
            if {[lsearch -exact $clocks $clock] >= 0} {
              set binds 1
            }
          }
          if {!$binds} {
            continue
          }
        }
        foreach edge $edges {
          incr checked
          set excess [expr {$pin_slew($edge) - $limit}]
          if {$excess > 0} {
            incr over
          }
          if {$worst eq "" || $excess > [lindex $worst 0]} {
            set worst [list $excess $pin_slew($edge) $limit $edge $corner [get_full_name $pin]]
          }
        }
      }
    }
  }
  if {$checked == 0} {
    record "slew $mode" FAIL "[llength $tree_pins] pins on clock nets, none under a limit"
    continue
  }
  lassign $worst excess slew limit edge corner name
  set closest [format "%.3f ns %s at %s, %s corner, limit %.3f ns" $slew $edge $name $corner $limit]
  if {$over == 0} {
    record "slew $mode" pass "$checked pin edges on clock nets at slow and fast within their limits, closest $closest"
  } else {
    record "slew $mode" FAIL "$over of $checked pin edges on clock nets over their limits, worst $closest"
  }
}

if {$parasitics_problem ne ""} {
  record "clock slew" FAIL "no slews: $parasitics_problem"
} elseif {[llength $unread] > 0} {
  record "clock slew" FAIL "cannot tell, constraints not read: [join $unread {; }]"
} elseif {[llength $free_modes] > 0} {
  record "clock slew" none "no clock-path slew limit in the [join $free_modes {, }] constraints, so none is measured there"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
record decap [verdict [expr {$filler_sites > 0 && $share >= $decap_target}]] \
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
record spares [verdict [expr {[dict size $members] > 0 && $worst <= $bucket}]] \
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
record TM2.bR [verdict [expr {$faults == 0}]] \
  [format "%d TopMetal2 shapes, %d of them 5 um or wider, %d faults%s" \
    [llength $shapes] [llength $wide] $faults $first]


set output [open $report_file w]
puts $output [join $results \n]
close $output
if {$failed > 0} {
  error "$failed tapeout targets missed, see $report_file"
}
