# Synthesis as in the flow, keeping the inner stages that guide eqcheck

rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(EQUIV_STAGES)
}

source tools/synth.tcl
