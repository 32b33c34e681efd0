# Sign-off of both levels, our own checks on the routed layouts and the hand-off views

SIGNOFF_OUT ?= build/signoff
CHECKS_OUT ?= build/checks
HANDOFF_OUT ?= build/handoff

# Parasitics that sign-off extracted, one SPEF a corner
LANE_SIGNOFF_DIR ?= $(SIGNOFF_OUT)/frlt_lane
TOP_SIGNOFF_DIR ?= $(SIGNOFF_OUT)/frlt_top
LANE_PARASITICS = $(LANE_SIGNOFF_DIR)/parasitics
TOP_PARASITICS = $(TOP_SIGNOFF_DIR)/parasitics
SPEF_CORNERS := SS TT FF
LANE_SPEF = $(foreach corner,$(SPEF_CORNERS),$(LANE_PARASITICS)/$(corner).spef)
TOP_SPEF = $(foreach corner,$(SPEF_CORNERS),$(TOP_PARASITICS)/$(corner).spef)

# -OPTION CORNER=FILE for each corner, as clock_tree.tcl and flat_timing.tcl take them
corner_options = $(foreach corner,$(3),$(1) $(corner)=$(2)/$(corner).spef)

TOP_NETLIST ?= $(TOP_BUILD)/final.v

LANE_CHECKS := check-gray-lane check-clock-tree-lane check-scan-shift-lane check-vt-share-lane
TOP_CHECKS := check-clock-tree-top check-flat-timing-top check-pin-skew-top check-latency-top \
	check-scan-shift-top check-vt-share-top check-channels-top check-final-floorplan-top
SIGNOFF_STEPS := signoff-lane signoff-top $(LANE_CHECKS) $(TOP_CHECKS) handoff-lane handoff-top
SIGNOFF_STATUS = $(CHECKS_OUT)/status

.PHONY: signoff signoff-steps signoff-summary signoff-lane signoff-top checks-lane checks-top
.PHONY: handoff handoff-lane handoff-top $(LANE_CHECKS) $(TOP_CHECKS)

# Whole run
# Each level is built by a make of its own, because top.mk picks the
# partition's views by wildcard when it is read. The steps after the builds
# record their status. With make -k signoff every step runs, and the summary
# names each one that failed.
signoff:
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) $(SIGNOFF_DRY_RUN) abstract-lane
	$(MAKE) $(SIGNOFF_DRY_RUN) final-top eco-top views-top
	status=0; $(MAKE) signoff-steps || status=$$?; \
		$(MAKE) --no-print-directory signoff-summary && exit $$status

# Serial, because the checks read the parasitics that the sign-off runs write
.NOTPARALLEL: signoff-steps
signoff-steps: signoff-lane signoff-top checks-lane checks-top handoff

# A dry run of sign-off prints the ORFS calls in place of making them. ORFS
# clears MAKEFLAGS before its own sub-makes, and would build for real.
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
SIGNOFF_DRY_RUN := LANE_ORFS=': ORFS' TOP_ORFS=': ORFS'
endif

# Step status
# A step's status reads FAIL until its last command has finished. A step that
# stops part-way or lacks an input therefore counts as failed.
define begin_step
@mkdir -p $(SIGNOFF_STATUS) $(dir $(STEP_LOG))
@echo FAIL > $(SIGNOFF_STATUS)/$@
@for file in $(STEP_INPUTS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done 2>&1 | tee $(STEP_LOG)
endef
end_step = @echo PASS > $(SIGNOFF_STATUS)/$@

# A step without a status never ran, and fails.
signoff-summary:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		status=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo "not run"); \
		printf '%-28s %s\n' $$step "$$status"; \
		case "$$status" in PASS|"SIGNOFF PASS"*) ;; *) failed="$$failed $$step" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then \
		echo "make signoff: $$(echo $$failed | wc -w) of $(words $(SIGNOFF_STEPS)) steps did not pass:$$failed"; \
		exit 1; \
	fi; \
	echo "make signoff: all $(words $(SIGNOFF_STEPS)) steps passed"

# Sign-off runs
# Each log is kept beside the run's folder, which the run empties first. The
# status holds the verdict line, and only SIGNOFF PASS counts as passed.
signoff-lane: STEP_LOG = $(SIGNOFF_OUT)/frlt_lane.log
signoff-lane:
	$(begin_step)
	signoff run signoff/frlt_lane.toml --out $(SIGNOFF_OUT)/frlt_lane 2>&1 | tee -a $(STEP_LOG)
	@grep '^SIGNOFF ' $(STEP_LOG) | tail -n 1 > $(SIGNOFF_STATUS)/$@

