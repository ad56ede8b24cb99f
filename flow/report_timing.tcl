# Timing of a placed checkpoint in one mode, at the slow corner

source flow/common.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)
open_checkpoint $stage
read_timing_setup $::env(REPORT_SDC)
estimate_parasitics -placement
report_stage_timing $stage $mode
