# Tools of the flow and their options, included by the Makefile

# Synthesis
SYNTH      := gatesyn
SYNTH_RUN  := $(SYNTH) tools/synth.tcl

# Layout: each stage script runs in a fresh session that ends with it.
PNR        := laypnr
PNR_RUN    := $(PNR) -exit

# Simulation and equivalence
SIM        := poppy
EQUIV      := eqcheck
