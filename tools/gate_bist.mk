# Simulator of the gate-level BIST runs (tb/gate/bist.mk)

GATE_BIST_THREADS ?= 4

# Four states from X, with the kit's cell models and no specify blocks. The
# compiled netlist is kept in the cache, so only the first run builds it.
GATE_BIST_SIM = poppy sim -f tb/gate/bist_files.f --top bist_tb -nospecify --timescale 1ns/1ps --seed 1 \
  --threads $(GATE_BIST_THREADS) --build-threads $(GATE_BIST_THREADS) --cache $(GATE_BIST_DIR)/cache
