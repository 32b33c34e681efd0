# Hula-FRLT build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# Results repeat exactly only at a fixed thread count; the recorded runs use 6.
NUM_CORES ?= 6
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

PROJECT_ROOT := $(CURDIR)
BUILD := $(PROJECT_ROOT)/build

export OMP_NUM_THREADS := $(NUM_CORES)

# Content keys
# A stage is redone when the key of its inputs changes, whatever the file dates.
# Each key also covers the key of the stage before it.
content_key = $(shell (cat $(1) 2>/dev/null; echo '$(2)') | sha1sum | cut -c1-12)

# ---------------------------------------------------------------------------
# Lane partition (frlt_lane)
# ---------------------------------------------------------------------------

LANE_BUILD := $(BUILD)/frlt_lane
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_RESULTS := $(LANE_BUILD)/results/asap7/frlt_lane/base
LANE_LOGS := $(LANE_BUILD)/logs/asap7/frlt_lane/base

# The partition's RTL is the file list of its design description
LANE_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/frlt_lane.json'))['files']))"))
LANE_SDC ?= $(PROJECT_ROOT)/constraints/frlt_lane.flow.sdc

# The platform bars SDF* and ICG* from synthesis. DFFHQx4 has no scan twin.
# From the floorplan on, the scan flops may be resized, the RTL clock gates
# (ICGx1) may not.
LANE_DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LANE_DONT_USE_PNR := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/lane/config.mk \
	WORK_HOME=$(LANE_BUILD) \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	LANE_BUILD=$(LANE_BUILD) \
	LANE_RTL="$(LANE_RTL)" \
	LANE_SDC=$(LANE_SDC) \
	LANE_SDC_ENTRY=$(LANE_BUILD)/frlt_lane.sdc \
	NUM_CORES=$(NUM_CORES) \
	$(LANE_ORFS_EXTRA)

LANE_SYNTH_INPUTS := $(LANE_RTL) $(LANE_SDC) constraints/frlt_common.sdc constraints/frlt_lane.func.sdc \
	flow/lane/config.mk flow/common/synth.tcl flow/common/synth_canonicalize.tcl flow/common/scan_flops.v
LANE_FLOORPLAN_INPUTS := flow/lane/floorplan.py flow/lane/pins.tcl flow/lane/pdn.tcl \
	flow/lane/floorplan_hook.tcl flow/common/scan_enable.tcl
LANE_GLOBAL_PLACE_INPUTS := flow/lane/place_hook.tcl flow/common/scan_stitch.tcl
LANE_PLACE_INPUTS := flow/lane/resize_hook.tcl
LANE_CTS_INPUTS := flow/lane/backend.mk flow/lane/cts_pre.tcl flow/lane/cts_hook.tcl flow/lane/shift_hold.tcl \
	constraints/frlt_lane.shift.sdc
LANE_ECO_INPUTS := flow/lane/eco.tcl flow/top/eco_vt.tcl
LANE_VIEW_INPUTS := flow/lane/corner.tcl constraints/frlt_lane.views.sdc

LANE_SYNTH_KEY := $(call content_key,$(LANE_SYNTH_INPUTS),$(LANE_DONT_USE_SYNTH))
LANE_FLOORPLAN_KEY := $(call content_key,$(LANE_FLOORPLAN_INPUTS),$(LANE_SYNTH_KEY) $(LANE_DONT_USE_PNR))
LANE_GLOBAL_PLACE_KEY := $(call content_key,$(LANE_GLOBAL_PLACE_INPUTS),$(LANE_FLOORPLAN_KEY))
LANE_PLACE_KEY := $(call content_key,$(LANE_PLACE_INPUTS),$(LANE_GLOBAL_PLACE_KEY))
LANE_CTS_KEY := $(call content_key,$(LANE_CTS_INPUTS),$(LANE_PLACE_KEY))
LANE_GRT_KEY := $(LANE_CTS_KEY)
LANE_ROUTE_KEY := $(LANE_CTS_KEY)
LANE_FINAL_KEY := $(LANE_CTS_KEY)
LANE_ECO_KEY := $(call content_key,$(LANE_ECO_INPUTS),$(LANE_FINAL_KEY))
LANE_ABSTRACT_KEY := $(call content_key,$(LANE_VIEW_INPUTS),$(LANE_ECO_KEY))

.PHONY: synth-lane floorplan-lane global-place-lane place-lane report-lane ci-flow
.PHONY: cts-lane grt-lane route-lane final-lane eco-lane abstract-lane corners-lane

