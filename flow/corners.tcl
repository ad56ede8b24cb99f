# Slow and fast libraries for the stages from the clock tree on

source flow/common.tcl

proc open_corners {stage} {
  global layout_dir
  global cell_lib_slow io_lib_slow sram_libs_slow
  global cell_lib_fast io_lib_fast sram_libs_fast
  define_corners slow fast
  foreach lib [concat [list $cell_lib_slow $io_lib_slow] $sram_libs_slow] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [list $cell_lib_fast $io_lib_fast] $sram_libs_fast] {
    read_liberty -corner fast $lib
  }
  read_db $layout_dir/$stage.odb
}

# The constraints are read again after the tree, so that port budgets
# follow its latency.
proc read_tree_timing {} {
  global flow_sdc signal_layers clock_layers
  set ::clock_tree_built 1
  read_timing_setup $flow_sdc
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Setup and hold of each corner, one line for the table of runs
proc report_corners {stage} {
  global layout_dir
  set report $layout_dir/$stage.corners.rpt
  set summary [open $layout_dir/$stage.corners.summary w]
  foreach corner {slow fast} {
    set line [format "%s %s: WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, hold TNS %.3f ns" \
      $stage $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    puts $summary $line
    puts $line
  }
  close $summary
  report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end -digits 3 > $report
  report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format end -digits 3 >> $report
  report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
  report_clock_skew -scenes slow -digits 3 >> $report
  report_clock_skew -hold -scenes fast -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}
