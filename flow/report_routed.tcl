# Timing of the final database in one mode, at both corners, on extracted wires

source flow/corners.tcl

set mode $::env(REPORT_MODE)
set sdc  $::env(REPORT_SDC)
open_corners final

# Parasitics
# The kit's extraction rules are nominal. Capacitance is scaled by 1.12 at
# the slow corner and 0.88 at the fast one, the spread of the kit's other
# rule sets, as sign-off does. Vias keep the technology LEF's resistance.
set rules $platform_dir/IHP_rcx_patterns.rules
set spef_dir $layout_dir/spef
file mkdir $spef_dir
restore_via_resistance
extract_parasitics -ext_model_file $rules
write_spef $spef_dir/final_$mode.spef
set input [open $spef_dir/final_$mode.spef]
set text [read $input]
close $input
foreach {corner scale} {slow 1.12 fast 0.88} {
  set output [open $spef_dir/final_${mode}_$corner.spef w]
  puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $output
}
unset text
file delete $spef_dir/final_$mode.spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/final_${mode}_$corner.spef
}

report_corners final_$mode
