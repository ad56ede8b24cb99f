# Global placement, timing driven at the slow corner

source flow/common.tcl
open_checkpoint pdn
read_timing_setup $flow_sdc
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density
global_connect

estimate_parasitics -placement
report_stage_timing global_place flow

save_checkpoint global_place
