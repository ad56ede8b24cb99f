# Hoylake-ARF build
#
# Tools and their options are named in tools/flow.mk. Everything is built
# under $(BUILD), which never holds a source.

include tools/flow.mk

BUILD ?= build
export FLOW_BUILD := $(BUILD)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place timing picture clean

all: place

#----------------------------------------------------------------------------
# Synthesis
#----------------------------------------------------------------------------

RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SDC  ?= constraints/hoylake_flow.sdc
export RTL_FILES FLOW_SDC

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/hoylake_chip.v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.tcl
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.rpt

#----------------------------------------------------------------------------
# Layout
#----------------------------------------------------------------------------

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl

# One checkpoint per stage, each made from the one before
$(LAYOUT_DIR)/floorplan.odb:    $(SYNTH_NETLIST)
$(LAYOUT_DIR)/macros.odb:       $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/scan_swap.odb:    $(LAYOUT_DIR)/macros.odb
$(LAYOUT_DIR)/pdn.odb:          $(LAYOUT_DIR)/scan_swap.odb
$(LAYOUT_DIR)/global_place.odb: $(LAYOUT_DIR)/pdn.odb $(SDC_FILES)
$(LAYOUT_DIR)/scan_stitch.odb:  $(LAYOUT_DIR)/global_place.odb
$(LAYOUT_DIR)/detail_place.odb: $(LAYOUT_DIR)/scan_stitch.odb $(SDC_FILES)

$(LAYOUT_DIR)/%.odb: flow/%.tcl $(LAYOUT_COMMON)
	@mkdir -p $(LAYOUT_DIR)
	$(PNR_RUN) $< > $(LAYOUT_DIR)/$*.log 2>&1 || { tail -30 $(LAYOUT_DIR)/$*.log; exit 1; }
	@grep -E "^(scan|scan_en|placed|global_place|detail_place|utilization|TM2.bR)" $(LAYOUT_DIR)/$*.log || true

# The floorplan target runs through the power grid, and place through
# detailed placement and the timing of each mode.
floorplan: $(LAYOUT_DIR)/pdn.odb

place: $(LAYOUT_DIR)/detail_place.odb timing

# Placed timing by mode
# Each mode's own constraints are read on the placed checkpoints, at the
# slow corner with estimated wires.
MODES  := func bist
STAGES := global_place detail_place
SDC_func ?= constraints/hoylake_func.sdc
SDC_bist ?= constraints/hoylake_bist.sdc
TIMING_REPORTS := $(foreach stage,$(STAGES),$(foreach mode,$(MODES),$(LAYOUT_DIR)/$(stage)_$(mode).timing.rpt))

