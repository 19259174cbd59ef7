# ============================================================================
# bench.mk : ECO 1 testbenches run against the other release's RTL
# ============================================================================

# Each target runs the twelve runs of design.json with one release's
# testbench on the other release's RTL, and holds the error lines of every
# run to a committed list. A line missing from the runs or missing from the
# list fails the target, as does a run that crashes or does not end.
ECO1                ?= build/eco1
ECO1_SRC            ?= $(ECO1)/src
ECO1_CHECKS         := $(ECO1)/bench_checks
ECO1_BENCH_TOP      := griselinia_cs_tb
ECO1_RELEASE_LIST   ?= eco/eco1/expected_bench_on_release.txt
ECO1_LOCKED_LIST    ?= eco/eco1/expected_locked_bench_on_eco1.txt

.PHONY: eco1-bench-fails-on-release eco1-locked-bench-fails-on-eco1

# ============================================================================
# ECO testbench on release 1.3
# ============================================================================

# The patched testbench reads the copy's vectors from the repository root.
eco1-bench-fails-on-release: $(ECO1_SRC)/patched
	@mkdir -p $(ECO1_CHECKS)
	python3 scripts/bench_errors.py runs $(ECO1_SRC)/design.json > $(ECO1_CHECKS)/release.runs
	tools/bench_runs.sh $(ECO1_CHECKS)/release $(ECO1_BENCH_TOP) $(ECO1_CHECKS)/release.runs \
		$(ECO1_SRC)/tb/griselinia_cs_tb.sv tb/models/ICGx1_ASAP7_75t_R.sv \
		$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/macros/*.sv))
	python3 scripts/bench_errors.py compare $(ECO1_CHECKS)/release $(ECO1_RELEASE_LIST)

# ============================================================================
# Locked testbench on the ECO RTL
# ============================================================================

eco1-locked-bench-fails-on-eco1: $(ECO1_SRC)/patched
	@mkdir -p $(ECO1_CHECKS)
	python3 scripts/bench_errors.py runs design.json > $(ECO1_CHECKS)/locked.runs
	tools/bench_runs.sh $(ECO1_CHECKS)/locked $(ECO1_BENCH_TOP) $(ECO1_CHECKS)/locked.runs \
		tb/griselinia_cs_tb.sv $(ECO1_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv \
		$(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/macros/*.sv)))
	python3 scripts/bench_errors.py compare $(ECO1_CHECKS)/locked $(ECO1_LOCKED_LIST)
