# Memory BIST on the final netlist

ifeq ($(GATE_BIST_SIM),)
include tools/gate_bist.mk
endif

BUILD ?= build

GATE_BIST_DIR     ?= $(BUILD)/gate_bist
GATE_BIST_NETLIST ?= $(BUILD)/layout/final.v
GATE_BIST_SOURCES := tb/gate/bist_files.f tb/gate/cells.f tb/gate/bist_tb.sv tb/bench_pkg.sv tb/spi_master.sv
GATE_BIST_PERIOD  ?= 9.434
GATE_BIST_LIMIT   ?= 600

# Stuck bits as SRAM_BIT_VALUE: each SRAM once stuck at 0 and once at 1, on
# bits spread over the word. SRAMs 0 to 7 are the covariance banks, 8 the
# delay line, 9 the weights, 10 the sine and notch states.
GATE_BIST_FAULTS := 0_2_0 0_19_1 1_9_0 1_26_1 2_16_0 2_1_1 3_23_0 3_8_1 \
                    4_30_0 4_15_1 5_5_0 5_22_1 6_12_0 6_29_1 7_19_0 7_4_1 \
                    8_26_0 8_11_1 9_1_0 9_18_1 10_8_0 10_25_1

GATE_BIST_RUNS := good $(GATE_BIST_FAULTS:%=fault_%)

.PHONY: gate-bist gate-bist-negative

gate-bist: $(GATE_BIST_RUNS:%=$(GATE_BIST_DIR)/%.pass)
	@printf "%-16s %-8s %-12s %-12s %s\n" run result cycles BIST_RESULT seconds > $(GATE_BIST_DIR)/summary.txt
	@for run in $(GATE_BIST_RUNS); do \
	  log=$(GATE_BIST_DIR)/$$run.log; \
	  cycles=$$(awk '/^FIGURE bist_cycles_/ { printf "%s%s", sep, $$3; sep = "," }' $$log); \
	  result=$$(awk '/^BIST_RESULT/ { printf "%s%s", sep, $$2; sep = "," }' $$log); \
	  printf "%-16s %-8s %-12s %-12s %s\n" $$run pass $$cycles $$result $$(cat $(GATE_BIST_DIR)/$$run.seconds) \
	    >> $(GATE_BIST_DIR)/summary.txt; \
	done
	@cat $(GATE_BIST_DIR)/summary.txt
	@echo "gate-bist: $(words $(GATE_BIST_RUNS)) runs passed on $(GATE_BIST_NETLIST)"

# A run passes only with the simulator's exit 0 and BENCH PASS as the last
# line of its log.
define gate_bist_run
	@test -f $(GATE_BIST_NETLIST) || { echo "gate-bist: no netlist $(GATE_BIST_NETLIST)"; exit 1; }
	@mkdir -p $(GATE_BIST_DIR)
	@rm -f $@
	@echo "gate-bist: $(1) $(2)"
	@start=$$(date +%s); \
	timeout $(GATE_BIST_LIMIT) $(GATE_BIST_SIM) $(GATE_BIST_NETLIST) $(2) +period_ns=$(GATE_BIST_PERIOD) \
	  > $(GATE_BIST_DIR)/$(1).log 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(GATE_BIST_DIR)/$(1).seconds; \
	if [ $$status -eq 124 ]; then echo "gate-bist: $(1) stopped after $(GATE_BIST_LIMIT) s"; fi; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(GATE_BIST_DIR)/$(1).log)" != "BENCH PASS" ]; then \
	  tail -n 20 $(GATE_BIST_DIR)/$(1).log; echo "gate-bist: $(1) failed (exit $$status)"; exit 1; \
	fi
	@touch $@
endef

$(GATE_BIST_DIR)/good.pass: $(GATE_BIST_NETLIST) $(GATE_BIST_SOURCES)
	$(call gate_bist_run,good,+test=good)

$(GATE_BIST_DIR)/fault_%.pass: $(GATE_BIST_NETLIST) $(GATE_BIST_SOURCES) | $(GATE_BIST_DIR)/good.pass
	$(call gate_bist_run,fault_$*,+test=fault +fault_sram=$(word 1,$(subst _, ,$*)) +fault_bit=$(word 2,$(subst _, ,$*)) \
	  +fault_value=$(word 3,$(subst _, ,$*)))

# The checks on bad inputs, which must fail: the good run with a stuck bit in
# bank 3, and a fault run on a copy of the netlist whose bank 3 compare flop
# takes 0 in place of its mismatch.
GATE_BIST_BROKEN := $(GATE_BIST_DIR)/broken/final.v

$(GATE_BIST_BROKEN): $(GATE_BIST_NETLIST)
	@mkdir -p $(@D)
	awk '/u_mbist\.mismatch\[3\]\$$/ { inside = 1 } inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)"); inside = 0; changed++ } \
	  { print } END { if (changed != 1) { print "expected one compare flop, changed " changed > "/dev/stderr"; exit 1 } }' $< > $@

gate-bist-negative: $(GATE_BIST_BROKEN) $(GATE_BIST_SOURCES)
	@mkdir -p $(GATE_BIST_DIR)/broken
	@status=0; \
	timeout $(GATE_BIST_LIMIT) $(GATE_BIST_SIM) $(GATE_BIST_NETLIST) +test=good +fault_sram=3 +fault_bit=23 \
	  +period_ns=$(GATE_BIST_PERIOD) > $(GATE_BIST_DIR)/broken/good_with_fault.log 2>&1 && status=1; \
	timeout $(GATE_BIST_LIMIT) $(GATE_BIST_SIM) $(GATE_BIST_BROKEN) +test=fault +fault_sram=3 +fault_bit=23 \
	  +period_ns=$(GATE_BIST_PERIOD) > $(GATE_BIST_DIR)/broken/fault_on_broken.log 2>&1 && status=1; \
	for log in good_with_fault fault_on_broken; do \
	  echo "== $$log"; grep ERROR $(GATE_BIST_DIR)/broken/$$log.log | head -n 4; grep "^BENCH" $(GATE_BIST_DIR)/broken/$$log.log; \
	  grep -q "^BENCH FAIL" $(GATE_BIST_DIR)/broken/$$log.log || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "gate-bist-negative: both runs failed as they must" || echo "gate-bist-negative: a bad input passed"; \
	exit $$status
