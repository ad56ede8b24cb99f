# Clock gate duty over the workload, and the notch's own bench

BUILD ?= build
GATE_DUTY_DIR     := $(BUILD)/gate_duty
GATE_DUTY_GROUPS  := release2/tb/gate_groups.txt
GATE_DUTY_PROBES  := release2/tb/gate_duty_probe.sv release2/tb/gate_duty_bind.sv
GATE_DUTY_SCRIPT  := release2/tb/gate_duty.py
GATE_DUTY_TIMEOUT ?= 900

# Design and bench files as the design file lists them
GATE_DUTY_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(["+incdir+" + x for x in d["bench"]["inc"]] + d["files"] + d["bench"]["files"]))' 2>/dev/null)
GATE_DUTY_TEST := +test=workload +cases=tests/cases

# Bad input: the gate whose enable is tied high (file in rtl/, and instance
# name or the line of its head), and the group that must then fail
GATE_DUTY_BAD       ?= rls_lane.v:u_gate_u_rows
GATE_DUTY_BAD_GROUP ?= lane_u_rows
GATE_DUTY_BAD_DIR   := $(GATE_DUTY_DIR)/bad

.PHONY: gate-duty gate-duty-badinput notch-badinput

# $(call gate_duty_run,work folder,design and bench files)
# The run's log and the script's table land in the work folder. The recipe
# goes on after a failed run, so that the caller judges the table.
define gate_duty_run
	@test -n '$(GATE_DUTY_SIM_RUN)' || { echo "no simulator in tools/"; exit 1; }
	@mkdir -p $(1)
	@start=$$(date +%s); \
	timeout $(GATE_DUTY_TIMEOUT) $(call GATE_DUTY_SIM_RUN,hoylake_tb,$(1)) -f tb/gate/cells.f \
	  $(2) $(GATE_DUTY_PROBES) $(GATE_DUTY_TEST) > $(1)/workload.log 2>&1; status=$$?; \
	echo "workload run: exit $$status after $$(( $$(date +%s) - start )) s, log in $(1)/workload.log"; \
	if [ $$status -eq 124 ]; then echo "workload run: stopped after $(GATE_DUTY_TIMEOUT) s"; fi; \
	echo $$status > $(1)/workload.status; \
	grep -E '^BENCH (PASS|FAIL)' $(1)/workload.log || true; \
	python3 $(GATE_DUTY_SCRIPT) check $(1)/workload.log $(GATE_DUTY_GROUPS) > $(1)/gate_duty.txt; \
	echo $$? > $(1)/gate_duty.status; \
	cat $(1)/gate_duty.txt
endef

gate-duty: $(GATE_DUTY_GROUPS) $(GATE_DUTY_PROBES) $(GATE_DUTY_SCRIPT)
	@test -f design.json || { echo "gate-duty: no design.json here"; exit 1; }
	$(call gate_duty_run,$(GATE_DUTY_DIR),$(GATE_DUTY_SOURCES))
	@[ $$(cat $(GATE_DUTY_DIR)/workload.status) -eq 0 ] || { echo "gate-duty: the workload run failed"; exit 1; }
	@[ $$(cat $(GATE_DUTY_DIR)/gate_duty.status) -eq 0 ]

# A gate stuck open changes nothing at the pins, so only the duty of its
# group can show it.
gate-duty-badinput: $(GATE_DUTY_GROUPS) $(GATE_DUTY_PROBES) $(GATE_DUTY_SCRIPT)
	@test -f design.json || { echo "gate-duty-badinput: no design.json here"; exit 1; }
	@rm -rf $(GATE_DUTY_BAD_DIR)
	@mkdir -p $(GATE_DUTY_BAD_DIR)
	@cp -r rtl $(GATE_DUTY_BAD_DIR)/rtl
	@file=$(word 1,$(subst :, ,$(GATE_DUTY_BAD))); instance=$(word 2,$(subst :, ,$(GATE_DUTY_BAD))); \
	python3 $(GATE_DUTY_SCRIPT) tie $(GATE_DUTY_BAD_DIR)/rtl/$$file $$instance
	$(call gate_duty_run,$(GATE_DUTY_BAD_DIR),$(patsubst rtl/%,$(GATE_DUTY_BAD_DIR)/rtl/%,$(GATE_DUTY_SOURCES)))
	@if [ $$(cat $(GATE_DUTY_BAD_DIR)/gate_duty.status) -ne 0 ] && \
	    grep -q '^FAIL group $(GATE_DUTY_BAD_GROUP): ' $(GATE_DUTY_BAD_DIR)/gate_duty.txt; then \
	  echo "gate-duty-badinput: group $(GATE_DUTY_BAD_GROUP) failed on $(GATE_DUTY_BAD) as it must"; \
	else \
	  echo "gate-duty-badinput: no FAIL of group $(GATE_DUTY_BAD_GROUP) with $(GATE_DUTY_BAD) tied open"; exit 1; \
	fi

# Notch checks on bad inputs
# A request forced while a step runs must stop the notch's own bench with
# the message of its check, and the run without a fault must pass.
NOTCH_DIR   := $(BUILD)/notch
NOTCH_FILES := rtl/clock_gate.v rtl/notch.v release2/tb/notch_tb.sv
NOTCH_FAULTS := request:notch_request_for_channel_7

notch-badinput: $(NOTCH_FILES)
	@test -n '$(UNIT_SIM_RUN)' || { echo "no simulator in tools/"; exit 1; }
	@mkdir -p $(NOTCH_DIR)
	@$(call UNIT_SIM_RUN,notch_tb) -f tb/gate/cells.f $(NOTCH_FILES) +fault=none \
	  > $(NOTCH_DIR)/none.log 2>&1 || { tail -5 $(NOTCH_DIR)/none.log; echo "none: the run without a fault failed"; exit 1; }
	@grep -q '^NOTCH PASS$$' $(NOTCH_DIR)/none.log || { echo "none: no NOTCH PASS in the log"; exit 1; }
	@echo "none: passed"
	@for item in $(NOTCH_FAULTS); do \
	  fault=$${item%%:*}; message=$$(echo $${item#*:} | tr _ ' '); \
	  if $(call UNIT_SIM_RUN,notch_tb) -f tb/gate/cells.f $(NOTCH_FILES) +fault=$$fault \
	      > $(NOTCH_DIR)/$$fault.log 2>&1; then echo "$$fault: the run passed"; exit 1; fi; \
	  grep -q "$$message" $(NOTCH_DIR)/$$fault.log || { echo "$$fault: no '$$message' in the log"; exit 1; }; \
	  echo "$$fault: stopped with '$$message'"; \
	done
