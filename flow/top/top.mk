# Top level (frlt_top) targets, included by the root Makefile

TOP_BUILD := $(BUILD)/frlt_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_RESULTS := $(TOP_BUILD)/results/asap7/frlt_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/frlt_top/base

# The partition is a macro here, so its RTL stays out of synthesis: slang
# blackboxes every cell of the partition's Liberty. The units that only the
# partition uses are left out, so that their edits leave the top alone.
TOP_LANE_ONLY := frlt_lane frlt_align frlt_decode frlt_descramble frlt_ebuf frlt_rs_syndrome frlt_rs_solve \
	frlt_rs_search
TOP_RTL ?= $(PROJECT_ROOT)/rtl/frlt_code_pkg.sv \
	$(filter-out %/frlt_code_pkg.sv $(foreach unit,$(TOP_LANE_ONLY),%/$(unit).sv), \
	$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
TOP_SDC ?= $(PROJECT_ROOT)/constraints/frlt_top.flow.sdc
TOP_PARAMS ?=

# Partition views: the partition flow's abstract once it exists
LANE_ABSTRACT ?= $(BUILD)/frlt_lane/abstract
LANE_LEF ?= $(LANE_ABSTRACT)/frlt_lane.lef
# Before the partition has views (a fresh checkout), synthesis reads a pins-only cell made from
# its RTL header, so that the top's netlist and constraints can be checked early.
LANE_INTERFACE_LIB := $(TOP_BUILD)/lane_interface.lib
LANE_LIB_SLOW ?= $(if $(wildcard $(LANE_ABSTRACT)/frlt_lane_slow.lib),$(LANE_ABSTRACT)/frlt_lane_slow.lib,$(LANE_INTERFACE_LIB))
LANE_LIB_TYPICAL ?= $(LANE_ABSTRACT)/frlt_lane_typical.lib
LANE_LIB_FAST ?= $(if $(wildcard $(LANE_ABSTRACT)/frlt_lane_fast.lib),$(LANE_ABSTRACT)/frlt_lane_fast.lib,$(LANE_INTERFACE_LIB))
# The partition's layout for the GDS merge. The kit has none for the SRAMs,
# which the final rule lets the merge leave empty.
LANE_GDS ?= $(BUILD)/frlt_lane/final.gds

TOP_DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_DONT_USE_PNR := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	TOP_BUILD=$(TOP_BUILD) \
	TOP_RTL="$(TOP_RTL)" \
	TOP_SDC_ENTRY=$(TOP_BUILD)/frlt_top.sdc \
	TOP_PARAMS="$(TOP_PARAMS)" \
	LANE_LEF=$(LANE_LEF) \
	LANE_LIB_SLOW=$(LANE_LIB_SLOW) \
	LANE_LIB_TYPICAL=$(LANE_LIB_TYPICAL) \
	LANE_LIB_FAST=$(LANE_LIB_FAST) \
	NUM_CORES=$(NUM_CORES) \
	$(TOP_ORFS_EXTRA)

# The flow's SDC and the files beside it that it sources
TOP_SDC_FILES := $(TOP_SDC) $(addprefix $(dir $(TOP_SDC)),frlt_common.sdc frlt_top.func.sdc)

TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC_FILES) \
	$(LANE_LIB_SLOW) flow/top/config.mk \
	flow/common/synth.tcl flow/common/synth_canonicalize.tcl flow/common/scan_flops.v
TOP_FLOORPLAN_INPUTS := $(LANE_LEF) $(LANE_LIB_FAST) flow/top/floorplan.py flow/top/floorplan_hook.tcl \
	flow/top/pins.tcl flow/top/pdn.tcl flow/common/scan_enable.tcl
TOP_GLOBAL_PLACE_INPUTS := flow/top/place_hook.tcl flow/top/scan_stitch.tcl flow/top/icg_clone.tcl
TOP_PLACE_INPUTS := flow/top/resize_hook.tcl
TOP_CTS_INPUTS := flow/top/backend.mk flow/top/cts_sram_detach.tcl flow/top/cts_sram_attach.tcl flow/top/cts_hook.tcl \
	flow/top/shift_balance.tcl constraints/frlt_top.shift.sdc
TOP_ROUTE_INPUTS := flow/top/route_hook.tcl flow/top/route_repair.tcl flow/top/fastroute.tcl flow/top/grt_hook.tcl \
	flow/top/clock_split.tcl
TOP_ECO_INPUTS := flow/top/eco.tcl flow/top/eco_vt.tcl flow/top/eco_shift.tcl constraints/frlt_top.shift.sdc
TOP_VIEW_INPUTS := flow/top/views.tcl constraints/frlt_top.views.sdc $(LANE_LIB_TYPICAL)

