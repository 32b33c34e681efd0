# Functional ECO of release 1.2 on release 1.1's routed top

ECO_NAME := drop_count
ECO_BUILD := $(BUILD)/eco_$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_TOP := $(ECO_BUILD)/frlt_top
ECO_RESULTS := $(ECO_TOP)/results/asap7/frlt_top/base
ECO_LOGS := $(ECO_TOP)/logs/asap7/frlt_top/base
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_RTL_PATCH := eco/$(ECO_NAME)/rtl.patch
ECO_REGISTERS := $(shell cat eco/$(ECO_NAME)/registers 2>/dev/null | grep -v '^\#')

# The ECO's ORFS runs read release 1.1's floorplan settings and work in a folder of their own
ECO_ORFS = $(subst WORK_HOME=$(TOP_BUILD),WORK_HOME=$(ECO_TOP),$(TOP_ORFS)) DONT_USE_CELLS="$(TOP_DONT_USE_PNR)"

# Only what the copy's synthesis, bench and sign-off read
ECO_SOURCES := $(shell git ls-files rtl tb model tests flow constraints design.json 2>/dev/null)
ECO_SRC_KEY := $(call content_key,$(ECO_PATCHES) $(ECO_SOURCES))
# Synthesis reads only the RTL patch, so bench and model patches leave the layout alone
ECO_SYNTH_KEY := $(call content_key,$(ECO_RTL_PATCH) $(TOP_SYNTH_INPUTS),$(TOP_DONT_USE_SYNTH) $(TOP_PARAMS))
ECO_CONES_KEY := $(call content_key,flow/eco/cones.tcl eco/$(ECO_NAME)/registers,$(ECO_SYNTH_KEY))
ECO_LAYOUT_KEY := $(call content_key,flow/eco/functional.tcl $(TOP_BUILD)/final.odb,$(ECO_CONES_KEY))
ECO_VIEWS_KEY := $(call content_key,$(TOP_VIEW_INPUTS),$(ECO_LAYOUT_KEY))

.PHONY: eco-drop-count eco-src eco-synth eco-cones eco-layout eco-views

eco-drop-count: eco-views

eco-src: $(ECO_STAMPS)/src.$(ECO_SRC_KEY)
eco-synth: $(ECO_STAMPS)/synth.$(ECO_SYNTH_KEY)
eco-cones: $(ECO_STAMPS)/cones.$(ECO_CONES_KEY)
eco-layout: $(ECO_STAMPS)/layout.$(ECO_LAYOUT_KEY)
eco-views: $(ECO_STAMPS)/views.$(ECO_VIEWS_KEY)

# Patched copy of the project. Its design description names its files from
# the project's root, as the sign-off configuration reads it.
$(ECO_STAMPS)/src.$(ECO_SRC_KEY):
	rm -rf $(ECO_SRC) $(ECO_STAMPS)/src.*
	mkdir -p $(ECO_SRC) $(ECO_STAMPS)
	git ls-files -z | grep -zv '^eco/' | xargs -0 cp --parents -t $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) < $$patch; done
	$(PYTHON) flow/eco/design_json.py $(ECO_SRC)/design.json --prefix $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SRC)) \
		--out $(ECO_SRC)/design.eco.json
	touch $@

# The copy's own top synthesis, on release 1.1's partition views
$(ECO_STAMPS)/synth.$(ECO_SYNTH_KEY): | $(ECO_STAMPS)/src.$(ECO_SRC_KEY)
	rm -f $(ECO_STAMPS)/synth.* $(ECO_STAMPS)/cones.* $(ECO_STAMPS)/layout.* $(ECO_STAMPS)/views.*
	$(MAKE) -C $(ECO_SRC) BUILD=$(ECO_BUILD)/synth LANE_ABSTRACT=$(LANE_ABSTRACT) NUM_CORES=$(NUM_CORES) synth-top
	mkdir -p $(ECO_TOP)
	cp $(ECO_BUILD)/synth/frlt_top/synth.v $(ECO_TOP)/synth.v
	touch $@

