# Duduk-LLC implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
RTL ?= rtl
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit

BANK := $(BUILD)/tag_bank
TOP := $(BUILD)/llc_slice

COMMON_RTL = $(RTL)/llc_pkg.sv $(sort $(wildcard $(RTL)/common/*.sv))
BANK_RTL = $(COMMON_RTL) $(sort $(wildcard $(RTL)/bank/*.sv))
TOP_RTL = $(COMMON_RTL) $(sort $(wildcard $(RTL)/top/*.sv))

BANK_SDC = constraints/tag_bank.sdc $(wildcard constraints/tag_bank.*.sdc)
TOP_SDC = constraints/llc_slice.sdc $(wildcard constraints/llc_slice.*.sdc)
BANK_VIEWS = $(BANK)/tag_bank.lef $(BANK)/tag_bank_SS.lib $(BANK)/tag_bank_TT.lib $(BANK)/tag_bank_FF.lib

# Rewrite a stamp only when the content of its inputs changed, so that a stage reruns after a real change only
define refresh
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

BANK_RUN = LEVEL=tag_bank OUT=$(BANK) THREADS=$(THREADS)
TOP_RUN = LEVEL=llc_slice OUT=$(TOP) THREADS=$(THREADS) BANK_VIEWS=$(BANK)

.PHONY: all flow bank top model FORCE
.PHONY: bank-synth bank-floorplan bank-pdn bank-global-place bank-place bank-congestion bank-scan bank-abstract
.PHONY: top-synth top-floorplan top-pdn top-ir top-global-place top-place top-congestion top-scan ci-place

all: flow

flow: bank top

bank: bank-place bank-abstract

top: top-place top-ir

# Reference models
model:
	$(MAKE) -C model

# Tag bank stages
bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_floorplan.odb
bank-pdn: $(BANK)/3_pdn.odb
bank-global-place: $(BANK)/4_1_global_place.odb
bank-place: $(BANK)/4_place.odb $(BANK)/4_place_timing.rpt
bank-congestion: $(BANK)/4_place_congestion.log
bank-scan: $(BANK)/4_2_scan.odb
bank-abstract: $(BANK_VIEWS)

# CI runs the bank through global placement
ci-place: bank-global-place

$(BANK)/synth.stamp: FORCE
	$(call refresh,$(BANK_RTL) flow/synth.tcl)

$(BANK)/1_synth.v: $(BANK)/synth.stamp
	$(BANK_RUN) SOURCES="$(BANK_RTL)" $(YOSYS) -c flow/synth.tcl -q -l $(BANK)/1_synth.log
	@grep -E "cells$$|Chip area" $(BANK)/1_synth_cells.rpt

$(BANK)/floorplan.stamp: $(BANK)/1_synth.v FORCE
	$(call refresh,$< flow/settings.tcl flow/scan_swap.tcl flow/tag_bank.floorplan.tcl $(BANK_SDC))

$(BANK)/2_floorplan.odb: $(BANK)/floorplan.stamp
	$(BANK_RUN) $(OPENROAD) flow/tag_bank.floorplan.tcl 2>&1 | tee $(BANK)/2_floorplan.log

$(BANK)/pdn.stamp: $(BANK)/2_floorplan.odb FORCE
	$(call refresh,$< flow/settings.tcl flow/tag_bank.pdn.tcl)

$(BANK)/3_pdn.odb: $(BANK)/pdn.stamp
	$(BANK_RUN) $(OPENROAD) flow/tag_bank.pdn.tcl 2>&1 | tee $(BANK)/3_pdn.log

$(BANK)/global_place.stamp: $(BANK)/3_pdn.odb FORCE
	$(call refresh,$< flow/settings.tcl flow/global_place.tcl $(BANK_SDC))

$(BANK)/4_1_global_place.odb: $(BANK)/global_place.stamp
	$(BANK_RUN) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BANK)/4_1_global_place.log

$(BANK)/place.stamp: $(BANK)/4_1_global_place.odb FORCE
	$(call refresh,$< flow/settings.tcl flow/place.tcl $(BANK_SDC))

$(BANK)/4_place.odb: $(BANK)/place.stamp
	$(BANK_RUN) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BANK)/4_place.log

# Report timing, stages, area, power and a picture in a session of their own
$(BANK)/report.stamp: $(BANK)/4_place.odb FORCE
	$(call refresh,$< flow/settings.tcl flow/report.tcl flow/tag_bank.stages.tcl $(BANK_SDC))

$(BANK)/4_place_timing.rpt: $(BANK)/report.stamp
	$(BANK_RUN) $(OPENROAD) flow/report.tcl 2>&1 | tee $(BANK)/4_place_report.log

$(BANK)/congestion.stamp: $(BANK)/4_place.odb FORCE
	$(call refresh,$< flow/settings.tcl flow/congestion.tcl)

$(BANK)/4_place_congestion.log: $(BANK)/congestion.stamp
	$(BANK_RUN) $(OPENROAD) flow/congestion.tcl 2>&1 | tee $@

# Stitch the scan chains on the placed database
$(BANK)/scan.stamp: $(BANK)/4_place.odb FORCE
	$(call refresh,$< flow/settings.tcl flow/scan_stitch.tcl)

$(BANK)/4_2_scan.odb $(BANK)/scan_chains.txt &: $(BANK)/scan.stamp
	$(BANK_RUN) $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BANK)/4_2_scan.log

$(BANK)/abstract.stamp: $(BANK)/4_place.odb FORCE
	$(call refresh,$< flow/settings.tcl flow/abstract.tcl $(BANK_SDC))

# Write each corner's timing model in a session of its own
$(BANK_VIEWS) &: $(BANK)/abstract.stamp
	for corner in SS TT FF; do \
	  $(BANK_RUN) CORNER=$$corner $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(BANK)/5_abstract_$$corner.log || exit 1; \
	done

# Slice stages
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-ir: $(TOP)/3_ir_grid.rpt
top-global-place: $(TOP)/4_1_global_place.odb
top-place: $(TOP)/4_place.odb $(TOP)/4_place_timing.rpt
top-congestion: $(TOP)/4_place_congestion.log
top-scan: $(TOP)/4_2_scan.odb

$(TOP)/synth.stamp: FORCE
	$(call refresh,$(TOP_RTL) $(BANK_RTL) flow/synth.tcl)

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	$(TOP_RUN) SOURCES="$(TOP_RTL)" PARTITION_SOURCES="$(BANK_RTL)" $(YOSYS) -c flow/synth.tcl -q -l $(TOP)/1_synth.log
	@grep -E "cells$$|Chip area" $(TOP)/1_synth_cells.rpt

$(TOP)/floorplan.stamp: $(TOP)/1_synth.v $(BANK_VIEWS) FORCE
	$(call refresh,$< $(BANK_VIEWS) flow/settings.tcl flow/scan_swap.tcl flow/llc_slice.floorplan.tcl $(TOP_SDC))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(TOP_RUN) $(OPENROAD) flow/llc_slice.floorplan.tcl 2>&1 | tee $(TOP)/2_floorplan.log

$(TOP)/pdn.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call refresh,$< flow/settings.tcl flow/llc_slice.pdn.tcl)

$(TOP)/3_pdn.odb: $(TOP)/pdn.stamp
	$(TOP_RUN) $(OPENROAD) flow/llc_slice.pdn.tcl 2>&1 | tee $(TOP)/3_pdn.log

$(TOP)/ir.stamp: $(TOP)/3_pdn.odb $(BANK)/4_place_timing.rpt FORCE
	$(call refresh,$< $(BANK)/4_place_power.txt flow/settings.tcl flow/llc_slice.ir.tcl)

$(TOP)/3_ir_grid.rpt: $(TOP)/ir.stamp
	$(TOP_RUN) $(OPENROAD) flow/llc_slice.ir.tcl 2>&1 | tee $(TOP)/3_ir_grid.log

$(TOP)/global_place.stamp: $(TOP)/3_pdn.odb FORCE
	$(call refresh,$< $(BANK_VIEWS) flow/settings.tcl flow/global_place.tcl $(TOP_SDC))

$(TOP)/4_1_global_place.odb: $(TOP)/global_place.stamp
	$(TOP_RUN) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(TOP)/4_1_global_place.log

$(TOP)/place.stamp: $(TOP)/4_1_global_place.odb FORCE
	$(call refresh,$< $(BANK_VIEWS) flow/settings.tcl flow/place.tcl $(TOP_SDC))

$(TOP)/4_place.odb: $(TOP)/place.stamp
	$(TOP_RUN) $(OPENROAD) flow/place.tcl 2>&1 | tee $(TOP)/4_place.log

$(TOP)/report.stamp: $(TOP)/4_place.odb FORCE
	$(call refresh,$< $(BANK_VIEWS) flow/settings.tcl flow/report.tcl flow/llc_slice.stages.tcl $(TOP_SDC))

$(TOP)/4_place_timing.rpt: $(TOP)/report.stamp
	$(TOP_RUN) $(OPENROAD) flow/report.tcl 2>&1 | tee $(TOP)/4_place_report.log

$(TOP)/congestion.stamp: $(TOP)/4_place.odb FORCE
	$(call refresh,$< flow/settings.tcl flow/congestion.tcl)

$(TOP)/4_place_congestion.log: $(TOP)/congestion.stamp
	$(TOP_RUN) $(OPENROAD) flow/congestion.tcl 2>&1 | tee $@

# The slice's chains each take one bank chain, so the slice reads the bank's stitched database
$(TOP)/scan.stamp: $(TOP)/4_place.odb $(BANK)/4_2_scan.odb FORCE
	$(call refresh,$< $(BANK)/scan_chains.txt flow/settings.tcl flow/scan_stitch.tcl)

$(TOP)/4_2_scan.odb $(TOP)/scan_chains.txt &: $(TOP)/scan.stamp
	$(TOP_RUN) $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(TOP)/4_2_scan.log

# Scan checks: chain balance, lockup latches and synchronizers on the stitched databases, each
# seen to fail on a bad stitch, then a shift simulation through every chain
.PHONY: scan-check scan-shift
scan-check: $(BANK)/4_2_scan.odb $(TOP)/4_2_scan.odb
	LEVEL=tag_bank DB=$(BANK)/4_2_scan.odb $(OPENROAD) scripts/check_scan.tcl 2>&1 | tee $(BANK)/4_2_scan_check.log
	LEVEL=llc_slice DB=$(TOP)/4_2_scan.odb BANK_DB=$(BANK)/4_2_scan.odb $(OPENROAD) scripts/check_scan.tcl 2>&1 | tee $(TOP)/4_2_scan_check.log
	! LEVEL=tag_bank DB=$(BANK)/4_2_scan.odb CASE=tests/cases/scan_unbalanced_chain.tcl $(OPENROAD) scripts/check_scan.tcl > $(BANK)/4_2_scan_unbalanced.log 2>&1
	! LEVEL=tag_bank DB=$(BANK)/4_2_scan.odb CASE=tests/cases/scan_missing_lockup.tcl $(OPENROAD) scripts/check_scan.tcl > $(BANK)/4_2_scan_lockup.log 2>&1
	! LEVEL=llc_slice DB=$(TOP)/4_2_scan.odb BANK_DB=$(BANK)/4_2_scan.odb CASE=tests/cases/scan_missing_lockup.tcl $(OPENROAD) scripts/check_scan.tcl > $(TOP)/4_2_scan_lockup.log 2>&1
	! LEVEL=llc_slice DB=$(TOP)/4_2_scan.odb BANK_DB=$(BANK)/4_2_scan.odb CASE=tests/cases/scan_synchronizer_split.tcl $(OPENROAD) scripts/check_scan.tcl > $(TOP)/4_2_scan_synchronizer.log 2>&1
	@echo "The scan check fails on each bad stitch in tests/cases"

scan-shift: $(BANK)/4_2_scan.odb $(TOP)/4_2_scan.odb
	THREADS=$(THREADS) bash scripts/scan_shift.sh tag_bank $(BUILD)
	THREADS=$(THREADS) bash scripts/scan_shift.sh llc_slice $(BUILD)

# Own checks beside sign-off: the four-state reset simulation, seen to fail with the TAP's reset
# held, flat timing across the hierarchy, one corner and mode a session, and the targets that
# sign-off does not measure
.PHONY: fourstate flat-timing targets
fourstate:
	OUT=$(BUILD)/fourstate bash scripts/fourstate.sh
	! OUT=$(BUILD)/fourstate_case CASE=tests/cases/fourstate_tap_reset_held.sv bash scripts/fourstate.sh > $(BUILD)/fourstate_case.log 2>&1
	@echo "The four-state simulation fails with the TAP's reset held"

flat-timing:
	@mkdir -p $(BUILD)/flat_timing
	status=0; for corner in SS FF; do for mode in func shift capture mbist; do \
	  TOP_NETLIST=$(TOP)/6_final.v BANK_NETLIST=$(BANK)/6_final.v \
	  TOP_SPEF=$(TOP)/6_final_$$corner.spef BANK_SPEF=$(BANK)/6_final_$$corner.spef \
	  CORNER=$$corner MODE=$$mode OUT=$(BUILD)/flat_timing \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/flat_timing/$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -E "^(setup|hold) |^FLAT TIMING" $(BUILD)/flat_timing/$${mode}_$${corner}.log; \
	done; done; exit $$status

targets:
	LEVEL=tag_bank DB=$(BANK)/6_final.odb $(OPENROAD) scripts/check_targets.tcl
	LEVEL=llc_slice DB=$(TOP)/6_final.odb $(OPENROAD) scripts/check_targets.tcl

# Continuous integration: function checks of both levels, the bank through global placement,
# early sign-off of both levels and the floorplan check
.PHONY: ci
ci:
	bash scripts/ci.sh
