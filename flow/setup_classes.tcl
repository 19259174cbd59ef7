# ============================================================================
# setup_classes.tcl : near-critical setup endpoints by path class
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage  $::env(CLASS_STAGE)
set window $::env(CLASS_WINDOW)
set state  [expr {[file exists $build/$stage.spef] ? "routed" : "placed"}]

if {![string match 4_* $stage]} {
    set clock_tree_built 1
}
open_stage $stage slow $state
if {$state eq "placed"} {
    estimate_parasitics -placement
}

# ============================================================================
# Classes
# ============================================================================

# The first pattern that a path's endpoint or startpoint matches names its
# class. Port paths and the register clock go first, so that a port path
# into a plane file counts as a port path.
proc path_class {group start end} {
    if {$group eq "reg_clk"} {
        return register_clock
    }
    if {[regexp {^[^/.]+$} $start] || [regexp {^[^/.]+$} $end]} {
        return ports
    }
    if {[regexp {u_accumulator\.g_entry\[[0-9]+\]\.value} $end]} {
        return accumulate_loop
    }
    if {[regexp {\.u_update\.} $end]} {
        return update_datapath
    }
    if {[regexp {\.g_plane\[[0-9]+\]\.} $end]} {
        return plane_file
    }
    return other
}

set classes {accumulate_loop update_datapath plane_file ports register_clock other}
foreach class $classes {
    set count($class) 0
    set failing($class) 0
    set worst($class) ""
}

set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $window -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set group [get_property [get_property $path endpoint_clock] name]
    set class [path_class $group [regsub {/[^/]+$} $start {}] [regsub {/[^/]+$} $end {}]]
    incr count($class)
    if {$slack < 0} {
        incr failing($class)
    }
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
    }
    lappend ends [format "%s\t%.1f\t%s\t%s" $class $slack $start $end]
}

# ============================================================================
# Report
# ============================================================================

set handle [open $build/reports/$stage.classes w]
puts $handle [format "Setup endpoints within %s ps at SS, %s (%s)" $window $stage $state]
puts $handle [format "%-16s %8s %8s %10s" Class Within Failing "Worst (ps)"]
foreach class $classes {
    set shown [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
    puts $handle [format "%-16s %8d %8d %10s" $class $count($class) $failing($class) $shown]
}
close $handle

set handle [open $build/reports/$stage.classes.tsv w]
puts $handle [join $ends "\n"]
close $handle
