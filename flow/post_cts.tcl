# Timing repair on the built tree, setup at the slow corner and hold at both

source flow/corners.tcl
open_corners cts
read_tree_timing
estimate_parasitics -placement
report_corners cts_before_repair

repair_design
repair_timing -setup -setup_margin $setup_margin

# The SRAMs need 0.1 ns of hold in hand, because their setup and hold
# tables move more between corners than the flops' do.
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners post_cts

save_checkpoint post_cts
