# ============================================================================
# bench.mk : three-lane testbench patch checks
# ============================================================================

L3                 ?= build/3lane
L3_SRC             ?= $(L3)/src
ECO1_SRC           ?= build/eco1/src
L3_CHECKS          ?= build/3lane-bench-checks
L3_BENCH_TOP       := griselinia_cs_tb
L3_RELEASE_CASES   ?= $(ECO1_SRC)/tests/cases
L3_RELEASE_BENCH   ?= $(ECO1_SRC)/tb/griselinia_cs_tb.sv
L3_PATCHED_BENCH   ?= $(L3_SRC)/tb/griselinia_cs_tb.sv
L3_LOCKED_LIST     ?= derivative/3lane/expected_locked_bench_on_3lane.txt

L3_RELEASE_RTL     := $(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/macros/*.sv)))
L3_DERIVATIVE_RTL  := $(addprefix $(L3_SRC)/,$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/macros/*.sv)))
L3_FIGURES         := slice_cycles,slice_interval_cycles,lanes,window_start_ns,window_end_ns

.PHONY: 3lane-cases-at-four-lanes 3lane-bench-on-release 3lane-locked-bench-fails-on-3lane

# ============================================================================
# Generator at four lanes
# ============================================================================

# The patched generator with four lanes must write release 1.4's vectors
# again, byte for byte, so that the lane count is its only change.
3lane-cases-at-four-lanes: $(L3_SRC)/patched
	rm -rf $(L3_CHECKS)/cases_four_lanes
	python3 $(L3_SRC)/model/generate_cases.py --lanes 4 --out $(L3_CHECKS)/cases_four_lanes > /dev/null
	test -n "$$(ls $(L3_RELEASE_CASES))"
	diff -r $(L3_RELEASE_CASES) $(L3_CHECKS)/cases_four_lanes
	@echo "four-lane vectors equal the $$(ls $(L3_RELEASE_CASES) | wc -l) files of $(L3_RELEASE_CASES)"

# ============================================================================
# Patched testbench on release 1.4
# ============================================================================

# Both testbenches run release 1.4's vectors on its RTL with the same
# plusargs. The release's testbench has no cases plusarg and reads the same
# folder by its own path. Every run must give the same error lines and the
# same figures under both.
3lane-bench-on-release: $(L3_SRC)/patched
	@mkdir -p $(L3_CHECKS)
	python3 scripts/bench_errors.py runs $(ECO1_SRC)/design.json > $(L3_CHECKS)/design.runs
	sed 's|$$| +cases=$(L3_RELEASE_CASES)/|' $(L3_CHECKS)/design.runs > $(L3_CHECKS)/release.runs
	tools/bench_runs.sh $(L3_CHECKS)/release_bench $(L3_BENCH_TOP) $(L3_CHECKS)/release.runs \
		$(L3_RELEASE_BENCH) $(ECO1_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv $(L3_RELEASE_RTL)
	tools/bench_runs.sh $(L3_CHECKS)/patched_bench $(L3_BENCH_TOP) $(L3_CHECKS)/release.runs \
		$(L3_PATCHED_BENCH) $(ECO1_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv $(L3_RELEASE_RTL)
	python3 scripts/bench_figures.py $(L3_CHECKS)/release_bench $(L3_CHECKS)/patched_bench \
		--figures $(L3_FIGURES)

# ============================================================================
# Release 1.4's testbench on the derivative
# ============================================================================

3lane-locked-bench-fails-on-3lane: $(L3_SRC)/patched
	@mkdir -p $(L3_CHECKS)
	python3 scripts/bench_errors.py runs $(L3_SRC)/design.json > $(L3_CHECKS)/derivative.runs
	tools/bench_runs.sh $(L3_CHECKS)/locked_on_3lane $(L3_BENCH_TOP) $(L3_CHECKS)/derivative.runs \
		$(L3_RELEASE_BENCH) $(L3_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv $(L3_DERIVATIVE_RTL)
	python3 scripts/bench_errors.py compare $(L3_CHECKS)/locked_on_3lane $(L3_LOCKED_LIST)