signoff-top: STEP_LOG = $(SIGNOFF_OUT)/frlt_top.log
signoff-top:
	$(begin_step)
	signoff run signoff/frlt_top.toml --out $(SIGNOFF_OUT)/frlt_top 2>&1 | tee -a $(STEP_LOG)
	@grep '^SIGNOFF ' $(STEP_LOG) | tail -n 1 > $(SIGNOFF_STATUS)/$@

# Partition checks
LANE_CHECKS_OUT = $(CHECKS_OUT)/frlt_lane

checks-lane: $(LANE_CHECKS)

# The table goes to the hand-off, and doc-gray-lane copies it into the documents. The check was
# seen to fail on the lane-route-2 partition with lane-signoff-2's parasitics, given --limit 100
# (bits at 121.8 to 128.2 ps at SS) or --spread 4 (write pointer spread 6.4 ps at SS).
# GRAY_DESIGN may name the final netlist instead of the database.
GRAY_TABLE = $(LANE_CHECKS_OUT)/gray_report/gray_report.rst
GRAY_DESIGN ?= $(LANE_BUILD)/final.odb

check-gray-lane: STEP_LOG = $(LANE_CHECKS_OUT)/gray_report.log
check-gray-lane: STEP_INPUTS = $(GRAY_DESIGN) $(LANE_PARASITICS)/SS.spef $(LANE_PARASITICS)/FF.spef
check-gray-lane:
	$(begin_step)
	scripts/gray_report.sh $(GRAY_DESIGN) --top frlt_lane --propagated \
		--spef-slow $(LANE_PARASITICS)/SS.spef --spef-fast $(LANE_PARASITICS)/FF.spef \
		--out $(LANE_CHECKS_OUT)/gray_report --rst $(GRAY_TABLE) --run $(HANDOFF_RUN) 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

# The slew limit holds at every pin of each tree at every corner and in both modes. At the top the
# test clock's own tree is a clock only in shift and the functional legs only in func.
CLOCK_TREE_SCOPE = -corners "$(SPEF_CORNERS)" -modes "func shift"

check-clock-tree-lane: STEP_LOG = $(LANE_CHECKS_OUT)/clock_tree.log
check-clock-tree-lane: STEP_INPUTS = $(LANE_BUILD)/final.odb $(LANE_SPEF)
check-clock-tree-lane:
	$(begin_step)
	tclsh scripts/clock_tree.tcl -design $(LANE_BUILD)/final.odb \
		$(call corner_options,-spef,$(LANE_PARASITICS),$(SPEF_CORNERS)) $(CLOCK_TREE_SCOPE) \
		-insertion rclk=350 -skew rclk=80 -slew 60 \
		-out $(LANE_CHECKS_OUT)/clock_tree 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

check-scan-shift-lane: STEP_LOG = $(LANE_CHECKS_OUT)/scan_shift.log
check-scan-shift-lane: STEP_INPUTS = $(LANE_BUILD)/final.v $(LANE_BUILD)/scan_chains.tsv
check-scan-shift-lane:
	$(begin_step)
	scripts/scan_shift.sh $(LANE_BUILD)/final.v --top frlt_lane --chains $(LANE_BUILD)/scan_chains.tsv \
		--out $(LANE_CHECKS_OUT)/scan_shift 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

check-vt-share-lane: STEP_LOG = $(LANE_CHECKS_OUT)/vt_share.log
check-vt-share-lane: STEP_INPUTS = $(LANE_BUILD)/final.v
check-vt-share-lane:
	$(begin_step)
	$(PYTHON) scripts/vt_share.py $(LANE_BUILD)/final.v --top frlt_lane 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

# Top checks
# The partitions are linked as their netlists and parasitics wherever a check
# times through them, and taken as their Liberty views elsewhere.
TOP_CHECKS_OUT = $(CHECKS_OUT)/frlt_top

checks-top: $(TOP_CHECKS)

check-clock-tree-top: STEP_LOG = $(TOP_CHECKS_OUT)/clock_tree.log
check-clock-tree-top: STEP_INPUTS = $(TOP_NETLIST) $(LANE_BUILD)/final.v $(TOP_SPEF) $(LANE_SPEF)
check-clock-tree-top:
	$(begin_step)
	tclsh scripts/clock_tree.tcl -design $(TOP_NETLIST) -netlist $(LANE_BUILD)/final.v -top frlt_top \
		$(call corner_options,-spef,$(TOP_PARASITICS),$(SPEF_CORNERS)) \
		$(call corner_options,-lane_spef,$(LANE_PARASITICS),$(SPEF_CORNERS)) $(CLOCK_TREE_SCOPE) \
		-insertion core_clk=595 -skew core_clk=100 -skew hclk=80 -slew 60 \
		-out $(TOP_CHECKS_OUT)/clock_tree 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

