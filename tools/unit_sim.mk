# Simulator of the unit benches in tb/unit (tests/unit.mk)

# $(call UNIT_BENCH_SIM,top,work folder,file list): compile and run an RTL
# bench in four states, exit 1 on $error or a failed assertion. The compiled
# image is kept in the work folder.
UNIT_BENCH_SIM = poppy sim --seed 1 --timescale 1ns/1ps --threads 4 --build-threads 4 \
  --cache $(2)/cache --top $(1) -f $(3)
