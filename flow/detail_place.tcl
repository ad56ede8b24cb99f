# Detailed placement, after the scan chains are stitched

source flow/common.tcl
open_checkpoint scan_stitch
read_timing_setup $flow_sdc
set_routing_layers -signal $signal_layers

# Repair
# The stitched chains and scan_en get their buffers here, before the cells
# are legalized.
estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing detail_place flow

# scan_en tree
set scan_enable [[[[ord::get_db_block] findInst u_pad_scan_en] findITerm p2c] getNet]
report_net [$scan_enable getName] > $layout_dir/scan_en.rpt

save_checkpoint detail_place