check-flat-timing-top: STEP_LOG = $(TOP_CHECKS_OUT)/flat_timing.log
check-flat-timing-top: STEP_INPUTS = $(TOP_NETLIST) $(LANE_BUILD)/final.v $(TOP_SPEF) $(LANE_SPEF)
check-flat-timing-top:
	$(begin_step)
	tclsh scripts/flat_timing.tcl -top_netlist $(TOP_NETLIST) -lane_netlist $(LANE_BUILD)/final.v \
		$(call corner_options,-top_spef,$(TOP_PARASITICS),SS FF) \
		$(call corner_options,-lane_spef,$(LANE_PARASITICS),SS FF) \
		-corners "SS FF" -modes "func shift" -out $(TOP_CHECKS_OUT)/flat_timing 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

# The partitions' shift constraints state the skew between their two clock pins (set pin_skew).
# The check was seen to fail on the signoff-run-1 top with -limit 85, the figure stated then
# (94.2 ps at SS on u_lane3).
check-pin-skew-top: STEP_LOG = $(TOP_CHECKS_OUT)/pin_skew.log
check-pin-skew-top: STEP_INPUTS = $(TOP_NETLIST) $(TOP_PARASITICS)/SS.spef $(TOP_PARASITICS)/FF.spef \
	$(LANE_ABSTRACT)/frlt_lane_slow.lib $(LANE_ABSTRACT)/frlt_lane_fast.lib
check-pin-skew-top:
	$(begin_step)
	tclsh scripts/pin_skew.tcl -top_netlist $(TOP_NETLIST) \
		-lane_lib SS=$(LANE_ABSTRACT)/frlt_lane_slow.lib -lane_lib FF=$(LANE_ABSTRACT)/frlt_lane_fast.lib \
		-top_spef SS=$(TOP_PARASITICS)/SS.spef -top_spef FF=$(TOP_PARASITICS)/FF.spef \
		-out $(TOP_CHECKS_OUT)/pin_skew 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

# The report goes to the hand-off. The script counts the register stages from the SRAM read to
# the trigger pins in the final database, and fails unless they are the 7 that the specification
# gives (section Read pipeline and trigger latency).
LATENCY_REPORT = $(TOP_CHECKS_OUT)/latency/trigger_latency.txt

check-latency-top: STEP_LOG = $(TOP_CHECKS_OUT)/latency.log
check-latency-top: STEP_INPUTS = $(TOP_BUILD)/final.odb $(TOP_PARASITICS)/SS.spef $(TOP_PARASITICS)/FF.spef \
	$(LANE_ABSTRACT)/frlt_lane_slow.lib $(LANE_ABSTRACT)/frlt_lane_fast.lib
check-latency-top:
	$(begin_step)
	scripts/latency.sh $(TOP_BUILD)/final.odb \
		--spef-slow $(TOP_PARASITICS)/SS.spef --spef-fast $(TOP_PARASITICS)/FF.spef \
		--lane-lib-slow $(LANE_ABSTRACT)/frlt_lane_slow.lib --lane-lib-fast $(LANE_ABSTRACT)/frlt_lane_fast.lib --cycles 7 \
		--out $(TOP_CHECKS_OUT)/latency --report $(LATENCY_REPORT) --run $(HANDOFF_RUN) 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

check-scan-shift-top: STEP_LOG = $(TOP_CHECKS_OUT)/scan_shift.log
check-scan-shift-top: STEP_INPUTS = $(TOP_BUILD)/final.odb $(TOP_BUILD)/scan_chains.tsv \
	$(LANE_BUILD)/final.v $(LANE_BUILD)/scan_chains.tsv
check-scan-shift-top:
	$(begin_step)
	scripts/scan_shift.sh $(TOP_BUILD)/final.odb --top frlt_top --chains $(TOP_BUILD)/scan_chains.tsv \
		--lane-design $(LANE_BUILD)/final.v --lane-chains $(LANE_BUILD)/scan_chains.tsv \
		--out $(TOP_CHECKS_OUT)/scan_shift 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

# Only the top's own cells count, because the partitions are macros in its netlist.
check-vt-share-top: STEP_LOG = $(TOP_CHECKS_OUT)/vt_share.log
check-vt-share-top: STEP_INPUTS = $(TOP_NETLIST)
check-vt-share-top:
	$(begin_step)
	$(PYTHON) scripts/vt_share.py $(TOP_NETLIST) --top frlt_top 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

