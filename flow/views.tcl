# ============================================================================
# views.tcl : LEF abstract and one corner's timing view
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Each timing view is written in a session with its own corner alone, since
# with several corners loaded the fast view took the slow clock-to-output.
set kind  $::env(VIEW_KIND)
set views $build/views
set corner [expr {$kind eq "abstract" ? "slow" : $kind}]
set tag    [dict get {slow SS fast FF} $corner]

set clock_tree_built 1
open_stage 8_1_final $corner routed

# ============================================================================
# Abstract or timing view
# ============================================================================

if {$kind eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
} else {
    write_timing_model -library_name ${design}_$tag $views/${design}_$tag.lib
}
