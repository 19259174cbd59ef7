# ============================================================================
# global_route.tcl : global route, repair on routed estimates, antennas
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
open_stage 5_1_cts {slow fast}

# ============================================================================
# Global route
# ============================================================================

# The route must end without overflow: detailed routing starts only then.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/6_1_grt.congestion -verbose

# ============================================================================
# Repair on global routes
# ============================================================================

estimate_parasitics -global_routing

global_route -start_incremental
record_added 6_1_grt design {
    repair_design
}
record_added 6_1_grt setup {
    repair_timing -setup -setup_margin $setup_margin
}
record_added 6_1_grt hold {
    repair_timing -hold -hold_margin $route_hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_1_grt.incremental.congestion

check_placement -verbose

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF has no antenna rules and no diode cell, so the
# check is run and recorded, and there is nothing to repair.
check_antennas -report_file $build/reports/6_1_grt.antenna

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_stage 6_1_grt {slow fast}

save_stage 6_1_grt
