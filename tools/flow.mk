# Tools of the flow and their options, included by the Makefile

# Synthesis
SYNTH      := gatesyn
SYNTH_RUN  := $(SYNTH) tools/synth.tcl

# Layout: each stage script runs in a fresh session that ends with it.
PNR        := laypnr
PNR_RUN    := $(PNR) -exit

# The tree builder spends skew on data paths unless a bound stops it. A
# tenth of a nanosecond keeps the SRAM read path and the lane loops close to
# their placed timing.
export TREE_TOOL_OPTIONS := -max_skew 0.1

# The routed tree is balanced again by the layout tool's own command.
export CLOCK_BALANCE_HOOK := tools/clock_balance.tcl

# The trunk of the clock tree is kept to the top metals by the layout tool's
# own command.
export TRUNK_ROUTING_HOOK := tools/trunk_routing.tcl

# Simulation and equivalence
SIM        := poppy
EQUIV      := eqcheck
