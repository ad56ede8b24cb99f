# Libraries, checkpoints and timing reports shared by the layout stages

source flow/settings.tcl

set_thread_count $threads
file mkdir $layout_dir

proc read_libraries {} {
  global tech_lef cell_lef io_lef bondpad_lef sram_lefs
  global cell_lib_slow io_lib_slow sram_libs_slow
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $io_lef
  read_lef $bondpad_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_liberty $cell_lib_slow
  read_liberty $io_lib_slow
  foreach lib $sram_libs_slow {
    read_liberty $lib
  }
}

proc open_checkpoint {stage} {
  global cell_lib_slow io_lib_slow sram_libs_slow layout_dir
  read_liberty $cell_lib_slow
  read_liberty $io_lib_slow
  foreach lib $sram_libs_slow {
    read_liberty $lib
  }
  read_db $layout_dir/$stage.odb
}

# The DEF beside each database is what other tools read. The netlist leaves
# out the bond pads, corners and I/O fillers, which have no logic model.
proc save_checkpoint {stage} {
  global layout_dir io_fillers
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers] $layout_dir/$stage.v
}

# The platform's RC script gives every via a tenth of the resistance that
# the kit's technology LEF gives it (2 ohms for 20 on Via1 to Via4). Clock
# trunks that climb between Metal4 and Metal5 then read about 0.1 ns early at
# the fast corner, and hold that sign-off finds 0.03 ns short looked met
# (run 018). From the global route on, and before every extraction, the vias
# get the LEF's figures back. Placement and the tree keep the script's
# figures, which were fitted together with its wire resistance for estimates
# without routes. With the LEF's figures there, hold repair after the tree
# turned buffers of the reset tree into delay cells and took 2 ns from its
# recovery paths (run 034).
proc restore_via_resistance {} {
  global tech_lef
  set input [open $tech_lef]
  set layer ""
  set cut 0
  set count 0
  set vias {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      lappend vias "$layer $ohms"
      incr count
      set cut 0
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer ""
      set cut 0
    }
  }
  close $input
  if {$count == 0} {
    error "no cut layer resistance read from $tech_lef"
  }
  puts "via resistance (ohms): [join $vias {, }]"
}

proc read_timing_setup {sdc} {
  global rc_script layout_dont_use clock_rc_layer
  read_sdc $sdc
  source $rc_script
  set_wire_rc -clock -layer $clock_rc_layer
  set_dont_use $layout_dont_use
}

# Writes the report and a one-line summary for the table of runs
proc report_stage_timing {stage mode} {
  global layout_dir
  set report $layout_dir/${stage}_$mode.timing.rpt
  report_worst_slack -max -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_design_area >> $report
  report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end -digits 3 >> $report
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set line [format "%s %s: WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  set summary [open $layout_dir/${stage}_$mode.timing.summary w]
  puts $summary $line
  close $summary
  puts $line
}

# Starting utilization against the specification's 53%
# Rows fill a square core only on a step of core_step, and one step moves the
# figure by about 1.3 points. The core meets the target when it is square and
# no step larger or smaller would bring the scan netlist nearer to 53%.
# Returns the verdict and the text of the check.
proc starting_utilization {utilization width height} {
  global core_step
  set area [expr {$width * $height}]
  set larger  [expr {$utilization * $area / (($width + $core_step) * ($height + $core_step))}]
  set smaller [expr {$utilization * $area / (($width - $core_step) * ($height - $core_step))}]
  set off [expr {abs($utilization - 53.0)}]
  set ok [expr {$width == $height && $off <= abs($larger - 53.0) && $off <= abs($smaller - 53.0)}]
  set text [format "%.2f%% of a %.2f x %.2f um core; one step larger %.2f%%, smaller %.2f%%; target 53%% on the nearest square" \
    $utilization $width $height $larger $smaller]
  return [list $ok $text]
}
