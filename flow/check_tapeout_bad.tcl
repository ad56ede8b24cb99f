# Bad inputs for the tapeout checks, from the final database and the mode constraints

source flow/common.tcl

# Late leaf
# The first size-4 leaf buffer of the clock tree, by name, becomes a delay
# cell of the same width, and its two nets are routed again. Its flops then
# arrive late at both corners.
open_checkpoint final
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
global_route -start_incremental
set names {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_4"} {
    lappend names [$inst getName]
  }
}
set leaf [$block findInst [lindex [lsort $names] 0]]
set nets [list [[$leaf findITerm A] getNet] [[$leaf findITerm X] getNet]]
$leaf swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/bad_late_leaf.drc.rpt
set drc [open $layout_dir/bad_late_leaf.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts "bad_late_leaf: [$leaf getName] is sg13g2_dlygate4sd1_1, $violations router violations"
write_db $layout_dir/bad_late_leaf.odb
ord::clear

# Crowded
# 3,000 more buffers of size 16 at the middle of the core, unconnected,
# which add about two points of utilization.
open_checkpoint final
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
for {set index 0} {$index < 3000} {incr index} {
  set inst [odb::dbInst_create $block $buffer bad_crowd_$index]
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
puts "bad_crowded: 3000 sg13g2_buf_16 added"
write_db $layout_dir/bad_crowded.odb

# Constraints
# Each mode's constraints with a clock-path slew limit on clk that the tree
# breaks and one that it meets, and func with a misspelt command.
foreach mode {func shift bist} {
  foreach {name limit} {tight 0.15 loose 1.5} {
    set output [open $layout_dir/bad_${mode}_$name.sdc w]
    puts $output "source [file normalize constraints/hoylake_$mode.sdc]"
    puts $output "set_max_transition $limit -clock_path \[get_clocks clk\]"
    close $output
  }
}
set output [open $layout_dir/bad_func_misspelt.sdc w]
puts $output "source [file normalize constraints/hoylake_func.sdc]"
puts $output "set_max_transitions 0.15 -clock_path \[get_clocks clk\]"
close $output
puts "constraints: bad_<mode>_tight.sdc, bad_<mode>_loose.sdc, bad_func_misspelt.sdc"
