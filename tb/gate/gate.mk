# Gate-level runs on the final netlist

BUILD ?= build
GATE_LAYOUT  := $(BUILD)/layout
GATE_DIR     := $(BUILD)/gate
GATE_NETLIST := $(GATE_LAYOUT)/final.v
GATE_CHAINS  := $(GATE_LAYOUT)/scan_chains.txt
GATE_TIMEOUT ?= 900
GATE_CHECKS  := gate-scan gate-xcheck

# Bad inputs: a cut chain, two links crossed between chains, and a control
# flop without its reset
GATE_CUT     ?= 2 900
GATE_SWAP    ?= 1 500 4 1200
GATE_NORESET ?= u_pad_bist_done

.PHONY: $(GATE_CHECKS) gate-scan-badinput gate-xcheck-badinput

# $(call gate_run,bench,netlist,more arguments,log)
# The run passes on exit 0 with the bench's own PASS line in the log.
define gate_run
	@test -n '$(GATE_SIM_RUN)' || { echo "no gate-level simulator in tools/"; exit 1; }
	@test -s $(2) || { echo "$(2) is missing"; exit 1; }
	@mkdir -p $(GATE_DIR)
	@start=$$(date +%s); \
	timeout $(GATE_TIMEOUT) $(call GATE_SIM_RUN,$(1),$(GATE_DIR)) -f tb/gate/cells.f \
	  $(2) tb/gate/$(1).sv $(3) > $(4) 2>&1; status=$$?; \
	grep -E '^(scan|xcheck|ERROR|[A-Z]+ (PASS|FAIL))' $(4); \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log in $(4)"; \
	if [ $$status -eq 124 ]; then echo "$(1): stopped after $(GATE_TIMEOUT) s"; fi; \
	[ $$status -eq 0 ] && grep -qE '^[A-Z]+ PASS$$' $(4) && ! grep -qE '^[A-Z]+ FAIL$$' $(4)
endef

# $(call gate_fail,bench,netlist,more arguments,log,message)
# The bench must fail with the given message, and not by a time-out.
define gate_fail
	@start=$$(date +%s); \
	timeout $(GATE_TIMEOUT) $(call GATE_SIM_RUN,$(1),$(GATE_DIR)) -f tb/gate/cells.f \
	  $(2) tb/gate/$(1).sv $(3) > $(4) 2>&1; status=$$?; \
	grep -E '^(scan|xcheck|ERROR|[A-Z]+ (PASS|FAIL))' $(4); \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log in $(4)"; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qE '$(5)' $(4); then \
	  echo "$(1): failed on the bad input as it must"; \
	else \
	  echo "$(1): did not fail with '$(5)' on the bad input"; exit 1; \
	fi
endef

# Scan shift
gate-scan: $(GATE_NETLIST)
	@test -s $(GATE_CHAINS) || { echo "$(GATE_CHAINS) is missing"; exit 1; }
	@mkdir -p $(GATE_DIR)
	python3 tb/gate/scan_chains.py $(GATE_CHAINS) $(GATE_NETLIST) $(GATE_DIR)/scan_chains.f
	$(call gate_run,scan_shift_tb,$(GATE_NETLIST),-f $(GATE_DIR)/scan_chains.f,$(GATE_DIR)/scan.log)

# Unknown outputs after reset
gate-xcheck: $(GATE_NETLIST)
	$(call gate_run,xcheck_tb,$(GATE_NETLIST),,$(GATE_DIR)/xcheck.log)

# Each check seen to fail on a broken copy of the netlist
gate-scan-badinput: $(GATE_NETLIST)
	@test -s $(GATE_CHAINS) || { echo "$(GATE_CHAINS) is missing"; exit 1; }
	@mkdir -p $(GATE_DIR)/bad
	python3 tb/gate/scan_chains.py $(GATE_CHAINS) $(GATE_NETLIST) $(GATE_DIR)/scan_chains.f
	python3 tb/gate/break_netlist.py $(GATE_NETLIST) $(GATE_DIR)/bad/scan_cut.v --chains $(GATE_CHAINS) --cut $(GATE_CUT)
	$(call gate_fail,scan_shift_tb,$(GATE_DIR)/bad/scan_cut.v,-f $(GATE_DIR)/scan_chains.f,$(GATE_DIR)/bad/scan_cut.log,chain $(word 1,$(GATE_CUT)): first wrong bit)
	python3 tb/gate/break_netlist.py $(GATE_NETLIST) $(GATE_DIR)/bad/scan_swap.v --chains $(GATE_CHAINS) --swap $(GATE_SWAP)
	$(call gate_fail,scan_shift_tb,$(GATE_DIR)/bad/scan_swap.v,-f $(GATE_DIR)/scan_chains.f,$(GATE_DIR)/bad/scan_swap.log,chain $(word 3,$(GATE_SWAP)) gives back scan_in\[$(word 1,$(GATE_SWAP))\])

gate-xcheck-badinput: $(GATE_NETLIST)
	@mkdir -p $(GATE_DIR)/bad
	python3 tb/gate/break_netlist.py $(GATE_NETLIST) $(GATE_DIR)/bad/no_reset.v --no-reset $(GATE_NORESET)
	$(call gate_fail,xcheck_tb,$(GATE_DIR)/bad/no_reset.v,,$(GATE_DIR)/bad/no_reset.log,$(GATE_NORESET:u_pad_%=%) unknown in)