TOP_SYNTH_KEY := $(call content_key,$(TOP_SYNTH_INPUTS),$(TOP_DONT_USE_SYNTH) $(TOP_PARAMS))
TOP_FLOORPLAN_KEY := $(call content_key,$(TOP_FLOORPLAN_INPUTS),$(TOP_SYNTH_KEY) $(TOP_DONT_USE_PNR))
TOP_GLOBAL_PLACE_KEY := $(call content_key,$(TOP_GLOBAL_PLACE_INPUTS),$(TOP_FLOORPLAN_KEY))
TOP_PLACE_KEY := $(call content_key,$(TOP_PLACE_INPUTS),$(TOP_GLOBAL_PLACE_KEY))
TOP_CTS_KEY := $(call content_key,$(TOP_CTS_INPUTS),$(TOP_PLACE_KEY))
TOP_GRT_KEY := $(call content_key,$(TOP_ROUTE_INPUTS),$(TOP_CTS_KEY))
TOP_ROUTE_KEY := $(TOP_GRT_KEY)
TOP_FINAL_KEY := $(TOP_GRT_KEY)
TOP_ECO_KEY := $(call content_key,$(TOP_ECO_INPUTS),$(TOP_FINAL_KEY))
TOP_VIEWS_KEY := $(call content_key,$(TOP_VIEW_INPUTS),$(TOP_ECO_KEY))

.PHONY: synth-top floorplan-top global-place-top place-top cts-top grt-top route-top final-top eco-top views-top
.PHONY: cells-top ir-top report-top corners-top image-top check-floorplan-top

synth-top: $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY)
floorplan-top: $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)
global-place-top: $(TOP_STAMPS)/global_place.$(TOP_GLOBAL_PLACE_KEY)
place-top: $(TOP_STAMPS)/place.$(TOP_PLACE_KEY)
cts-top: $(TOP_STAMPS)/cts.$(TOP_CTS_KEY)
grt-top: $(TOP_STAMPS)/grt.$(TOP_GRT_KEY)
route-top: $(TOP_STAMPS)/route.$(TOP_ROUTE_KEY)
final-top: $(TOP_STAMPS)/final.$(TOP_FINAL_KEY)
eco-top: $(TOP_STAMPS)/eco.$(TOP_ECO_KEY)
views-top: $(TOP_STAMPS)/views.$(TOP_VIEWS_KEY)

# Each stage clears the stamps of the stages after it
top_clear_from = rm -f $(foreach stage,$(wordlist $(1),10,synth floorplan global_place place cts grt route final eco views),$(TOP_STAMPS)/$(stage).*)

$(LANE_INTERFACE_LIB): rtl/frlt_lane.sv flow/top/lane_interface_lib.py
	mkdir -p $(dir $@)
	$(PYTHON) flow/top/lane_interface_lib.py --rtl rtl/frlt_lane.sv --out $@

# ORFS copies the SDC into its results folder, where the files that it sources
# are not, so synthesis gets a one-line entry that sources it in place.
$(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY): $(if $(filter $(LANE_INTERFACE_LIB),$(LANE_LIB_SLOW)),$(LANE_INTERFACE_LIB))
	@for file in $(TOP_SYNTH_INPUTS); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	$(call top_clear_from,1)
	mkdir -p $(TOP_BUILD)
	echo "source $(TOP_SDC)" > $(TOP_BUILD)/frlt_top.sdc
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_SYNTH)" clean_synth
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	mkdir -p $(TOP_STAMPS) && touch $@

$(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY): | $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY)
	@for file in $(TOP_FLOORPLAN_INPUTS); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	$(call top_clear_from,2)
	$(PYTHON) flow/top/floorplan.py --stat $(TOP_REPORTS)/synth_stat.txt \
		--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		--lane-lef $(LANE_LEF) --sram-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
		--out $(TOP_BUILD)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" do-floorplan
	touch $@

# Global placement, then the clock muxes go beside their pins and the top's
# chains are stitched by location
$(TOP_STAMPS)/global_place.$(TOP_GLOBAL_PLACE_KEY): | $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)
	$(call top_clear_from,3)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP_STAMPS)/place.$(TOP_PLACE_KEY): | $(TOP_STAMPS)/global_place.$(TOP_GLOBAL_PLACE_KEY)
	$(call top_clear_from,4)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# The tree, then the shift-mode balance of the hclk tree and shift hold repair
$(TOP_STAMPS)/cts.$(TOP_CTS_KEY): | $(TOP_STAMPS)/place.$(TOP_PLACE_KEY)
	$(call top_clear_from,5)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" do-4_1_cts
	rm -f $(TOP_RESULTS)/4_2_cts_shift.odb
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" run \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/shift_balance.tcl RUN_LOG_NAME_STEM=4_2_cts_shift
	cp $(TOP_RESULTS)/4_2_cts_shift.odb $(TOP_RESULTS)/4_cts.odb
	touch $@

