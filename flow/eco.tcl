# ============================================================================
# eco.tcl : last timing and limit repairs on the routed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Hold in shift mode is repaired first, in a session of its own, since the
# functional constraints hold scan_en by case analysis and leave its paths
# untimed. The functional round comes last.
set mode [file rootname [file tail $::env(FLOW_SDC)]]
lassign [dict get {shift {6_2_route 7_1_shift} func {7_1_shift 7_2_eco}} $mode] input stage

set clock_tree_built 1
open_stage $input {slow fast} routed

set reports $build/reports

# ============================================================================
# Violations before
# ============================================================================

proc violations {} {
    set setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
    set hold  [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
    with_output_to_variable limits {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set limit_count [regexp -all -line {VIOLATED} $limits]
    list setup $setup hold $hold limits $limit_count
}

report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $reports/$stage.before
set before [violations]
puts "eco: $mode before $before"

# ============================================================================
# Repair
# ============================================================================

# Every round is a scripted change of the routed database, so the stage runs
# and records its result even when nothing misses.
set needed [expr {[dict get $before setup] < 0 || [dict get $before hold] < 0
                  || [dict get $before limits] > 0}]

if {$needed} {
    global_route -start_incremental
    record_added $stage design {
        repair_design
    }
    record_added $stage setup {
        repair_timing -setup -setup_margin 0
    }
    record_added $stage hold {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/$stage.drc -or_seed $route_seed -verbose 1
    set violations [count_violations $reports/$stage.drc]
    if {$violations > 0} {
        error "eco: $violations routing violations left in $mode"
    }
} else {
    puts "eco: $mode has nothing to repair"
    close [open $reports/$stage.added w]
}

save_stage $stage

# ============================================================================
# Reports
# ============================================================================

extract_stage $stage
set after [violations]
puts "eco: $mode after $after"

set record [open $reports/$stage.summary w]
puts $record [format "%-8s %10s %10s" "Figure" "Before" "After"]
foreach key {setup hold limits} {
    puts $record [format "%-8s %10s %10s" $key [dict get $before $key] [dict get $after $key]]
}
puts $record "repair round: [expr {$needed ? "run" : "not needed"}]"
close $record

report_stage $stage {slow fast}
