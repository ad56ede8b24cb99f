# Setup and hold of every clock gate's enable on the final database, mode
# func, at both corners on extracted wires

source flow/corners.tcl
open_corners final

set rules $platform_dir/IHP_rcx_patterns.rules
set spef_dir $layout_dir/spef
file mkdir $spef_dir
restore_via_resistance
extract_parasitics -ext_model_file $rules
write_spef $spef_dir/enables.spef
set input [open $spef_dir/enables.spef]
set text [read $input]
close $input
foreach {corner scale} {slow 1.12 fast 0.88} {
  set output [open $spef_dir/enables_$corner.spef w]
  puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $output
}
unset text
file delete $spef_dir/enables.spef

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/enables_$corner.spef
}

# Slack at each gate's GATE pin
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/GATE]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scene slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scene fast] 0] slack]
  if {$setup eq "" || $hold eq ""} {
    error "no timed path to [$inst getName]/GATE"
  }
  lappend rows [list $setup $hold [$inst getName]]
}
if {[llength $rows] == 0} {
  error "no clock gate in the design"
}

set report [open $layout_dir/final_enables.rpt w]
foreach row [lsort -real -index 0 $rows] {
  puts $report [format "%8.3f %8.3f  %s" {*}$row]
}
close $report
set worst_setup [lindex [lsort -real -index 0 $rows] 0]
set worst_hold [lindex [lsort -real -index 1 $rows] 0]
puts [format "enables: %d clock gates, worst setup %.3f ns at the slow corner (%s), worst hold %.3f ns at the fast corner (%s)" \
  [llength $rows] [lindex $worst_setup 0] [lindex $worst_setup 2] [lindex $worst_hold 1] [lindex $worst_hold 2]]
