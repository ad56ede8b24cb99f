# Clock tree balance on the routed, extracted wires

source flow/corners.tcl
open_corners detail_route
read_tree_timing
restore_via_resistance

# The tree is balanced on estimated wires. Routed, its branches came out up
# to 0.12 ns faster and 0.05 ns slower than the estimate, which spread the
# slow corner's arrivals over 0.256 ns (run 012). The tree is therefore
# balanced again on the extracted routes. The command for that is the layout
# tool's own, so it stands in the tools folder, named by CLOCK_BALANCE_HOOK.
# Without it the tree stays as routed, and the tapeout check's clock spread
# tells.
if {[info exists ::env(CLOCK_BALANCE_HOOK)] && $::env(CLOCK_BALANCE_HOOK) ne ""} {
  source $::env(CLOCK_BALANCE_HOOK)
} else {
  puts "clock_balance: no balance hook, the tree stays as routed"
}

# The router goes over what the rounds left
detailed_route -output_drc $layout_dir/clock_balance.drc.rpt -verbose 1
set violations 0
set report [open $layout_dir/clock_balance.drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "clock_balance: $violations router violations"
puts "antenna: [check_antennas -report_file $layout_dir/clock_balance.antenna.rpt] nets over the limit after the clock balance"

save_checkpoint clock_balance
