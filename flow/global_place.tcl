# Global placement, timing driven at the slow corner

source flow/common.tcl
open_checkpoint pdn
read_timing_setup $flow_sdc
set_routing_layers -signal $signal_layers

# Each constant gets a tie cell of its own, which placement then puts beside
# its load.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

global_placement -timing_driven -density $place_density
global_connect

estimate_parasitics -placement
report_stage_timing global_place flow

save_checkpoint global_place