check-channels-top: STEP_LOG = $(TOP_CHECKS_OUT)/channels.log
check-channels-top: STEP_INPUTS = $(TOP_BUILD)/final.odb
check-channels-top:
	$(begin_step)
	$(PYTHON) scripts/channels.py $(TOP_BUILD)/final.odb 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

check-final-floorplan-top: STEP_LOG = $(TOP_CHECKS_OUT)/floorplan.log
check-final-floorplan-top: STEP_INPUTS = $(TOP_BUILD)/final.odb $(TOP_BUILD)/floorplan.mk
check-final-floorplan-top:
	$(begin_step)
	$(OPENROAD) -threads 2 -python -exit -no_init scripts/check_floorplan_top.py --odb $(TOP_BUILD)/final.odb \
		--config flow/top/config.mk --floorplan $(TOP_BUILD)/floorplan.mk 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

# Hand-off views
# Each level's folder holds its GDS, LEF, netlist, Liberty view and SPEF of each corner, the SDC
# of both modes as written from the final database, and its own reports. Every text view starts
# with a comment naming the commit and HANDOFF_RUN, and a MANIFEST gives each file's checksum.
# The step fails unless each SDC reads back clean on the handed-off files (scripts/handoff.sh).
HANDOFF_RUN ?= unnamed
HANDOFF_SDC_CORNER ?= SS

# --OPTION CORNER=FILE for SS, TT and FF, from files listed in that order
corner_files = $(foreach pair,$(join $(addsuffix =,$(SPEF_CORNERS)),$(2)),$(1) $(pair))

handoff_options = --out $(HANDOFF_OUT)/$(1) --logs $(HANDOFF_OUT)/logs/$(1) --run $(HANDOFF_RUN) \
	--sdc func=constraints/$(1).func.sdc --sdc shift=constraints/$(1).shift.sdc --sdc-corner $(HANDOFF_SDC_CORNER)

LANE_LIBS = $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_ABSTRACT)/frlt_lane_$(corner).lib)
TOP_LIBS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/frlt_top_$(corner).lib)
HANDOFF_LANE_LIBS = $(foreach corner,$(LANE_VIEW_CORNERS),$(HANDOFF_OUT)/frlt_lane/frlt_lane_$(corner).lib)

# The top links the partition's views as handed off, so the partition goes first.
.NOTPARALLEL: handoff
handoff: handoff-lane handoff-top

handoff-lane: STEP_LOG = $(HANDOFF_OUT)/frlt_lane.log
handoff-lane: STEP_INPUTS = $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.gds $(LANE_BUILD)/final.v $(LANE_SPEF) \
	$(LANE_ABSTRACT)/frlt_lane.lef $(LANE_LIBS) $(GRAY_TABLE)
handoff-lane:
	$(begin_step)
	scripts/handoff.sh frlt_lane $(call handoff_options,frlt_lane) \
		--odb $(LANE_BUILD)/final.odb --gds $(LANE_BUILD)/final.gds --netlist $(LANE_BUILD)/final.v \
		--lef $(LANE_ABSTRACT)/frlt_lane.lef $(call corner_files,--lib,$(LANE_LIBS)) \
		$(call corner_options,--spef,$(LANE_PARASITICS),$(SPEF_CORNERS)) \
		--report $(GRAY_TABLE) 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

handoff-top: STEP_LOG = $(HANDOFF_OUT)/frlt_top.log
handoff-top: STEP_INPUTS = $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_NETLIST) $(TOP_SPEF) \
	$(TOP_VIEWS)/frlt_top.lef $(TOP_LIBS) $(HANDOFF_LANE_LIBS) $(LATENCY_REPORT)
handoff-top:
	$(begin_step)
	scripts/handoff.sh frlt_top $(call handoff_options,frlt_top) \
		--odb $(TOP_BUILD)/final.odb --gds $(TOP_BUILD)/final.gds --netlist $(TOP_NETLIST) \
		--lef $(TOP_VIEWS)/frlt_top.lef $(call corner_files,--lib,$(TOP_LIBS)) \
		$(call corner_files,--lane-lib,$(HANDOFF_LANE_LIBS)) \
		$(call corner_options,--spef,$(TOP_PARASITICS),$(SPEF_CORNERS)) \
		--report $(LATENCY_REPORT) 2>&1 | tee -a $(STEP_LOG)
	$(end_step)

# The Gray table of the last check-gray-lane, copied into the documents to be committed
.PHONY: doc-gray-lane
doc-gray-lane:
	@test -s $(GRAY_TABLE) || { echo "missing input: $(GRAY_TABLE)"; exit 1; }
	cp $(GRAY_TABLE) doc/gray_report.rst