# Fan-in cones of the changed registers in the new netlist
$(ECO_STAMPS)/cones.$(ECO_CONES_KEY): | $(ECO_STAMPS)/synth.$(ECO_SYNTH_KEY)
	rm -f $(ECO_STAMPS)/cones.* $(ECO_STAMPS)/layout.* $(ECO_STAMPS)/views.*
	mkdir -p $(ECO_TOP)/cones
	$(ECO_ORFS) WORK_HOME=$(ECO_TOP)/cones run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/cones.tcl RUN_LOG_NAME_STEM=6_eco_cones \
		ECO_SYNTH=$(ECO_TOP)/synth.v ECO_REGISTERS="$(ECO_REGISTERS)" ECO_CONES=$(ECO_TOP)/cones.txt
	touch $@

# The ECO on a copy of release 1.1's final database, the final report and
# the GDS
$(ECO_STAMPS)/layout.$(ECO_LAYOUT_KEY): | $(ECO_STAMPS)/cones.$(ECO_CONES_KEY)
	rm -f $(ECO_STAMPS)/layout.* $(ECO_STAMPS)/views.*
	rm -rf $(ECO_TOP)/results $(ECO_TOP)/logs $(ECO_TOP)/reports $(ECO_TOP)/objects
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_BUILD)/final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_BUILD)/floorplan.mk $(TOP_BUILD)/floorplan.tcl $(ECO_TOP)/
	$(ECO_ORFS) $(TOP_LATE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/functional.tcl RUN_LOG_NAME_STEM=6_eco_functional \
		ECO_PREFIX=eco_$(ECO_NAME) ECO_CONES=$(ECO_TOP)/cones.txt \
		ECO_CHAINS_IN=$(TOP_BUILD)/scan_chains.tsv ECO_CHAINS_OUT=$(ECO_TOP)/scan_chains.tsv \
		ECO_NETS_OUT=$(ECO_TOP)/rerouted_nets.txt ECO_CHANGES_OUT=$(ECO_TOP)/changes.txt
	$(ECO_ORFS) $(TOP_LATE) do-6_report
	$(ECO_ORFS) ADDITIONAL_GDS="$(LANE_GDS)" GDS_ALLOW_EMPTY="fakeregfile_128x64" do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_TOP)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_TOP)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_TOP)/final.v
	touch $@

# Views, one corner a session as for release 1.1
$(ECO_STAMPS)/views.$(ECO_VIEWS_KEY): | $(ECO_STAMPS)/layout.$(ECO_LAYOUT_KEY)
	rm -f $(ECO_STAMPS)/views.*
	rm -rf $(ECO_TOP)/views && mkdir -p $(ECO_TOP)/views
	for corner in $(TOP_VIEW_CORNERS); do \
		$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			VIEW_CORNER=$$corner VIEW_ODB=6_final.odb VIEW_SPEF=6_final.spef VIEW_OUT=$(ECO_TOP)/views; \
		test -s $(ECO_TOP)/views/frlt_top_$$corner.lib; \
	done
	test -s $(ECO_TOP)/views/frlt_top.lef
	touch $@

# Frozen comparison
# The list of removed cells and added registers comes from the ECO's own
# change list, so the file is written once the layout is built and then
# committed with this target as its generator.
.PHONY: eco-frozen
eco-frozen: $(ECO_STAMPS)/layout.$(ECO_LAYOUT_KEY)
	$(PYTHON) flow/eco/frozen_toml.py $(ECO_TOP)/changes.txt --start $(patsubst $(PROJECT_ROOT)/%,%,$(abspath $(TOP_BUILD)))/final.odb \
		--out signoff/frlt_top_eco.frozen.toml

