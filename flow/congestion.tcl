# ============================================================================
# congestion.tcl : trial global route of the placed stage
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_3_placed

# A quarter of every track is held back for the detailed router, as in the
# kit's own flow. Nothing is saved: the route only measures overflow.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build/reports/4_3_placed.congestion -allow_congestion -verbose

estimate_parasitics -global_routing
report_wns                > $build/reports/4_3_placed.grt.wns
report_tns                > $build/reports/4_3_placed.grt.tns
report_worst_slack -max   > $build/reports/4_3_placed.grt.worst
report_worst_slack -min   > $build/reports/4_3_placed.grt.hold
