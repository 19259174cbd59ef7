# ============================================================================
# checks.mk : the project's own sign-off checks
# ============================================================================

NETLIST    ?= build/flow/final/griselinia_cs.v
DEF        ?= build/flow/final/griselinia_cs.def
SPEF       ?= $(wildcard build/flow/final/griselinia_cs.spef)
STITCH_LOG ?= build/flow/logs/4_2_stitched.log
BENCH_TB   ?= tb/griselinia_cs_tb.sv

# The layout's DEF at the start of placement lies beside the stitch log that
# the scan check reads: release 1.3's for the ECO, which keeps its placement
START_DEF  ?= $(patsubst %/logs/4_2_stitched.log,%/3_scan_swap.def,$(STITCH_LOG))

# The configuration: a speed grade's make sets its own
DESIGN_FILE   ?= design.json
FUNC_SDC      ?= constraints/func.sdc
CONFIG        ?= signoff/griselinia_cs.toml
LIMITS        ?= signoff/griselinia_cs.limits.toml
SETTINGS_FILE ?= flow/settings.tcl
REFERENCE_LEF ?= views/griselinia_cs.lef

# Core clock period of the design file (ns)
CORE_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	$(DESIGN_FILE))

CHECKS     := build/checks
CELL_LIST  := $(CHECKS)/models/cells.f
OWN_CHECKS := own-power own-gated own-slvt own-utilization own-fourstate own-scan own-spares views-check own-abstract \
	compare-proof

# Sub-makes read the same makefiles as this one
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST)))

.PHONY: own-checks own-checks-fails own-abstract-fails power-record $(OWN_CHECKS)

# ============================================================================
# All checks
# ============================================================================

