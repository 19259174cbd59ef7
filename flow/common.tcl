# ============================================================================
# common.tcl : reading views and writing stage checkpoints
# ============================================================================

# A speed grade's settings source these and change what differs.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
} else {
    source [file join [file dirname [info script]] settings.tcl]
}

set build    $::env(FLOW_BUILD)
set threads  $::env(FLOW_THREADS)
set_thread_count $threads

# ============================================================================
# Units
# ============================================================================

# The floorplan column of a cell, from its instance path
proc unit_of {name} {
    if {[regexp $::lane_pattern $name -> index]} {
        return lane$index
    }
    foreach pattern $::register_patterns {
        if {[regexp $pattern $name]} {
            return registers
        }
    }
    return centre
}

# ============================================================================
# Views
# ============================================================================

# One corner loads the slow views alone. Several corners get a name each,
# and every view is read for its own corner.
proc read_views {{corners slow}} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {[llength $corners] == 1} {
        foreach liberty [set ::liberty_$corners] {
            read_liberty $liberty
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach liberty [set ::liberty_$corner] {
            read_liberty -corner $corner $liberty
        }
    }
}

# Views, the previous stage's database, constraints and wire values. A stage
# after the clock tree sets clock_tree_built first, so that the port delays
# count from the mean clock arrival. A routed stage reads its extracted
# parasitics before the constraints, as sign-off does: the register nearest
# the mean arrival, which every port delay counts from, is then chosen on the
# same wires.
proc open_stage {checkpoint {corners slow} {state placed}} {
    global build platform dont_use_layout hold_delay_cells signal_layers clock_layers
    read_views $corners
    read_db $build/$checkpoint.odb
    source $platform/setRC.tcl
    if {$state eq "routed"} {
        read_spef $build/$checkpoint.spef
    }
    read_sdc $::env(FLOW_SDC)
    set_dont_use $dont_use_layout
    unset_dont_use $hold_delay_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# ============================================================================
# Tool hooks
# ============================================================================

# The layout tool's own options and steps stand in a hook file of the tool
# make include. Without one, every hook is empty.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

proc tool_options {command} {
    if {[info exists ::hook::options] && [dict exists $::hook::options $command]} {
        return [dict get $::hook::options $command]
    }
    return {}
}

proc hook {name args} {
    if {[info commands ::hook::$name] ne ""} {
        ::hook::$name {*}$args
    }
}

# ============================================================================
# Checkpoints
# ============================================================================

# Extraction of a routed stage, for the timer and for the next stage. It
# comes after the stage is saved, since extraction drops the router's
# patches.
proc extract_stage {checkpoint} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build/$checkpoint.spef
    read_spef $::build/$checkpoint.spef
}

# The database serves the next stage; the DEF and netlist serve the open
# tools and checks, which cannot read this database.
proc save_stage {checkpoint} {
    global build
    write_db $build/$checkpoint.odb
    write_def $build/$checkpoint.def
    write_verilog $build/$checkpoint.v
}

# ============================================================================
# Added cells
# ============================================================================

# Runs one step of the stage and lists every cell that it adds, with the
# step's name, in reports/STAGE.added. Repair names its cells after the kind
# of fix, but setup repair puts in hold buffers of its own, so cells are
# sorted by the step that added them and not by name alone.
proc record_added {stage step body} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    uplevel 1 $body
    set file $::build/reports/$stage.added
    set list [open $file [expr {[info exists ::added_started($stage)] ? "a" : "w"}]]
    set ::added_started($stage) 1
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            puts $list "$step [$inst getName] [[$inst getMaster] getName]"
        }
    }
    close $list
}

# ============================================================================
# Reports
# ============================================================================

# Slack at each corner, clock skew, electrical limits and area
proc report_stage {stage corners} {
    set reports $::build/reports
    foreach corner $corners {
        report_check_types -max_delay -min_delay -corner $corner -digits 1 > $reports/$stage.$corner.slack
        report_checks -path_delay max -corner $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
            > $reports/$stage.$corner.setup_paths
        report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $reports/$stage.$corner.hold_paths
        report_clock_skew -corner $corner -digits 1 > $reports/$stage.$corner.skew
        report_clock_latency -corner $corner -digits 1 > $reports/$stage.$corner.latency
    }
    report_worst_slack -max -digits 1                                    > $reports/$stage.worst
    report_worst_slack -min -digits 1                                    > $reports/$stage.hold
    report_tns -digits 1                                                 > $reports/$stage.tns
    report_tns -min -digits 1                                            > $reports/$stage.hold_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical
    report_design_area                                                   > $reports/$stage.area
    report_port_skew $stage $corners
}

# Clock arrival of every flop on a port path against the mean arrival of its
# clock's flops, at each corner. The measurement is the layout tool's own, so
# a tool without it fails here.
proc report_port_skew {stage corners} {
    if {[info commands ::hook::clock_arrivals] eq "" || [info commands ::hook::port_registers] eq ""} {
        error "report_port_skew: the layout tool gives no clock arrivals"
    }
    set port_pins [hook port_registers]

    set arrivals {}
    set flops [get_cells -filter "ref_name =~ SDFH*" *]
    foreach pin [get_pins -of_objects $flops -filter "name == CLK"] {
        set name [get_full_name $pin]
        foreach corner $corners {
            dict for {clock time} [hook clock_arrivals $pin $corner] {
                dict set arrivals $clock $corner $name $time
            }
        }
    }

    set report [open $::build/reports/$stage.port_skew w]
    puts $report [format "%-8s %-8s %6s %8s %10s %10s" Clock Corner Flops "Mean" "Port flops" "Worst off"]
    set worst 0.0
    dict for {clock by_corner} $arrivals {
        dict for {corner times} $by_corner {
            set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
            set count 0
            set farthest 0.0
            set farthest_pin ""
            foreach name $port_pins {
                if {![dict exists $times $name]} continue
                incr count
                set off [expr {[dict get $times $name] - $mean}]
                if {abs($off) > abs($farthest)} {
                    set farthest $off
                    set farthest_pin $name
                }
            }
            set worst [expr {max($worst, abs($farthest))}]
            puts $report [format "%-8s %-8s %6d %8.1f %10d %+10.1f  %s" \
                $clock $corner [dict size $times] $mean $count $farthest $farthest_pin]
        }
    }
    puts $report [format "worst port flop offset %.1f ps, limit %.1f ps" $worst $::port_skew_limit]
    close $report
    puts [format "report_port_skew: %s worst port flop offset %.1f ps (limit %.1f ps)" $stage $worst $::port_skew_limit]
}

# Markers in a report of the detailed router; a missing report counts as a
# failure.
proc count_violations {file} {
    if {![file exists $file]} {
        error "count_violations: no report $file"
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}