synth-lane: $(LANE_STAMPS)/synth.$(LANE_SYNTH_KEY)
floorplan-lane: $(LANE_STAMPS)/floorplan.$(LANE_FLOORPLAN_KEY)
global-place-lane: $(LANE_STAMPS)/global_place.$(LANE_GLOBAL_PLACE_KEY)
place-lane: $(LANE_STAMPS)/place.$(LANE_PLACE_KEY)
cts-lane: $(LANE_STAMPS)/cts.$(LANE_CTS_KEY)
grt-lane: $(LANE_STAMPS)/grt.$(LANE_GRT_KEY)
route-lane: $(LANE_STAMPS)/route.$(LANE_ROUTE_KEY)
final-lane: $(LANE_STAMPS)/final.$(LANE_FINAL_KEY)
eco-lane: $(LANE_STAMPS)/eco.$(LANE_ECO_KEY)
abstract-lane: $(LANE_STAMPS)/abstract.$(LANE_ABSTRACT_KEY)

# ORFS copies the SDC into its results folder, where the files that it sources
# by relative path are missing, so it reads an entry file that sources the
# committed one by its full path.
$(LANE_STAMPS)/synth.$(LANE_SYNTH_KEY):
	@for file in $(LANE_SYNTH_INPUTS); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	rm -f $(LANE_STAMPS)/*
	mkdir -p $(LANE_BUILD)
	echo "source $(LANE_SDC)" > $(LANE_BUILD)/frlt_lane.sdc
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_SYNTH)" clean_synth
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(LANE_STAMPS) && touch $@

$(LANE_STAMPS)/floorplan.$(LANE_FLOORPLAN_KEY): | $(LANE_STAMPS)/synth.$(LANE_SYNTH_KEY)
	rm -f $(LANE_STAMPS)/floorplan.* $(LANE_STAMPS)/global_place.* $(LANE_STAMPS)/place.*
	$(PYTHON) flow/lane/floorplan.py --stat $(LANE_BUILD)/reports/asap7/frlt_lane/base/synth_stat.txt \
		--out $(LANE_BUILD)/floorplan.mk
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" do-floorplan
	touch $@

$(LANE_STAMPS)/global_place.$(LANE_GLOBAL_PLACE_KEY): | $(LANE_STAMPS)/floorplan.$(LANE_FLOORPLAN_KEY)
	rm -f $(LANE_STAMPS)/global_place.* $(LANE_STAMPS)/place.*
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(LANE_STAMPS)/place.$(LANE_PLACE_KEY): | $(LANE_STAMPS)/global_place.$(LANE_GLOBAL_PLACE_KEY)
	rm -f $(LANE_STAMPS)/place.*
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(LANE_STAMPS)/cts.$(LANE_CTS_KEY): | $(LANE_STAMPS)/place.$(LANE_PLACE_KEY)
	rm -f $(LANE_STAMPS)/cts.* $(LANE_STAMPS)/grt.* $(LANE_STAMPS)/route.* \
		$(LANE_STAMPS)/final.* $(LANE_STAMPS)/eco.* $(LANE_STAMPS)/abstract.*
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" do-4_1_cts
	rm -f $(LANE_RESULTS)/4_2_cts_shift.odb
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" run \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/lane/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_shift
	cp $(LANE_RESULTS)/4_2_cts_shift.odb $(LANE_RESULTS)/4_cts.odb
	touch $@

$(LANE_STAMPS)/grt.$(LANE_GRT_KEY): | $(LANE_STAMPS)/cts.$(LANE_CTS_KEY)
	rm -f $(LANE_STAMPS)/grt.* $(LANE_STAMPS)/route.* $(LANE_STAMPS)/final.* $(LANE_STAMPS)/eco.* \
		$(LANE_STAMPS)/abstract.*
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" do-5_1_grt
	touch $@

$(LANE_STAMPS)/route.$(LANE_ROUTE_KEY): | $(LANE_STAMPS)/grt.$(LANE_GRT_KEY)
	rm -f $(LANE_STAMPS)/route.* $(LANE_STAMPS)/final.* $(LANE_STAMPS)/eco.* $(LANE_STAMPS)/abstract.*
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, GDS and the files that sign-off reads
$(LANE_STAMPS)/final.$(LANE_FINAL_KEY): | $(LANE_STAMPS)/route.$(LANE_ROUTE_KEY)
	rm -f $(LANE_STAMPS)/final.* $(LANE_STAMPS)/eco.* $(LANE_STAMPS)/abstract.*
	rm -f $(LANE_RESULTS)/6_1_fill_routed.odb
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" do-gds
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_BUILD)/synth.v
	cp $(LANE_RESULTS)/6_final.odb $(LANE_BUILD)/final.odb
	cp $(LANE_RESULTS)/6_final.gds $(LANE_BUILD)/final.gds
	cp $(LANE_RESULTS)/6_final.v $(LANE_BUILD)/final.v
	touch $@

# ECO on the routed database, then the final report, the GDS and the files
# that sign-off reads again
$(LANE_STAMPS)/eco.$(LANE_ECO_KEY): | $(LANE_STAMPS)/final.$(LANE_FINAL_KEY)
	rm -f $(LANE_STAMPS)/eco.* $(LANE_STAMPS)/abstract.*
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" run \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/lane/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" do-6_report
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" do-gds
	cp $(LANE_RESULTS)/6_final.odb $(LANE_BUILD)/final.odb
	cp $(LANE_RESULTS)/6_final.gds $(LANE_BUILD)/final.gds
	cp $(LANE_RESULTS)/6_final.v $(LANE_BUILD)/final.v
	touch $@

# Views for the top: a LEF abstract and one Liberty view a corner, each
# written in a session that has only that corner loaded
LANE_ABSTRACT := $(LANE_BUILD)/abstract
LANE_VIEW_CORNERS := slow typical fast

$(LANE_STAMPS)/abstract.$(LANE_ABSTRACT_KEY): | $(LANE_STAMPS)/eco.$(LANE_ECO_KEY)
	rm -f $(LANE_STAMPS)/abstract.*
	rm -rf $(LANE_ABSTRACT) && mkdir -p $(LANE_ABSTRACT)
	for corner in $(LANE_VIEW_CORNERS); do \
		$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" run \
			RUN_SCRIPT=$(PROJECT_ROOT)/flow/lane/corner.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			VIEW_CORNER=$$corner VIEW_ODB=6_final.odb VIEW_SPEF=6_final.spef VIEW_OUT=$(LANE_ABSTRACT); \
		test -s $(LANE_ABSTRACT)/frlt_lane_$$corner.lib; \
	done
	test -s $(LANE_ABSTRACT)/frlt_lane.lef
	touch $@

# Clock and timing summary of one stage at every corner, for example
# make corners-lane LANE_STAGE=4_cts
LANE_STAGE ?= 6_final
corners-lane:
	for corner in $(LANE_VIEW_CORNERS); do \
		$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" run \
			RUN_SCRIPT=$(PROJECT_ROOT)/flow/lane/corner.tcl RUN_LOG_NAME_STEM=$(LANE_STAGE)_corner_$$corner \
			VIEW_CORNER=$$corner VIEW_ODB=$(LANE_STAGE).odb \
			VIEW_SPEF=$(if $(filter 6_final,$(LANE_STAGE)),6_final.spef,); \
	done

# Timing, cell counts by unit and the Vt share of a stage, the placed
# partition unless LANE_REPORT_STAGE names another (4_cts, 5_1_grt)
LANE_REPORT_STAGE ?= 3_place
report-lane: place-lane
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" run \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_partition.tcl \
		RUN_LOG_NAME_STEM=$(LANE_REPORT_STAGE)_report_partition \
		REPORT_ODB=$(LANE_REPORT_STAGE).odb REPORT_SDC=$(LANE_REPORT_STAGE).sdc

# CI: the partition through global placement, then the constraint, supply and
# floorplan checks on the placed database
ci-flow: LANE_ORFS_EXTRA = SKIP_REPORT_METRICS=1
ci-flow: global-place-lane
	$(LANE_ORFS) DONT_USE_CELLS="$(LANE_DONT_USE_PNR)" run \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/ci_checks.tcl \
		RUN_LOG_NAME_STEM=3_ci_checks CHECK_ODB=3_3_place_gp.odb CHECK_SDC=2_floorplan.sdc
	$(OPENROAD) -python -exit -no_init scripts/check_floorplan.py \
		--odb $(LANE_RESULTS)/3_3_place_gp.odb --config flow/lane/config.mk \
		--floorplan $(LANE_BUILD)/floorplan.mk --chains $(LANE_BUILD)/scan_chains.tsv

# ---------------------------------------------------------------------------
# Top level (frlt_top): its targets live in flow/top/top.mk
# ---------------------------------------------------------------------------

-include flow/top/top.mk

# ---------------------------------------------------------------------------
# Tests and sign-off
# ---------------------------------------------------------------------------

LANE_PLACED_ODB := $(LANE_RESULTS)/3_3_place_gp.odb
include tests.mk
include signoff.mk

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

.PHONY: help clean-lane
help:
	@echo "lane partition: synth-lane floorplan-lane global-place-lane place-lane cts-lane grt-lane route-lane"
	@echo "                final-lane abstract-lane report-lane corners-lane ci-flow clean-lane"
	@echo "sign-off:       signoff signoff-lane signoff-top checks-lane checks-top handoff"

clean-lane:
	rm -rf $(LANE_BUILD)