# Sign-off of the ECO top
# The top's own checks and hand-off run as for release 1.1, on the ECO's
# layout and parasitics. The partition is release 1.1's, so its parasitics,
# views and hand-off are taken from make signoff.
ECO_SIGNOFF_OUT ?= build/signoff_eco
ECO_CHECKS_OUT ?= build/checks_eco
ECO_HANDOFF_OUT ?= build/handoff_eco
ECO_HANDOFF_RUN ?= $(HANDOFF_RUN)
# --record on the first run writes the ECO top's figures to runs/signoff.csv
ECO_SIGNOFF_ARGS ?=
ECO_SIGNOFF_STEPS := signoff-top-eco $(TOP_CHECKS) handoff-top handoff-lane-eco
ECO_CHECK_VARS = TOP_BUILD=$(ECO_TOP) TOP_SIGNOFF_DIR=$(ECO_SIGNOFF_OUT)/frlt_top LANE_SIGNOFF_DIR=$(LANE_SIGNOFF_DIR) \
	CHECKS_OUT=$(ECO_CHECKS_OUT) HANDOFF_OUT=$(ECO_HANDOFF_OUT) HANDOFF_RUN=$(ECO_HANDOFF_RUN) \
	HANDOFF_LANE_LIBS="$(HANDOFF_LANE_LIBS)" RELEASE_HANDOFF_OUT=$(HANDOFF_OUT) ECO_SIGNOFF_ARGS="$(ECO_SIGNOFF_ARGS)"

.PHONY: signoff-eco eco-signoff-steps signoff-top-eco handoff-lane-eco release-eco

signoff-eco:
	rm -rf $(ECO_CHECKS_OUT)/status
	status=0; $(MAKE) $(ECO_CHECK_VARS) eco-signoff-steps || status=$$?; \
		$(MAKE) --no-print-directory $(ECO_CHECK_VARS) SIGNOFF_STEPS="$(ECO_SIGNOFF_STEPS)" signoff-summary && exit $$status

.NOTPARALLEL: eco-signoff-steps
eco-signoff-steps: signoff-top-eco checks-top handoff-top handoff-lane-eco

signoff-top-eco: STEP_LOG = $(ECO_SIGNOFF_OUT)/frlt_top.log
signoff-top-eco:
	$(begin_step)
	signoff run signoff/frlt_top_eco.toml $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)/frlt_top 2>&1 | tee -a $(STEP_LOG)
	@grep '^SIGNOFF ' $(STEP_LOG) | tail -n 1 > $(SIGNOFF_STATUS)/$@

# The partition's hand-off is release 1.1's, copied beside the ECO top's
handoff-lane-eco: STEP_LOG = $(ECO_HANDOFF_OUT)/frlt_lane.log
handoff-lane-eco: STEP_INPUTS = $(RELEASE_HANDOFF_OUT)/frlt_lane/MANIFEST
handoff-lane-eco:
	$(begin_step)
	rm -rf $(ECO_HANDOFF_OUT)/frlt_lane
	cp -r $(RELEASE_HANDOFF_OUT)/frlt_lane $(ECO_HANDOFF_OUT)/frlt_lane
	$(end_step)

# Release bars on the ECO configuration
release-eco:
	signoff run signoff/frlt_top_eco.toml --release --out $(ECO_SIGNOFF_OUT)/release 2>&1 | tee $(ECO_SIGNOFF_OUT)/release.log

# Layout pictures of the ECO top, its added cells highlighted
.PHONY: eco-image
eco-image:
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(ECO_TOP)/final.odb IMAGE_CHANGES=$(ECO_TOP)/changes.txt \
		IMAGE_PNG=$(PROJECT_ROOT)/runs/frlt_top_eco_layout.png IMAGE_ZOOM_PNG=$(PROJECT_ROOT)/runs/frlt_top_eco_cells.png \
		$(OPENROAD) -gui -no_init $(PROJECT_ROOT)/flow/eco/image.tcl

# Function checks of the patched copy: model, four-state simulation, and
# sign-off's bench, coverage and mutants on the patched RTL
.PHONY: test-eco
test-eco: eco-src
	cd $(ECO_SRC) && python3 model/selftest.py && python3 model/gen_cases.py --check
	cd $(ECO_SRC) && scripts/xcheck.sh
	signoff run signoff/frlt_top_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/top-eco-function
