# Checks that CI runs on every landing (make test)

CI_OUT := build/ci

.PHONY: test test-model test-function test-xcheck test-early ci-synth-top

test: test-model test-function test-xcheck test-lane ci-flow test-early
	@echo "make test: all checks passed"

# Reference model and generated cases
test-model:
	python3 model/selftest.py
	python3 model/gen_cases.py --check

# Bench, design rules, coverage and mutants on the RTL of both levels (coverage from RTL freeze on)
test-function:
	signoff run signoff/frlt_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function
	signoff run signoff/frlt_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lane-function

# No control output unknown after reset
test-xcheck:
	scripts/xcheck.sh

# Lane partition bench at its own ports, and the two mutants that the top's ports can't see
.PHONY: test-lane
test-lane:
	scripts/lane_bench.sh --mutants

# Constraints of each level before routing
test-early: ci-flow ci-synth-top
	signoff run signoff/frlt_lane.toml --early $(LANE_PLACED_ODB) --out $(CI_OUT)/lane-early
	signoff run signoff/frlt_top.toml --early $(BUILD)/ci/frlt_top/synth.v --out $(CI_OUT)/top-early

# The top's synthesized netlist for its early check. A fresh checkout has no partition views, so
# synthesis reads the partition's pins-only cell and stops before the database step, which needs
# the partition's LEF.
ci-synth-top: TOP_BUILD = $(BUILD)/ci/frlt_top
ci-synth-top: TOP_RESULTS = $(BUILD)/ci/frlt_top/results/asap7/frlt_top/base
ci-synth-top: $(LANE_INTERFACE_LIB)
	mkdir -p $(TOP_BUILD)
	echo "source $(TOP_SDC)" > $(TOP_BUILD)/frlt_top.sdc
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_SYNTH)" clean_synth
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
