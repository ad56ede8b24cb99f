# Gate-level simulation of the final netlist

GATE_SIM := poppy

# The netlist carries no time unit, and the cells run without their specify
# blocks, so every cell delay is zero.
GATE_SIM_OPTIONS := sim -nospecify --timescale 1ns/1ps --threads 4

# The RTL run that gives the expected scan capture starts from a loaded
# state that operation never reaches, where the frame timer's assertions
# fire, so they are dropped there.
GATE_SIM_RTL_OPTIONS := --no-assert

# $(call GATE_SIM_RUN,top,work folder): compile and run in four states, exit
# 1 on $error. Compiled images are kept in the work folder.
GATE_SIM_RUN = $(GATE_SIM) $(GATE_SIM_OPTIONS) --cache $(2)/cache --top $(1)

# $(call UNIT_SIM_RUN,top): compile and run a small RTL bench in four states,
# exit 1 on $error or a failed assertion.
UNIT_SIM_RUN = $(GATE_SIM) sim --seed 1 --top $(1)
