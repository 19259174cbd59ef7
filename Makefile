# ============================================================================
# Makefile : synthesis, layout stages and flow checks
# ============================================================================

include tools/tools.mk

DESIGN   := griselinia_cs
THREADS  ?= 8
FLOW     := build/flow
FINAL    := $(FLOW)/final
VIEWS    := $(FLOW)/views
REPORTS  := $(FLOW)/reports
LOGS     := $(FLOW)/logs

RTL      ?= $(sort $(wildcard rtl/*.sv))
RTL_DIR  ?=

# A speed grade's make sets its own settings, functional constraints and
# design file, and the floorplan that it copies.
SETTINGS_FILE    ?= flow/settings.tcl
FUNC_SDC         ?= constraints/func.sdc
FROZEN_FLOORPLAN ?=
FLOORPLAN_CHECK  ?= --frozen-lef views/$(DESIGN).lef
CONFIG           ?= signoff/$(DESIGN).toml
EARLY_OUT        ?= build/signoff-early
PICTURE_NAME     ?=
SETTINGS         := $(sort flow/settings.tcl flow/common.tcl $(SETTINGS_FILE))

export FLOW_BUILD    := $(FLOW)
export FLOW_THREADS  := $(THREADS)
export FLOW_SETTINGS := $(SETTINGS_FILE)
export FLOW_SDC      := $(FUNC_SDC)
export FLOW_NETLIST  := $(FLOW)/synth/$(DESIGN).v

.DEFAULT_GOAL := place

.PHONY: FORCE test model-test bench eco1-bench compare-proof compare-proof-fails synth floorplan pdn scan_swap global stitch place congestion picture \
	cts grt route eco final hold-causes views routed-picture signoff signoff-timing \
	check-place equivalence check-floorplan check-floorplan-placed check-floorplan-fails \
	signoff-early ci-flow ci-flow-eco1 ci-flow-g1200 ci-flow-3lane clean-flow

# ============================================================================
# Content stamps
# ============================================================================

# Stages depend on stamps of the committed files, not on the files. A stamp is
# rewritten only when the content of its file changes, so that a fresh
# checkout, whose files all carry new dates, redoes no stage of a kept build.
# Each make writes its own temporary stamp, so that two makes of the same
# build can run side by side.
STAMPS := build/stamps
stamp   = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d ' ' -f 1 > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

FORCE:

# ============================================================================
# Verification
# ============================================================================

# The test command of the README, run by continuous integration
test: model-test bench eco1-model-test eco1-bench eco1-bench-fails-on-release eco1-locked-bench-fails-on-eco1 \
	3lane-cases-at-four-lanes 3lane-bench-on-release 3lane-locked-bench-fails-on-3lane \
	3lane-bench compare-proof compare-proof-fails ci-flow ci-flow-eco1 ci-flow-g1200 ci-flow-3lane

model-test:
	python3 -m pytest -q tests/model

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

# Stand-in for the mutant check's proof of main mutant 23 (signoff/pending):
# pair_full[7] held at 1 in the update datapath's lower-limit compare changes
# no output of the module. The same proof of bit 19, which does change the
# compare, must find the difference (exit 1), and nothing else passes.
compare-proof:
	$(call compare_proof,7,build/proof/compare_bit7)

compare-proof-fails:
	@$(call compare_proof,19,build/proof/compare_bit19); code=$$?; \
	if [ $$code -ne 1 ]; then echo "compare proof of bit 19 ended with exit $$code, not 1"; exit 1; fi; \
	echo "the compare proof found bit 19's difference, as it must"

# ============================================================================
# Synthesis
# ============================================================================

synth: $(FLOW)/synth/$(DESIGN).v

$(FLOW)/synth/$(DESIGN).v: $(call stamp,$(RTL)) $(call stamp,$(FUNC_SDC)) $(call stamp,$(SYNTH_SCRIPT)) $(call stamp,$(SETTINGS))
	@mkdir -p $(LOGS)
	$(call synthesize,$(DESIGN),$(FLOW)/synth,$(FUNC_SDC),$(RTL)) > $(LOGS)/0_synth.log 2>&1 \
		|| { tail -n 40 $(LOGS)/0_synth.log; exit 1; }
	@mkdir -p $(REPORTS)
	python3 scripts/cell_counts.py $@ > $(REPORTS)/0_synth.units
	cat $(REPORTS)/0_synth.units

# ============================================================================
# Layout stages
# ============================================================================

floorplan: $(FLOW)/1_floorplan.odb
pdn:       $(FLOW)/2_pdn.odb
scan_swap: $(FLOW)/3_scan_swap.odb
global:    $(FLOW)/4_1_global.odb
stitch:    $(FLOW)/4_2_stitched.odb
place:     $(FLOW)/4_3_placed.odb

$(FLOW)/1_floorplan.odb: $(call stamp,flow/floorplan.tcl) $(call stamp,$(SETTINGS)) $(FLOW_NETLIST) $(call stamp,$(FLOW_SDC)) \
		$(call stamp,$(FROZEN_FLOORPLAN))
	@mkdir -p $(REPORTS) $(LOGS)
	$(call layout,flow/floorplan.tcl,$(LOGS)/1_floorplan.log)

$(FLOW)/2_pdn.odb: $(call stamp,flow/pdn.tcl) $(call stamp,$(SETTINGS)) $(FLOW)/1_floorplan.odb
	$(call layout,flow/pdn.tcl,$(LOGS)/2_pdn.log)

$(FLOW)/3_scan_swap.odb: $(call stamp,flow/scan_swap.tcl) $(call stamp,$(SETTINGS)) $(FLOW)/2_pdn.odb
	$(call layout,flow/scan_swap.tcl,$(LOGS)/3_scan_swap.log)

$(FLOW)/4_1_global.odb: $(call stamp,flow/place.tcl) $(call stamp,$(SETTINGS)) $(FLOW)/3_scan_swap.odb
	$(call layout,flow/place.tcl,$(LOGS)/4_1_global.log)

$(FLOW)/4_2_stitched.odb: $(call stamp,flow/scan_stitch.tcl) $(call stamp,$(SETTINGS)) $(FLOW)/4_1_global.odb
	$(call layout,flow/scan_stitch.tcl,$(LOGS)/4_2_stitched.log)

$(FLOW)/4_3_placed.odb: $(call stamp,flow/repair.tcl) $(call stamp,$(SETTINGS)) $(FLOW)/4_2_stitched.odb
	$(call layout,flow/repair.tcl,$(LOGS)/4_3_placed.log)

cts:   $(FLOW)/5_1_cts.odb
grt:   $(FLOW)/6_1_grt.odb
route: $(FLOW)/6_2_route.odb
eco:   $(FLOW)/7_2_eco.odb
final: $(FINAL)/$(DESIGN).gds

$(FLOW)/5_1_cts.odb: $(call stamp,flow/cts.tcl) $(call stamp,$(SETTINGS)) $(call stamp,$(FLOW_HOOKS)) $(FLOW)/4_3_placed.odb
	$(call layout,flow/cts.tcl,$(LOGS)/5_1_cts.log)

$(FLOW)/6_1_grt.odb: $(call stamp,flow/global_route.tcl) $(call stamp,$(SETTINGS)) $(call stamp,$(FLOW_HOOKS)) $(FLOW)/5_1_cts.odb
	$(call layout,flow/global_route.tcl,$(LOGS)/6_1_grt.log)

$(FLOW)/6_2_route.odb: $(call stamp,flow/detail_route.tcl) $(call stamp,$(SETTINGS)) $(call stamp,$(FLOW_HOOKS)) $(FLOW)/6_1_grt.odb
	$(call layout,flow/detail_route.tcl,$(LOGS)/6_2_route.log)

# ECO rounds on the routed database: hold in shift mode, then functional
$(FLOW)/7_1_shift.odb: $(call stamp,flow/eco.tcl) $(call stamp,$(SETTINGS)) $(call stamp,$(FLOW_HOOKS)) $(FLOW)/6_2_route.odb
	FLOW_SDC=constraints/shift.sdc $(call layout,flow/eco.tcl,$(LOGS)/7_1_shift.log)

$(FLOW)/7_2_eco.odb: $(call stamp,flow/eco.tcl) $(call stamp,$(SETTINGS)) $(call stamp,$(FLOW_HOOKS)) $(FLOW)/7_1_shift.odb
	$(call layout,flow/eco.tcl,$(LOGS)/7_2_eco.log)

# The final database, DEF, netlist and SPEF
$(FINAL)/$(DESIGN).def: $(call stamp,flow/finish.tcl) $(call stamp,$(SETTINGS)) $(call stamp,$(FLOW_HOOKS)) $(FLOW)/7_2_eco.odb
	@mkdir -p $(FINAL)
	$(call layout,flow/finish.tcl,$(LOGS)/8_1_final.log)

# The GDS, merged by KLayout from the final DEF and the cells' layouts with the
# flow scripts' own merge. The SRAM abstracts have no layout and stay empty
# cells.
PLATFORM   := $(FLOW_HOME)/platforms/asap7
FLAVOURS   := R L
CELL_GDS   := $(foreach flavour,$(FLAVOURS),$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
STREAM_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,$(FLAVOURS),$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def $(call stamp,scripts/klayout_tech.py)
	python3 scripts/klayout_tech.py --technology $(PLATFORM)/KLayout/asap7.lyt \
		--def-dir $(FINAL) --out $(FINAL)/$(DESIGN).lyt $(STREAM_LEF)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL)/$(DESIGN).def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(FINAL)/$(DESIGN).lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/8_2_stream.log 2>&1 \
		|| { tail -n 40 $(LOGS)/8_2_stream.log; exit 1; }

# Hold misses by kind of endpoint, and the hold buffers that serve each kind:
# the tree before repair in both modes, then each stage that repairs hold
HOLD_STAGES := 5_0_tree:func 5_0_tree:shift 5_1_cts:func 6_1_grt:func 7_1_shift:shift

hold-causes: $(FLOW)/7_2_eco.odb $(call stamp,flow/hold_causes.tcl)
	@for entry in $(HOLD_STAGES); do \
		stage=$${entry%%:*}; mode=$${entry##*:}; \
		HOLD_STAGE=$$stage FLOW_SDC=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo constraints/$$mode.sdc; fi) \
			$(call layout,flow/hold_causes.tcl,$(LOGS)/hold_causes.$$stage.$$mode.log); \
		cat $(REPORTS)/$$stage.$$mode.hold_causes; \
	done

# Setup endpoints within CLASS_WINDOW ps by path class after placement, the
# tree and the final stage, on placement estimates before routing, for the
# run records
CLASS_STAGES := 4_3_placed 5_1_cts 8_1_final
CLASS_WINDOW ?= 100

.PHONY: setup-classes

setup-classes: $(FINAL)/$(DESIGN).def $(call stamp,flow/setup_classes.tcl)
	@for stage in $(CLASS_STAGES); do \
		CLASS_STAGE=$$stage CLASS_WINDOW=$(CLASS_WINDOW) \
			$(call layout,flow/setup_classes.tcl,$(LOGS)/setup_classes.$$stage.log); \
		cat $(REPORTS)/$$stage.classes; \
	done

# Overflow and wire timing of a trial global route, for the run records
congestion: $(FLOW)/4_3_placed.odb flow/congestion.tcl
	$(call layout,flow/congestion.tcl,$(LOGS)/congestion.log)

# ============================================================================
# Views
# ============================================================================

# The hand-off set for the chip top, from the final database. Each timing
# model and each corner's constraints come from a session with that corner
# alone, reading the mode's constraints without driving cells, which would
# count into every arc of the model and into the clock arrival. ASAP7 has one
# RC set, so one extraction serves the SPEF of every corner.
VIEW_TAGS   := SS FF
VIEW_MODES  := func shift
VIEW_INPUTS := $(FLOW)/view_inputs
VIEW_CHECKS := $(FLOW)/view_checks
VIEW_DEPS   := $(call stamp,flow/views.tcl) $(call stamp,$(SETTINGS)) $(call stamp,$(FLOW_HOOKS)) $(FINAL)/$(DESIGN).def
FUNC_LIBS   := $(foreach tag,$(VIEW_TAGS),$(DESIGN)_$(tag).lib)
SHIFT_LIBS  := $(foreach tag,$(VIEW_TAGS),$(DESIGN)_shift_$(tag).lib)
VIEW_FILES  := $(addprefix $(VIEWS)/,$(DESIGN).gds $(DESIGN).v $(DESIGN).lef $(FUNC_LIBS) $(SHIFT_LIBS) $(DESIGN)_spares.csv) \
	$(addprefix $(VIEWS)/$(DESIGN), $(foreach tag,SS TT FF,_$(tag).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach tag,$(VIEW_TAGS),_$(mode)_$(tag).sdc)))
COMMITTED_VIEWS := $(DESIGN).lef $(FUNC_LIBS) $(SHIFT_LIBS) $(DESIGN)_spares.csv

view_corner_SS := slow
view_corner_FF := fast

# $(call view,kind,tag,sdc,output,log)
view = VIEW_KIND=$(1) VIEW_CORNER=$(view_corner_$(2)) FLOW_SDC=$(3) VIEW_OUTPUT=$(4) \
	$(call layout,flow/views.tcl,$(5))

.PHONY: views committed-views views-check views-check-fails

views: $(VIEW_FILES)

$(VIEW_INPUTS)/func.sdc: $(call stamp,$(FUNC_SDC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@

$(VIEW_INPUTS)/shift.sdc: $(call stamp,constraints/shift.sdc)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/shift.sdc > $@

$(VIEWS)/$(DESIGN).lef: $(VIEW_DEPS) $(VIEW_INPUTS)/func.sdc
	@mkdir -p $(@D) $(LOGS)
	$(call view,abstract,SS,$(VIEW_INPUTS)/func.sdc,$@,$(LOGS)/9_abstract.log)

$(addprefix $(VIEWS)/,$(FUNC_LIBS)): $(VIEWS)/$(DESIGN)_%.lib: $(VIEW_DEPS) $(VIEW_INPUTS)/func.sdc
	@mkdir -p $(@D) $(LOGS)
	VIEW_MODE=func $(call view,timing,$*,$(VIEW_INPUTS)/func.sdc,$@,$(LOGS)/9_timing_$*.log)

# The shift models leave scan_en free, as the shift constraints do, so that
# scan_en gets its setup and hold arcs beside those of the scan ports.
$(addprefix $(VIEWS)/,$(SHIFT_LIBS)): $(VIEWS)/$(DESIGN)_shift_%.lib: $(VIEW_DEPS) $(VIEW_INPUTS)/shift.sdc
	@mkdir -p $(@D) $(LOGS)
	VIEW_MODE=shift $(call view,timing,$*,$(VIEW_INPUTS)/shift.sdc,$@,$(LOGS)/9_timing_shift_$*.log)

$(VIEWS)/$(DESIGN)_func_%.sdc: $(VIEW_DEPS) $(VIEW_INPUTS)/func.sdc
	@mkdir -p $(@D) $(LOGS)
	VIEW_MODE=func $(call view,constraints,$*,$(VIEW_INPUTS)/func.sdc,$@,$(LOGS)/9_func_$*.log)

$(VIEWS)/$(DESIGN)_shift_%.sdc: $(VIEW_DEPS) $(VIEW_INPUTS)/shift.sdc
	@mkdir -p $(@D) $(LOGS)
	VIEW_MODE=shift $(call view,constraints,$*,$(VIEW_INPUTS)/shift.sdc,$@,$(LOGS)/9_shift_$*.log)

$(VIEWS)/$(DESIGN)_%.spef: $(FINAL)/$(DESIGN).def
	@mkdir -p $(@D)
	cp $(FINAL)/$(DESIGN).spef $@

$(VIEWS)/$(DESIGN).v: $(FINAL)/$(DESIGN).def
	@mkdir -p $(@D)
	cp $(FINAL)/$(DESIGN).v $@

$(VIEWS)/$(DESIGN).gds: $(FINAL)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# The spare map: each spare group's place and cells, from the final layout,
# written by the spare check
$(VIEWS)/$(DESIGN)_spares.csv: $(FINAL)/$(DESIGN).def $(call stamp,scripts/check_spares.py) $(call stamp,flow/settings.tcl)
	@mkdir -p $(@D)
	python3 scripts/check_spares.py $(FINAL)/$(DESIGN).def --settings flow/settings.tcl \
		--report $(VIEWS)/spares.json --map $@ $(if $(SPARES_USED),--used $(SPARES_USED))

# The abstract and the timing models are committed, and sign-off compares
# them with the ones just built.
COMMITTED_DIR ?= views

committed-views: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p $(COMMITTED_DIR)
	cp $^ $(COMMITTED_DIR)/

# The hand-off files read back in the layout tool: the abstract with the
# kit's technology LEF, each mode's constraints on each corner's functional
# model, and the shift constraints on each corner's shift model. The tool
# runs in a clean environment, and the functional period must be the
# configuration's, since a chip top reads the constraints without make.
views-check: $(VIEW_FILES)
	python3 scripts/check_views.py --views $(VIEWS) --design $(DESIGN) --def $(FINAL)/$(DESIGN).def \
		--out $(VIEW_CHECKS) --jobs $(THREADS) --tool $(LAYOUT_TOOL) --period $(CORE_PERIOD_NS) \
		--settings $(SETTINGS_FILE) --config $(CONFIG) --limits $(LIMITS)

# The same read-back on an abstract with one pin moved off its edge, on
# constraints with one port's delays removed, on an SS shift model without
# the arcs of scan_en, on FF constraints whose period is 100 ps longer and on
# shift constraints whose period is read from the environment, which must fail
views-check-fails: $(VIEW_FILES)
	@rm -rf $(VIEW_CHECKS)/wrong
	@mkdir -p $(VIEW_CHECKS)/wrong
	cp $(filter %.lef %.lib %.sdc,$(VIEW_FILES)) $(VIEW_CHECKS)/wrong/
	awk '/^  PIN rst_n/ { moved = 1 } moved && $$1 == "RECT" { $$2 += 5; $$4 += 5; moved = 0 } { print }' \
		$(VIEWS)/$(DESIGN).lef > $(VIEW_CHECKS)/wrong/$(DESIGN).lef
	sed -i '/m_axis_tready/d' $(VIEW_CHECKS)/wrong/$(DESIGN)_func_SS.sdc
	sed -i '/^    pin("scan_en")/,/^    }/ { /^      timing()/,/^      }/d; }' $(VIEW_CHECKS)/wrong/$(DESIGN)_shift_SS.lib
	awk '$$1 == "create_clock" && $$3 == "core_clk" { $$5 += 100 } { print }' \
		$(VIEWS)/$(DESIGN)_func_FF.sdc > $(VIEW_CHECKS)/wrong/$(DESIGN)_func_FF.sdc
	sed -i 's/^\(create_clock -name core_clk -period \)[0-9.]*/\1$$::env(SHIFT_PERIOD)/' \
		$(VIEW_CHECKS)/wrong/$(DESIGN)_shift_FF.sdc
	! env SHIFT_PERIOD=10000 python3 scripts/check_views.py --views $(VIEW_CHECKS)/wrong --layout $(VIEWS) \
		--design $(DESIGN) --def $(FINAL)/$(DESIGN).def --out $(VIEW_CHECKS)/wrong/check --tool $(LAYOUT_TOOL) \
		--period $(CORE_PERIOD_NS) --settings $(SETTINGS_FILE) --config $(CONFIG) --limits $(LIMITS) \
		> $(VIEW_CHECKS)/wrong/check.log
	grep -q "FAIL abstract: rst_n is not on the west edge" $(VIEW_CHECKS)/wrong/check.log
	grep -q "FAIL func SS: m_axis_tready has no input delay" $(VIEW_CHECKS)/wrong/check.log
	grep -q "FAIL shift model SS: scan_en has no setup arc from clk" $(VIEW_CHECKS)/wrong/check.log
	grep -q "FAIL shift model SS: scan_en has no hold arc from clk" $(VIEW_CHECKS)/wrong/check.log
	grep -q "^FAIL func FF netlist: core_clk period [0-9.]* ps, not the configuration's [0-9.]* ps$$" \
		$(VIEW_CHECKS)/wrong/check.log
	grep -q "^FAIL shift FF constraints: line [0-9]* reads the environment: create_clock" $(VIEW_CHECKS)/wrong/check.log
	grep -q "^FAIL shift FF netlist: $(LAYOUT_TOOL) exited with" $(VIEW_CHECKS)/wrong/check.log
	@echo "views check failed on a moved pin, a missing port delay, missing scan_en arcs, a functional period" \
		"other than the configuration's and a shift period read from the environment, as it must"

# ============================================================================
# Pictures
# ============================================================================

picture: doc/img/$(PICTURE_NAME)placed.png
routed-picture: doc/img/$(PICTURE_NAME)routed.png

# The screenshot is taken as PPM and packed into a palette PNG, which keeps
# the committed picture small. Each configuration's pictures carry its name,
# so that one configuration's picture never replaces another's.
doc/img/$(PICTURE_NAME)placed.png: $(call stamp,flow/picture.tcl) $(call stamp,scripts/ppm_to_png.py) $(FLOW)/4_3_placed.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/4_3_placed.def PICTURE_IMAGE=$(FLOW)/placed.ppm \
		PICTURE_WIDTH=1600 openroad -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
		|| { tail -n 40 $(LOGS)/picture.log; exit 1; }
	python3 scripts/ppm_to_png.py $(FLOW)/placed.ppm $@

doc/img/$(PICTURE_NAME)routed.png: $(call stamp,flow/picture.tcl) $(call stamp,scripts/ppm_to_png.py) $(FINAL)/$(DESIGN).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/$(DESIGN).def PICTURE_IMAGE=$(FLOW)/routed.ppm \
		PICTURE_WIDTH=1600 openroad -exit -no_init flow/picture.tcl > $(LOGS)/routed_picture.log 2>&1 \
		|| { tail -n 40 $(LOGS)/routed_picture.log; exit 1; }
	python3 scripts/ppm_to_png.py $(FLOW)/routed.ppm $@

# ============================================================================
# Sign-off
# ============================================================================

-include tools/checks.mk

# The whole sign-off of release 1.3's final layout, then of ECO 1's, the
# 1,200 MHz grade's and the three-lane derivative's, each followed by the
# project's own checks on that layout. Every step runs even when an earlier one fails, and any failure
# fails the target.
signoff: $(FINAL)/$(DESIGN).gds views
	@failed=""; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j $(THREADS) || failed="$$failed release"; \
	$(MAKE) own-checks || failed="$$failed release-own-checks"; \
	$(MAKE) eco1-views eco1-final || failed="$$failed eco1-layout"; \
	signoff run signoff/$(DESIGN)_eco1.toml --out build/signoff/$(DESIGN)_eco1 -j $(THREADS) || failed="$$failed eco1"; \
	$(MAKE) eco1-own-checks || failed="$$failed eco1-own-checks"; \
	$(MAKE) g1200-views g1200-final || failed="$$failed g1200-layout"; \
	signoff run signoff/$(DESIGN)_1200.toml --out build/signoff/$(DESIGN)_1200 -j $(THREADS) || failed="$$failed g1200"; \
	$(MAKE) g1200-own-checks || failed="$$failed g1200-own-checks"; \
	$(MAKE) 3lane-views 3lane-final || failed="$$failed 3lane-layout"; \
	signoff run signoff/$(DESIGN)_3lane.toml --out build/signoff/$(DESIGN)_3lane -j $(THREADS) || failed="$$failed 3lane"; \
	$(MAKE) 3lane-own-checks || failed="$$failed 3lane-own-checks"; \
	$(MAKE) 3lane-check-floorplan || failed="$$failed 3lane-floorplan"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF TARGET PASS: release 1.3, ECO 1, the 1,200 MHz grade and the three-lane derivative"

# Slack, limits and clocks alone, between layouts
signoff-timing: $(FINAL)/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml --only slack,electrical,clocks --out build/signoff-timing -j $(THREADS)

# ============================================================================
# Spare cells
# ============================================================================

# Kinds, ties, reach and area share of the spare groups in the final DEF
SPARES_CHECK = $(CHECKS)/spares
SPARES_USED  ?=

.PHONY: own-spares own-spares-fails

own-spares:
	@mkdir -p $(SPARES_CHECK)
	python3 scripts/check_spares.py $(FINAL)/$(DESIGN).def --settings flow/settings.tcl \
		--report $(SPARES_CHECK)/spares.json $(if $(SPARES_USED),--used $(SPARES_USED))

# The same check on a DEF without one group's exclusive-OR and with one NAND
# input cut from its tie cell, and on settings whose reach is 5 um, which
# must all fail
own-spares-fails:
	@mkdir -p $(SPARES_CHECK)/wrong
	awk '!($$1 == "-" && $$2 == "spare_05_xor0")' $(FINAL)/$(DESIGN).def \
		| sed 's/ ( spare_07_nand0 A )//' > $(SPARES_CHECK)/wrong/broken.def
	! python3 scripts/check_spares.py $(SPARES_CHECK)/wrong/broken.def --settings flow/settings.tcl \
		--report $(SPARES_CHECK)/wrong/broken.json > $(SPARES_CHECK)/wrong/broken.log
	grep -q "^FAIL spare_05 has no xor0 (XOR2x2)$$" $(SPARES_CHECK)/wrong/broken.log
	grep -q "^FAIL spare_07_nand0/A is open$$" $(SPARES_CHECK)/wrong/broken.log
	sed 's/^set spare_reach .*/set spare_reach 5.0/' flow/settings.tcl > $(SPARES_CHECK)/wrong/settings.tcl
	! python3 scripts/check_spares.py $(FINAL)/$(DESIGN).def --settings $(SPARES_CHECK)/wrong/settings.tcl \
		--report $(SPARES_CHECK)/wrong/reach.json > $(SPARES_CHECK)/wrong/reach.log
	grep -q "^FAIL reach: [0-9]* logic cells of the lanes lie beyond 5 um of a spare flop" $(SPARES_CHECK)/wrong/reach.log
	@echo "spare check failed on a missing cell, an open input and a reach of 5 um, as it must"

# ============================================================================
# Cell kinds
# ============================================================================

# Every standard cell of the final layout by kind (logic, clock tree, hold
# cells by endpoint, other repair cells and port buffers), with its area and
# its power in the own-power runs. The cell area is held to sign-off's figure
# when the sign-off report is there.
KINDS_POWER    := build/checks/power
KINDS_WRONG    := build/checks/wrong/kinds
ADDED_STAGES   := 4_3_placed 5_1_cts 6_1_grt 7_1_shift 7_2_eco
ADDED_LISTS    := $(foreach stage,$(ADDED_STAGES),$(REPORTS)/$(stage).added)
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json

# $(call cell_kinds,added lists,report)
cell_kinds = python3 scripts/cell_kinds.py $(FINAL)/$(DESIGN).v --def $(FINAL)/$(DESIGN).def \
	--synthesized $(FLOW)/synth/$(DESIGN).v --global-placement $(FLOW)/4_1_global.v \
	--added $(1) --power $(KINDS_POWER) --lef-dir $(PLATFORM)/lef --report $(2) \
	$(if $(wildcard $(SIGNOFF_REPORT)),--signoff $(SIGNOFF_REPORT))

.PHONY: cell-kinds cell-kinds-fails

cell-kinds:
	@mkdir -p $(KINDS_POWER)
	$(call cell_kinds,$(ADDED_LISTS),$(KINDS_POWER)/kinds.json) > $(KINDS_POWER)/kinds.log; \
		status=$$?; cat $(KINDS_POWER)/kinds.log; exit $$status

# The same sort with the first hold cell of the first stage list that holds
# one left out (the global route's round adds none where every end meets
# hold), and again with the shift round's list missing, which must both fail
cell-kinds-fails:
	@rm -rf $(KINDS_WRONG)
	@mkdir -p $(KINDS_WRONG)
	@list=$$(grep -l '^hold ' $(ADDED_LISTS) | head -n 1); \
	if [ -z "$$list" ]; then echo "FAIL cell kinds fails: no stage list holds a hold cell"; exit 1; fi; \
	echo "leaving the first hold cell of $$list out"; \
	awk '$$1 == "hold" && !taken { taken = 1; print $$2 > "$(KINDS_WRONG)/taken"; next } { print }' \
		$$list > $(KINDS_WRONG)/$$(basename $$list); \
	lists=$$(echo $(ADDED_LISTS) | sed "s|$$list|$(KINDS_WRONG)/$$(basename $$list)|"); \
	! $(call cell_kinds,$$lists,$(KINDS_WRONG)/unlisted.json) > $(KINDS_WRONG)/unlisted.log
	grep -q "^FAIL cell kinds: $$(cat $(KINDS_WRONG)/taken) ([A-Za-z0-9_]*) fits no kind$$" $(KINDS_WRONG)/unlisted.log
	! $(call cell_kinds,$(subst $(REPORTS)/7_1_shift,$(KINDS_WRONG)/7_1_shift,$(ADDED_LISTS)),$(KINDS_WRONG)/missing.json) \
		> $(KINDS_WRONG)/missing.log
	grep -qx "FAIL cell kinds: missing $(KINDS_WRONG)/7_1_shift.added" $(KINDS_WRONG)/missing.log
	@echo "cell kinds failed with a hold cell left out of its list and with a stage's list missing, as it must"

# ============================================================================
# ECO 1: patched copy
# ============================================================================

# Release 1.3 stays as committed. The patches of eco/eco1 are applied in
# name order to a copy of the RTL, testbench, model and cases, from which
# release 1.4, the grade and the derivative are built.
ECO1         := build/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE    := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/models/*.sv model/*.py \
	tests/cases/* tests/model/*.py tests/own/*.sv)) design.json
ECO1_RTL     := $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_BENCH   := $(ECO1_SRC)/tb/griselinia_cs_tb.sv

.PHONY: eco1-source eco1-model-test

eco1-source: $(ECO1_SRC)/patched

$(ECO1_SRC)/patched: $(call stamp,$(ECO1_BASE)) $(call stamp,$(ECO1_PATCHES))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_BASE) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

# Each release's testbench on the other release's RTL, against committed
# lists of the error lines
include eco/eco1/bench.mk
include derivative/3lane/bench.mk

eco1-model-test: $(ECO1_SRC)/patched
	python3 -m pytest -q -p no:cacheprovider $(ECO1_SRC)/tests/model

# The patched copy's bench, coverage and mutants, on the copy's RTL
eco1-bench: $(ECO1_SRC)/patched
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench-eco1

# ============================================================================
# Release 1.4 layout
# ============================================================================

# Release 1.4's function at release 1.3's clocks in release 1.3's slot. Its
# make runs the same stages in a folder of its own, on the ECO copy's RTL,
# and copies release 1.3's die, macros, pins and supply straps from release
# 1.3's final DEF. Its floorplan check holds the outline, the start and the
# placed pins to release 1.3's abstract.
ECO1_FLOW     := $(ECO1)/flow
ECO1_SETTINGS := flow/settings_eco1.tcl
ECO1_MAKE      = $(MAKE) --no-print-directory FLOW=$(ECO1_FLOW) \
	SETTINGS_FILE=$(ECO1_SETTINGS) FROZEN_FLOORPLAN=$(FINAL)/$(DESIGN).def \
	RTL="$(ECO1_RTL)" RTL_DIR=$(ECO1_SRC)/rtl DESIGN_FILE=$(ECO1_SRC)/design.json \
	CONFIG=signoff/$(DESIGN)_eco1.toml LIMITS=signoff/$(DESIGN)_eco1.limits.toml \
	FLOORPLAN_CHECK="--frozen-lef views/$(DESIGN).lef" \
	NETLIST=$(ECO1_FLOW)/final/$(DESIGN).v DEF=$(ECO1_FLOW)/final/$(DESIGN).def \
	SPEF=$(ECO1_FLOW)/final/$(DESIGN).spef COMMITTED_DIR=views/eco1 CHECKS=$(ECO1)/checks \
	BENCH_TB=$(ECO1_BENCH) STITCH_LOG=$(ECO1_FLOW)/logs/4_2_stitched.log KINDS_POWER=$(ECO1)/checks/power \
	EARLY_OUT=$(ECO1)/signoff-early SIGNOFF_REPORT=build/signoff/$(DESIGN)_eco1/report.json \
	PICTURE_NAME=eco1_

# Any target of the flow for release 1.4: make eco1-synth, eco1-place,
# eco1-final, eco1-views, eco1-own-checks and so on
eco1-%: $(ECO1_SRC)/patched $(FINAL)/$(DESIGN).def FORCE
	$(ECO1_MAKE) $*

# ============================================================================
# Speed grade at 1,200 MHz
# ============================================================================

# Release 1.4's function at 833 ps in release 1.3's slot. The grade's make
# runs the same stages in a folder of its own, on the ECO copy's RTL, with
# its own settings, constraints and design file, and copies release 1.3's
# die, macros, pins and supply straps from release 1.3's final DEF.
G1200          := build/g1200
G1200_FLOW     := $(G1200)/flow
G1200_SETTINGS := flow/settings_1200.tcl
G1200_SDC      := $(G1200)/constraints/func.sdc
G1200_DESIGN   := $(G1200)/design.json
G1200_FILES    := $(G1200)/files.made
G1200_MAKE      = $(MAKE) --no-print-directory FLOW=$(G1200_FLOW) \
	SETTINGS_FILE=$(G1200_SETTINGS) FUNC_SDC=$(G1200_SDC) FROZEN_FLOORPLAN=$(FINAL)/$(DESIGN).def \
	RTL="$(ECO1_RTL)" RTL_DIR=$(ECO1_SRC)/rtl DESIGN_FILE=$(G1200_DESIGN) \
	CONFIG=signoff/$(DESIGN)_1200.toml LIMITS=signoff/$(DESIGN)_1200.limits.toml \
	FLOORPLAN_CHECK="--frozen-lef views/$(DESIGN).lef --max-start 0.55" \
	NETLIST=$(G1200_FLOW)/final/$(DESIGN).v DEF=$(G1200_FLOW)/final/$(DESIGN).def \
	SPEF=$(G1200_FLOW)/final/$(DESIGN).spef COMMITTED_DIR=views/g1200 CHECKS=$(G1200)/checks \
	BENCH_TB=$(ECO1_BENCH) STITCH_LOG=$(G1200_FLOW)/logs/4_2_stitched.log KINDS_POWER=$(G1200)/checks/power \
	EARLY_OUT=$(G1200)/signoff-early SIGNOFF_REPORT=build/signoff/$(DESIGN)_1200/report.json \
	PICTURE_NAME=g1200_

# The grade's constraints and design file, written from the release's and
# the ECO copy's with the period of the grade's settings
$(G1200_FILES): $(call stamp,$(G1200_SETTINGS) flow/settings.tcl constraints/func.sdc scripts/grade_files.py) \
		$(ECO1_SRC)/patched
	python3 scripts/grade_files.py --settings $(G1200_SETTINGS) \
		--sdc constraints/func.sdc $(G1200_SDC) --design $(ECO1_SRC)/design.json $(G1200_DESIGN)
	touch $@

$(ECO1_RTL): $(ECO1_SRC)/patched ;

# Any target of the flow for the grade: make g1200-place, g1200-final,
# g1200-views, g1200-own-checks and so on
g1200-%: $(G1200_FILES) $(FINAL)/$(DESIGN).def FORCE
	$(G1200_MAKE) $*

# ============================================================================
# Three-lane derivative
# ============================================================================

# Release 1.4's function with three lanes in a strip of its own, at release
# 1.3's clocks. The patches of derivative/3lane are applied in name order to
# a copy of the ECO copy, and the derivative's make runs the same stages in a
# folder of its own, with its own settings and design file.
L3          := build/3lane
L3_SRC      := $(L3)/src
L3_FLOW     := $(L3)/flow
L3_SETTINGS := flow/settings_3lane.tcl
L3_PATCHES  := $(sort $(wildcard derivative/3lane/*.patch))
L3_RTL      := $(addprefix $(L3_SRC)/,$(RTL))
L3_BENCH    := $(L3_SRC)/tb/griselinia_cs_tb.sv
L3_MAKE      = $(MAKE) --no-print-directory FLOW=$(L3_FLOW) \
	SETTINGS_FILE=$(L3_SETTINGS) RTL="$(L3_RTL)" RTL_DIR=$(L3_SRC)/rtl DESIGN_FILE=$(L3_SRC)/design.json \
	CONFIG=signoff/$(DESIGN)_3lane.toml LIMITS=signoff/$(DESIGN)_3lane.limits.toml \
	REFERENCE_LEF=views/3lane/$(DESIGN).lef FLOORPLAN_CHECK="$(L3_FLOORPLAN_CHECK)" \
	NETLIST=$(L3_FLOW)/final/$(DESIGN).v DEF=$(L3_FLOW)/final/$(DESIGN).def \
	SPEF=$(L3_FLOW)/final/$(DESIGN).spef COMMITTED_DIR=views/3lane CHECKS=$(L3)/checks \
	BENCH_TB=$(L3_BENCH) STITCH_LOG=$(L3_FLOW)/logs/4_2_stitched.log KINDS_POWER=$(L3)/checks/power \
	EARLY_OUT=$(L3)/signoff-early SIGNOFF_REPORT=build/signoff/$(DESIGN)_3lane/report.json \
	PICTURE_NAME=3lane_
# The derivative's floorplan check holds the start to 52% within 1.5%, the
# outline to 5:1 and the settings' die, and the pins to its committed abstract.
L3_FLOORPLAN_CHECK := --frozen-lef views/3lane/$(DESIGN).lef

.PHONY: 3lane-source

3lane-source: $(L3_SRC)/patched

$(L3_SRC)/patched: $(ECO1_SRC)/patched $(call stamp,$(L3_PATCHES))
	rm -rf $(L3_SRC)
	mkdir -p $(L3_SRC)
	cd $(ECO1_SRC) && cp --parents $(ECO1_BASE) $(abspath $(L3_SRC))/
	for patch in $(L3_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(L3_SRC) < $$patch || exit 1; \
	done
	python3 $(L3_SRC)/model/generate_cases.py --lanes 3 --out $(L3_SRC)/tests/cases
	touch $@

$(L3_RTL): $(L3_SRC)/patched ;

.PHONY: 3lane-bench

# The derivative's design and bench checks, on its copy's RTL. With its
# coverage and mutants as well, continuous integration took 20 min 42 s on a
# loaded machine, over its 20 minutes, so those two run in the derivative's
# whole sign-off of make signoff.
3lane-bench: $(L3_SRC)/patched
	signoff run signoff/$(DESIGN)_3lane.toml --only lock,design,bench --out build/signoff-bench-3lane

# Any target of the flow for the derivative: make 3lane-synth, 3lane-place,
# 3lane-final, 3lane-views, 3lane-own-checks and so on
3lane-%: $(L3_SRC)/patched FORCE
	$(L3_MAKE) $*

# ============================================================================
# Flow checks
# ============================================================================

# Constraints of both modes, macros and supplies of the stitched global
# placement
check-place: $(FLOW)/4_2_stitched.odb flow/check_place.tcl
	CHECK_STAGE=4_2_stitched FLOW_SDC=$(FUNC_SDC) \
		$(call layout,flow/check_place.tcl,$(LOGS)/check_place_func.log)
	CHECK_STAGE=4_2_stitched FLOW_SDC=constraints/shift.sdc \
		$(call layout,flow/check_place.tcl,$(LOGS)/check_place_shift.log)

# The stitched netlist against the RTL, with scan_en held low
equivalence: $(FLOW)/4_2_stitched.odb
	$(call equivalence,$(FLOW)/4_2_stitched.v,$(FLOW)/synth/stages,$(FLOW)/equivalence,$(RTL_DIR))

# Floorplan and scan targets, then the same check on a wrong copy of the
# settings, and the frozen outline's check on a die 10% narrower and a pin
# moved along its edge, which must fail. A grade with a frozen floorplan is
# held to release 1.3's outline and pins, and to at most 55% at the start.
check-floorplan: $(FLOW)/4_2_stitched.odb
	python3 scripts/check_floorplan.py --settings $(SETTINGS_FILE) $(FLOORPLAN_CHECK) \
		--start $(FLOW)/3_scan_swap.def --placed $(FLOW)/4_2_stitched.def

check-floorplan-placed: $(FLOW)/4_3_placed.odb
	python3 scripts/check_floorplan.py --settings $(SETTINGS_FILE) $(FLOORPLAN_CHECK) --legal \
		--start $(FLOW)/3_scan_swap.def --placed $(FLOW)/4_3_placed.def

check-floorplan-fails: $(FLOW)/4_2_stitched.odb
	@mkdir -p $(FLOW)/wrong
	sed -e 's/^set core_utilization .*/set core_utilization   0.70/' \
		-e 's/^set signal_layers .*/set signal_layers          M2-M9/' \
		flow/settings.tcl > $(FLOW)/wrong/settings.tcl
	! python3 scripts/check_floorplan.py --settings $(FLOW)/wrong/settings.tcl \
		--start $(FLOW)/3_scan_swap.def --placed $(FLOW)/4_2_stitched.def > $(FLOW)/wrong/check.log
	grep -q "FAIL settings: starting utilization 0.70" $(FLOW)/wrong/check.log
	grep -q "FAIL settings: signal_layers M2-M9" $(FLOW)/wrong/check.log
	@echo "check_floorplan failed on the wrong settings, as it must"
	awk '/^DIEAREA/ { $$7 = int(0.9 * $$7) } { print }' $(FLOW)/3_scan_swap.def > $(FLOW)/wrong/narrow.def
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" && $$2 == "rst_n" { moved = 1 } \
		moved && $$2 == "PLACED" { $$5 += 432; moved = 0 } { print }' $(FLOW)/4_2_stitched.def > $(FLOW)/wrong/moved.def
	! python3 scripts/check_floorplan.py --settings $(SETTINGS_FILE) --frozen-lef $(REFERENCE_LEF) --max-start 0.55 \
		--start $(FLOW)/wrong/narrow.def --placed $(FLOW)/wrong/moved.def > $(FLOW)/wrong/frozen.log
	grep -q "^FAIL outline: start die 283.435 x 62.640 um, not the frozen 314.928 x 62.640$$" $(FLOW)/wrong/frozen.log
	grep -q "^FAIL start: utilization [0-9.]*%, above 55% at the frozen outline$$" $(FLOW)/wrong/frozen.log
	grep -q "^FAIL pins: rst_n lies off its frozen place: M4 0 43.632 0.084 43.656 um, the abstract's M4 0 43.2 0.084 43.224$$" \
		$(FLOW)/wrong/frozen.log
	@echo "check_floorplan failed on a die 10% narrower than the frozen one and a pin moved along its edge, as it must"

# The lane count, the lane sides, the north pin field and the outline come
# from the settings and the placed netlist. The check must fail on settings
# that put lane 0 alone west of the centre column and fix a die of 100 x 20
# um, and on a placed DEF without lane 1's SRAM.
.PHONY: check-floorplan-lanes-fails

check-floorplan-lanes-fails: $(FLOW)/4_2_stitched.odb
	@mkdir -p $(FLOW)/wrong
	printf 'source %s\nset west_lanes {0}\nset die_width 100.0\nset die_height 20.0\n' $(SETTINGS_FILE) \
		> $(FLOW)/wrong/lanes.tcl
	! python3 scripts/check_floorplan.py --settings $(FLOW)/wrong/lanes.tcl \
		--start $(FLOW)/3_scan_swap.def --placed $(FLOW)/4_2_stitched.def > $(FLOW)/wrong/lanes.log
	grep -q "^FAIL macros: lane SRAMs west of the centre column are of lanes 0 1, the settings put lanes 0 there$$" \
		$(FLOW)/wrong/lanes.log
	grep -q "^FAIL macros: g_lane.*1.*\.u_lane\.u_sram\.u_macro is FN, its pins must face the centre (N)$$" \
		$(FLOW)/wrong/lanes.log
	grep -q "^FAIL pins: m_axis_tvalid at [0-9.]* um is outside the centre span$$" $(FLOW)/wrong/lanes.log
	grep -q "^FAIL outline: start die [0-9.]* x [0-9.]* um, not the settings' 100.000 x 20.000$$" $(FLOW)/wrong/lanes.log
	@echo "check_floorplan failed with lane 1 west of the centre column against the settings and on another outline, as it must"
	grep -v '^ *- g_lane\\\[1\\\]\.u_lane\.u_sram\.u_macro ' $(FLOW)/4_2_stitched.def > $(FLOW)/wrong/lane_sram.def
	! python3 scripts/check_floorplan.py --settings $(SETTINGS_FILE) \
		--start $(FLOW)/3_scan_swap.def --placed $(FLOW)/wrong/lane_sram.def > $(FLOW)/wrong/lane_sram.log
	lane_srams=$$(grep -c '^ *- g_lane.* fakeregfile_128x64 ' $(FLOW)/4_2_stitched.def); \
		grep -q "^FAIL macros: $$((lane_srams - 1)) fakeregfile_128x64, not $$lane_srams$$" $(FLOW)/wrong/lane_sram.log
	@echo "check_floorplan failed with one lane SRAM fewer than the netlist's lanes, as it must"

signoff-early: $(FLOW)/4_2_stitched.odb
	signoff run $(CONFIG) --early $(FLOW)/4_2_stitched.def --out $(EARLY_OUT)

ci-flow: check-place equivalence check-floorplan check-floorplan-fails signoff-early

# The grade's synthesis and flow through global placement, with the same
# checks. Its floorplan check holds the frozen outline, the start utilization
# and the placed pins to release 1.3's abstract.
ci-flow-g1200: g1200-check-place g1200-equivalence g1200-check-floorplan g1200-signoff-early

# Release 1.4's synthesis and flow through global placement, with the same
# checks, held to release 1.3's outline and pins as the grade is
ci-flow-eco1: eco1-check-place eco1-equivalence eco1-check-floorplan eco1-signoff-early

# The derivative's synthesis and flow through global placement, with the same
# checks, and the floorplan check's failing cases on its lanes and outline
ci-flow-3lane: 3lane-check-place 3lane-equivalence 3lane-check-floorplan 3lane-check-floorplan-lanes-fails \
	3lane-signoff-early

clean-flow:
	rm -rf $(FLOW)
