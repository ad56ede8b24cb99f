# Detailed routing on Metal1 to TopMetal2

source flow/corners.tcl
open_corners global_route
read_tree_timing
restore_via_resistance

# Violations left by the router, counted from its report
proc router_violations {} {
  global layout_dir
  set count 0
  set report [open $layout_dir/detail_route.drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}

detailed_route -output_drc $layout_dir/detail_route.drc.rpt -verbose 1

# Antennas
# The router mends antennas with bridges as it goes. What is left gets
# diodes and another pass of the router.
set violations [check_antennas -report_file $layout_dir/detail_route.antenna.rpt]
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -output_drc $layout_dir/detail_route.drc.rpt -verbose 1
  set violations [check_antennas -report_file $layout_dir/detail_route.antenna.rpt]
}
puts "antenna: $violations nets over the limit after routing"
puts "detail_route: [router_violations] router violations"

save_checkpoint detail_route
