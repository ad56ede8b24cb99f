# Chip bench on RTL with the gate-duty probes bound in

GATE_DUTY_SIM := poppy

# $(call GATE_DUTY_SIM_RUN,top,work folder): compile and run in four states,
# exit 1 on $error. The compiled image is kept in the work folder.
GATE_DUTY_SIM_RUN = $(GATE_DUTY_SIM) sim --seed 1 --timescale 1ns/1ps --threads 4 --cache $(2)/cache --top $(1)
