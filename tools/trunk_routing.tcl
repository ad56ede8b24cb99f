# Trunk nets on the top metals, sourced by flow/global_route.tcl
# set_net_routing is laypnr's own command; the routers keep the nets named in
# trunk_nets to TopMetal1 and TopMetal2, except for the ways into pins.
set_net_routing -layers TopMetal1-TopMetal2 [get_nets $trunk_nets]
