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
KLAYOUT ?= klayout
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit

BANK := $(BUILD)/tag_bank
TOP := $(BUILD)/llc_slice

COMMON_RTL = $(RTL)/llc_pkg.sv $(sort $(wildcard $(RTL)/common/*.sv))
BANK_RTL = $(COMMON_RTL) $(sort $(wildcard $(RTL)/bank/*.sv))
TOP_RTL = $(COMMON_RTL) $(sort $(wildcard $(RTL)/top/*.sv))

BANK_SDC = constraints/tag_bank.sdc $(wildcard constraints/tag_bank.*.sdc)
TOP_SDC = constraints/llc_slice.sdc $(wildcard constraints/llc_slice.*.sdc)
BANK_ABSTRACT = $(BANK)/tag_bank.lef $(BANK)/tag_bank_SS.lib $(BANK)/tag_bank_TT.lib $(BANK)/tag_bank_FF.lib
BANK_VIEWS = $(BANK)/views/tag_bank.lef $(BANK)/views/tag_bank_SS.lib $(BANK)/views/tag_bank_TT.lib $(BANK)/views/tag_bank_FF.lib
CORNERS = SS TT FF
BANK_SPEF = $(foreach corner,$(CORNERS),$(BANK)/6_final_$(corner).spef)
TOP_SPEF = $(foreach corner,$(CORNERS),$(TOP)/6_final_$(corner).spef)
BANK_HANDOFF = $(addprefix $(BANK)/views/,tag_bank.gds tag_bank.lef tag_bank.v tag_bank.sdc) \
  $(foreach corner,$(CORNERS),$(BANK)/views/tag_bank_$(corner).lib $(BANK)/views/tag_bank_$(corner).spef)

# Rewrite a stamp only when the content of its inputs changed, so that a stage reruns after a real change only
define refresh
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

BANK_RUN = LEVEL=tag_bank OUT=$(BANK) THREADS=$(THREADS)
TOP_RUN = LEVEL=llc_slice OUT=$(TOP) THREADS=$(THREADS) BANK_VIEWS=$(BANK)/views BANK_BUILD=$(BANK)

.PHONY: all flow bank top model FORCE
.PHONY: bank-synth bank-floorplan bank-pdn bank-global-place bank-place bank-congestion bank-scan bank-abstract
.PHONY: bank-cts bank-route bank-eco bank-final bank-views
.PHONY: top-synth top-floorplan top-pdn top-ir top-global-place top-place top-congestion top-scan ci-place

all: flow

flow: bank top

bank: bank-views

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
bank-cts: $(BANK)/5_cts.odb
bank-route: $(BANK)/6_2_route.odb
bank-eco: $(BANK)/6_3_eco.odb
bank-final: $(BANK)/6_final.odb $(BANK)/6_final.gds
bank-views: $(BANK_HANDOFF)
bank-abstract: $(BANK_ABSTRACT)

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
$(BANK_ABSTRACT) &: $(BANK)/abstract.stamp
	for corner in SS TT FF; do \
	  $(BANK_RUN) CORNER=$$corner $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(BANK)/5_abstract_$$corner.log || exit 1; \
	done

# Bank clock tree, routing, final database, GDS and hand-off views
BANK_STAGE = flow/settings.tcl flow/tag_bank.corners.tcl

$(BANK)/cts.stamp: $(BANK)/4_2_scan.odb FORCE
	$(call refresh,$< $(BANK_STAGE) flow/tag_bank.cts.tcl $(BANK_SDC))

$(BANK)/5_cts.odb: $(BANK)/cts.stamp
	$(BANK_RUN) $(OPENROAD) flow/tag_bank.cts.tcl 2>&1 | tee $(BANK)/5_cts.log

$(BANK)/global_route.stamp: $(BANK)/5_cts.odb FORCE
	$(call refresh,$< $(BANK_STAGE) flow/tag_bank.global_route.tcl $(BANK_SDC))

$(BANK)/6_1_global_route.odb: $(BANK)/global_route.stamp
	$(BANK_RUN) $(OPENROAD) flow/tag_bank.global_route.tcl 2>&1 | tee $(BANK)/6_1_global_route.log

$(BANK)/detail_route.stamp: $(BANK)/6_1_global_route.odb FORCE
	$(call refresh,$< flow/settings.tcl flow/tag_bank.detail_route.tcl)

$(BANK)/6_2_route.odb: $(BANK)/detail_route.stamp
	$(BANK_RUN) $(OPENROAD) flow/tag_bank.detail_route.tcl 2>&1 | tee $(BANK)/6_2_route.log
	@grep -E "Number of violations" $(BANK)/6_2_route.log | tail -1

# Repair setup, hold, slew and capacitance on the routed and extracted database, then route the
# changed nets again. Each round reads the one before it, and the last writes the stage's database.
BANK_ECO_ROUNDS ?= 3
TOP_ECO_ROUNDS ?= 1

define eco_rounds
	from=$(3); for round in $$(seq 1 $(5)); do \
	  to=$(4)_round$$round; [ $$round = $(5) ] && to=$(4); \
	  for step in extract_before repair extract_after; do \
	    $(1) ECO_ROUND=$$round ECO_FROM=$$from ECO_TO=$$to ECO_STEP=$$step $(OPENROAD) flow/eco.tcl 2>&1 | tee $(2)/$${to}_$$step.log || exit 1; \
	  done; \
	  from=$$to; \
	done
endef

$(BANK)/eco.stamp: $(BANK)/6_2_route.odb FORCE
	$(call refresh,$< $(BANK_STAGE) flow/eco.tcl $(BANK_SDC))

$(BANK)/6_3_eco.odb: $(BANK)/eco.stamp
	$(call eco_rounds,$(BANK_RUN),$(BANK),6_2_route,6_3_eco,$(BANK_ECO_ROUNDS))

$(BANK)/final.stamp: $(BANK)/6_3_eco.odb FORCE
	$(call refresh,$< $(BANK_STAGE) flow/tag_bank.final.tcl $(BANK_SDC))

$(BANK)/6_final.odb $(BANK)/6_final.def $(BANK)/6_final.v $(BANK)/6_final.sdc $(BANK_SPEF) &: $(BANK)/final.stamp
	$(BANK_RUN) $(OPENROAD) flow/tag_bank.final.tcl 2>&1 | tee $(BANK)/6_final.log

# Stream the bank with the kit's cell layouts. The kit has no layout for its SRAMs, which stay empty.
PLATFORM = $(FLOW_HOME)/platforms/asap7
BANK_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS = $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds

$(BANK)/gds.stamp: $(BANK)/6_final.def FORCE
	$(call refresh,$< flow/stream.py)

$(BANK)/6_final.gds: $(BANK)/gds.stamp
	$(KLAYOUT) -zz -rd design_name=tag_bank -rd in_def=$(BANK)/6_final.def -rd out_file=$@ \
	  -rd lefs="$(BANK_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd allow_empty_cells="fake.*" \
	  -r flow/stream.py 2>&1 | tee $(BANK)/6_final_gds.log

# Hand-off views, each corner's timing model in a session of its own
$(BANK)/views.stamp: $(BANK)/6_final.odb FORCE
	$(call refresh,$< $(BANK_SPEF) flow/settings.tcl flow/views.tcl constraints/tag_bank.abstract.sdc constraints/tag_bank.sdc)

$(BANK_HANDOFF) &: $(BANK)/views.stamp $(BANK)/6_final.gds
	for corner in $(CORNERS); do \
	  $(BANK_RUN) CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(BANK)/6_views_$$corner.log || exit 1; \
	  cp $(BANK)/6_final_$$corner.spef $(BANK)/views/tag_bank_$$corner.spef; \
	done
	cp $(BANK)/6_final.gds $(BANK)/views/tag_bank.gds
	cp $(BANK)/6_final.v $(BANK)/views/tag_bank.v
	cp $(BANK)/6_final.sdc $(BANK)/views/tag_bank.sdc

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

# The slice's chains each take one bank chain, so the slice reads the bank's stitched database.
# A second step, at the slice only, gates each bank's scan inputs with scan_en.
$(TOP)/scan.stamp: $(TOP)/4_place.odb $(BANK)/4_2_scan.odb FORCE
	$(call refresh,$< $(BANK)/scan_chains.txt flow/settings.tcl flow/scan_stitch.tcl flow/llc_slice.scan_gate.tcl)

$(TOP)/4_2_scan.odb $(TOP)/scan_chains.txt &: $(TOP)/scan.stamp
	$(TOP_RUN) $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(TOP)/4_2_scan.log
	$(TOP_RUN) $(OPENROAD) flow/llc_slice.scan_gate.tcl 2>&1 | tee $(TOP)/4_2_scan_gate.log

# Slice clock trees, routing, final views and GDS
.PHONY: top-cts top-route top-eco top-finish top-mend top-skew top-final top-gds
top-cts: $(TOP)/4_3_cts.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-finish: $(TOP)/5_4_finish.odb
top-mend: $(TOP)/5_5_mend.odb
top-skew: $(TOP)/5_6_skew.odb
top-final: $(TOP)/6_final.odb signoff/llc_slice.bumps.toml
top-gds: $(TOP)/6_final.gds

TOP_STAGE = flow/settings.tcl flow/llc_slice.corners.tcl
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The tree is balanced to the insertion delay in the bank's timing model, so it is built again
# whenever the bank's views change
$(TOP)/cts.stamp: $(TOP)/4_2_scan.odb $(BANK_VIEWS) FORCE
	$(call refresh,$< $(BANK_VIEWS) $(TOP_STAGE) flow/llc_slice.cts.tcl $(TOP_SDC))

$(TOP)/4_3_cts.odb: $(TOP)/cts.stamp
	$(TOP_RUN) $(OPENROAD) flow/llc_slice.cts.tcl 2>&1 | tee $(TOP)/4_3_cts.log

$(TOP)/global_route.stamp: $(TOP)/4_3_cts.odb FORCE
	$(call refresh,$< $(BANK_VIEWS) $(TOP_STAGE) flow/llc_slice.global_route.tcl $(TOP_SDC))

$(TOP)/5_1_global_route.odb: $(TOP)/global_route.stamp
	$(TOP_RUN) $(OPENROAD) flow/llc_slice.global_route.tcl 2>&1 | tee $(TOP)/5_1_global_route.log

$(TOP)/detail_route.stamp: $(TOP)/5_1_global_route.odb FORCE
	$(call refresh,$< $(TOP)/5_1_global_route_timing.rpt flow/settings.tcl flow/llc_slice.detail_route.tcl)

$(TOP)/5_2_route.odb: $(TOP)/detail_route.stamp
	$(TOP_RUN) $(OPENROAD) flow/llc_slice.detail_route.tcl 2>&1 | tee $(TOP)/5_2_route.log

$(TOP)/eco.stamp: $(TOP)/5_2_route.odb FORCE
	$(call refresh,$< $(BANK_VIEWS) $(TOP_STAGE) flow/eco.tcl $(TOP_SDC))

$(TOP)/5_3_eco.odb: $(TOP)/eco.stamp
	$(call eco_rounds,$(TOP_RUN),$(TOP),5_2_route,5_3_eco,$(TOP_ECO_ROUNDS))

# Finish the repaired slice in rounds: mend its slow clock pins and late branches, repair it once
# more on its extracted parasitics, and route the changes with the nets in the last route's
# violations until none is left
TOP_FINISH_ROUNDS ?= 2

$(TOP)/finish.stamp: $(TOP)/5_3_eco.odb FORCE
	$(call refresh,$< $(BANK_VIEWS) $(TOP_STAGE) flow/llc_slice.finish.tcl $(TOP_SDC))

$(TOP)/5_4_finish.odb: $(TOP)/finish.stamp
	for round in $$(seq 1 $(TOP_FINISH_ROUNDS)); do \
	  for step in repair extract; do \
	    $(TOP_RUN) FINISH_ROUND=$$round FINISH_ROUNDS=$(TOP_FINISH_ROUNDS) FINISH_STEP=$$step $(OPENROAD) flow/llc_slice.finish.tcl 2>&1 | tee $(TOP)/5_4_finish_$${round}_$$step.log || exit 1; \
	  done; \
	done

# Mend the finished slice: rebuild the main reset's bypass gate so that scan_mode low blocks
# rst_n, and speed up the data inputs' slowest paths by threshold voltage swaps
$(TOP)/mend.stamp: $(TOP)/5_4_finish.odb FORCE
	$(call refresh,$< $(TOP)/5_4_finish.spef $(BANK_VIEWS) $(TOP_STAGE) flow/llc_slice.mend.tcl $(TOP_SDC))

$(TOP)/5_5_mend.odb: $(TOP)/mend.stamp
	$(TOP_RUN) $(OPENROAD) flow/llc_slice.mend.tcl 2>&1 | tee $(TOP)/5_5_mend.log

# Slow the clock branch of the main reset synchronizer by threshold voltage swaps, which need no
# routing, so that its port registers stand within the port skew limit
$(TOP)/skew.stamp: $(TOP)/5_5_mend.odb FORCE
	$(call refresh,$< $(BANK_VIEWS) $(TOP_STAGE) flow/llc_slice.skew.tcl $(TOP_SDC))

$(TOP)/5_6_skew.odb: $(TOP)/skew.stamp
	$(TOP_RUN) $(OPENROAD) flow/llc_slice.skew.tcl 2>&1 | tee $(TOP)/5_6_skew.log

$(TOP)/final.stamp: $(TOP)/5_6_skew.odb FORCE
	$(call refresh,$< $(BANK_VIEWS) $(TOP_STAGE) flow/llc_slice.final.tcl $(TOP_SDC))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP_SPEF) &: $(TOP)/final.stamp
	$(TOP_RUN) FINAL_FROM=5_6_skew $(OPENROAD) flow/llc_slice.final.tcl 2>&1 | tee $(TOP)/6_final.log

# Bump feed points for the IR check, from the M9 and M8 straps of the final database that the check
# reads. The generator must first fail on a grid whose M9 straps stand at the bump pitch.
$(TOP)/bumps.stamp: $(TOP)/6_final.odb FORCE
	$(call refresh,$< flow/settings.tcl scripts/write_bumps.tcl tests/cases/bumps_sparse_straps.tcl)

signoff/llc_slice.bumps.toml: $(TOP)/bumps.stamp
	! $(TOP_RUN) DB=$(TOP)/6_final.odb BUMPS=$(TOP)/6_bumps_case.toml CASE=tests/cases/bumps_sparse_straps.tcl \
	  $(OPENROAD) scripts/write_bumps.tcl > $(TOP)/6_bumps_case.log 2>&1
	test ! -e $(TOP)/6_bumps_case.toml
	@echo "The bump generator fails on a grid whose M9 straps stand at the bump pitch"
	$(TOP_RUN) DB=$(TOP)/6_final.odb BUMPS=$@ $(OPENROAD) scripts/write_bumps.tcl 2>&1 | tee $(TOP)/6_bumps.log

# Stream the slice with the cells' GDS and the bank's own GDS merged in. The kit has no layout for
# its SRAMs, which stay empty.
$(TOP)/gds.stamp: $(TOP)/6_final.def $(BANK_HANDOFF) FORCE
	$(call refresh,$< $(BANK)/views/tag_bank.lef $(BANK)/views/tag_bank.gds flow/llc_slice.gds.py)

$(TOP)/6_final.gds: $(TOP)/gds.stamp
	OUT=$(TOP) BANK_VIEWS=$(BANK)/views BANK_GDS=$(BANK)/views/tag_bank.gds ALLOW_EMPTY="fake.*" $(KLAYOUT_PYTHON) flow/llc_slice.gds.py 2>&1 | tee $(TOP)/6_final_gds.log

# Scan checks: chains, balance, placement order, lockup latches and synchronizers on the stitched
# or the final databases against the chain descriptions, each check seen to fail on a bad stitch,
# then a shift simulation through every chain, seen to fail on the final bank with an inverter added
.PHONY: scan-check scan-check-final scan-shift scan-shift-final
SCAN_CHECK = $(OPENROAD) scripts/check_scan.tcl
BANK_SCAN_CASES = scan_unbalanced_chain scan_missing_lockup scan_shuffled_order scan_lockup_moved \
  scan_swapped_neighbours scan_inverter_added scan_stray_latch
TOP_SCAN_CASES = scan_missing_lockup scan_synchronizer_split scan_bank_chain_crossed scan_ungated_bank_input

# Check both levels' chains on one stage's databases, named by $(1), and every bad stitch
define scan_check
	LEVEL=tag_bank DB=$(BANK)/$(1).odb CHAIN_FILE=$(BANK)/scan_chains.txt SUMMARY=$(BANK)/$(1)_scan_summary.txt \
	  $(SCAN_CHECK) 2>&1 | tee $(BANK)/$(1)_scan_check.log
	LEVEL=llc_slice DB=$(TOP)/$(1).odb BANK_DB=$(BANK)/$(1).odb CHAIN_FILE=$(TOP)/scan_chains.txt \
	  SUMMARY=$(TOP)/$(1)_scan_summary.txt $(SCAN_CHECK) 2>&1 | tee $(TOP)/$(1)_scan_check.log
	for case in $(BANK_SCAN_CASES); do \
	  LEVEL=tag_bank DB=$(BANK)/$(1).odb CHAIN_FILE=$(BANK)/scan_chains.txt CASE=tests/cases/$$case.tcl \
	    $(SCAN_CHECK) > $(BANK)/$(1)_$$case.log 2>&1 && { echo "$$case passed the bank's check"; exit 1; }; \
	  grep -q "^SCAN FAIL" $(BANK)/$(1)_$$case.log || { tail -5 $(BANK)/$(1)_$$case.log; exit 1; }; \
	  echo "Bank case $$case: $$(grep -c '^FAIL' $(BANK)/$(1)_$$case.log) checks fail"; \
	done
	for case in $(TOP_SCAN_CASES); do \
	  LEVEL=llc_slice DB=$(TOP)/$(1).odb BANK_DB=$(BANK)/$(1).odb CHAIN_FILE=$(TOP)/scan_chains.txt \
	    CASE=tests/cases/$$case.tcl $(SCAN_CHECK) > $(TOP)/$(1)_$$case.log 2>&1 && { echo "$$case passed the slice's check"; exit 1; }; \
	  grep -q "^SCAN FAIL" $(TOP)/$(1)_$$case.log || { tail -5 $(TOP)/$(1)_$$case.log; exit 1; }; \
	  echo "Slice case $$case: $$(grep -c '^FAIL' $(TOP)/$(1)_$$case.log) checks fail"; \
	done
	@echo "The scan check fails on each bad stitch in tests/cases"
endef

scan-check: $(BANK)/4_2_scan.odb $(TOP)/4_2_scan.odb
	$(call scan_check,4_2_scan)

scan-check-final: $(BANK)/6_final.odb $(TOP)/6_final.odb
	$(call scan_check,6_final)

scan-shift: $(BANK)/4_2_scan.odb $(TOP)/4_2_scan.odb
	THREADS=$(THREADS) bash scripts/scan_shift.sh tag_bank $(BUILD)
	THREADS=$(THREADS) bash scripts/scan_shift.sh llc_slice $(BUILD)

scan-shift-final: $(BANK)/6_final.v $(TOP)/6_final.v
	STAGE=final THREADS=$(THREADS) bash scripts/scan_shift.sh tag_bank $(BUILD)
	STAGE=final THREADS=$(THREADS) bash scripts/scan_shift.sh llc_slice $(BUILD)
	STAGE=final CASE=tests/cases/scan_inverter_added.tcl THREADS=$(THREADS) bash scripts/scan_shift.sh tag_bank $(BUILD) \
	  > $(BANK)/scan_shift_final_case.log 2>&1 && { echo "The shift passed with an inverter added"; exit 1; }; \
	  grep -E "^chain 3|^SCAN FAIL" $(BANK)/scan_shift_final_case.log
	@echo "The shift simulation fails with an inverter added to a chain"

# Own checks beside sign-off: the four-state reset simulation, seen to fail with the TAP's reset
# held, flat timing across the hierarchy, one corner and mode a session, and the targets that
# sign-off does not measure
.PHONY: fourstate flat-timing targets equiv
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
	  grep -E "^(setup|hold|slew|load) |^FLAT TIMING" $(BUILD)/flat_timing/$${mode}_$${corner}.log; \
	done; done; exit $$status

targets:
	LEVEL=tag_bank DB=$(BANK)/6_final.odb $(OPENROAD) scripts/check_targets.tcl
	LEVEL=llc_slice DB=$(TOP)/6_final.odb $(OPENROAD) scripts/check_targets.tcl

# Proof of the bank's RTL against the frozen RTL, seen to fail with a wrong bit in a tag copy
EQUIV_BASE ?= 75864b8
equiv:
	@mkdir -p $(BUILD)/equiv $(BUILD)/equiv_case
	BASE=$(EQUIV_BASE) OUT=$(BUILD)/equiv $(YOSYS) -q -c scripts/equiv_bank.tcl -l $(BUILD)/equiv/yosys.log
	! BASE=$(EQUIV_BASE) OUT=$(BUILD)/equiv_case CASE=tests/cases/equiv_west_tag_swapped.patch \
	  $(YOSYS) -q -c scripts/equiv_bank.tcl -l $(BUILD)/equiv_case/yosys.log > $(BUILD)/equiv_case.log 2>&1
	@echo "The proof fails with the west tag copy's bits 0 and 1 swapped"

# Hand-off views in build/handoff/LEVEL: GDS, netlist, SPEF of each corner, stand-alone constraints
# of each mode, the chain description once the final database matches it, the bank's abstract and
# timing models, and a manifest with each file's sha256
.PHONY: handoff
HANDOFF = $(BUILD)/handoff
MODES = func shift capture mbist
HANDOFF_CHECK = sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl

# Write each mode's constraints from the final database and read them back with the delivered
# views alone; $(1) is the level and $(2) its build folder
define handoff_sdc
	for mode in $(MODES); do \
	  LEVEL=$(1) OUT=$(2) THREADS=$(THREADS) BANK_VIEWS=$(BANK)/views MODE=$$mode HANDOFF=$(HANDOFF)/$(1) \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(2)/handoff_$$mode.log 2>&1 || { tail -5 $(2)/handoff_$$mode.log; exit 1; }; \
	  grep "worst setup slack" $(2)/handoff_$$mode.log; \
	  LEVEL=$(1) MODE=$$mode HANDOFF=$(HANDOFF) SDC=$(HANDOFF)/$(1)/$(1).$$mode.sdc SLACK=$(2)/handoff_$$mode.slack \
	    $(HANDOFF_CHECK) > $(2)/handoff_$${mode}_check.log 2>&1 || { grep -E "^FAIL" $(2)/handoff_$${mode}_check.log; exit 1; }; \
	  grep -E "^PASS  slack" $(2)/handoff_$${mode}_check.log; \
	done
endef

handoff: $(HANDOFF)/tag_bank/manifest.sha256 $(HANDOFF)/llc_slice/manifest.sha256

$(HANDOFF)/tag_bank.stamp: $(BANK_HANDOFF) $(BANK)/6_final.odb FORCE
	$(call refresh,$(BANK_HANDOFF) $(BANK)/6_final.odb $(BANK)/scan_chains.txt $(BANK_SDC) flow/settings.tcl \
	  flow/handoff_sdc.tcl scripts/check_scan.tcl scripts/check_handoff_sdc.tcl)

$(HANDOFF)/tag_bank/manifest.sha256: $(HANDOFF)/tag_bank.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	LEVEL=tag_bank DB=$(BANK)/6_final.odb CHAIN_FILE=$(BANK)/scan_chains.txt $(SCAN_CHECK) > $(BANK)/handoff_scan.log 2>&1 || \
	  { grep -E "^FAIL" $(BANK)/handoff_scan.log; exit 1; }
	cp $(BANK)/scan_chains.txt $(@D)/tag_bank.scan_chains.txt
	cp $(addprefix $(BANK)/views/,tag_bank.gds tag_bank.lef tag_bank.v) $(@D)
	cp $(foreach corner,$(CORNERS),$(BANK)/views/tag_bank_$(corner).lib $(BANK)/views/tag_bank_$(corner).spef) $(@D)
	$(call handoff_sdc,tag_bank,$(BANK))
	LEVEL=tag_bank MODE=func HANDOFF=$(HANDOFF) SDC=tests/cases/handoff_sdc_sourced.sdc SLACK=$(BANK)/handoff_func.slack \
	  $(HANDOFF_CHECK) > $(BANK)/handoff_sdc_case.log 2>&1 && { echo "The read-back check passed sourced constraints"; exit 1; }; \
	  grep -q "^HANDOFF SDC FAIL" $(BANK)/handoff_sdc_case.log && echo "The read-back check fails on constraints that source a file"
	cd $(@D) && sha256sum $$(ls | grep -v manifest.sha256) > manifest.sha256.new && mv manifest.sha256.new manifest.sha256
	cat $@

# The slice's constraints are written on its final database with the bank's delivered timing model
$(HANDOFF)/llc_slice.stamp: $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP_SPEF) $(BANK_HANDOFF) FORCE
	$(call refresh,$(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/6_final.v $(TOP_SPEF) $(TOP)/scan_chains.txt \
	  $(BANK_HANDOFF) $(TOP_SDC) flow/settings.tcl flow/handoff_sdc.tcl scripts/check_scan.tcl scripts/check_handoff_sdc.tcl)

$(HANDOFF)/llc_slice/manifest.sha256: $(HANDOFF)/llc_slice.stamp $(HANDOFF)/tag_bank/manifest.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	LEVEL=llc_slice DB=$(TOP)/6_final.odb BANK_DB=$(BANK)/6_final.odb CHAIN_FILE=$(TOP)/scan_chains.txt \
	  $(SCAN_CHECK) > $(TOP)/handoff_scan.log 2>&1 || { grep -E "^FAIL" $(TOP)/handoff_scan.log; exit 1; }
	cp $(TOP)/scan_chains.txt $(@D)/llc_slice.scan_chains.txt
	cp $(TOP)/6_final.gds $(@D)/llc_slice.gds
	cp $(TOP)/6_final.v $(@D)/llc_slice.v
	for corner in $(CORNERS); do cp $(TOP)/6_final_$$corner.spef $(@D)/llc_slice_$$corner.spef; done
	$(call handoff_sdc,llc_slice,$(TOP))
	cd $(@D) && sha256sum $$(ls | grep -v manifest.sha256) > manifest.sha256.new && mv manifest.sha256.new manifest.sha256
	cat $@

# Tables of doc/test.rst and doc/integration.rst, traced on the final databases and read from the
# hand-off. DOC_RUN names the run that built the databases, and every table carries it.
.PHONY: doc-tables
ifneq ($(filter doc-tables,$(MAKECMDGOALS)),)
ifeq ($(DOC_RUN),)
$(error Name the run that built the databases in DOC_RUN)
endif
endif
doc-tables: scan-check-final handoff
	BANK_DB=$(BANK)/6_final.odb BANK_SUMMARY=$(BANK)/6_final_scan_summary.txt TOP_SUMMARY=$(TOP)/6_final_scan_summary.txt \
	  RUN="$(DOC_RUN)" OUT=doc/generated $(OPENROAD) scripts/write_test_tables.tcl
	TOP_DB=$(TOP)/6_final.odb BANK_DB=$(BANK)/6_final.odb HANDOFF=$(HANDOFF) RUN="$(DOC_RUN)" OUT=doc/generated \
	  $(OPENROAD) scripts/write_integration_tables.tcl

# MBIST through the TAP on both final netlists, with no fault and with each planted fault, then
# the case in which a planted fault is expected to pass, which must fail
.PHONY: mbist-netlist
mbist-netlist:
	TOP_NETLIST=$(TOP)/6_final.v BANK_NETLIST=$(BANK)/6_final.v OUT=$(BUILD)/mbist_netlist THREADS=$(THREADS) \
	  bash scripts/mbist_netlist.sh
	! TOP_NETLIST=$(TOP)/6_final.v BANK_NETLIST=$(BANK)/6_final.v OUT=$(BUILD)/mbist_netlist THREADS=$(THREADS) \
	  CASE=tests/cases/mbist_netlist_fault_unexpected.args bash scripts/mbist_netlist.sh > $(BUILD)/mbist_netlist_case.log 2>&1
	@grep -E "^mbist_netlist: status" $(BUILD)/mbist_netlist_case.log
	@echo "The MBIST netlist check fails when a planted fault is expected to pass"

# Pictures of both routed levels, without the supply straps, drawn off-screen since the machine has
# no display
.PHONY: pictures
pictures: export QT_QPA_PLATFORM = offscreen
pictures: $(BANK)/6_final.odb $(TOP)/6_final.odb
	$(BANK_RUN) DB=$(BANK)/6_final.odb PICTURE=$(BANK)/6_final.png $(OPENROAD) flow/picture.tcl
	$(TOP_RUN) DB=$(TOP)/6_final.odb PICTURE=$(TOP)/6_final.png $(OPENROAD) flow/picture.tcl

# Whole sign-off: both levels to GDS and their hand-off views, the sign-off command at each level,
# bank first, and the project's own checks on the final databases. It takes hours and runs outside
# CI. It routes the slice in detail whatever its slack after global route, so that sign-off judges
# the layout.
.PHONY: signoff
signoff: export SETUP_FLOOR = -100000
signoff: bank-final bank-views top-final top-gds handoff
	signoff run signoff/tag_bank.toml -j $(THREADS) --out $(BUILD)/signoff/tag_bank
	signoff run signoff/llc_slice.toml -j $(THREADS) --out $(BUILD)/signoff/llc_slice
	$(MAKE) THREADS=$(THREADS) scan-check-final scan-shift-final fourstate flat-timing targets mbist-netlist

# Continuous integration: function checks of both levels, the bank through global placement,
# early sign-off of both levels and the floorplan check
.PHONY: ci
ci:
	bash scripts/ci.sh
