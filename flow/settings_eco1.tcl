# ============================================================================
# settings_eco1.tcl : settings of release 1.4's layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ============================================================================
# Floorplan
# ============================================================================

# Release 1.4 takes release 1.3's slot: its die, macro places, signal pins and
# supply straps. The placement, the lower grid and the clock tree are its own.
set frozen_floorplan       build/flow/final/griselinia_cs.def
