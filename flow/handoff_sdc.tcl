# Constraints of one mode as the layout tool reads them on the final database

source flow/common.tcl
open_checkpoint final

set mode $::env(HANDOFF_MODE)
set handoff_dir $build_dir/handoff

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc $handoff_dir/${design_top}_$mode.sdc
