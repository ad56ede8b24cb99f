# Gate-level runs on the final netlist

BUILD ?= build
GATE_LAYOUT  := $(BUILD)/layout
GATE_DIR     := $(BUILD)/gate
GATE_NETLIST := $(GATE_LAYOUT)/final.v
GATE_CHAINS  := $(GATE_LAYOUT)/scan_chains.txt
GATE_RTL     := $(sort $(wildcard rtl/*.v))
GATE_TIMEOUT ?= 900
GATE_CHECKS  := gate-scan gate-xcheck

# Bad inputs: a cut chain, two links crossed between chains, a flop whose
# data input is tied against what it must capture, and a control flop
# without its reset
GATE_CUT     ?= 2 900
GATE_SWAP    ?= 1 500 4 1200
GATE_TIE_D   ?= 3
GATE_NORESET ?= u_pad_bist_done

GATE_CAPTURE := $(GATE_DIR)/capture.txt

.PHONY: $(GATE_CHECKS) gate-scan-badinput gate-xcheck-badinput

# $(call gate_run,bench,design files,more arguments,log)
# The run passes on exit 0 with the bench's own PASS line in the log.
define gate_run
	@test -n '$(GATE_SIM_RUN)' || { echo "no gate-level simulator in tools/"; exit 1; }
	@mkdir -p $(GATE_DIR)
	@start=$$(date +%s); \
	timeout $(GATE_TIMEOUT) $(call GATE_SIM_RUN,$(1),$(GATE_DIR)) -f tb/gate/cells.f \
	  $(2) $(3) > $(4) 2>&1; status=$$?; \
	grep -E '^(scan|capture|xcheck|ERROR|[A-Z]+ (PASS|FAIL))' $(4); \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log in $(4)"; \
	if [ $$status -eq 124 ]; then echo "$(1): stopped after $(GATE_TIMEOUT) s"; fi; \
	[ $$status -eq 0 ] && grep -qE '^[A-Z]+ PASS$$' $(4) && ! grep -qE '^[A-Z]+ FAIL$$' $(4)
endef

# $(call gate_fail,bench,design files,more arguments,log,message)
# The bench must fail with the given message, and not by a time-out.
define gate_fail
	@start=$$(date +%s); \
	timeout $(GATE_TIMEOUT) $(call GATE_SIM_RUN,$(1),$(GATE_DIR)) -f tb/gate/cells.f \
	  $(2) $(3) > $(4) 2>&1; status=$$?; \
	grep -E '^(scan|capture|xcheck|ERROR|[A-Z]+ (PASS|FAIL))' $(4); \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log in $(4)"; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qE '$(5)' $(4); then \
	  echo "$(1): failed on the bad input as it must"; \
	else \
	  echo "$(1): did not fail with '$(5)' on the bad input"; exit 1; \
	fi
endef

SCAN_BENCH := tb/gate/scan_pattern_pkg.sv tb/gate/scan_shift_tb.sv

# Chain lengths and the expected capture, from the chain list and the RTL
$(GATE_DIR)/scan_chains.f: $(GATE_CHAINS) $(GATE_NETLIST) tb/gate/scan_chains.py
	@mkdir -p $(GATE_DIR)
	python3 tb/gate/scan_chains.py $(GATE_CHAINS) $(GATE_NETLIST) $@

$(GATE_CAPTURE): $(GATE_DIR)/scan_chains.f $(GATE_RTL) tb/gate/capture_map.py \
                 tb/gate/scan_pattern_pkg.sv tb/gate/capture_rtl_tb.sv
	python3 tb/gate/capture_map.py $(GATE_CHAINS) $(GATE_DIR)/capture_map.svh
	$(call gate_run,capture_rtl_tb,$(GATE_RTL) tb/gate/scan_pattern_pkg.sv tb/gate/capture_rtl_tb.sv,\
	  $(GATE_SIM_RTL_OPTIONS) +incdir+$(GATE_DIR) -f $(GATE_DIR)/scan_chains.f +capture=$@,$(GATE_DIR)/capture.log)

# Scan shift and capture
gate-scan: $(GATE_NETLIST) $(GATE_CAPTURE)
	$(call gate_run,scan_shift_tb,$(GATE_NETLIST) $(SCAN_BENCH),\
	  -f $(GATE_DIR)/scan_chains.f +capture=$(GATE_CAPTURE),$(GATE_DIR)/scan.log)

# Unknown outputs after reset
gate-xcheck: $(GATE_NETLIST)
	@test -s $(GATE_NETLIST) || { echo "$(GATE_NETLIST) is missing"; exit 1; }
	$(call gate_run,xcheck_tb,$(GATE_NETLIST) tb/gate/xcheck_tb.sv,,$(GATE_DIR)/xcheck.log)

# Each check seen to fail on a broken copy of the netlist. The flop whose data
# input is tied is the first in its chain that the RTL shows capturing a 1
# over a loaded 0, so the tie must show.
gate-scan-badinput: $(GATE_NETLIST) $(GATE_CAPTURE)
	@mkdir -p $(GATE_DIR)/bad
	python3 tb/gate/break_netlist.py $(GATE_NETLIST) $(GATE_DIR)/bad/scan_cut.v --chains $(GATE_CHAINS) --cut $(GATE_CUT)
	$(call gate_fail,scan_shift_tb,$(GATE_DIR)/bad/scan_cut.v $(SCAN_BENCH),\
	  -f $(GATE_DIR)/scan_chains.f,$(GATE_DIR)/bad/scan_cut.log,chain $(word 1,$(GATE_CUT)): first wrong bit)
	python3 tb/gate/break_netlist.py $(GATE_NETLIST) $(GATE_DIR)/bad/scan_swap.v --chains $(GATE_CHAINS) --swap $(GATE_SWAP)
	$(call gate_fail,scan_shift_tb,$(GATE_DIR)/bad/scan_swap.v $(SCAN_BENCH),\
	  -f $(GATE_DIR)/scan_chains.f,$(GATE_DIR)/bad/scan_swap.log,chain $(word 3,$(GATE_SWAP)) gives back scan_in\[$(word 1,$(GATE_SWAP))\])
	flop=$$(awk '$$1 == $(GATE_TIE_D) && $$3 == 1 && $$4 == 0 { print $$2; exit }' $(GATE_CAPTURE)); \
	  test -n "$$flop" || { echo "no flop of chain $(GATE_TIE_D) captures a 1 over a 0"; exit 1; }; \
	  python3 tb/gate/break_netlist.py $(GATE_NETLIST) $(GATE_DIR)/bad/capture_tie.v --chains $(GATE_CHAINS) \
	    --tie-d $(GATE_TIE_D) $$flop 0
	$(call gate_fail,scan_shift_tb,$(GATE_DIR)/bad/capture_tie.v $(SCAN_BENCH),\
	  -f $(GATE_DIR)/scan_chains.f +capture=$(GATE_CAPTURE),$(GATE_DIR)/bad/capture_tie.log,capture: chain $(GATE_TIE_D) flop [0-9]+ got 0)

gate-xcheck-badinput: $(GATE_NETLIST)
	@mkdir -p $(GATE_DIR)/bad
	python3 tb/gate/break_netlist.py $(GATE_NETLIST) $(GATE_DIR)/bad/no_reset.v --no-reset $(GATE_NORESET)
	$(call gate_fail,xcheck_tb,$(GATE_DIR)/bad/no_reset.v tb/gate/xcheck_tb.sv,,$(GATE_DIR)/bad/no_reset.log,$(GATE_NORESET:u_pad_%=%) unknown in)
