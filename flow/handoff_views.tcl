# Netlist with supplies, abstract and parasitics of the final database

source flow/common.tcl
open_checkpoint final

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Netlist with supplies
write_verilog -include_pwr_gnd -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fillers] \
  $handoff_dir/$design_top.pg.v

# Abstract
write_abstract_lef $handoff_dir/$design_top.lef

# Parasitics by corner
# One extraction with the kit's nominal rules serves every corner, with the
# capacitance unit scaled as in the routed timing reports.
restore_via_resistance
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $handoff_dir/$design_top.spef
set input [open $handoff_dir/$design_top.spef]
set text [read $input]
close $input
foreach {corner scale} {slow 1.12 typical 1 fast 0.88} {
  set output [open $handoff_dir/${design_top}_$corner.spef w]
  puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $output
}
unset text
file delete $handoff_dir/$design_top.spef