# Every check runs, so that one failure does not hide the others' figures
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "==== $$check"; \
		$(CHECKS_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# ============================================================================
# Netlist and layout figures
# ============================================================================

own-gated:
	@mkdir -p $(CHECKS)
	python3 scripts/gated_share.py $(NETLIST) --report $(CHECKS)/gated_share.json

own-slvt:
	@mkdir -p $(CHECKS)
	python3 scripts/vt_share.py $(NETLIST) --report $(CHECKS)/vt_share.json

own-utilization:
	@mkdir -p $(CHECKS)
	python3 scripts/utilization.py $(DEF) --start $(START_DEF) --report $(CHECKS)/utilization.json

# Pins, supply straps and outline as the reference abstract has them, and
# obstructions that differ on implant layers alone. The releases are held to
# release 1.3's abstract, the derivative to its own committed copy, and a
# missing reference fails.
own-abstract:
	@mkdir -p $(CHECKS)
	python3 scripts/check_abstract.py $(VIEWS)/griselinia_cs.lef --reference $(REFERENCE_LEF) \
		--settings $(SETTINGS_FILE) --report $(CHECKS)/abstract.json

# ============================================================================
# Simulations
# ============================================================================

$(CELL_LIST): scripts/cell_models.py
	python3 scripts/cell_models.py --out $(CHECKS)/models

own-fourstate: $(CELL_LIST)
	@mkdir -p $(CHECKS)/fourstate
	tools/fourstate.sh $(NETLIST) $(CELL_LIST) $(CHECKS)/fourstate/fourstate.log

# The structure is judged after the simulation, so that a broken chain
# still shows what the shift saw.
own-scan: $(CELL_LIST)
	@mkdir -p $(CHECKS)/scan
	@rm -f $(CHECKS)/scan/chains.args
	python3 scripts/scan_chains.py $(NETLIST) --stitch-log $(STITCH_LOG) \
		--report $(CHECKS)/scan/chains.json --plusargs $(CHECKS)/scan/chains.args \
		> $(CHECKS)/scan/structure.log; structure=$$?; \
	tools/scan_shift.sh $(NETLIST) $(CELL_LIST) $(CHECKS)/scan/chains.args $(CHECKS)/scan/shift.log; shift=$$?; \
	cat $(CHECKS)/scan/structure.log; \
	[ $$structure -eq 0 ] && [ $$shift -eq 0 ]

own-power: $(CELL_LIST)
	@mkdir -p $(CHECKS)/power
	BENCH_TB=$(BENCH_TB) DESIGN_FILE=$(DESIGN_FILE) FUNC_SDC=$(FUNC_SDC) \
		tools/power_activity.sh $(NETLIST) $(DEF) $(CELL_LIST) $(CHECKS)/power $(SPEF)
	python3 scripts/power_ratios.py $(CHECKS)/power --report $(CHECKS)/power/power.json

# ============================================================================
# Power by unit
# ============================================================================

# The tables are built from the own-power runs even when a ratio misses its
# target, and either failure fails the target.
power-record: $(CELL_LIST)
	@$(CHECKS_MAKE) own-power; ratios=$$?; \
	python3 scripts/power_breakdown.py $(CHECKS)/power --report $(CHECKS)/power/breakdown.json \
		> $(CHECKS)/power/breakdown.log; breakdown=$$?; \
	cat $(CHECKS)/power/breakdown.log; \
	[ $$ratios -eq 0 ] && [ $$breakdown -eq 0 ]

# ============================================================================
# Checks seen to fail
# ============================================================================

# Each check is run once on a broken copy of its input and must fail with
# the finding that the break causes.
WRONG := $(CHECKS)/wrong

own-checks-fails: $(CELL_LIST)
	@mkdir -p $(WRONG)
	python3 scripts/break_scan_chain.py $(NETLIST) --out $(WRONG)/scan.v
	! python3 scripts/scan_chains.py $(WRONG)/scan.v --stitch-log $(STITCH_LOG) \
		--report $(WRONG)/chains.json --plusargs $(WRONG)/chains.args > $(WRONG)/structure.log
	grep -q "FAIL chain 0: ends at scan_out\[1\]" $(WRONG)/structure.log
	! tools/scan_shift.sh $(WRONG)/scan.v $(CELL_LIST) $(WRONG)/chains.args $(WRONG)/shift.log > /dev/null
	grep -q "SCAN FAIL scan_out\[0\] follows scan_in\[1\]" $(WRONG)/shift.log
	@echo "scan check failed on two swapped scan inputs, as it must"

	sed 's/(rst_n)/(rst_n_cut)/' $(NETLIST) > $(WRONG)/reset.v
	! tools/fourstate.sh $(WRONG)/reset.v $(CELL_LIST) $(WRONG)/fourstate.log > /dev/null
	grep -q "FOURSTATE FAIL s_axis_tready unknown" $(WRONG)/fourstate.log
	@echo "four-state check failed with the reset port cut, as it must"

	sed 's/\.CLK([^)]*)/.CLK(clk)/' $(NETLIST) > $(WRONG)/ungated.v
	! python3 scripts/gated_share.py $(WRONG)/ungated.v --report $(WRONG)/gated_share.json > $(WRONG)/gated.log
	grep -q "FAIL gated share 0.0%" $(WRONG)/gated.log
	@echo "gated-flop check failed with every flop on the root clock, as it must"

	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(NETLIST) > $(WRONG)/slvt.v
	! python3 scripts/vt_share.py $(WRONG)/slvt.v --report $(WRONG)/vt_share.json > $(WRONG)/slvt.log
	grep -q "accumulator entry flops are SLVT" $(WRONG)/slvt.log
	@echo "SLVT check failed with RVT cells turned SLVT, as it must"

	awk '/^DIEAREA/ { $$8 = 2 * $$8 } { print }' $(DEF) > $(WRONG)/tall.def
	! python3 scripts/utilization.py $(WRONG)/tall.def --report $(WRONG)/utilization.json > $(WRONG)/utilization.log
	grep -q "FAIL die aspect" $(WRONG)/utilization.log
	@echo "utilization check failed on a die of twice the height, as it must"
	awk '$$1 == "ROW" { $$8 = int($$8 / 2) } { print }' $(START_DEF) > $(WRONG)/short_rows.def
	! python3 scripts/utilization.py $(DEF) --start $(WRONG)/short_rows.def --report $(WRONG)/start.json \
		> $(WRONG)/start.log
	grep -q "^FAIL start: core .* um differs from the final " $(WRONG)/start.log
	@echo "utilization check failed on a start DEF whose rows are half as long, as it must"

	@mkdir -p $(WRONG)/power
	cp $(CHECKS)/power/onelane.power.log $(CHECKS)/power/workload.power.log $(CHECKS)/power/workload.window.log \
		$(WRONG)/power/
	cp $(CHECKS)/power/workload.power.log $(WRONG)/power/idle.power.log
	! python3 scripts/power_ratios.py $(WRONG)/power --report $(WRONG)/power/power.json > $(WRONG)/power.log
	grep -q "FAIL idle at 100.0% of full load" $(WRONG)/power.log
	@echo "power check failed with full-load activity as idle, as it must"

	cp $(CHECKS)/power/*.power.log $(CHECKS)/power/*.instances.txt $(WRONG)/power/
	awk '$$5 == "g_lane\\[0\\].u_lane.u_sram.u_macro" { $$4 = "0.0" } { print }' \
		$(CHECKS)/power/workload.instances.txt > $(WRONG)/power/workload.instances.txt
	! python3 scripts/power_breakdown.py $(WRONG)/power --report $(WRONG)/power/breakdown.json \
		> $(WRONG)/breakdown.log
	grep -q "FAIL power breakdown: workload: SRAM total power adds up to" $(WRONG)/breakdown.log
	@echo "power breakdown failed with one SRAM's power taken out, as it must"
	cp $(CHECKS)/power/workload.instances.txt $(WRONG)/power/
	awk '/^POWER lane gate / { last = NR } { line[NR] = $$0 } END { for (i = 1; i <= NR; i++) if (i != last) print line[i] }' \
		$(CHECKS)/power/workload.power.log > $(WRONG)/power/workload.power.log
	! python3 scripts/power_breakdown.py $(WRONG)/power --report $(WRONG)/power/breakdown.json \
		> $(WRONG)/lanes.log
	lanes=$$(grep -c "^POWER lane gate " $(CHECKS)/power/workload.power.log); \
		grep -q "^FAIL power breakdown: .*workload.power.log: lane gate duty found for lanes .* of $$lanes$$" $(WRONG)/lanes.log
	@echo "power breakdown failed with the last lane's gate missing from the full-load report, as it must"

	@rm -rf $(WRONG)/drain
	BENCH_TB=$(BENCH_TB) DESIGN_FILE=$(DESIGN_FILE) FUNC_SDC=$(FUNC_SDC) POWER_RUNS=workload POWER_WINDOW_END=drain \
		tools/power_activity.sh $(NETLIST) $(DEF) $(CELL_LIST) $(WRONG)/drain $(SPEF)
	cp $(CHECKS)/power/idle.power.log $(CHECKS)/power/onelane.power.log $(WRONG)/drain/
	! python3 scripts/power_ratios.py $(WRONG)/drain --report $(WRONG)/drain/power.json > $(WRONG)/drain.log
	grep -q "^FAIL lane [0-9]* gate open for [0-9.]*% of the full-load window, under 99%$$" $(WRONG)/drain.log
	@echo "power check failed on a full-load window that runs into the drain, as it must"

	awk '$$1 == "create_clock" && $$3 == "core_clk" { $$5 += 100 } { print }' $(FUNC_SDC) > $(WRONG)/period.sdc
	! DESIGN_FILE=$(DESIGN_FILE) FUNC_SDC=$(WRONG)/period.sdc tools/power_activity.sh $(NETLIST) $(DEF) $(CELL_LIST) \
		$(WRONG)/period $(SPEF) > $(WRONG)/period.log
	grep -q "^POWER FAIL bench period [0-9]* ps differs from core_clk period [0-9.]* ps in $(WRONG)/period.sdc$$" \
		$(WRONG)/period.log
	@echo "power check failed with a core_clk period 100 ps longer than the design file's, as it must"

	$(CHECKS_MAKE) own-spares-fails
	$(CHECKS_MAKE) own-abstract-fails
	$(CHECKS_MAKE) views-check-fails

	printf 'source %s\nset die_width 100.0\nset die_height 20.0\n' $(SETTINGS_FILE) > $(WRONG)/outline.tcl
	! python3 scripts/check_views.py --views $(VIEWS) --design griselinia_cs --def $(DEF) --out $(WRONG)/outline \
		--jobs 4 --tool $(LAYOUT_TOOL) --period $(CORE_PERIOD_NS) --settings $(WRONG)/outline.tcl --config $(CONFIG) \
		--limits $(LIMITS) > $(WRONG)/outline.log
	grep -q "^FAIL abstract: size [0-9.]* x [0-9.]* um, against the settings' 100.000 x 20.000$$" $(WRONG)/outline.log
	@echo "views check failed on settings that fix a die of 100 x 20 um, as it must"

# The abstract with rst_n moved by 5 um, the first VDD strap on M8 moved by
# 10 um and an SLVT implant added, of which only the implant may pass, and the
# abstract against a reference that is missing. The shapes are read from the
# abstract, so that every configuration has its own failing case.
own-abstract-fails:
	@mkdir -p $(WRONG)
	awk -v shapes=$(WRONG)/abstract.moved ' \
		function text(value) { value = sprintf("%.4f", value); sub(/0+$$/, "", value); sub(/\.$$/, "", value); return value } \
		$$1 == "SIZE" { width = $$2; height = $$4 } \
		$$1 == "PIN" { pin = $$2 } $$1 == "LAYER" { layer = $$2 } \
		$$1 == "RECT" && pin == "rst_n" && !pin_moved { \
			print "pin", layer, text($$2), text($$3), text($$4), text($$5) > shapes; \
			$$2 = text($$2 + 5); $$4 = text($$4 + 5); pin_moved = 1; \
			print "moved_pin", layer, $$2, text($$3), $$4, text($$5) > shapes } \
		$$1 == "RECT" && pin == "VDD" && layer == "M8" && !strap_moved { \
			print "strap", layer, text($$2), text($$3), text($$4), text($$5) > shapes; \
			$$3 = text($$3 - 10); $$5 = text($$5 - 10); strap_moved = 1; \
			print "moved_strap", layer, text($$2), $$3, text($$4), $$5 > shapes } \
		$$1 == "OBS" { print; print "    LAYER SLVTN ;"; print "     RECT  0 0 " width " " height " ;"; next } \
		{ print }' $(VIEWS)/griselinia_cs.lef > $(WRONG)/abstract.lef
	test $$(wc -l < $(WRONG)/abstract.moved) -eq 4
	! python3 scripts/check_abstract.py $(WRONG)/abstract.lef --reference $(REFERENCE_LEF) \
		--settings $(SETTINGS_FILE) --report $(WRONG)/abstract.json > $(WRONG)/abstract.log
	shape() { sed -n "s/^$$1 //p" $(WRONG)/abstract.moved; }; \
	grep -qx "FAIL abstract: pin rst_n lacks the reference's $$(shape pin)" $(WRONG)/abstract.log && \
	grep -qx "FAIL abstract: pin rst_n has $$(shape moved_pin), which the reference lacks" $(WRONG)/abstract.log && \
	grep -qx "FAIL abstract: pin VDD lacks the reference's $$(shape strap)" $(WRONG)/abstract.log && \
	grep -qx "FAIL abstract: pin VDD has $$(shape moved_strap), which the reference lacks" $(WRONG)/abstract.log
	grep -q "^ABSTRACT CHECK FAIL: 4 differences .*, implant layers differing: SLVTN$$" $(WRONG)/abstract.log
	@echo "abstract check failed with a pin and an M8 strap moved and passed an SLVT implant, as it must"
	! python3 scripts/check_abstract.py $(VIEWS)/griselinia_cs.lef --reference $(WRONG)/missing.lef \
		--settings $(SETTINGS_FILE) --report $(WRONG)/missing.json > $(WRONG)/missing.log
	grep -qx "ABSTRACT CHECK FAIL: the abstracts could not be read" $(WRONG)/missing.log
	@echo "abstract check failed without its reference, as it must"
