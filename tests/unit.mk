# Unit benches of tb/unit on release 1.0's RTL

UNIT_DIR := $(BUILD)/unit
UNIT_RTL ?= rtl
UNIT_TIMEOUT ?= 600
UNIT_CTRL := ctrl_core ctrl_mbist ctrl_reset ctrl_spi
UNIT_BENCHES := $(UNIT_CTRL) front rls_engine rls_shift_write

# Datapath vectors: the steady and stress sets, 12 frames each, by seed
UNIT_RLS_SETS := steady:1 stress:5

.PHONY: unit unit-badinput $(UNIT_BENCHES:%=unit-%)

# $(call unit_folder,bench): an empty folder for the bench
unit_folder = test -n '$(UNIT_BENCH_SIM)' || { echo "no simulator in tools/"; exit 1; }; \
  rm -rf $(UNIT_DIR)/$(1) && mkdir -p $(UNIT_DIR)/$(1)

# $(call unit_run,top,bench,run,arguments,pass line): one run of the bench,
# which passes on exit 0 with the pass line in its log
unit_run = log=$(UNIT_DIR)/$(2)/$(3).log; \
  timeout $(UNIT_TIMEOUT) $(call UNIT_BENCH_SIM,$(1),$(UNIT_DIR)/$(2),$(UNIT_DIR)/$(2)/files.f) $(4) \
    > $$log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] || ! grep -q '^$(5)' $$log; then \
    tail -5 $$log; \
    if [ $$status -eq 124 ]; then echo "$(2) $(3): stopped after $(UNIT_TIMEOUT) s"; fi; \
    echo "$(2) $(3): exit $$status, no '$(5)' line, log in $$log"; exit 1; \
  fi