timing: $(TIMING_REPORTS)
	@cat $(LAYOUT_DIR)/*_func.timing.summary $(LAYOUT_DIR)/*_bist.timing.summary

define timing_rule
$(LAYOUT_DIR)/$(1)_$(2).timing.rpt: $(LAYOUT_DIR)/$(1).odb $$(SDC_$(2)) flow/report_timing.tcl $(LAYOUT_COMMON)
	REPORT_STAGE=$(1) REPORT_MODE=$(2) REPORT_SDC=$$(SDC_$(2)) \
	  $(PNR_RUN) flow/report_timing.tcl > $(LAYOUT_DIR)/$(1)_$(2).timing.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/$(1)_$(2).timing.log; exit 1; }
endef
$(foreach stage,$(STAGES),$(foreach mode,$(MODES),$(eval $(call timing_rule,$(stage),$(mode)))))

# Hold on the north SRAMs' inputs, at a stage's global route or on the
# final database's extracted wires
.PHONY: sram-hold-global_route sram-hold-final
sram-hold-final: $(LAYOUT_DIR)/final_func.corners.summary
sram-hold-global_route sram-hold-final: sram-hold-%: $(LAYOUT_DIR)/%.odb flow/report_sram_hold.tcl $(LAYOUT_COMMON)
	REPORT_STAGE=$* REPORT_SDC=$(SDC_func) $(PNR_RUN) flow/report_sram_hold.tcl > $(LAYOUT_DIR)/$*.sram_hold.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/$*.sram_hold.log; exit 1; }
	@grep "^sram_hold:" $(LAYOUT_DIR)/$*.sram_hold.log

#----------------------------------------------------------------------------
# Back end
#----------------------------------------------------------------------------

# Spare cells, clock tree, repair on the tree, global and detailed routing and
# the clock balance on the routed tree, each a checkpoint made from the one
# before. The final database gets the views that sign-off reads, and the GDS
# gets the seal ring and fill.
BACK_STAGES := spares cts post_cts global_route detail_route clock_balance
BACK_COMMON := $(LAYOUT_COMMON) flow/corners.tcl

$(LAYOUT_DIR)/spares.odb:       $(LAYOUT_DIR)/detail_place.odb
$(LAYOUT_DIR)/cts.odb:          $(LAYOUT_DIR)/spares.odb $(SDC_FILES)
$(LAYOUT_DIR)/post_cts.odb:     $(LAYOUT_DIR)/cts.odb $(SDC_FILES)
$(LAYOUT_DIR)/global_route.odb: $(LAYOUT_DIR)/post_cts.odb $(SDC_FILES) $(TRUNK_ROUTING_HOOK)
$(LAYOUT_DIR)/detail_route.odb: $(LAYOUT_DIR)/global_route.odb $(SDC_FILES)
$(LAYOUT_DIR)/clock_balance.odb: $(LAYOUT_DIR)/detail_route.odb $(SDC_FILES) $(CLOCK_BALANCE_HOOK)

BACK_SUMMARY := ^(spares|cts|post_cts|global_route|detail_route|clock_balance|antenna|names|decap|routing)

$(BACK_STAGES:%=$(LAYOUT_DIR)/%.odb): $(LAYOUT_DIR)/%.odb: flow/%.tcl $(BACK_COMMON)
	@mkdir -p $(LAYOUT_DIR)
	$(PNR_RUN) $< > $(LAYOUT_DIR)/$*.log 2>&1 || { tail -30 $(LAYOUT_DIR)/$*.log; exit 1; }
	@grep -E "$(BACK_SUMMARY)" $(LAYOUT_DIR)/$*.log || true

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/clock_balance.odb flow/finish.tcl $(LAYOUT_COMMON)
	$(PNR_RUN) flow/finish.tcl > $(LAYOUT_DIR)/finish.log 2>&1 || { tail -30 $(LAYOUT_DIR)/finish.log; exit 1; }
	@grep -E "$(BACK_SUMMARY)" $(LAYOUT_DIR)/finish.log || true
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb

# Routed timing by mode, both corners, on extracted wires
ROUTED_MODES := func shift bist
SDC_shift ?= constraints/hoylake_shift.sdc
ROUTED_REPORTS := $(ROUTED_MODES:%=$(LAYOUT_DIR)/final_%.corners.summary)

define routed_rule
$(LAYOUT_DIR)/final_$(1).corners.summary: $(LAYOUT_DIR)/final.odb $$(SDC_$(1)) flow/report_routed.tcl $(BACK_COMMON)
	REPORT_MODE=$(1) REPORT_SDC=$$(SDC_$(1)) \
	  $(PNR_RUN) flow/report_routed.tcl > $(LAYOUT_DIR)/final_$(1).timing.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/final_$(1).timing.log; exit 1; }
endef
$(foreach mode,$(ROUTED_MODES),$(eval $(call routed_rule,$(mode))))

# Seal ring and GDS
# The kit's seal ring script needs the kit's KLayout set-up and technology.
# The ring is drawn on the die of the final DEF.
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(LAYOUT_DIR)/sealring.gds: $(LAYOUT_DIR)/final.def
	read width height < <(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  /^DIEAREA/ { print ($$7 - $$3) / units, ($$8 - $$4) / units; exit }' $<); \
	$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
	  -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$$width -rd height=$$height -rd output=$(abspath $@) \
	  > $(LAYOUT_DIR)/sealring.log 2>&1 || { tail -30 $(LAYOUT_DIR)/sealring.log; exit 1; }

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/sealring.gds flow/gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(LAYOUT_DIR)/final.def -rd seal_file=$(LAYOUT_DIR)/sealring.gds -rd gds_file=$@ \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -30 $(LAYOUT_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(LAYOUT_DIR)/gds.log

# Tapeout targets that sign-off does not measure
$(LAYOUT_DIR)/check_tapeout.rpt: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/scan_swap.odb $(SDC_FILES) \
    flow/check_tapeout.tcl $(LAYOUT_COMMON)
	@rm -f $@
	@$(PNR_RUN) flow/check_tapeout.tcl > $(LAYOUT_DIR)/check_tapeout.log 2>&1; status=$$?; \
	  cat $@ 2>/dev/null || tail -30 $(LAYOUT_DIR)/check_tapeout.log; \
	  exit $$status

# Tapeout checks on bad inputs
# Each run must fail with a FAIL line of its own. The bad inputs are made
# from copies of this build's checkpoints, in a folder of their own.
TAPEOUT_BAD := $(BUILD)/tapeout-bad
TAPEOUT_BAD_LAYOUT := $(TAPEOUT_BAD)/layout

define tapeout_bad_run
	@rm -f $(TAPEOUT_BAD_LAYOUT)/check_tapeout.rpt
	@! env $(2) FLOW_BUILD=$(TAPEOUT_BAD) $(PNR_RUN) flow/check_tapeout.tcl \
	  > $(TAPEOUT_BAD_LAYOUT)/check_tapeout_$(1).log 2>&1 || { echo "$(1): the checks passed"; exit 1; }
	@grep -E "^FAIL  $(3)" $(TAPEOUT_BAD_LAYOUT)/check_tapeout.rpt || { echo "$(1): no FAIL line for $(3)"; exit 1; }
endef

.PHONY: tapeout-badinput
tapeout-badinput: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/scan_swap.odb $(LAYOUT_DIR)/detail_place.odb \
    flow/check_tapeout.tcl flow/check_tapeout_bad.tcl
	@mkdir -p $(TAPEOUT_BAD_LAYOUT)
	cp $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/scan_swap.odb $(LAYOUT_DIR)/detail_place.odb $(TAPEOUT_BAD_LAYOUT)/
	FLOW_BUILD=$(TAPEOUT_BAD) $(PNR_RUN) flow/check_tapeout_bad.tcl > $(TAPEOUT_BAD_LAYOUT)/check_tapeout_bad.log 2>&1 \
	  || { tail -30 $(TAPEOUT_BAD_LAYOUT)/check_tapeout_bad.log; exit 1; }
	$(call tapeout_bad_run,scan_stage,TAPEOUT_SCAN_STAGE=detail_place,utilization .* at detail_place)
	$(call tapeout_bad_run,crowded,TAPEOUT_STAGE=bad_crowded,utilization .* at bad_crowded)
	$(call tapeout_bad_run,late_leaf,TAPEOUT_STAGE=bad_late_leaf,clk slow)
	$(call tapeout_bad_run,late_spi_leaf,TAPEOUT_STAGE=bad_late_spi_leaf,spi_sclk (slow|fast))
	$(call tapeout_bad_run,unrouted,TAPEOUT_STAGE=detail_place,clk )
	$(call tapeout_bad_run,tight,$(foreach mode,func shift bist,SDC_$(mode)=$(TAPEOUT_BAD_LAYOUT)/bad_$(mode)_tight.sdc),slew (func|shift|bist))
	$(call tapeout_bad_run,misspelt,SDC_func=$(TAPEOUT_BAD_LAYOUT)/bad_func_misspelt.sdc,clock slew)

.PHONY: cts route final gds tapeout signoff-1.0 signoff-quick picture-routed

# Routed layout picture
ROUTED_PICTURE ?= doc/layout_routed.png

picture-routed: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(LAYOUT_DIR)/final.def flow/picture_routed.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_file=$(LAYOUT_DIR)/final.def \
	  -rd png_file=$@ -r flow/picture_routed.py

# Setup and hold at every clock gate's enable, mode func, both corners
.PHONY: enables
enables: $(LAYOUT_DIR)/final_func.corners.summary flow/report_enables.tcl
	REPORT_SDC=$(SDC_func) $(PNR_RUN) flow/report_enables.tcl > $(LAYOUT_DIR)/enables.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/enables.log; exit 1; }
	@grep "^enables:" $(LAYOUT_DIR)/enables.log

cts: $(LAYOUT_DIR)/post_cts.odb
route: $(LAYOUT_DIR)/clock_balance.odb
final: $(LAYOUT_DIR)/final.odb $(ROUTED_REPORTS)
	@cat $(ROUTED_REPORTS)
gds: $(LAYOUT_DIR)/final.gds
tapeout: $(LAYOUT_DIR)/check_tapeout.rpt

# Gate-level runs on the final netlist: scan shift and capture, unknown
# outputs after reset, and memory BIST with a stuck bit in each SRAM
include tb/gate/gate.mk tb/gate/bist.mk

# Frame timer checks on bad inputs
# Each fault that the timer's own bench forces after reset must stop it with
# the message of the check that it breaks, and the run without a fault must
# pass.
FRAME_TIMER_DIR := $(BUILD)/frame_timer
# From release 2.0 the timer holds a clock gate, whose kit cell comes from
# the cell list of the gate-level runs.
FRAME_TIMER_FILES := rtl/clock_gate.v -f tb/gate/cells.f rtl/frame_timer.v tb/frame_timer_tb.sv
FRAME_TIMER_FAULTS := phase:bit_clock_out_of_step capture:receive_capture_in_phase launch:transmit_launch_in_phase

.PHONY: frame-timer-badinput
frame-timer-badinput: rtl/frame_timer.v rtl/clock_gate.v tb/frame_timer_tb.sv
	@test -n '$(UNIT_SIM_RUN)' || { echo "no simulator in tools/"; exit 1; }
	@mkdir -p $(FRAME_TIMER_DIR)
	@$(call UNIT_SIM_RUN,frame_timer_tb) $(FRAME_TIMER_FILES) +fault=none \
	  > $(FRAME_TIMER_DIR)/none.log 2>&1 || { tail -5 $(FRAME_TIMER_DIR)/none.log; echo "none: the run without a fault failed"; exit 1; }
	@echo "none: passed"
	@for item in $(FRAME_TIMER_FAULTS); do \
	  fault=$${item%%:*}; message=$$(echo $${item#*:} | tr _ ' '); \
	  if $(call UNIT_SIM_RUN,frame_timer_tb) $(FRAME_TIMER_FILES) +fault=$$fault \
	      > $(FRAME_TIMER_DIR)/$$fault.log 2>&1; then echo "$$fault: the run passed"; exit 1; fi; \
	  grep -q "$$message" $(FRAME_TIMER_DIR)/$$fault.log || { echo "$$fault: no '$$message' in the log"; exit 1; }; \
	  echo "$$fault: stopped with '$$message'"; \
	done
OWN_GATE_CHECKS := $(GATE_CHECKS) gate-bist

# Release 1.0's sign-off reads the netlist, final database and GDS of this
# build. The project's own checks run after it, and each part runs even when
# one before it fails. Release 1.1's sign-off is the target signoff, in the
# ECO section below.
SIGNOFF_OUT ?= $(BUILD)/signoff/hoylake
SIGNOFF_JOBS ?= 4
# More options of the sign-off command, such as --record for the table of runs
SIGNOFF_ARGS ?=

signoff-1.0: final gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(PNR_RUN) flow/check_tapeout.tcl > $(LAYOUT_DIR)/check_tapeout.log 2>&1 || status=1; \
	cat $(LAYOUT_DIR)/check_tapeout.rpt 2>/dev/null || tail -30 $(LAYOUT_DIR)/check_tapeout.log; \
	for check in $(OWN_GATE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: sign-off and own checks passed"; \
	else echo "make signoff: FAILED"; fi; \
	exit $$status

# Timing and clocks alone, for a quick look between layouts
signoff-quick: final
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only slack,electrical,clocks \
	  --out $(BUILD)/signoff/quick -j $(SIGNOFF_JOBS)

#----------------------------------------------------------------------------
# Pictures
#----------------------------------------------------------------------------

KLAYOUT ?= klayout
PICTURE ?= doc/layout_placed.png

picture: $(PICTURE)

$(PICTURE): $(LAYOUT_DIR)/detail_place.odb flow/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_file=$(LAYOUT_DIR)/detail_place.def \
	  -rd png_file=$@ -r flow/picture.py

#----------------------------------------------------------------------------
# Continuous integration
#----------------------------------------------------------------------------

# Tool includes beyond the flow's, such as the equivalence job
include $(filter-out tools/flow.mk,$(wildcard tools/*.mk))

# Unit benches of tb/unit, on release 1.0's RTL
include tests/unit.mk

# Routing congestion map of a stage's global route
include flow/congestion.mk

CI_BUILD := $(BUILD)/ci
CI_LAYOUT := $(CI_BUILD)/layout
# The older releases keep their function steps, release 2.1's runs with
# coverage and mutants, and the flow steps run on release 2.0's layout, the
# base of release 2.1's ECO. The DEF comparisons (make releases) stay out of
# CI.
CI_STEPS := function eco hold r2 r21-function \
  r2-flow r2-timing r2-equivalence r2-early r2-floorplan
SIGNOFF_CONFIG := signoff/hoylake.toml

# Coverage runs since RTL freeze.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# The steps run in order, and the first failure stops the rest.
ci:
	@results=""; passed=0; failed=0; skipped=0; \
	for step in $(CI_STEPS); do \
	  if [ $$failed -gt 0 ]; then \
	    skipped=$$((skipped + 1)); \
	    results="$$results  $$step: not run\n"; \
	    continue; \
	  fi; \
	  echo "== ci-$$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); \
	    result=passed; \
	  else \
	    failed=$$((failed + 1)); \
	    result=FAILED; \
	  fi; \
	  results="$$results  $$step: $$result in $$(( $$(date +%s) - start )) s\n"; \
	done; \
	printf "== ci steps\n$$results"; \
	echo "$$passed passed, $$failed failed, $$skipped skipped"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-function

# The flow runs on through scan stitching and detailed placement, because
# the equivalence proof and the early sign-off need stitched chains.
ci-flow:
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) $(CI_LAYOUT)/detail_place.odb
	$(call ci_check,flow)

# Placed timing of the trial netlist: worst setup slack at the slow corner
# no worse than 5% of the period in func and bist.
CI_WNS_FLOOR := -0.47

ci-timing:
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) \
	  $(CI_LAYOUT)/detail_place_func.timing.rpt $(CI_LAYOUT)/detail_place_bist.timing.rpt
	@cat $(CI_LAYOUT)/detail_place_func.timing.summary $(CI_LAYOUT)/detail_place_bist.timing.summary
	@awk -v floor=$(CI_WNS_FLOOR) '/WNS/ { found++; wns = ""; for (i = 1; i < NF && wns == ""; i++) if ($$i == "WNS") wns = $$(i + 1) + 0; \
	  if (wns < floor) { print "setup WNS " wns " ns is below " floor " ns"; bad++ } } \
	  END { if (found != 2) { print "expected two timing summaries, read " found; exit 1 } exit bad > 0 }' \
	  $(CI_LAYOUT)/detail_place_func.timing.summary $(CI_LAYOUT)/detail_place_bist.timing.summary

ci-equivalence:
	@test -n "$(EQUIV_RUN)" || { echo "no equivalence job in tools/"; exit 1; }
	$(EQUIV_RUN) $(CI_LAYOUT)/detail_place.v $(CI_BUILD)/equivalence

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_LAYOUT)/detail_place.def --out $(BUILD)/signoff/ci-early -j 4

ci-floorplan:
	$(call ci_check,targets)

define ci_check
	@rm -f $(CI_LAYOUT)/check_$(1).rpt
	@CHECK_GROUP=$(1) FLOW_BUILD=$(CI_BUILD) $(PNR_RUN) flow/check_floorplan.tcl \
	  > $(CI_LAYOUT)/check_$(1).log 2>&1; status=$$?; \
	  cat $(CI_LAYOUT)/check_$(1).rpt 2>/dev/null || tail -30 $(CI_LAYOUT)/check_$(1).log; \
	  exit $$status
endef

#----------------------------------------------------------------------------
# Housekeeping
#----------------------------------------------------------------------------

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR)

#----------------------------------------------------------------------------
# Hand-off views
#----------------------------------------------------------------------------

# Views of the finished chip for its integration, from the final database and
# the merged GDS. Each layout session takes four threads, so the views are
# made one after another.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_TOP     := $(HANDOFF_DIR)/hoylake_chip
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift bist

HANDOFF_PARASITICS  := $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)_%.spef)
HANDOFF_MODELS      := $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)_%.lib)
HANDOFF_MODE_SDC    := $(HANDOFF_MODES:%=$(HANDOFF_TOP)_%.sdc)
HANDOFF_SDC_SOURCES := $(SDC_FILES:constraints/%=$(HANDOFF_DIR)/constraints/%)
HANDOFF_VIEWS       := $(HANDOFF_TOP).gds $(HANDOFF_TOP).v $(HANDOFF_TOP).pg.v $(HANDOFF_TOP).lef \
  $(HANDOFF_MODELS) $(HANDOFF_PARASITICS) $(HANDOFF_MODE_SDC) $(HANDOFF_SDC_SOURCES)

.PHONY: handoff handoff-readback handoff-readback-badinput
.NOTPARALLEL: handoff

handoff: $(HANDOFF_VIEWS)
	@tclsh flow/handoff_check.tcl $(HANDOFF_DIR) hoylake_chip $(HANDOFF_VIEWS)

# Merged GDS, netlist and source constraints as built
$(HANDOFF_TOP).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP).v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SDC_SOURCES): $(HANDOFF_DIR)/constraints/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# Netlist with supplies, abstract and parasitics of each corner
$(HANDOFF_TOP).pg.v $(HANDOFF_TOP).lef $(HANDOFF_PARASITICS) &: $(LAYOUT_DIR)/final.odb flow/handoff_views.tcl $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF_DIR)
	$(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF_DIR)/views.log 2>&1 || { tail -30 $(HANDOFF_DIR)/views.log; exit 1; }

# Timing model of each corner, in a session of its own
$(HANDOFF_MODELS): $(HANDOFF_TOP)_%.lib: $(HANDOFF_TOP)_%.spef $(LAYOUT_DIR)/final.odb $(SDC_FILES) flow/handoff_model.tcl $(LAYOUT_COMMON)
	HANDOFF_CORNER=$* HANDOFF_SDC=$(SDC_func) \
	  $(PNR_RUN) flow/handoff_model.tcl > $(HANDOFF_DIR)/model_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_DIR)/model_$*.log; exit 1; }
	@grep "^model:" $(HANDOFF_DIR)/model_$*.log

# Constraints of each mode as read on the final database
$(HANDOFF_MODE_SDC): $(HANDOFF_TOP)_%.sdc: $(LAYOUT_DIR)/final.odb $(SDC_FILES) flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	HANDOFF_MODE=$* HANDOFF_SDC=$(SDC_$*) \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1 \
	  || { tail -30 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }

# The layout tool reads the abstract and the three models back in one session
# and compares the models' pins with the abstract's.
handoff-readback: $(HANDOFF_VIEWS) flow/handoff_readback.tcl flow/settings.tcl
	HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/handoff_readback.tcl > $(HANDOFF_DIR)/readback.log 2>&1 \
	  || { grep "^readback:" $(HANDOFF_DIR)/readback.log || tail -30 $(HANDOFF_DIR)/readback.log; exit 1; }
	@grep "^readback:" $(HANDOFF_DIR)/readback.log

# Copies of the views with the abstract cut off after 500,000 bytes and with
# the fast model cut off after 30,000 bytes, each of which must fail the
# read-back
HANDOFF_BAD := $(BUILD)/handoff-bad
HANDOFF_READ := $(HANDOFF_TOP).lef $(HANDOFF_MODELS)

handoff-readback-badinput: $(HANDOFF_VIEWS) flow/handoff_readback.tcl flow/settings.tcl
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/short_abstract $(HANDOFF_BAD)/short_fast_model
	cp $(HANDOFF_READ) $(HANDOFF_BAD)/short_abstract/
	cp $(HANDOFF_READ) $(HANDOFF_BAD)/short_fast_model/
	head -c 500000 $(HANDOFF_TOP).lef > $(HANDOFF_BAD)/short_abstract/hoylake_chip.lef
	head -c 30000 $(HANDOFF_TOP)_fast.lib > $(HANDOFF_BAD)/short_fast_model/hoylake_chip_fast.lib
	@! HANDOFF_DIR=$(HANDOFF_BAD)/short_abstract $(PNR_RUN) flow/handoff_readback.tcl \
	  > $(HANDOFF_BAD)/short_abstract/readback.log 2>&1 \
	  || { echo "handoff-readback-badinput: the cut-off abstract was read"; exit 1; }
	@grep "^readback: FAIL hoylake_chip.lef did not read" $(HANDOFF_BAD)/short_abstract/readback.log \
	  || { echo "handoff-readback-badinput: no FAIL line for the abstract"; tail -30 $(HANDOFF_BAD)/short_abstract/readback.log; exit 1; }
	@! HANDOFF_DIR=$(HANDOFF_BAD)/short_fast_model $(PNR_RUN) flow/handoff_readback.tcl \
	  > $(HANDOFF_BAD)/short_fast_model/readback.log 2>&1 \
	  || { echo "handoff-readback-badinput: the cut-off fast model was read"; exit 1; }
	@grep "^readback: FAIL hoylake_chip_fast.lib did not read" $(HANDOFF_BAD)/short_fast_model/readback.log \
	  || { echo "handoff-readback-badinput: no FAIL line for the fast model"; tail -30 $(HANDOFF_BAD)/short_fast_model/readback.log; exit 1; }

#----------------------------------------------------------------------------
# Pin order and integration figures
#----------------------------------------------------------------------------

# The pad table of the final database, checked against the board's sides and
# written into the pin order document. The bad input is a copy of the final
# database with one pad moved to the wrong side, which must fail the check.
PINOUT_DOC ?= doc/pinout.rst
PINOUT_BAD := $(BUILD)/pinout-bad
PINOUT_BAD_CASE := tests/cases/pinout_wrong_side

.PHONY: pinout pinout-badinput handoff-figures

pinout: $(LAYOUT_DIR)/final.odb flow/pinout.tcl $(LAYOUT_COMMON)
	PINOUT_DOC=$(PINOUT_DOC) $(PNR_RUN) flow/pinout.tcl > $(LAYOUT_DIR)/pinout.log 2>&1 \
	  || { grep "^pinout:" $(LAYOUT_DIR)/pinout.log || tail -30 $(LAYOUT_DIR)/pinout.log; exit 1; }
	@grep "^pinout:" $(LAYOUT_DIR)/pinout.log

pinout-badinput: $(LAYOUT_DIR)/final.odb flow/pinout.tcl $(PINOUT_BAD_CASE)/move_pad.tcl $(LAYOUT_COMMON)
	@mkdir -p $(PINOUT_BAD)/layout
	cp $(LAYOUT_DIR)/final.odb $(PINOUT_BAD)/layout/final.odb
	FLOW_BUILD=$(PINOUT_BAD) $(PNR_RUN) $(PINOUT_BAD_CASE)/move_pad.tcl > $(PINOUT_BAD)/layout/move_pad.log 2>&1 \
	  || { tail -30 $(PINOUT_BAD)/layout/move_pad.log; exit 1; }
	@grep "^move_pad:" $(PINOUT_BAD)/layout/move_pad.log
	@! FLOW_BUILD=$(PINOUT_BAD) $(PNR_RUN) flow/pinout.tcl > $(PINOUT_BAD)/layout/pinout.log 2>&1 \
	  || { echo "pinout-badinput: the check passed"; exit 1; }
	@grep "^pinout: FAIL u_pad_host_sd2 (host_sd\[2\]) lies on the west side" $(PINOUT_BAD)/layout/pinout.log \
	  || { echo "pinout-badinput: no FAIL line for u_pad_host_sd2"; tail -30 $(PINOUT_BAD)/layout/pinout.log; exit 1; }

# Edges, delays and port timing at the pins, on the extracted wires of the
# routed timing in mode func, one figure a line
handoff-figures: $(LAYOUT_DIR)/final_func.corners.summary flow/handoff_figures.tcl $(BACK_COMMON)
	$(PNR_RUN) flow/handoff_figures.tcl > $(LAYOUT_DIR)/handoff_figures.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/handoff_figures.log; exit 1; }
	@cat $(LAYOUT_DIR)/handoff_figures.txt

#----------------------------------------------------------------------------
# Release 1.1: ECO on the routed release 1.0 database
#----------------------------------------------------------------------------

# The frozen tree above still builds release 1.0. The ECO's RTL, bench, model
# and case changes are patches in eco/, applied to a copy of the tree, which
# is synthesized for the equivalence checks. The layout change is a script on
# release 1.0's final database that builds the new logic from spare cells by
# metal changes alone.
ECO_PATCHES := eco/lock_floor.patch
ECO_BUILD   := $(BUILD)/eco
ECO_TREE    := $(ECO_BUILD)/tree
ECO_LAYOUT  := $(ECO_BUILD)/layout
ECO_SYNTH   := $(ECO_BUILD)/synth/hoylake_chip.v
ECO_DESIGN  := $(ECO_BUILD)/design.json
ECO_SOURCES := $(shell find rtl tb model tests constraints flow tools -type f) $(wildcard doc/*.rst) design.json Makefile
ECO_SIGNOFF_CONFIG := signoff/hoylake_eco.toml
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/hoylake_eco

# Release 1.0's final DEF, from run 039
RELEASE_1_0_DEF_SHA256 := eco/release_1_0_def.sha256

.PHONY: eco-tree eco-synth eco eco-gds signoff-1.1 release-1.0-def ci-eco

# Patched copy of the tree
$(ECO_TREE)/.patched: $(ECO_PATCHES) $(ECO_SOURCES)
	@test -n '$(ECO_PATCHES)' || { echo "no patch in eco/"; exit 1; }
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	tar cf - rtl tb model tests constraints flow tools doc design.json Makefile | tar xf - -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(ECO_TREE) < $$patch || exit 1; \
	done
	touch $@

$(ECO_DESIGN): $(ECO_TREE)/.patched eco/design_json.py
	python3 eco/design_json.py $(ECO_TREE) $@

eco-tree: $(ECO_DESIGN)

# Synthesis of the patched RTL, which the equivalence checks compare with
$(ECO_SYNTH): $(ECO_TREE)/.patched
	MAKEFLAGS= $(MAKE) --no-print-directory -C $(ECO_TREE) BUILD=$(abspath $(ECO_BUILD)) synth

eco-synth: $(ECO_SYNTH)

# Metal-only change on the final database
# The scan checkpoint and chain list stay those of release 1.0, whose cells
# and chains the ECO leaves as they are.
$(ECO_LAYOUT)/start.odb: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/scan_swap.odb
	@mkdir -p $(ECO_LAYOUT)
	cp $(LAYOUT_DIR)/scan_swap.odb $(LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT)/
	cp $< $@

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/start.odb flow/eco_lock_floor.tcl $(BACK_COMMON)
	FLOW_BUILD=$(ECO_BUILD) $(PNR_RUN) flow/eco_lock_floor.tcl > $(ECO_LAYOUT)/eco.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/eco.log; exit 1; }
	@grep -E "^(eco|antenna):" $(ECO_LAYOUT)/eco.log | grep -v " drives " || true
$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb

ECO_ROUTED_REPORTS := $(ROUTED_MODES:%=$(ECO_LAYOUT)/final_%.corners.summary)

define eco_routed_rule
$(ECO_LAYOUT)/final_$(1).corners.summary: $(ECO_LAYOUT)/final.odb $$(SDC_$(1)) flow/report_routed.tcl $(BACK_COMMON)
	FLOW_BUILD=$(ECO_BUILD) REPORT_MODE=$(1) REPORT_SDC=$$(SDC_$(1)) \
	  $(PNR_RUN) flow/report_routed.tcl > $(ECO_LAYOUT)/final_$(1).timing.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/final_$(1).timing.log; exit 1; }
endef
$(foreach mode,$(ROUTED_MODES),$(eval $(call eco_routed_rule,$(mode))))

eco: $(ECO_LAYOUT)/final.odb $(ECO_ROUTED_REPORTS)
	@cat $(ECO_ROUTED_REPORTS)

# Seal ring and GDS of the changed layout
$(ECO_LAYOUT)/sealring.gds: $(ECO_LAYOUT)/final.def
	read width height < <(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  /^DIEAREA/ { print ($$7 - $$3) / units, ($$8 - $$4) / units; exit }' $<); \
	$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
	  -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$$width -rd height=$$height -rd output=$(abspath $@) \
	  > $(ECO_LAYOUT)/sealring.log 2>&1 || { tail -30 $(ECO_LAYOUT)/sealring.log; exit 1; }

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/sealring.gds flow/gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(ECO_LAYOUT)/final.def -rd seal_file=$(ECO_LAYOUT)/sealring.gds -rd gds_file=$@ \
	  > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -30 $(ECO_LAYOUT)/gds.log; exit 1; }
	@grep "^gds:" $(ECO_LAYOUT)/gds.log

eco-gds: $(ECO_LAYOUT)/final.gds

# The rebuilt release 1.0 layout must be run 039's, byte for byte.
release-1.0-def: $(LAYOUT_DIR)/final.def
	@expected=$$(cut -d ' ' -f 1 $(RELEASE_1_0_DEF_SHA256)); \
	built=$$(sha256sum < $< | cut -d ' ' -f 1); \
	if [ "$$built" = "$$expected" ]; then echo "release 1.0 DEF: $$built, equal to run 039's"; \
	else echo "release 1.0 DEF: $$built, run 039's was $$expected"; exit 1; fi

# Release 1.1's sign-off: release 1.0 rebuilt and compared, the ECO applied,
# and the ECO configuration's sign-off with the project's own checks on the
# result. The gate-level checks run in the patched copy, so that the scan
# capture is predicted from the patched RTL.
ECO_GATE_MAKE = MAKEFLAGS= $(MAKE) --no-print-directory -C $(ECO_TREE) BUILD=$(abspath $(ECO_BUILD)) \
  -o $(abspath $(ECO_LAYOUT))/final.odb

signoff-1.1: release-1.0-def eco-tree eco-synth eco eco-gds
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(BUILD) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	FLOW_BUILD=$(ECO_BUILD) $(PNR_RUN) flow/check_tapeout.tcl > $(ECO_LAYOUT)/check_tapeout.log 2>&1 || status=1; \
	cat $(ECO_LAYOUT)/check_tapeout.rpt 2>/dev/null || tail -30 $(ECO_LAYOUT)/check_tapeout.log; \
	for check in $(OWN_GATE_CHECKS); do \
	  $(ECO_GATE_MAKE) $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: release 1.1 sign-off and own checks passed"; \
	else echo "make signoff: FAILED"; fi; \
	exit $$status

# Hand-off views and figures of the changed layout, by the rules above on the
# ECO's build folder. Its final database is the ECO's, never remade here.
.PHONY: eco-handoff
eco-handoff: eco eco-gds
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_LAYOUT)/final.odb handoff handoff-figures

# The ECO configuration's quick checks on the patched copy, for CI
ci-eco: eco-tree
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff/ci-eco

#----------------------------------------------------------------------------
# Release 1.2: scan outputs held low in operation, ECO on release 1.1
#----------------------------------------------------------------------------

# The RTL stays release 1.1's, whose synthesized netlist is the reference.
# The bench's new check and the functional constraints of the gated scan
# outputs are patches applied after release 1.1's, to a copy of its tree.
HOLD_PATCHES := eco/scan_out_hold_bench.patch eco/scan_out_hold_sdc.patch
HOLD_BUILD   := $(BUILD)/scan_hold
HOLD_TREE    := $(HOLD_BUILD)/tree
HOLD_LAYOUT  := $(HOLD_BUILD)/layout
HOLD_DESIGN  := $(HOLD_BUILD)/design.json
HOLD_SIGNOFF_CONFIG := signoff/hoylake_scan_hold.toml
HOLD_SIGNOFF_OUT ?= $(BUILD)/signoff/hoylake_scan_hold
HOLD_SIGNOFF_VARS = -D build=$(BUILD) -D constraints=$(HOLD_TREE)/constraints
HOLD_SDC_func  := $(HOLD_TREE)/constraints/hoylake_func.sdc
HOLD_SDC_shift := $(HOLD_TREE)/constraints/hoylake_shift.sdc
HOLD_SDC_bist  := $(HOLD_TREE)/constraints/hoylake_bist.sdc

# Release 1.1's final DEF, from run 040
RELEASE_1_1_DEF_SHA256 := eco/release_1_1_def.sha256

.PHONY: hold-tree hold hold-gds hold-handoff signoff-1.2 release-1.1-def ci-hold

$(HOLD_TREE)/.patched: $(ECO_TREE)/.patched $(HOLD_PATCHES)
	rm -rf $(HOLD_TREE)
	mkdir -p $(HOLD_TREE)
	cd $(ECO_TREE) && tar cf - --exclude .patched . | tar xf - -C $(abspath $(HOLD_TREE))
	for patch in $(HOLD_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(HOLD_TREE) < $$patch || exit 1; \
	done
	touch $@

$(HOLD_DESIGN): $(HOLD_TREE)/.patched eco/design_json.py
	python3 eco/design_json.py $(HOLD_TREE) $@

hold-tree: $(HOLD_DESIGN)

# Metal-only change on release 1.1's final database, whose scan checkpoint
# and chain list stay those of release 1.0
$(HOLD_LAYOUT)/start.odb: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(HOLD_LAYOUT)
	cp $(ECO_LAYOUT)/scan_swap.odb $(ECO_LAYOUT)/scan_chains.txt $(HOLD_LAYOUT)/
	cp $< $@

$(HOLD_LAYOUT)/final.odb: $(HOLD_LAYOUT)/start.odb flow/eco_scan_out_hold.tcl $(BACK_COMMON)
	FLOW_BUILD=$(HOLD_BUILD) $(PNR_RUN) flow/eco_scan_out_hold.tcl > $(HOLD_LAYOUT)/eco.log 2>&1 \
	  || { tail -30 $(HOLD_LAYOUT)/eco.log; exit 1; }
	@grep -E "^(eco|antenna):" $(HOLD_LAYOUT)/eco.log
$(HOLD_LAYOUT)/final.def $(HOLD_LAYOUT)/final.v: $(HOLD_LAYOUT)/final.odb

HOLD_ROUTED_REPORTS := $(ROUTED_MODES:%=$(HOLD_LAYOUT)/final_%.corners.summary)

define hold_routed_rule
$(HOLD_LAYOUT)/final_$(1).corners.summary: $(HOLD_LAYOUT)/final.odb $(HOLD_TREE)/.patched flow/report_routed.tcl $(BACK_COMMON)
	FLOW_BUILD=$(HOLD_BUILD) REPORT_MODE=$(1) REPORT_SDC=$$(HOLD_SDC_$(1)) \
	  $(PNR_RUN) flow/report_routed.tcl > $(HOLD_LAYOUT)/final_$(1).timing.log 2>&1 \
	  || { tail -30 $(HOLD_LAYOUT)/final_$(1).timing.log; exit 1; }
endef
$(foreach mode,$(ROUTED_MODES),$(eval $(call hold_routed_rule,$(mode))))

hold: $(HOLD_LAYOUT)/final.odb $(HOLD_ROUTED_REPORTS)
	@cat $(HOLD_ROUTED_REPORTS)

# Slew and load of test_mode's tree, which no sign-off mode times
.PHONY: hold-test-mode
hold-test-mode: $(HOLD_LAYOUT)/final_func.corners.summary flow/report_test_mode.tcl
	FLOW_BUILD=$(HOLD_BUILD) $(PNR_RUN) flow/report_test_mode.tcl > $(HOLD_LAYOUT)/test_mode.log 2>&1 \
	  || { tail -30 $(HOLD_LAYOUT)/test_mode.log; exit 1; }
	@grep "^test_mode:" $(HOLD_LAYOUT)/test_mode.log

# The ECO must stop on a chain end whose reset is tied off.
.PHONY: hold-badinput
hold-badinput: $(HOLD_LAYOUT)/start.odb flow/eco_scan_out_hold.tcl flow/eco_scan_out_hold_bad.tcl
	@rm -rf $(HOLD_BUILD)/bad
	FLOW_BUILD=$(HOLD_BUILD) BAD_BUILD=$(HOLD_BUILD)/bad $(PNR_RUN) flow/eco_scan_out_hold_bad.tcl \
	  > $(HOLD_BUILD)/bad.log 2>&1 || { tail -30 $(HOLD_BUILD)/bad.log; exit 1; }
	@if FLOW_BUILD=$(HOLD_BUILD)/bad $(PNR_RUN) flow/eco_scan_out_hold.tcl > $(HOLD_BUILD)/bad/eco.log 2>&1; then \
	  echo "the ECO ran on a chain end without reset"; exit 1; fi
	@grep "is tied off" $(HOLD_BUILD)/bad/eco.log && echo "hold-badinput: the ECO stopped as it must"

# Seal ring and GDS of the changed layout
$(HOLD_LAYOUT)/sealring.gds: $(HOLD_LAYOUT)/final.def
	read width height < <(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  /^DIEAREA/ { print ($$7 - $$3) / units, ($$8 - $$4) / units; exit }' $<); \
	$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
	  -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$$width -rd height=$$height -rd output=$(abspath $@) \
	  > $(HOLD_LAYOUT)/sealring.log 2>&1 || { tail -30 $(HOLD_LAYOUT)/sealring.log; exit 1; }

$(HOLD_LAYOUT)/final.gds: $(HOLD_LAYOUT)/final.def $(HOLD_LAYOUT)/sealring.gds flow/gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(HOLD_LAYOUT)/final.def -rd seal_file=$(HOLD_LAYOUT)/sealring.gds -rd gds_file=$@ \
	  > $(HOLD_LAYOUT)/gds.log 2>&1 || { tail -30 $(HOLD_LAYOUT)/gds.log; exit 1; }
	@grep "^gds:" $(HOLD_LAYOUT)/gds.log

hold-gds: $(HOLD_LAYOUT)/final.gds

# The rebuilt release 1.1 layout must be run 040's, byte for byte.
release-1.1-def: $(ECO_LAYOUT)/final.def
	@expected=$$(cut -d ' ' -f 1 $(RELEASE_1_1_DEF_SHA256)); \
	built=$$(sha256sum < $< | cut -d ' ' -f 1); \
	if [ "$$built" = "$$expected" ]; then echo "release 1.1 DEF: $$built, equal to run 040's"; \
	else echo "release 1.1 DEF: $$built, run 040's was $$expected"; exit 1; fi

# Release 1.2's sign-off (make signoff-1.2): releases 1.0 and 1.1 rebuilt and compared, the ECO
# applied, and its configuration's sign-off with the project's own checks on
# the result. The gate-level checks and the hand-off run in the patched copy,
# with its constraints.
HOLD_MAKE = MAKEFLAGS= $(MAKE) --no-print-directory -C $(HOLD_TREE) BUILD=$(abspath $(HOLD_BUILD)) \
  -o $(abspath $(HOLD_LAYOUT))/final.odb

HOLD_GATE_CHECKS := $(OWN_GATE_CHECKS) gate-scan-out

signoff-1.2: release-1.0-def release-1.1-def eco-synth hold-tree hold hold-gds
	@status=0; \
	signoff run $(HOLD_SIGNOFF_CONFIG) $(HOLD_SIGNOFF_VARS) --out $(HOLD_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	FLOW_BUILD=$(HOLD_BUILD) $(PNR_RUN) flow/check_tapeout.tcl > $(HOLD_LAYOUT)/check_tapeout.log 2>&1 || status=1; \
	cat $(HOLD_LAYOUT)/check_tapeout.rpt 2>/dev/null || tail -30 $(HOLD_LAYOUT)/check_tapeout.log; \
	for check in $(HOLD_GATE_CHECKS); do \
	  $(HOLD_MAKE) $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: release 1.2 sign-off and own checks passed"; \
	else echo "make signoff: FAILED"; fi; \
	exit $$status

# The scan outputs against test_mode, scan_en and reset on the final
# netlist, and on release 1.1's, where they follow the chains in operation
.PHONY: hold-gate-scan-out hold-gate-badinput
hold-gate-scan-out:
	$(HOLD_MAKE) gate-scan-out

hold-gate-badinput:
	$(HOLD_MAKE) gate-scan-out-badinput GATE_SCAN_OUT_BAD=$(abspath $(ECO_LAYOUT))/final.v

# Hand-off views and figures of the changed layout, made in the patched copy
hold-handoff: hold hold-gds
	$(HOLD_MAKE) handoff handoff-figures

# The configuration's quick checks on the patched copy, for CI
ci-hold: hold-tree
	signoff run $(HOLD_SIGNOFF_CONFIG) $(HOLD_SIGNOFF_VARS) --only lock,design,bench --out $(BUILD)/signoff/ci-hold

#----------------------------------------------------------------------------
# Release 2.0: finer clock gating, a new RTL freeze and layout
#----------------------------------------------------------------------------

# release2/rtl holds release 2.0's RTL in full. Its bench, cases, model and
# constraints are release 1.2's, so release 2.0 is built in a copy of release
# 1.2's tree whose rtl folder is replaced by release2/rtl. The copy also
# takes release2/ for the checks that release 2.0 adds. The flow is the
# tree's own, with the scan outputs gated at stitching.
R2_BUILD   := $(BUILD)/r2
R2_TREE    := $(R2_BUILD)/tree
R2_LAYOUT  := $(R2_BUILD)/layout
R2_DESIGN  := $(R2_BUILD)/design.json
R2_SOURCES := $(shell find release2 -type f 2>/dev/null)
R2_SIGNOFF_CONFIG := signoff/hoylake_2_0.toml
R2_SIGNOFF_OUT ?= $(BUILD)/signoff/hoylake_2_0
R2_SIGNOFF_VARS = -D build=$(BUILD) -D constraints=$(R2_TREE)/constraints
# The outline is release 1.0's, so the floorplan and tapeout checks report
# the scan netlist's utilization instead of holding it to the band that
# sized that outline.
# The routed tree's early tap gets a delay cell where one narrows the spread
# (flow/clock_balance.tcl).
# The reset flops head their scan chains (flow/scan_stitch.tcl).
R2_FLOW_VARS := SCAN_OUT_GATE=test_mode FIXED_OUTLINE=1.0 CLOCK_TAP_DELAY=1 SCAN_RESET_FIRST=1
R2_MAKE = MAKEFLAGS= $(MAKE) --no-print-directory -C $(R2_TREE) BUILD=$(abspath $(R2_BUILD)) $(R2_FLOW_VARS)

# Checks that release 2.0 adds: the gate duty over the workload and the
# notch's bench, in release2/tb (present only in the copy of release 2.0)
include $(wildcard release2/tb/*.mk)

# Release 1.2's final DEF, from run 042
RELEASE_1_2_DEF_SHA256 := eco/release_1_2_def.sha256

.PHONY: ci-r2-function ci-r2-flow ci-r2-timing ci-r2-equivalence ci-r2-floorplan ci-r2-early
.PHONY: r2-tree r2-synth r2-place r2 r2-gds r2-diff r2-handoff release-1.2-def releases-1x signoff-1.2 signoff-2.0 ci-r2

$(R2_TREE)/.copied: $(HOLD_TREE)/.patched $(R2_SOURCES)
	@test -d release2/rtl || { echo "release2/rtl is missing"; exit 1; }
	rm -rf $(R2_TREE)
	mkdir -p $(R2_TREE)
	cd $(HOLD_TREE) && tar cf - --exclude .patched --exclude ./rtl . | tar xf - -C $(abspath $(R2_TREE))
	tar cf - release2 | tar xf - -C $(R2_TREE)
	cp -r release2/rtl $(R2_TREE)/rtl
	touch $@

$(R2_DESIGN): $(R2_TREE)/.copied eco/design_json.py
	python3 eco/design_json.py $(R2_TREE) $@

r2-tree: $(R2_DESIGN)

# Synthesis, placement with the placed timing of each mode, and the routed
# layout with its routed timing, each in the copy
r2-synth: $(R2_TREE)/.copied
	$(R2_MAKE) synth

r2-place: $(R2_TREE)/.copied
	$(R2_MAKE) place

# One file target builds the layout, so that the ECO of release 2.1 and the
# DEF comparison never run the copy's make side by side.
$(R2_LAYOUT)/final.odb: $(R2_TREE)/.copied
	$(R2_MAKE) final

r2: $(R2_LAYOUT)/final.odb
	$(R2_MAKE) final

r2-gds: r2
	$(R2_MAKE) gds

# Release 2.0's RTL against release 1.2's, as a unified diff
r2-diff: $(HOLD_TREE)/.patched
	@mkdir -p $(R2_BUILD)
	diff -ru --label release-1.2/rtl --label release-2.0/rtl $(HOLD_TREE)/rtl release2/rtl > $(R2_BUILD)/rtl.diff; \
	  status=$$?; [ $$status -le 1 ] || exit $$status
	@diffstat $(R2_BUILD)/rtl.diff 2>/dev/null || grep -c '^[-+][^-+]' $(R2_BUILD)/rtl.diff
	@echo "r2-diff: $(R2_BUILD)/rtl.diff"

# The rebuilt release 1.2 layout must be run 042's, byte for byte.
release-1.2-def: $(HOLD_LAYOUT)/final.def
	@expected=$$(cut -d ' ' -f 1 $(RELEASE_1_2_DEF_SHA256)); \
	built=$$(sha256sum < $< | cut -d ' ' -f 1); \
	if [ "$$built" = "$$expected" ]; then echo "release 1.2 DEF: $$built, equal to run 042's"; \
	else echo "release 1.2 DEF: $$built, run 042's was $$expected"; exit 1; fi

releases-1x: release-1.0-def release-1.1-def release-1.2-def

# Release 2.0's sign-off: releases 1.0 to 1.2 rebuilt and compared with
# their runs' DEFs (three minutes), then release 2.0's configuration's
# sign-off on the copy's build, with the tapeout checks and the gate-level
# runs on its final netlist, all made in the copy.
R2_GATE_CHECKS := $(HOLD_GATE_CHECKS) gate-duty

signoff-2.0: releases-1x r2-tree r2 r2-gds
	@status=0; \
	signoff run $(R2_SIGNOFF_CONFIG) $(R2_SIGNOFF_VARS) --out $(R2_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(R2_MAKE) tapeout || status=1; \
	for check in $(R2_GATE_CHECKS); do \
	  $(R2_MAKE) $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: release 2.0 sign-off and own checks passed"; \
	else echo "make signoff: FAILED"; fi; \
	exit $$status

# Hand-off views and figures of release 2.0's layout, made in the copy, and
# the layout tool's read-back of the abstract and models
r2-handoff: r2 r2-gds
	$(R2_MAKE) handoff handoff-figures handoff-readback

# Setup and hold of every clock gate's enable on the final database
.PHONY: r2-enables
r2-enables: r2
	$(R2_MAKE) enables

# The configuration's quick checks, for CI
ci-r2: r2-tree
	signoff run $(R2_SIGNOFF_CONFIG) $(R2_SIGNOFF_VARS) --only lock,design,bench --out $(BUILD)/signoff/ci-r2

# Release 2.0's steps: its function checks from the project's root, and the
# flow through detailed placement, the placed timing, the equivalence proof
# and the floorplan targets by the steps above, run in the copy
ci-r2-function: r2-tree
	signoff run $(R2_SIGNOFF_CONFIG) $(R2_SIGNOFF_VARS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-r2-function

ci-r2-flow ci-r2-timing ci-r2-equivalence ci-r2-floorplan: ci-r2-%: $(R2_TREE)/.copied
	$(R2_MAKE) ci-$*

ci-r2-early:
	signoff run $(R2_SIGNOFF_CONFIG) $(R2_SIGNOFF_VARS) --early $(R2_BUILD)/ci/layout/detail_place.def \
	  --out $(BUILD)/signoff/ci-r2-early -j 4

# Release 2.0's own checks on the RTL, from the project's root, and the
# tapeout checks' bad inputs made from release 2.0's layout, which release
# 2.1's ECO keeps
.PHONY: r2-gate-duty r2-gate-duty-badinput r2-notch-badinput r2-tapeout-badinput
r2-gate-duty r2-gate-duty-badinput r2-notch-badinput r2-tapeout-badinput: r2-%: $(R2_TREE)/.copied
	$(R2_MAKE) $*

#----------------------------------------------------------------------------
# Release 3.0: release 2.0's netlist in the compact outline
#----------------------------------------------------------------------------

# Release 3.0 is built in release 2.0's copy of the tree, in a build folder
# of its own, with the compact outline's floorplan (flow/settings.tcl). Its
# spare groups cover every row, the balance stage repairs hold on the
# balanced tree (flow/spares.tcl, flow/clock_balance.tcl; run 051), and the
# GDS gets GatPoly fill over the Activ fill (flow/gds.py; run 052).
R3_BUILD   := $(BUILD)/r3
R3_LAYOUT  := $(R3_BUILD)/layout
R3_SIGNOFF_CONFIG := signoff/hoylake_3_0.toml
R3_SIGNOFF_OUT ?= $(BUILD)/signoff/hoylake_3_0
R3_SIGNOFF_VARS = $(R2_SIGNOFF_VARS)
R3_OUTLINE ?= square
R3_FLOW_VARS := $(filter-out FIXED_OUTLINE=%,$(R2_FLOW_VARS)) COMPACT_OUTLINE=$(R3_OUTLINE) SPARE_ROW_COVER=1 \
  ROUTED_HOLD_MARGIN=0.08 GATPOLY_FILL=1
R3_MAKE = MAKEFLAGS= $(MAKE) --no-print-directory -C $(R2_TREE) BUILD=$(abspath $(R3_BUILD)) $(R3_FLOW_VARS)

.PHONY: r3-synth r3-floorplan r3-place r3-route r3 r3-gds r3-regions r3-handoff r3-enables
.PHONY: release-2.0-def releases signoff-3.0
.PHONY: ci-r3-flow ci-r3-timing ci-r3-equivalence ci-r3-floorplan ci-r3-early

r3-synth: $(R2_TREE)/.copied
	$(R3_MAKE) synth

r3-floorplan: $(R2_TREE)/.copied
	$(R3_MAKE) floorplan

r3-place: $(R2_TREE)/.copied
	$(R3_MAKE) place

r3-route: $(R2_TREE)/.copied
	$(R3_MAKE) $(abspath $(R3_LAYOUT))/global_route.odb

r3: $(R2_TREE)/.copied
	$(R3_MAKE) final

r3-gds: r3
	$(R3_MAKE) gds

# Cell area by unit and floorplan region of release 3.0's final layout
r3-regions: r3
	python3 flow/unit_regions.py $(R3_LAYOUT)/final.v $(R3_LAYOUT)/final.def \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef | tee $(R3_LAYOUT)/regions.txt

# The rebuilt release 2.0 layout must be run 049's, byte for byte.
RELEASE_2_0_DEF_SHA256 := eco/release_2_0_def.sha256

release-2.0-def: r2
	@expected=$$(cut -d ' ' -f 1 $(RELEASE_2_0_DEF_SHA256)); \
	built=$$(sha256sum < $(R2_LAYOUT)/final.def | cut -d ' ' -f 1); \
	if [ "$$built" = "$$expected" ]; then echo "release 2.0 DEF: $$built, equal to run 049's"; \
	else echo "release 2.0 DEF: $$built, run 049's was $$expected"; exit 1; fi

# Every older release rebuilt by its own flow and compared with its run
releases: releases-1x release-2.0-def

# Release 3.0's sign-off (make signoff-3.0): its configuration's sign-off on
# release 3.0's build, then the tapeout checks and the gate-level runs on its
# final netlist, all made in the copy
signoff-3.0: r2-tree r3 r3-gds
	@status=0; \
	signoff run $(R3_SIGNOFF_CONFIG) $(R3_SIGNOFF_VARS) --out $(R3_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(R3_MAKE) tapeout || status=1; \
	for check in $(R2_GATE_CHECKS); do \
	  $(R3_MAKE) $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: release 3.0 sign-off and own checks passed"; \
	else echo "make signoff: FAILED"; fi; \
	exit $$status

# Hand-off views, figures and read-back, and the clock gate enables, of
# release 3.0's layout
r3-handoff: r3 r3-gds
	$(R3_MAKE) handoff handoff-figures handoff-readback

r3-enables: r3
	$(R3_MAKE) enables

# Release 3.0's pin order and pad placement, written into its own document
.PHONY: r3-pinout
r3-pinout: r3
	$(R3_MAKE) pinout PINOUT_DOC=$(abspath doc/pinout_3_0.rst) PINOUT_SOURCE=build/r3/layout/final.odb

# Release 3.0's flow steps for CI, as release 2.0's, in release 3.0's build
ci-r3-flow ci-r3-timing ci-r3-equivalence ci-r3-floorplan: ci-r3-%: $(R2_TREE)/.copied
	$(R3_MAKE) ci-$*

ci-r3-early:
	signoff run $(R3_SIGNOFF_CONFIG) $(R3_SIGNOFF_VARS) --early $(R3_BUILD)/ci/layout/detail_place.def \
	  --out $(BUILD)/signoff/ci-r3-early -j 4

#----------------------------------------------------------------------------
# Release 2.1: the bist_start pin across a reset, ECO on release 2.0
#----------------------------------------------------------------------------

# Release 2.0's RTL, scripts and layout stay as they are. The RTL mend and
# the bench's new run are patches applied to a copy of release 2.0's tree,
# whose synthesis is the equivalence checks' reference. The layout change is
# a script on release 2.0's final database that uses spare cells and metal
# changes alone (flow/eco_bist_pin.tcl).
R21_PATCHES := eco/bist_pin_rtl.patch eco/bist_pin_bench.patch
R21_BUILD   := $(BUILD)/r21
R21_TREE    := $(R21_BUILD)/tree
R21_LAYOUT  := $(R21_BUILD)/layout
R21_DESIGN  := $(R21_BUILD)/design.json
R21_SIGNOFF_CONFIG := signoff/hoylake_2_1.toml
R21_SIGNOFF_OUT ?= $(BUILD)/signoff/hoylake_2_1
R21_SIGNOFF_VARS = -D build=$(BUILD) -D constraints=$(R21_TREE)/constraints
# The ECO's database is never remade by the copy's own rules.
R21_MAKE = MAKEFLAGS= $(MAKE) --no-print-directory -C $(R21_TREE) BUILD=$(abspath $(R21_BUILD)) $(R2_FLOW_VARS) \
  -o $(abspath $(R21_LAYOUT))/final.odb

.PHONY: r21-tree r21-synth r21 r21-gds r21-tapeout r21-handoff r21-enables signoff ci-r21-function

$(R21_TREE)/.patched: $(R2_TREE)/.copied $(R21_PATCHES)
	rm -rf $(R21_TREE)
	mkdir -p $(R21_TREE)
	cd $(R2_TREE) && tar cf - --exclude .copied . | tar xf - -C $(abspath $(R21_TREE))
	for patch in $(R21_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(R21_TREE) < $$patch || exit 1; \
	done
	touch $@

$(R21_DESIGN): $(R21_TREE)/.patched eco/design_json.py
	python3 eco/design_json.py $(R21_TREE) $@

r21-tree: $(R21_DESIGN)

r21-synth: $(R21_TREE)/.patched
	$(R21_MAKE) synth

# The ECO starts from release 2.0's final database, with the scan checkpoint
# and chain list of release 2.0. Every later product of the ECO's build is
# made again.
$(R21_LAYOUT)/final.odb: $(R2_LAYOUT)/final.odb $(R21_TREE)/.patched
	rm -rf $(R21_LAYOUT) $(R21_BUILD)/gate
	mkdir -p $(R21_LAYOUT)
	cp $(R2_LAYOUT)/final.odb $(R21_LAYOUT)/start.odb
	cp $(R2_LAYOUT)/scan_swap.odb $(R21_LAYOUT)/
	cp $(R2_LAYOUT)/scan_chains.txt $(R21_LAYOUT)/scan_chains.release_2_0.txt
	cd $(R21_TREE) && FLOW_BUILD=$(abspath $(R21_BUILD)) $(PNR_RUN) flow/eco_bist_pin.tcl \
	  > $(abspath $(R21_LAYOUT))/eco.log 2>&1 || { tail -30 $(R21_LAYOUT)/eco.log; exit 1; }
	@grep -E "^(eco|antenna):" $(R21_LAYOUT)/eco.log

r21: $(R21_LAYOUT)/final.odb
	$(R21_MAKE) final

r21-gds: r21
	$(R21_MAKE) gds

# The tapeout checks read the final database and release 2.0's scan
# checkpoint, which the ECO leaves as it is.
r21-tapeout: r21
	@rm -f $(R21_LAYOUT)/check_tapeout.rpt
	@cd $(R21_TREE) && env $(R2_FLOW_VARS) FLOW_BUILD=$(abspath $(R21_BUILD)) $(PNR_RUN) flow/check_tapeout.tcl \
	  > $(abspath $(R21_LAYOUT))/check_tapeout.log 2>&1; status=$$?; \
	  cat $(abspath $(R21_LAYOUT))/check_tapeout.rpt 2>/dev/null || tail -30 $(abspath $(R21_LAYOUT))/check_tapeout.log; \
	  exit $$status

# Release 2.1's sign-off: release 2.0 rebuilt and compared with run 049's
# DEF, the ECO, its configuration's sign-off, then the tapeout checks and the
# gate-level runs on the ECO's final netlist, all made in the copy
signoff: release-2.0-def r21-tree r21-synth r21 r21-gds
	@status=0; \
	signoff run $(R21_SIGNOFF_CONFIG) $(R21_SIGNOFF_VARS) --out $(R21_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory r21-tapeout || status=1; \
	for check in $(R2_GATE_CHECKS); do \
	  $(R21_MAKE) $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: release 2.1 sign-off and own checks passed"; \
	else echo "make signoff: FAILED"; fi; \
	exit $$status

# Hand-off views, figures and read-back, and the clock gate enables, of the
# ECO's layout, made in the copy
r21-handoff: r21 r21-gds
	$(R21_MAKE) handoff handoff-figures handoff-readback

r21-enables: r21
	$(R21_MAKE) enables

# The README's picture, of release 2.1's routed layout
.PHONY: r21-picture
r21-picture: r21
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_file=$(R21_LAYOUT)/final.def \
	  -rd png_file=doc/layout_routed.png -r flow/picture_routed.py

# Release 2.0's own checks on release 2.1's RTL
.PHONY: r21-gate-duty r21-gate-duty-badinput r21-notch-badinput
r21-gate-duty r21-gate-duty-badinput r21-notch-badinput: r21-%: $(R21_TREE)/.patched
	$(R21_MAKE) $*

# Release 2.1's function checks, with coverage and mutants, for CI
ci-r21-function: r21-tree
	signoff run $(R21_SIGNOFF_CONFIG) $(R21_SIGNOFF_VARS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-r21-function

