# ============================================================================
# hold_causes.tcl : hold misses of the built tree, by kind of endpoint
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The stage and the mode's constraints come from the environment, so that the
# same report serves the tree before repair and any later stage.
set stage   $::env(HOLD_STAGE)
set mode    [file rootname [file tail $::env(FLOW_SDC)]]
set reports $build/reports
set prefix  $reports/$stage.$mode.hold_causes

set clock_tree_built 1
if {[file exists $build/$stage.spef]} {
    open_stage $stage {slow fast} routed
} else {
    open_stage $stage {slow fast}
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# ============================================================================
# Clock gate of each flop
# ============================================================================

# The clock gate that drives a flop's clock, through buffers and inverters,
# or the clock port for a free-running flop
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                set driver [$term getInst]
                break
            }
        }
        if {$driver eq ""} {
            return port
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return "other:[$driver getName]"
        }
        set next "NULL"
        foreach term [$driver getITerms] {
            if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} {
                set next [$term getNet]
                break
            }
        }
        set net $next
    }
    return port
}

set gate {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set gate [$inst getName] [gate_of $inst]
    }
}
set gates [lsort -unique [dict values $gate]]
puts "hold_causes: [dict size $gate] scan flops under [llength $gates] clock roots"

# Buffers that repair puts on a net, which a trace looks through
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The flop that drives a scan input, through buffers, if any
proc scan_source {inst} {
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        set source ""
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                set source [$term getInst]
            }
        }
        if {$source eq ""} {
            return ""
        }
        if {[string match SDFH* [[$source getMaster] getName]]} {
            return [$source getName]
        }
        if {![is_buffer $source]} {
            return ""
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

# ============================================================================
# Endpoints below the margin
# ============================================================================

# Every endpoint whose hold slack at the fast corner is under the repair
# margin, with its slack, sorted into kinds
with_output_to_variable ends {
    report_checks -path_delay min -corner fast -format end -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_margin -digits 1
}

set kinds {link_same link_cross scan_in scan_enable data macro output other}
foreach kind $kinds {
    dict set count $kind 0
    dict set worst $kind ""
}

proc note {kind pin slack} {
    dict incr ::count $kind
    set current [dict get $::worst $kind]
    if {$current eq "" || $slack < [lindex $current 1]} {
        dict set ::worst $kind [list $pin $slack]
    }
}

# The kind of a timing endpoint, from its cell and pin
proc kind_of {inst term} {
    set master [[$inst getMaster] getName]
    if {[string match fake* $master]} {
        return macro
    }
    if {![string match SDFH* $master]} {
        return other
    }
    if {$term eq "SE"} {
        return scan_enable
    }
    if {$term ne "SI"} {
        return data
    }
    set source [scan_source $inst]
    if {$source eq ""} {
        return scan_in
    }
    if {[dict get $::gate $source] eq [dict get $::gate [$inst getName]]} {
        return link_same
    }
    return link_cross
}

# Each endpoint line ends in its verdict; one that cannot be read stops the
# report rather than drop out of the count.
set parsed 0
foreach line [split $ends \n] {
    if {![regexp {\((VIOLATED|MET)\)\s*$} $line]} continue
    if {![regexp {^(\S+) \(\S+\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)$} $line -> pin required arrival slack]} {
        error "hold_causes: cannot read the endpoint line '$line'"
    }
    incr parsed
    set inst [$block findInst [file dirname $pin]]
    if {![string match */* $pin]} {
        note output $pin $slack
    } elseif {$inst eq "NULL"} {
        note other $pin $slack
    } else {
        note [kind_of $inst [file tail $pin]] $pin $slack
    }
}

# ============================================================================
# Hold buffers by the endpoints they serve
# ============================================================================

# A hold buffer counts for the kind of the endpoints behind it, through
# further buffers and logic. One that serves kinds of two sorts counts as
# mixed.
proc served_kinds {inst {depth 0}} {
    set kinds {}
    foreach term [$inst getITerms] {
        if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        if {[llength [$net getBTerms]]} {
            lappend kinds output
        }
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set next   [$load getInst]
            set master [[$next getMaster] getName]
            if {[string match SDFH* $master] || [string match fake* $master]} {
                lappend kinds [kind_of $next [[$load getMTerm] getName]]
            } elseif {$depth < 6} {
                lappend kinds {*}[served_kinds $next [expr {$depth + 1}]]
            } else {
                lappend kinds other
            }
        }
    }
    lsort -unique $kinds
}

foreach kind [concat $kinds mixed] {
    dict set buffers $kind 0
}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set served [served_kinds $inst]
    dict incr buffers [expr {[llength $served] == 1 ? $served : "mixed"}]
}

# Scan links by clock root, whether they miss or not
set links_same  0
set links_cross 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [scan_source $inst]
    if {$source eq ""} continue
    if {[dict get $gate $source] eq [dict get $gate [$inst getName]]} {
        incr links_same
    } else {
        incr links_cross
    }
}

# ============================================================================
# Summary and worst paths
# ============================================================================

set report [open $prefix w]
puts $report "stage $stage, mode $mode, fast corner, hold margin $hold_margin ps"
puts $report "scan flops [dict size $gate], clock roots [llength $gates]"
puts $report "scan links under one clock root $links_same, across two $links_cross"
puts $report "endpoints under the margin $parsed"
puts $report [format "%-12s %8s %10s %8s  %s" Kind Endpoints "Worst" Buffers "Worst endpoint"]
foreach kind [concat $kinds mixed] {
    lassign [expr {$kind eq "mixed" ? {} : [dict get $worst $kind]}] pin slack
    set endpoints [expr {$kind eq "mixed" ? "" : [dict get $count $kind]}]
    puts $report [format "%-12s %8s %10s %8d  %s" $kind $endpoints $slack [dict get $buffers $kind] $pin]
}
close $report

set paths [open $prefix.paths w]
foreach kind $kinds {
    lassign [dict get $worst $kind] pin slack
    if {$pin eq ""} continue
    puts $paths "==== $kind"
    with_output_to_variable text {
        report_checks -path_delay min -corner fast -to [get_pins $pin] -format full_clock_expanded -digits 1
    }
    puts $paths $text
}
close $paths

puts "hold_causes: [read [open $prefix]]"
