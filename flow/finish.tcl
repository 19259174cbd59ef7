# ============================================================================
# finish.tcl : fill, final database, DEF and SPEF
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
open_stage 7_2_eco {slow fast} routed

set final   $build/final
set reports $build/reports

# ============================================================================
# Fill
# ============================================================================

# One pass with decaps and fillers: each gap takes the widest cells that fit,
# so decaps, largest first, go into every gap that takes one and fillers
# close what is left. A pass with decaps alone stops at the first gap that
# they cannot close. The taps stay where the floorplan put them, and every
# gap in the rows is filled, as the kit's layout check expects.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

# ============================================================================
# Final database, DEF and netlist
# ============================================================================

save_stage 8_1_final
write_def     $final/$design.def
write_verilog $final/$design.v
write_sdc     $final/$design.sdc

# ============================================================================
# Reports
# ============================================================================

extract_stage 8_1_final
file copy -force $build/8_1_final.spef $final/$design.spef
report_stage 8_1_final {slow fast}
