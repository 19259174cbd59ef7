# ============================================================================
# repair.tcl : port buffers, electrical and setup repair, legal placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_2_stitched

estimate_parasitics -placement

# ============================================================================
# Electrical repair
# ============================================================================

# buffer_ports skips inputs under case analysis, which scan_en is in
# functional mode, so its port buffer is put in by hand.
record_added 4_3_placed ports {
    buffer_ports -inputs -outputs
    insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_port
}

record_added 4_3_placed design {
    repair_design
}

# ============================================================================
# Setup repair
# ============================================================================

record_added 4_3_placed setup {
    repair_timing -setup
}

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
improve_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set reports $build/reports
report_wns                                                     > $reports/4_3_placed.wns
report_tns                                                     > $reports/4_3_placed.tns
report_worst_slack -max                                        > $reports/4_3_placed.worst
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $reports/4_3_placed.paths
report_checks -path_delay max -format end -group_path_count 2000 > $reports/4_3_placed.ends
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_3_placed.electrical
report_design_area                                             > $reports/4_3_placed.area

save_stage 4_3_placed