# From global routing on, the port delays have reference pins behind the
# clock muxes, where the stock metrics report never ends, so it is skipped.
TOP_LATE = SKIP_REPORT_METRICS=1 PRE_GLOBAL_ROUTE_TCL=$(PROJECT_ROOT)/flow/top/fastroute.tcl

$(TOP_STAMPS)/grt.$(TOP_GRT_KEY): | $(TOP_STAMPS)/cts.$(TOP_CTS_KEY)
	$(call top_clear_from,6)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" $(TOP_LATE) SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 \
		POST_GLOBAL_ROUTE_TCL=$(PROJECT_ROOT)/flow/top/grt_hook.tcl do-5_1_grt
	touch $@

# Detailed routing, then any net that the router's last report still names is
# routed again
$(TOP_STAMPS)/route.$(TOP_ROUTE_KEY): | $(TOP_STAMPS)/grt.$(TOP_GRT_KEY)
	$(call top_clear_from,7)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" $(TOP_LATE) do-5_2_route
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" $(TOP_LATE) run \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" $(TOP_LATE) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, GDS and the files that sign-off reads
$(TOP_STAMPS)/final.$(TOP_FINAL_KEY): | $(TOP_STAMPS)/route.$(TOP_ROUTE_KEY)
	$(call top_clear_from,8)
	rm -f $(TOP_RESULTS)/6_1_fill_routed.odb
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" $(TOP_LATE) \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" \
		ADDITIONAL_GDS="$(LANE_GDS)" GDS_ALLOW_EMPTY="fakeregfile_128x64" do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	touch $@

# Views for the chip: a LEF abstract and one Liberty view a corner. Each corner
# gets a session of its own, because with several corners loaded the fast view
# takes the slow clock-to-output.
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_CORNERS := slow typical fast

# ECO on the routed database, then the final report and the GDS again
$(TOP_STAMPS)/eco.$(TOP_ECO_KEY): | $(TOP_STAMPS)/final.$(TOP_FINAL_KEY)
	$(call top_clear_from,9)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" $(TOP_LATE) run \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" $(TOP_LATE) run \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco_shift.tcl RUN_LOG_NAME_STEM=6_eco_shift
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" $(TOP_LATE) do-6_report
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" \
		ADDITIONAL_GDS="$(LANE_GDS)" GDS_ALLOW_EMPTY="fakeregfile_128x64" do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	touch $@

$(TOP_STAMPS)/views.$(TOP_VIEWS_KEY): | $(TOP_STAMPS)/eco.$(TOP_ECO_KEY)
	$(call top_clear_from,10)
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	for corner in $(TOP_VIEW_CORNERS); do \
		$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" run \
			RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			VIEW_CORNER=$$corner VIEW_ODB=6_final.odb VIEW_SPEF=6_final.spef VIEW_OUT=$(TOP_VIEWS); \
		test -s $(TOP_VIEWS)/frlt_top_$$corner.lib; \
	done
	test -s $(TOP_VIEWS)/frlt_top.lef
	touch $@

# Cells of the synthesized top by unit
cells-top: synth-top
	$(PYTHON) flow/top/count_cells.py $(TOP_RESULTS)/1_2_yosys.v \
		--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Static drop on the grid, with the bumps as feed points. The solver wants
# every instance placed, so it reads the placed top.
ir-top: place-top
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" run \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/ir.tcl RUN_LOG_NAME_STEM=3_ir IR_ODB=3_place.odb IR_SDC=3_place.sdc

# Placed timing at SS by clock and by unit
report-top: place-top
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" run \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/report_paths.tcl RUN_LOG_NAME_STEM=3_report_paths REPORT_ODB=3_place.odb

# Clock, timing and area of one stage at each corner, one corner a session,
# for example make corners-top TOP_STAGE=4_cts
TOP_STAGE ?= 3_place
TOP_CORNERS ?= slow typical fast
corners-top:
	for corner in $(TOP_CORNERS); do \
		$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)" run \
			RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/stage_report.tcl RUN_LOG_NAME_STEM=$(TOP_STAGE)_corner_$$corner \
			REPORT_CORNER=$$corner REPORT_ODB=$(TOP_STAGE).odb \
			REPORT_SPEF=$(if $(filter 6_final,$(TOP_STAGE)),6_final.spef,); \
	done

# Layout picture of a stage, drawn by the GUI without a display
image-top:
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb \
		IMAGE_PNG=$(PROJECT_ROOT)/runs/frlt_top_layout.png \
		$(OPENROAD) -gui -no_init $(PROJECT_ROOT)/flow/top/image.tcl

check-floorplan-top:
	$(OPENROAD) -python -exit -no_init $(PROJECT_ROOT)/scripts/check_floorplan_top.py \
		--odb $(TOP_RESULTS)/$(TOP_STAGE).odb --config $(PROJECT_ROOT)/flow/top/config.mk \
		--floorplan $(TOP_BUILD)/floorplan.mk
