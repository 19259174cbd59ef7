# ============================================================================
# settings_1200.tcl : settings of the 1,200 MHz speed grade
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ============================================================================
# Clock
# ============================================================================

# Core clock period in ps. The grade's constraints and design file are
# written from it.
set core_period            833

# ============================================================================
# Floorplan
# ============================================================================

# The grade takes release 1.3's slot: its die, macro places, signal pins and
# supply straps. The placement, the lower grid and the clock tree are the
# grade's own.
set frozen_floorplan       build/flow/final/griselinia_cs.def

# ============================================================================
# Clock tree
# ============================================================================

# In shift mode every flop is a port register. The first tree of the grade
# clocked the 42 configuration-stage flops 31.6 ps before the mean at SS in
# sign-off, over the 30 ps limit, so an early leaf is padded.
set early_leaf_limit       30
