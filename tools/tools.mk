# ============================================================================
# tools.mk : synthesis, layout and equivalence tool commands
# ============================================================================

# ============================================================================
# Synthesis
# ============================================================================

# gatesyn gives the same netlist at any thread count.
SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl

# $(call synthesize,top,output folder,sdc,sources)
synthesize = SYNTH_TOP=$(1) SYNTH_OUTPUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" \
	SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ============================================================================
# Layout
# ============================================================================

# laypnr takes OpenROAD's command line and Tcl.
LAYOUT_TOOL   := laypnr

# Options and steps of laypnr's own, sourced by flow/common.tcl
export FLOW_HOOKS := tools/layout_hooks.tcl

# $(call layout,script,log)
layout = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 \
	|| { tail -n 40 $(2); exit 1; }

# ============================================================================
# Equivalence
# ============================================================================

# $(call equivalence,netlist,stages,folder[,rtl folder])
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4)

# $(call compare_proof,bit,folder): the update datapath with one bit of its
# lower-limit compare held at 1, proved against the original both ways
compare_proof = THREADS=$(THREADS) tools/compare_proof.sh $(1) $(2)
