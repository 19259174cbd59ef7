# ============================================================================
# detail_route.tcl : detailed route to zero violations
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
open_stage 6_1_grt {slow fast}

# ============================================================================
# Detailed route
# ============================================================================

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/6_2_route.congestion

detailed_route -output_drc $build/reports/6_2_route.drc -or_seed $route_seed -verbose 1

# ============================================================================
# Checks
# ============================================================================

set violations [count_violations $build/reports/6_2_route.drc]
check_antennas -report_file $build/reports/6_2_route.antenna

save_stage 6_2_route

# ============================================================================
# Reports
# ============================================================================

extract_stage 6_2_route
report_stage 6_2_route {slow fast}

if {$violations > 0} {
    error "detail_route: $violations violations left"
}