# $(call unit_vectors,bench): the datapath vectors in the bench's folder
unit_vectors = for set in $(UNIT_RLS_SETS); do \
    python3 tb/unit/rls_unit_vectors.py $(UNIT_DIR)/$(1)/$${set%:*} $${set%:*} 12 $${set\#*:} \
      >> $(UNIT_DIR)/$(1)/vectors.log || exit 1; \
  done

# Every bench in turn, each by its own target
unit:
	@results=""; passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  start=$$(date +%s.%N); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-$$bench; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  time=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	  results="$$results  $$bench: $$result in $$time s\n"; \
	done; \
	printf "== unit benches\n$$results"; \
	echo "$$passed passed, $$failed failed of $(words $(UNIT_BENCHES))"; \
	[ $$failed -eq 0 ]

# Control benches
# They have no file list of their own and take the chip bench's design files.
$(UNIT_CTRL:%=unit-%): unit-%: tb/unit/%_tb.sv tb/files.f
	@$(call unit_folder,$*)
	@sed -e '/^tb\//d' -e 's|^rtl/|$(UNIT_RTL)/|' tb/files.f > $(UNIT_DIR)/$*/files.f
	@echo $< >> $(UNIT_DIR)/$*/files.f
	@$(call unit_run,$*_tb,$*,sim,,BENCH PASS)
	@echo "$*: $$(grep -m1 '^BENCH PASS' $(UNIT_DIR)/$*/sim.log)"

# Periphery bench
# Each case of the suite runs with its own plusargs, and its log is then
# compared with the model.
unit-front: tb/unit/front_tb.sv tb/unit/front_files.f tb/unit/front_cells.v tb/unit/front_case.py
	@$(call unit_folder,front)
	@sed 's|^rtl/|$(UNIT_RTL)/|' tb/unit/front_files.f > $(UNIT_DIR)/front/files.f
	@python3 tb/unit/front_case.py suite $(UNIT_DIR)/front/cases
	@for folder in $(UNIT_DIR)/front/cases/*; do \
	  name=$$(basename $$folder); \
	  $(call unit_run,front_tb,front,$$name,+case=$$folder $$(cat $$folder/plusargs),BENCH PASS); \
	  python3 tb/unit/front_case.py check $$folder > $(UNIT_DIR)/front/$$name.check 2>&1 \
	    && grep -q ' 0 failed$$' $(UNIT_DIR)/front/$$name.check \
	    || { tail -5 $(UNIT_DIR)/front/$$name.check; echo "front $$name: the model check failed"; exit 1; }; \
	  echo "front $$name: BENCH PASS, model check $$(tail -1 $(UNIT_DIR)/front/$$name.check)"; \
	done

# Datapath benches
# The frame restart (+overrun) runs on the steady vectors.
unit-rls_engine: tb/unit/rls_engine_unit_tb.sv tb/unit/rls_unit_files.f tb/unit/rls_unit_vectors.py
	@$(call unit_folder,rls_engine)
	@sed 's|^rtl/|$(UNIT_RTL)/|' tb/unit/rls_unit_files.f > $(UNIT_DIR)/rls_engine/files.f
	@$(call unit_vectors,rls_engine)
	@$(call unit_run,rls_engine_unit_tb,rls_engine,steady,+vectors=$(UNIT_DIR)/rls_engine/steady,UNIT PASS)
	@$(call unit_run,rls_engine_unit_tb,rls_engine,stress,+vectors=$(UNIT_DIR)/rls_engine/stress,UNIT PASS)
	@$(call unit_run,rls_engine_unit_tb,rls_engine,overrun,+vectors=$(UNIT_DIR)/rls_engine/steady +overrun,UNIT PASS)
	@grep -H -E '^(lanes|update cycles|overrun test|UNIT)' $(UNIT_DIR)/rls_engine/*.log | sed 's|^$(UNIT_DIR)/||'

unit-rls_shift_write: tb/unit/rls_shift_write_tb.sv tb/unit/rls_engine_unit_tb.sv tb/unit/rls_unit_files.f \
    tb/unit/rls_unit_vectors.py
	@$(call unit_folder,rls_shift_write)
	@sed 's|^rtl/|$(UNIT_RTL)/|' tb/unit/rls_unit_files.f > $(UNIT_DIR)/rls_shift_write/files.f
	@echo $< >> $(UNIT_DIR)/rls_shift_write/files.f
	@$(call unit_vectors,rls_shift_write)
	@$(call unit_run,rls_shift_write_tb,rls_shift_write,steady,+vectors=$(UNIT_DIR)/rls_shift_write/steady,SHIFT PASS)
	@$(call unit_run,rls_shift_write_tb,rls_shift_write,stress,+vectors=$(UNIT_DIR)/rls_shift_write/stress,SHIFT PASS)
	@grep -H '^SHIFT' $(UNIT_DIR)/rls_shift_write/*.log | sed 's|^$(UNIT_DIR)/||'

# SPI bench on a bad input
# A copy of the RTL whose register file takes its datapath copies in every
# cycle instead of at frame_done must fail the SPI bench with its cfg_s check.
UNIT_BAD_DIR := $(UNIT_DIR)/badinput

unit-badinput: $(UNIT_RTL)/spi_regs.v tb/unit/ctrl_spi_tb.sv
	@rm -rf $(UNIT_BAD_DIR) && mkdir -p $(UNIT_BAD_DIR)
	@cp -r $(UNIT_RTL) $(UNIT_BAD_DIR)/rtl
	@sed -i 's/end else if (frame_done) begin/end else begin/' $(UNIT_BAD_DIR)/rtl/spi_regs.v
	@! cmp -s $(UNIT_RTL)/spi_regs.v $(UNIT_BAD_DIR)/rtl/spi_regs.v || { echo "unit-badinput: no fault made"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-ctrl_spi \
	    UNIT_RTL=$(UNIT_BAD_DIR)/rtl UNIT_DIR=$(UNIT_BAD_DIR); then \
	  echo "unit-badinput: ctrl_spi passed on the bad input"; exit 1; \
	fi
	@grep 'MISMATCH cfg_s before frame_done' $(UNIT_BAD_DIR)/ctrl_spi/sim.log \
	  || { echo "unit-badinput: ctrl_spi failed without its cfg_s check"; exit 1; }
	@echo "unit-badinput: ctrl_spi failed on the bad input as it must"
