# Clock tree from the clk pad to every flop, clock gate and SRAM

source flow/corners.tcl
open_corners spares
read_timing_setup $flow_sdc
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Tree
# Leaves drive eight pins at most, the fanout limit of the kit's Liberty,
# which binds clock nets too. Buffers of size 2 and below give slow edges
# over the long wires between the pad, the spine and the lane channels, so
# the tree is built from sizes 4, 8 and 16, with size 16 at the root. The
# tool's own options, such as a skew bound, come from the tools folder.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tool_options {}
if {[info exists ::env(TREE_TOOL_OPTIONS)]} {
  set tool_options $::env(TREE_TOOL_OPTIONS)
}
clock_tree_synthesis \
  -sink_clustering_size 8 \
  -root_buf sg13g2_buf_16 \
  -buf_list $clock_buffers \
  {*}$tool_options
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency -scenes slow -digits 3 > $layout_dir/cts.latency.rpt
report_clock_latency -scenes fast -digits 3 >> $layout_dir/cts.latency.rpt

# Tree size for the run record
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_cells
  }
}
puts "cts: $tree_cells tree buffers"
report_corners cts

save_checkpoint cts
