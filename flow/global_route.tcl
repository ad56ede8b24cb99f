# Global routing, repair on routed wires, antennas and decap

source flow/corners.tcl
open_corners post_cts
read_tree_timing
restore_via_resistance

# Capacity
# Metal2 and Metal3 carry the pin access of the rows and most short nets, so
# their capacity is cut hardest. The detailed router then finds the tracks
# that the global route promised. The SRAMs block Metal1 to Metal3 whole, and
# their obstructions and supply pins cover 97 to 99% of Metal4, so the router
# leaves a gcell inside a macro one or two vertical tracks. Every pin edge
# stands just outside a gcell line (flow/macros.tcl), so no gcell that holds
# pins is partly covered, and the cuts stand only for the rows' pin access
# and vias. With a Metal2 cut of 0.55 the route then overflows only where the
# spine meets the upper lane channel, which is real demand (runs 012, 013).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal2 0.15

# Over a bank TopMetal1 is the only vertical layer left, two tracks to a
# gcell between the straps. A cut of 0.15 rounds that down to one, and two
# nets that crossed a bank in the same column overflowed it (runs 019 and
# 030). TopMetal1 has no pins and few vias, so it keeps its full capacity.

# Trunk on the top metals
# The trunk's nets run 250 to 1,160 um from the root to the taps. On Metal4
# and Metal5 each jog past a strap's via stack costs two 20 ohm vias, and
# the trunk alone took 0.82 ns of the slow corner's arrival (run 030).
# TopMetal1 and TopMetal2 carry them with a twentieth of the resistance. The
# command that keeps a net to its layers is the layout tool's own, so it
# stands in the tools folder, named by TRUNK_ROUTING_HOOK.
set trunk_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clk_(root|trunk_north|trunk_center|branch_[a-z]+)[0-9]*$} [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm X] getNet] getName]
  }
}
if {[llength $trunk_nets] == 0} {
  error "no trunk net found"
}
if {[info exists ::env(TRUNK_ROUTING_HOOK)] && $::env(TRUNK_ROUTING_HOOK) ne ""} {
  source $::env(TRUNK_ROUTING_HOOK)
  puts "routing: [llength $trunk_nets] trunk nets on TopMetal1 and TopMetal2"
} else {
  puts "routing: no trunk routing hook, the [llength $trunk_nets] trunk nets route on the clock layers"
}

file delete $layout_dir/global_route.congestion.rpt
global_route -congestion_report_file $layout_dir/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route_before_repair

# Repair
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_connect

# Routes after repair
# The repair touches nets all over the die. Routed again incrementally, they
# left 4 to 11 gcells over capacity beside the SRAM edges, and the hold
# repair on the new routes left one more over a bank (runs 010 to 012), so
# every net is routed again from scratch after each repair.
global_route -congestion_report_file $layout_dir/global_route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_connect
file delete $layout_dir/global_route.congestion.rpt
global_route -congestion_report_file $layout_dir/global_route.congestion.rpt

# Detailed routing starts only from a global route with no gcell over its
# capacity. The router writes its congestion report only when an edge is
# over, so the old one was removed first.
set over 0
if {[file exists $layout_dir/global_route.congestion.rpt]} {
  set congestion_file [open $layout_dir/global_route.congestion.rpt]
  set over [regexp -all -line {^violation type:} [read $congestion_file]]
  close $congestion_file
  if {$over == 0} {
    error "unreadable congestion report $layout_dir/global_route.congestion.rpt"
  }
}
puts "routing: $over gcell edges over capacity after the global route"
if {$over > 0} {
  error "$over gcell edges over capacity, see $layout_dir/global_route.congestion.rpt"
}
estimate_parasitics -global_routing

# Antennas
# Diodes go in on the global routes, where they can still be placed. The
# detailed router mends what remains with bridges.
repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect
puts "antenna: [check_antennas -report_file $layout_dir/global_route.antenna.rpt] nets over the limit on global routes"

# Decap and fill
# The kit's decap cells break M1.b when they are dropped into a routed
# design, so they go into the free sites now and the router works around
# them. The filler takes the widest cell that fits first, so plain fill only
# closes the gaps of one to three sites that no decap cell fits.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_corners global_route

save_checkpoint global_route
